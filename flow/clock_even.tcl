# Evening out of a routed clock tree by threshold flavour
# The routing stage sources this file after its extraction; the method is told there.

proc clock_cell_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [lindex [signal_inputs $inst] 0]
}

# List the clock cells below each other, the register and SRAM clock pins on each, and the
# roots with their clocks
proc clock_tree_cells {} {
    array unset ::clock_children
    array unset ::clock_pins
    array unset ::clock_sram_pins
    set cells {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$output eq "" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend cells $inst
        set ::clock_children($inst) {}
        set ::clock_pins($inst) {}
        set ::clock_sram_pins($inst) {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [$cell getMaster]
            set pin [get_pins [$cell getName]/[[$iterm getMTerm] getName]]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                lappend ::clock_children($inst) $cell
            } elseif {[$master isBlock]} {
                lappend ::clock_sram_pins($inst) $pin
            } elseif {[$master isSequential]} {
                lappend ::clock_pins($inst) $pin
            }
        }
    }
    foreach inst $cells {
        set ::clock_children($inst) [lmap child $::clock_children($inst) {
            expr {[info exists ::clock_pins($child)] ? $child : [continue]}
        }]
    }
    set roots {}
    foreach inst $cells {
        set net [[clock_cell_input $inst] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![info exists ::clock_children([$driver getInst])]} {
            lappend roots [list $inst [clock_port $net]]
        }
    }
    return $roots
}

# Arrivals of a list of pins: earliest and latest at FF (early), earliest and latest at SS
# (late), the least and the most of the session's scenes
proc pin_range {pins} {
    set range {}
    foreach pin $pins {
        set fast [get_property $pin arrival_min_rise]
        set slow [get_property $pin arrival_max_rise]
        if {[string is double -strict $fast] && [string is double -strict $slow]} {
            set range [merge_clock_ranges $range [list $fast $fast $slow $slow]]
        }
    }
    return $range
}

# Arrivals of the registers and of the SRAM pins below a clock cell
proc clock_cell_range {inst} {
    set range [pin_range $::clock_pins($inst)]
    set sram_range [pin_range $::clock_sram_pins($inst)]
    foreach child $::clock_children($inst) {
        lassign [clock_cell_range $child] child_range child_sram_range
        set range [merge_clock_ranges $range $child_range]
        set sram_range [merge_clock_ranges $sram_range $child_sram_range]
    }
    set ::clock_range($inst) $range
    set ::clock_sram_range($inst) $sram_range
    return [list $range $sram_range]
}

proc merge_clock_ranges {a b} {
    if {[llength $a] == 0} {
        return $b
    }
    if {[llength $b] == 0} {
        return $a
    }
    lassign $a a0 a1 a2 a3
    lassign $b b0 b1 b2 b3
    return [list [expr {min($a0, $b0)}] [expr {max($a1, $b1)}] [expr {min($a2, $b2)}] [expr {max($a3, $b3)}]]
}

# Ranges of each clock: its registers', then its SRAM pins'
proc clock_tree_ranges {roots} {
    set ranges [dict create]
    foreach entry $roots {
        lassign $entry root clock
        lassign [clock_cell_range $root] range sram_range
        if {[dict exists $ranges $clock]} {
            lassign [dict get $ranges $clock] old_range old_sram_range
            set range [merge_clock_ranges $old_range $range]
            set sram_range [merge_clock_ranges $old_sram_range $sram_range]
        }
        dict set ranges $clock [list $range $sram_range]
    }
    return $ranges
}

# Least lead of the clock's latest register over its latest SRAM pin, at FF or at SS
proc sram_headroom {ranges} {
    set headroom ""
    dict for {clock entry} $ranges {
        lassign $entry range sram_range
        if {[llength $range] == 0 || [llength $sram_range] == 0} continue
        set lead [expr {min([lindex $range 1] - [lindex $sram_range 1], [lindex $range 3] - [lindex $sram_range 3])}]
        if {$headroom eq "" || $lead < $headroom} {
            set headroom $lead
        }
    }
    return [expr {$headroom eq "" ? 1e9 : $headroom}]
}

