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

# Build one tree for the registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$pnr_options(clock_tree_synthesis)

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

set sram_clock_count 0
set halo_distance [expr {round($macro_halo * $dbu)}]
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

    # Drive the pin from a copy of the leaf's buffer, beside the pin
    # An SRAM clock pin loads 25 fF. Three of them on one leaf of 26 flops gave that leaf
    # 105 ps of slew at TT after routing, against the 60 ps allowed.
    set leaf_buffer [[driver_of $best] getInst]
    set leaf_input [lindex [signal_inputs $leaf_buffer] 0]
    set parent [$leaf_input getNet]
    set name [format "sram_clock_%d" [incr sram_clock_count]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
    set clock_net [odb::dbNet_create $block $name]
    $clock_net setSigType CLOCK
    [$buffer findITerm [[$leaf_input getMTerm] getName]] connect $parent
    foreach output [$leaf_buffer getITerms] {
        if {[$output isOutputSignal]} {
            [$buffer findITerm [[$output getMTerm] getName]] connect $clock_net
        }
    }
    $iterm connect $clock_net
    set macro_box [[$iterm getInst] getBBox]
    set buffer_x [expr {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 \
        ? [$macro_box xMin] - $halo_distance - [[$buffer getMaster] getWidth] : [$macro_box xMax] + $halo_distance}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s/%s on %s, a copy of %s under %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$leaf_buffer getName] [$parent getName]]
}
global_connect
detailed_placement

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
