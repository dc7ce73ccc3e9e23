# Clock tree of quartzite_sgm

set previous_stage place
set stage_corners {ss ff}
set stage_modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Price clock wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock gates off their clocks
# A clock gate that clocks only SRAMs is hung below a tap of the register tree with its
# SRAMs, as an SRAM clock pin is, so the tree builder never sees it.
set macro_gates [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set macro_loads [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength $macro_loads] != [llength $loads]} continue
    set clock_pin [$inst findITerm CLK]
    dict set macro_gates [$gated_net getName] [list $inst $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
}
if {[dict size $macro_gates] > 0} {
    puts "Clock tree: [dict size $macro_gates] SRAM clock gates set aside"
}

# Take the SRAM clock pins off their nets
# Left on, the tree builder gives the SRAMs a tree of their own whose early arrivals cost
# hold buffers on every SRAM input. They join the register tree once it stands.
set sram_clocks {}
set gated_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach lib_pin [get_lib_pins */[$master getName]/*] {
        if {![get_property $lib_pin is_clock]} continue
        set iterm [$inst findITerm [get_property $lib_pin name]]
        if {[$iterm getNet] eq "NULL"} continue
        set net_name [[$iterm getNet] getName]
        if {[dict exists $macro_gates $net_name]} {
            dict lappend gated_pins $net_name $iterm
        } else {
            lappend sram_clocks $iterm [$iterm getNet]
        }
        $iterm disconnect
    }
}
puts "Clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins set aside"

# Take the spare flops off their clocks
# With the 183 spare flops among its sinks, the tree builder clustered the ungated core_clk
# tree anew, into 439 leaves where it had made 290, and the routed tree spread the
# registers over 38 ps at FF. The spares hang on their clock's nearest ungated leaf once
# the tree stands.
set spare_clock_pins {}
if {$spare_pitch ne ""} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            set iterm [$inst findITerm CLK]
            lappend spare_clock_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    puts "Clock tree: [expr {[llength $spare_clock_pins] / 2}] spare flop clock pins set aside"
}

# Build one tree for the registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$pnr_options(clock_tree_synthesis)

# Fold leaves that clock a single register into the nearest leaf of the same branch
# The tree builder can leave a register apart from its cluster on a leaf of its own, below a
# buffer that drives only that leaf, a level deeper than its cousins. In the compact
# derivative one such register, in a volume channel, came 2 ps after every other register at
# FF, and the SRAM beside it, tapped above that leaf, 7 ps after it. Such a register joins
# the nearest leaf below the same gate or clock port that clocks several registers, and the
# buffers left driving nothing are removed.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc clock_branch_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
            return $net
        }
        set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    }
    error "The clock tree above [$net getName] does not end"
}

set branch_leaves [dict create]
set single_leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set registers [lmap iterm $loads {expr {[is_register [$iterm getInst]] ? $iterm : [continue]}}]
    if {[llength $registers] == 0} continue
    set root [[clock_branch_root $net] getName]
    if {[llength $loads] == 1} {
        lappend single_leaves [list $inst [lindex $registers 0] $root]
    } else {
        dict lappend branch_leaves $root $inst
    }
}

proc remove_idle_clock_buffer {inst} {
    while {[[$inst getMaster] getName] in $::clock_buffers} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} return
        set input_net [[lindex [signal_inputs $inst] 0] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set driver [driver_of $input_net]
        if {$driver eq "NULL" || [llength [$input_net getITerms]] > 1} return
        set inst [$driver getInst]
    }
}

foreach entry $single_leaves {
    lassign $entry buffer register root
    if {![dict exists $branch_leaves $root]} continue
    lassign [[$register getInst] getLocation] x y
    set best ""
    foreach leaf [dict get $branch_leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set target [[lindex [lmap iterm [$best getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set buffer_name [$buffer getName]
    $register disconnect
    $register connect $target
    remove_idle_clock_buffer $buffer
    puts [format "Clock tree: %s folded from %s into %s, %.1f um away" [[$register getInst] getName] \
        $buffer_name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Hang each SRAM clock pin beside the nearest leaf of the tree below its old net
# A leaf is a net of the tree that reaches register clock pins. Gates end the walk, so an
# SRAM stays on the branch that it was on.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set reaches_registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
                    set reaches_registers 1
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$reaches_registers && $net ne $root} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

proc tree_buffer_driving {iterm} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
        return "NULL"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::clock_buffers} {
        return "NULL"
    }
    return $inst
}

# Find the tap of each SRAM clock pin
# The flip-flops that drive an SRAM's inputs sit on the nearest leaf, and the SRAM needs
# 55 ps of hold at FF with its derate. Hung on a copy of the leaf's buffer, its pin came
# 30 ps after theirs and cost 875 hold buffers. The pin is tapped this many levels above
# the leaf instead, on a net that a tree buffer drives: on a clock gate's own output, the
# long branches to the SRAMs slowed the whole gated tree by 200 ps.
proc sram_tap {net x y name {reach_root 0} {levels ""}} {
    set best $net
    set best_distance 0
    foreach leaf [tree_leaves $net] {
        set box [[[driver_of $leaf] getInst] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq $net || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq $net} {
        return ""
    }
    set tap_buffer [[driver_of $best] getInst]
    if {$levels eq ""} {
        set levels $::sram_clock_tap_levels
        foreach {pattern override} $::sram_clock_tap_overrides {
            if {[string match $pattern $name]} {
                set levels $override
                break
            }
        }
    }
    for {set level 1} {$level < $levels} {incr level} {
        set upper_buffer [tree_buffer_driving [lindex [signal_inputs $tap_buffer] 0]]
        if {$upper_buffer eq "NULL"} {
            break
        }
        if {!$reach_root && [tree_buffer_driving [lindex [signal_inputs $upper_buffer] 0]] eq "NULL"} {
            break
        }
        set tap_buffer $upper_buffer
    }
    return $tap_buffer
}

# List the tree buffers from the nearest leaf's driver up to the root's first buffer
proc sram_tap_chain {tap_buffer} {
    set chain [list $tap_buffer]
    while {[set upper [tree_buffer_driving [lindex [signal_inputs [lindex $chain end]] 0]]] ne "NULL"} {
        lappend chain $upper
    }
    return $chain
}

set taps {}
foreach {iterm net} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set tap_buffer [sram_tap $net $x $y [[$iterm getInst] getName]]
    if {$tap_buffer eq ""} {
        $iterm connect $net
        puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on [$net getName], which has no tree"
        continue
    }
    set tap_net [[lindex [signal_inputs $tap_buffer] 0] getNet]
    dict lappend taps [list [$tap_net getName] [[$iterm getInst] getName]] [list $iterm $tap_buffer]
}

# Find the tap of each SRAM clock gate, from the middle of its SRAM pins
# A gate adds a stage to its SRAMs' branch, so its tap may climb up to the root of its
# clock, where the trunk buffer sits beside the gate that drives the root. The gates of one
# unit share a trunk, since every trunk on a tap net slows the registers' branches that
# the net drives.
set gate_chains [dict create]
dict for {gated_name gate} $macro_gates {
    lassign $gate inst clock_pin net
    set pins [dict get $gated_pins $gated_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set tap_buffer [sram_tap $net $x $y [$inst getName] 1]
    if {$tap_buffer eq ""} {
        error "No tree below [$net getName] for the SRAM clock gate [$inst getName]"
    }
    set tap_net [[lindex [signal_inputs $tap_buffer] 0] getNet]
    set unit [regsub {\.[^.]+\.[^.]+$} [$inst getName] ""]
    set leaf_buffer [sram_tap $net $x $y [$inst getName] 1 1]
    dict set gate_chains [list [$tap_net getName] $unit] [sram_tap_chain $leaf_buffer]
    dict lappend taps [list [$tap_net getName] $unit] [list $clock_pin $tap_buffer $gated_name]
}

# Branch to each SRAM from its tap
# Each SRAM gets a trunk buffer beside the tap's driver and a buffer beside each of its
# pins, so it sees as many stages below the tap as the registers do. With one trunk for the
# nine row buffers, the far ones came 20 ps after the flip-flops; with the trunks midway
# to the SRAMs, their input wires slowed the gated tree and the register skew grew from
# 19 to 26 ps at FF.
proc clock_buffer {master name input_net x y} {
    set buffer [odb::dbInst_create $::block $master ${name}_buffer]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set halo_distance [expr {round($macro_halo * $dbu)}]

# Place a cell beside an SRAM pin, outside the macro's halo on the pin's side
proc sram_pin_side {iterm master} {
    lassign [$iterm getAvgXY] found x y
    set macro_box [[$iterm getInst] getBBox]
    set width [$master getWidth]
    set side_x [expr {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 \
        ? [$macro_box xMin] - $::halo_distance - $width : [$macro_box xMax] + $::halo_distance}]
    return [list $side_x $y]
}

proc hang_sram_pin {iterm source source_name} {
    set pin_master [$::db findMaster $::sram_pin_buffer]
    lassign [sram_pin_side $iterm $pin_master] buffer_x buffer_y
    set name [format "sram_clock_%d" [incr ::sram_clock_count]]
    $iterm connect [clock_buffer $pin_master $name $source $buffer_x $buffer_y]
    puts [format "Clock tree: %s/%s on %s, below %s on %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$source getName] $source_name]
}
set trunk_count 0
set sram_clock_count 0
set gate_trunks {}
dict for {key pins} $taps {
    set tap_name [lindex $key 0]
    set tap_net [$block findNet $tap_name]
    set tap_buffer [lindex $pins 0 1]
    lassign [[[driver_of $tap_net] getInst] getLocation] trunk_x trunk_y
    set trunk_master [expr {$sram_trunk_buffer eq "" ? [$tap_buffer getMaster] : [$db findMaster $sram_trunk_buffer]}]
    set trunk [clock_buffer $trunk_master [format "sram_clock_trunk_%d" [incr trunk_count]] \
        $tap_net $trunk_x $trunk_y]
    set repeater ""
    set trunk_pins {}
    foreach entry $pins {
        lassign $entry iterm tap gated_name
        if {$gated_name eq ""} {
            hang_sram_pin $iterm $trunk $tap_name
            continue
        }

        # Hang the gate on the trunk, beside the SRAM pin nearest the middle of its pins
        set gate [$iterm getInst]
        if {$sram_gate_cell ne ""} {
            $gate swapMaster [$db findMaster $sram_gate_cell]
        }
        $iterm connect $trunk
        set gated_net [$block findNet $gated_name]
        set gate_pins [dict get $gated_pins $gated_name]
        set middle_x [expr {[tcl::mathop::+ {*}[lmap pin $gate_pins {lindex [$pin getAvgXY] 1}]] / [llength $gate_pins]}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $gate_pins {lindex [$pin getAvgXY] 2}]] / [llength $gate_pins]}]
        set nearest [lindex [lsort -integer -index 0 [lmap pin $gate_pins {
            lassign [$pin getAvgXY] found x y
            list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $pin
        }]] 0 1]
        lassign [sram_pin_side $nearest [$gate getMaster]] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED

        # Repeat a trunk that runs farther than its reach, midway to the gate
        if {$sram_trunk_reach ne "" && $repeater eq "" \
            && abs($gate_x - $trunk_x) + abs($gate_y - $trunk_y) > $sram_trunk_reach * $dbu} {
            set repeater [clock_buffer $trunk_master [format "sram_clock_trunk_%d_repeater" $trunk_count] $trunk \
                [expr {($gate_x + $trunk_x) / 2}] [expr {($gate_y + $trunk_y) / 2}]]
        }
        if {$repeater ne ""} {
            $iterm disconnect
            $iterm connect $repeater
        }
        puts [format "Clock tree: gate %s beside %s/%s, below %s on %s" [$gate getName] \
            [[$nearest getInst] getName] [[$nearest getMTerm] getName] [$trunk getName] $tap_name]

        # Drive a single SRAM pin from the gate, and several each through a pin buffer
        lappend trunk_pins {*}$gate_pins
        if {[llength $gate_pins] == 1} {
            $nearest connect $gated_net
            continue
        }
        foreach pin $gate_pins {
            hang_sram_pin $pin $gated_net [$gate getName]
        }
    }
    if {[llength $trunk_pins] > 0} {
        set chain [dict get $gate_chains $key]
        lappend gate_trunks [list [$block findInst [$trunk getName]_buffer] $chain [lsearch $chain $tap_buffer] $trunk_pins]
    }
}

# Move each SRAM clock gate's trunk along its tap's branch until its SRAMs sit in the window
# A trunk moves up a level while an SRAM below it comes less than the late margin before
# the clock's latest register, and down a level while one leads the earliest register by
# more than the lead limit, by the late arrivals at SS and the early ones at FF on
# placement wires. Counted in levels alone, the taps left one slot 70 ps early and another
# 12 ps late as the tree changed between placements.
proc register_arrival_range {clock property} {
    set low ""
    set high ""
    foreach inst [$::block getInsts] {
        if {![is_register $inst]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_port [$iterm getNet]] ne $clock} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] $property]
        if {![string is double -strict $arrival]} continue
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    return [list $low $high]
}

# A trunk also moves up while more than a share of its SRAMs' data inputs miss hold, the
# early arrivals at FF against its SRAMs' late ones. Each such input costs one or two hold
# buffers later. Where the level above led too far, the trunk goes back up behind pads
# until it leads no longer, and down again for good if the pads run out.
proc sram_hold_misses {trunk_pins} {
    set inputs 0
    set misses 0
    foreach inst [lsort -unique [lmap pin $trunk_pins {$pin getInst}]] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property [get_property $pin liberty_port] is_clock]} continue
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || abs($slack) > 1e12} continue
            incr inputs
            if {$slack < 0} {
                incr misses
            }
        }
    }
    return [list $misses $inputs]
}

# Pads: clock buffers in series ahead of a trunk, the first one on the tap
# A level of the tree can span 90 ps at SS, so an SRAM that leads too far on one level and
# misses hold on the next goes back up behind buffers that delay it.
proc trunk_pads {name} {
    if {[info exists ::trunk_pad_list($name)]} {
        return $::trunk_pad_list($name)
    }
    return {}
}

proc trunk_head {trunk} {
    set pads [trunk_pads [$trunk getName]]
    if {[llength $pads] == 0} {
        return $trunk
    }
    return [lindex $pads end]
}

proc add_trunk_pad {trunk} {
    set name [$trunk getName]
    set head [trunk_head $trunk]
    set input [lindex [signal_inputs $head] 0]
    set source [$input getNet]
    lassign [$head getLocation] x y
    set pad_name [format "%s_pad_%d" [string map {_buffer {}} $name] [expr {[llength [trunk_pads $name]] + 1}]]
    set net [clock_buffer [$::db findMaster $::sram_trunk_pad_cell] $pad_name $source $x $y]
    $input disconnect
    $input connect $net
    lappend ::trunk_pad_list($name) [$::block findInst ${pad_name}_buffer]
}

proc remove_trunk_pad {trunk} {
    set name [$trunk getName]
    set pads [trunk_pads $name]
    set pad [lindex $pads end]
    set source [[lindex [signal_inputs $pad] 0] getNet]
    set next [expr {[llength $pads] > 1 ? [lindex $pads end-1] : $trunk}]
    set input [lindex [signal_inputs $next] 0]
    set pad_net [$input getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    set ::trunk_pad_list($name) [lrange $pads 0 end-1]
}

if {$sram_gate_window ne "" && [llength $gate_trunks] > 0} {
    lassign $sram_gate_window late_margin lead_limit
    set_propagated_clock [all_clocks]
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set moved 0
        set ranges [dict create]
        set next_trunks {}
        foreach entry $gate_trunks {
            lassign $entry trunk chain index trunk_pins
            set clock [clock_port [[lindex [signal_inputs $trunk] 0] getNet]]
            if {![dict exists $ranges $clock]} {
                dict set ranges $clock [concat [register_arrival_range $clock arrival_max_rise] \
                    [register_arrival_range $clock arrival_min_rise]]
            }
            lassign [dict get $ranges $clock] slow_low slow_high fast_low fast_high
            set late 0
            set early 0
            set slow_pins {}
            set fast_pins {}
            foreach pin $trunk_pins {
                set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
                set slow [get_property [get_pins $name] arrival_max_rise]
                set fast [get_property [get_pins $name] arrival_min_rise]
                if {$slow > $slow_high - $late_margin || $fast > $fast_high - $late_margin} { set late 1 }
                if {$slow < $slow_low - $lead_limit || $fast < $fast_low - $lead_limit} { set early 1 }
                lappend slow_pins $slow
                lappend fast_pins $fast
            }
            puts [format "Clock tree: %s round %d, SRAM pins %.1f to %.1f ps at SS and %.1f to %.1f at FF,\
                registers %.1f to %.1f at SS and %.1f to %.1f at FF" [$trunk getName] $round \
                [tcl::mathfunc::min {*}$slow_pins] [tcl::mathfunc::max {*}$slow_pins] \
                [tcl::mathfunc::min {*}$fast_pins] [tcl::mathfunc::max {*}$fast_pins] \
                $slow_low $slow_high $fast_low $fast_high]
            set name [$trunk getName]
            set hold_late 0
            if {$sram_gate_hold_share ne "" && ![info exists trunk_done($name)]} {
                lassign [sram_hold_misses $trunk_pins] misses inputs
                if {$misses > $sram_gate_hold_share * $inputs} {
                    set hold_late 1
                    puts [format "Clock tree: %s feeds SRAMs with %d of %d data inputs missing hold, round %d" \
                        $name $misses $inputs $round]
                }
            }
            set next $index
            set pad_change 0
            if {$early && !$late} {
                if {[info exists trunk_padding($name)] && [llength [trunk_pads $name]] < $sram_trunk_pad_limit} {
                    set pad_change 1
                } elseif {$index > 0} {
                    incr next -1
                    if {[info exists trunk_padding($name)]} {
                        set trunk_done($name) 1
                    } else {
                        set trunk_early_at($name) $index
                    }
                }
            } elseif {$late && !$early} {
                if {[llength [trunk_pads $name]] > 0} {
                    set pad_change -1
                } elseif {$index < [llength $chain] - 1} {
                    incr next
                }
            } elseif {$hold_late && !$early && ![info exists trunk_padding($name)]} {
                if {[info exists trunk_early_at($name)]} {
                    # The level above leads too far: go back to it behind a pad
                    if {$sram_trunk_pad_cell ne "" && $trunk_early_at($name) == $index + 1} {
                        incr next
                        set trunk_padding($name) 1
                        set pad_change 1
                    } else {
                        set trunk_done($name) 1
                    }
                } elseif {$index < [llength $chain] - 1} {
                    incr next
                }
            }
            if {$next != $index} {
                set new_net [[lindex [signal_inputs [lindex $chain $next]] 0] getNet]
                foreach pad [trunk_pads $name] {
                    remove_trunk_pad $trunk
                }
                set input [lindex [signal_inputs $trunk] 0]
                $input disconnect
                $input connect $new_net
                lassign [[[driver_of $new_net] getInst] getLocation] trunk_x trunk_y
                $trunk setLocation $trunk_x $trunk_y
                puts [format "Clock tree: %s moved %s to %s, round %d" $name \
                    [expr {$next > $index ? "up" : "down"}] [$new_net getName] $round]
                set index $next
                incr moved
            } elseif {$late || $early} {
                if {$pad_change == 0} {
                    puts [format "Clock tree: %s stays on %s, %s with no level left" $name \
                        [[[lindex [signal_inputs [trunk_head $trunk]] 0] getNet] getName] [expr {$late ? "late" : "early"}]]
                }
            }
            if {$pad_change > 0} {
                add_trunk_pad $trunk
                puts [format "Clock tree: %s padded, %d pads, round %d" $name [llength [trunk_pads $name]] $round]
                incr moved
            } elseif {$pad_change < 0} {
                remove_trunk_pad $trunk
                puts [format "Clock tree: %s unpadded, %d pads, round %d" $name [llength [trunk_pads $name]] $round]
                incr moved
            }
            lappend next_trunks [list $trunk $chain $index $trunk_pins]
        }
        set gate_trunks $next_trunks
        if {$moved == 0} break
    }
}
# Hang each spare flop on the ungated leaf of its clock's nearest register
# A leaf here clocks registers and reaches the clock port through buffers alone, since the
# walk stops at the clock gates.
foreach {iterm root} $spare_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [tree_leaves $root] {
        foreach load [$leaf getITerms] {
            if {![$load isInputSignal] || ![is_register [$load getInst]]} continue
            lassign [$load getAvgXY] found load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "No ungated leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
}
if {[llength $spare_clock_pins] > 0} {
    puts "Clock tree: [expr {[llength $spare_clock_pins] / 2}] spare flops hung on their clocks' nearest ungated leaves"
}
global_connect
detailed_placement

# Stitch the chains again leaf by leaf
# Each chain keeps its flops. Its leaves follow one another in the order of their flops'
# mean position on the chain, and a leaf's flops keep their order, so neighbours on a chain
# share a leaf wherever the chain holds more than one of its flops. A chain still never
# ends on a synchronizer's first stage. The buffers of the old links that lose their readers
# are swept, but the chain's head and a net that a flip-flop drives stay, since they take
# the new links.
proc drop_unloaded {net} {
    if {[dict exists $::dropped_nets $net] || $net eq $::kept_net} return
    set driver [driver_of $net]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != ($driver ne "NULL")} return
    if {$driver eq "NULL"} {
        dict set ::dropped_nets $net 1
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} return
    set inputs [lmap iterm [signal_inputs $inst] {$iterm getNet}]
    $driver disconnect
    dict set ::dropped_nets $net 1
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {$input ne "NULL"} {
            drop_unloaded $input
        }
    }
}
set dropped_nets [dict create]
set kept_net NULL

proc leaf_changes {chain} {
    set changes 0
    for {set index 1} {$index < [llength $chain]} {incr index} {
        if {[[[lindex $chain $index] findITerm CLK] getNet] ne [[[lindex $chain $index-1] findITerm CLK] getNet]} {
            incr changes
        }
    }
    return $changes
}

if {$scan_order_by_leaf} {
    set first_stages {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [is_synchronizer [$inst getName]] \
            && [feeds_own_wrapper $inst]} {
            lappend first_stages $inst
        }
    }
    set bit 0
    set changes_before 0
    set changes_after 0
    foreach {clock count} $chain_clocks {
        for {set index 0} {$index < $count} {incr index} {
            set chain {}
            set found [scan_successor [[$block findBTerm "scan_in\[$bit\]"] getNet]]
            while {[llength $found] == 1 && [lindex $found 0 0] eq "flop"} {
                lappend chain [lindex $found 0 1]
                set found [scan_successor [[[lindex $chain end] findITerm QN] getNet]]
            }
            if {[llength $found] != 1 || [lindex $found 0 1] ne "scan_out\[$bit\]"} {
                error "Scan chain $bit: [llength $found] successors after position [llength $chain]"
            }

            set leaf_positions [dict create]
            set position 0
            foreach flop $chain {
                dict lappend leaf_positions [[$flop findITerm CLK] getNet] [list $position $flop]
                incr position
            }
            set leaves {}
            dict for {leaf members} $leaf_positions {
                set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
                lappend leaves [list $mean $members]
            }
            set ordered {}
            foreach leaf [lsort -real -index 0 $leaves] {
                lappend ordered {*}[lmap member [lindex $leaf 1] {lindex $member 1}]
            }
            set last [llength $ordered]
            while {[set flop [lindex $ordered [incr last -1]]] in $first_stages} {}
            if {$last < [llength $ordered] - 1} {
                set ordered [concat [lreplace $ordered $last $last] [list $flop]]
            }

            set head [$block findNet scan_chain_${bit}_head]
            if {$head eq "NULL"} {
                error "Scan chain $bit has no head net"
            }
            set old_nets {}
            foreach flop $chain {
                set iterm [$flop findITerm SI]
                lappend old_nets [$iterm getNet]
                $iterm disconnect
            }
            set output_pin [[$block findInst scan_out_buffer_$bit] findITerm A]
            lappend old_nets [$output_pin getNet]
            $output_pin disconnect
            set kept_net $head
            foreach net [lsort -unique $old_nets] {
                drop_unloaded $net
            }
            set previous $head
            foreach flop $ordered {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            $output_pin connect $previous

            set before [leaf_changes $chain]
            set after [leaf_changes $ordered]
            puts [format "Scan chain %d on %s: %d flops, leaf changes %d before and %d after" $bit $clock \
                [llength $ordered] $before $after]
            incr changes_before $before
            incr changes_after $after
            incr bit
        }
    }
    puts "Scan: leaf changes along the chains, $changes_before before and $changes_after after"
}

# Read the constraints again behind the tree
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew

# Repair setup, then hold in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$pnr_options(repair_hold)
puts "Hold repair: [expr {[llength [$block getInsts]] - $cells_before_hold}] cells added"
detailed_placement
check_placement -verbose

# Report timing in each scene
estimate_parasitics -placement
foreach scene $stage_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $reports/cts_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $reports/cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
puts "Timing after the clock tree:"
report_clock_skew
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/cts.odb
write_def $build/cts.def
