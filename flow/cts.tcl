# Clock tree of quartzite_sgm

set previous_stage place
set stage_corners {ss ff}
set stage_modes {func shift}
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Price clock wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off their nets
# Left on, the tree builder gives the SRAMs a tree of their own whose early arrivals cost
# hold buffers on every SRAM input. They join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach lib_pin [get_lib_pins */[$master getName]/*] {
        if {![get_property $lib_pin is_clock]} continue
        set iterm [$inst findITerm [get_property $lib_pin name]]
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm [$iterm getNet]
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
set taps {}
foreach {iterm net} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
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
        $iterm connect $net
        puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on [$net getName], which has no tree"
        continue
    }
    set tap_buffer [[driver_of $best] getInst]
    set levels $sram_clock_tap_levels
    foreach {pattern override} $sram_clock_tap_overrides {
        if {[string match $pattern [[$iterm getInst] getName]]} {
            set levels $override
            break
        }
    }
    for {set level 1} {$level < $levels} {incr level} {
        set upper_buffer [tree_buffer_driving [lindex [signal_inputs $tap_buffer] 0]]
        if {$upper_buffer eq "NULL" || [tree_buffer_driving [lindex [signal_inputs $upper_buffer] 0]] eq "NULL"} {
            break
        }
        set tap_buffer $upper_buffer
    }
    set tap_net [[lindex [signal_inputs $tap_buffer] 0] getNet]
    dict lappend taps [list [$tap_net getName] [[$iterm getInst] getName]] [list $iterm $tap_buffer]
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
set trunk_count 0
set sram_clock_count 0
dict for {key pins} $taps {
    set tap_name [lindex $key 0]
    set tap_net [$block findNet $tap_name]
    set tap_buffer [lindex $pins 0 1]
    lassign [[[driver_of $tap_net] getInst] getLocation] trunk_x trunk_y
    set trunk_master [expr {$sram_trunk_buffer eq "" ? [$tap_buffer getMaster] : [$db findMaster $sram_trunk_buffer]}]
    set trunk [clock_buffer $trunk_master [format "sram_clock_trunk_%d" [incr trunk_count]] \
        $tap_net $trunk_x $trunk_y]
    foreach entry $pins {
        lassign $entry iterm
        lassign [$iterm getAvgXY] found x y
        set macro_box [[$iterm getInst] getBBox]
        set pin_master [$db findMaster $sram_pin_buffer]
        set width [$pin_master getWidth]
        set buffer_x [expr {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 \
            ? [$macro_box xMin] - $halo_distance - $width : [$macro_box xMax] + $halo_distance}]
        set name [format "sram_clock_%d" [incr sram_clock_count]]
        $iterm connect [clock_buffer $pin_master $name $trunk $buffer_x $y]
        puts [format "Clock tree: %s/%s on %s, below %s on %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $name [$trunk getName] $tap_name]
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
# ends on a synchronizer's first stage.
proc drop_unloaded {net} {
    set driver [driver_of $net]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != ($driver ne "NULL")} return
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} return
    $driver disconnect
    odb::dbNet_destroy $net
    remove_dead $inst
}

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
            foreach net [lsort -unique $old_nets] {
                if {$net ne $head} {
                    drop_unloaded $net
                }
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
