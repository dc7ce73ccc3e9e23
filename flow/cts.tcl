# Clock tree of quartzite_sgm

set previous_stage place
set stage_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Price clock wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off their nets
# Left on, the tree builder gives the SRAMs a tree of their own whose early arrivals cost
# hold buffers on every SRAM input; they join the register tree once it stands.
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

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Hang each SRAM clock pin on the nearest leaf of the tree below its old net
# A leaf is a net of the tree that reaches register or SRAM clock pins. Gates end the walk,
# so an SRAM stays on the branch that it was on.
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
    $iterm connect $best
    puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again behind the tree
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
foreach corner $stage_corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/cts_hold_$corner.rpt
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