# One pass in one direction: a list of cells with their old and new masters
# faster and slower move register branches; sram moves the branches that clock SRAMs alone
# and come within the margin of the clock's latest register.
proc clock_even_pass {roots ranges direction} {
    set flavours {R L SL}
    set steps $::clock_even_steps
    set swaps {}
    foreach entry $roots {
        lassign $entry root clock
        lassign [dict get $ranges $clock] range sram_range
        if {[llength $range] == 0} continue
        lassign $range earliest_ff latest_ff earliest_ss latest_ss
        set slow_ceiling $latest_ss
        if {$::clock_even_ss_latest ne ""} {
            set slow_ceiling [expr {min($::clock_even_ss_latest, $earliest_ss + $::clock_even_ss_spread)}]
        }
        set queue [list $root]
        while {[llength $queue] > 0} {
            set queue [lassign $queue inst]
            set master [[$inst getMaster] getName]
            set index -1
            if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
                set index [lsearch $flavours $flavour]
            }
            if {$direction eq "sram"} {
                if {[llength $::clock_sram_range($inst)] == 0} continue
                lassign $::clock_sram_range($inst) low_ff high_ff low_ss high_ss
                if {[llength $::clock_range($inst)] == 0 && $index >= 0 && $index < 2
                    && ($high_ff > $latest_ff - [dict get $steps sram] || $high_ss > $latest_ss - [dict get $steps sram_ss])} {
                    lappend swaps $inst $master ${stem}[lindex $flavours [expr {$index + 1}]]
                    continue
                }
                lappend queue {*}$::clock_children($inst)
                continue
            }
            if {[llength $::clock_range($inst)] == 0} continue
            lassign $::clock_range($inst) low_ff high_ff low_ss high_ss
            if {$direction eq "faster" && $index >= 0 && $index < 2
                && $low_ff >= $earliest_ff + [dict get $steps faster]
                && $low_ss - [dict get $steps faster_ss] >= min($earliest_ss, $latest_ss - $::clock_even_ss_spread)} {
                lappend swaps $inst $master ${stem}[lindex $flavours [expr {$index + 1}]]
                continue
            }
            if {$direction eq "slower" && $index > 0
                && $high_ff <= $latest_ff - [dict get $steps slower]
                && $high_ss + [dict get $steps slower_ss] <= max($latest_ss, $slow_ceiling)} {
                lappend swaps $inst $master ${stem}[lindex $flavours [expr {$index - 1}]]
                continue
            }
            lappend queue {*}$::clock_children($inst)
        }
    }
    return $swaps
}

proc swap_clock_cells {swaps side} {
    foreach {inst old new} $swaps {
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[expr {$side eq "new" ? $new : $old}]]
    }
}

# Passes in turn: SRAM branches ahead of each register pass
# A register pass is kept if it narrows a clock's spread at FF by 0.2 ps, widens none, and
# leaves no SRAM pin after the latest register, or none later than before; an SRAM pass if
# it takes the SRAM pins 0.2 ps further ahead of the latest register.
proc even_clock_tree {} {
    set roots [clock_tree_cells]
    set swapped [dict create]
    foreach direction $::clock_even_order {
        for {set pass 1} {$pass <= $::clock_even_passes} {incr pass} {
            set before [clock_tree_ranges $roots]
            set kept {}
            foreach kind [list sram $direction] {
                set start [clock_tree_ranges $roots]
                set swaps [clock_even_pass $roots $start $kind]
                if {[llength $swaps] == 0} continue
                swap_clock_cells $swaps new
                set after [clock_tree_ranges $roots]
                set keep 1
                if {$kind eq "sram"} {
                    set keep [expr {[sram_headroom $after] > [sram_headroom $start] + 0.2}]
                } else {
                    set narrowed 0
                    dict for {clock entry} $after {
                        lassign [lindex [dict get $start $clock] 0] low high
                        lassign [lindex $entry 0] new_low new_high
                        if {$new_high - $new_low < $high - $low - 0.2} {
                            set narrowed 1
                        } elseif {$new_high - $new_low > $high - $low} {
                            set keep 0
                        }
                    }
                    if {!$narrowed || [sram_headroom $after] < min(0.0, [sram_headroom $start])} {
                        set keep 0
                    }
                }
                puts "Clock tree: $kind pass $pass, [expr {[llength $swaps] / 3}] cells [expr {$keep ? {given another flavour} : {taken back}}]"
                if {!$keep} {
                    swap_clock_cells $swaps old
                    continue
                }
                lappend kept {*}$swaps
            }
            set after [clock_tree_ranges $roots]
            dict for {clock entry} $after {
                lassign [lindex [dict get $before $clock] 0] low high low_ss high_ss
                lassign [lindex $entry 0] new_low new_high new_low_ss new_high_ss
                puts [format "Clock tree %s, %s pass %d: FF %.1f to %.1f ps, now %.1f to %.1f;\
                    SS %.1f to %.1f ps, now %.1f to %.1f" $clock $direction $pass \
                    $low $high $new_low $new_high $low_ss $high_ss $new_low_ss $new_high_ss]
            }
            foreach {inst old new} $kept {
                if {![dict exists $swapped $inst]} {
                    dict set swapped $inst $old
                }
            }
            if {[llength $kept] == 0} break
        }
    }
    set changed 0
    dict for {inst old} $swapped {
        if {[[$inst getMaster] getName] ne $old} {
            incr changed
        }
    }
    dict for {clock entry} [clock_tree_ranges $roots] {
        lassign $entry range sram_range
        puts [format "Clock tree %s on the extracted wires: registers FF %.1f to %.1f ps, SS %.1f to %.1f ps" \
            $clock {*}$range]
        if {[llength $sram_range] > 0} {
            puts [format "Clock tree %s on the extracted wires: SRAM pins FF %.1f to %.1f ps, SS %.1f to %.1f ps" \
                $clock {*}$sram_range]
        }
    }
    puts "Clock tree: $changed clock cells given another flavour"
}
