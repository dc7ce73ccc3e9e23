# Routing of quartzite_sgm

set previous_stage cts
set stage_corners {ss ff}
set stage_modes {func shift}
set stage_has_tree 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_wire_layer

# Route globally
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

# Repair timing on the global routes
# Only ends that miss are repaired, so ends padded after the tree are not padded again.
estimate_parasitics -global_routing
puts "Timing on the global routes before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$pnr_options(repair_hold)
puts "Hold repair: [expr {[llength [$block getInsts]] - $cells_before_hold}] cells added"
detailed_placement
global_route -end_incremental
check_placement -verbose

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules and the libraries no diode, so a finding
# here can't be repaired and stops the stage.
set antenna_count [check_antennas -report_file $reports/route_antenna_global.rpt]
if {$antenna_count > 0} {
    error "$antenna_count antenna violations on the global routes"
}

# Route in detail
# A knot that a call leaves at the SRAM pins stayed through further calls, with other seeds
# too. The nets of each knot lose their wires and are routed again first, ahead of the
# wires that hemmed them in.
proc route_in_detail {} {
    set report $::reports/route_drc.rpt
    set first_nets {}
    for {set call 1} {$call <= 3} {incr call} {
        if {[llength $first_nets] > 0} {
            detailed_route -output_drc $report -verbose 1 -first_nets $first_nets
        } else {
            detailed_route -output_drc $report -verbose 1
        }
        set violations 0
        set knot_nets {}
        if {[file exists $report]} {
            set channel [open $report]
            set text [read $channel]
            close $channel
            set violations [regexp -all -line {^violation type} $text]
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                set net [$::block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && $name ni $knot_nets} {
                    lappend knot_nets $name
                }
            }
        }
        puts "Routing: $violations violations after call $call"
        if {$violations == 0} {
            return
        }
        foreach name $knot_nets {
            set wire [[$::block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set first_nets [lsort -unique [concat $first_nets $knot_nets]]
        puts "Routing: nets routed again first: $first_nets"
    }
    error "$violations routing violations are left, listed in $report"
}

route_in_detail

# Repair slew and hold on the extracted wires
# The constraints are read again on the extracted wires, because the port budgets pick
# their reference register by its mean arrival, as sign-off does. Hold buffers that drive
# SRAM pins across a channel can break the slew limit once routed. Ends under the routed
# hold margin are padded here, and only the nets of new cells are routed again.
extract_layout $build/route.spef

# Even out the leaves of the clock tree at the fast corner
# Register skew at FF binds the tree (the specification's clock tree bounds). With a window
# set, a leaf whose registers come more than the window after the clock's earliest register
# takes the faster flavour of its buffer, and a leaf whose registers come more than the
# window before the latest the slower one. Flavours share a footprint, so no wire moves, and
# hold is repaired below with the new arrivals. The arrivals are the early ones at FF, which
# are the least of the session's scenes.
proc clock_leaf_arrivals {} {
    set leaves [dict create]
    foreach inst [$::block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$output eq "" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set arrivals {}
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]
                || [string match ICG* [[$cell getMaster] getName]]} continue
            set arrival [get_property [get_pins [$cell getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} continue
        dict set leaves $inst [list [clock_port $net] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $leaves
}

proc clock_spread {leaves} {
    set spread [dict create]
    dict for {inst entry} $leaves {
        lassign $entry clock low high
        if {[dict exists $spread $clock]} {
            lassign [dict get $spread $clock] old_low old_high
            set low [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
        }
        dict set spread $clock [list $low $high]
    }
    return $spread
}

for {set pass 1} {$clock_leaf_window ne "" && $pass <= $clock_leaf_passes} {incr pass} {
    set leaves [clock_leaf_arrivals]
    set spread [clock_spread $leaves]
    set flavour_order {R L SL}
    set swaps {}
    dict for {inst entry} $leaves {
        lassign $entry clock low high
        lassign [dict get $spread $clock] earliest latest
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} continue
        set index [lsearch $flavour_order $flavour]
        if {$high > $earliest + $clock_leaf_window && $index < [llength $flavour_order] - 1} {
            incr index
        } elseif {$low < $latest - $clock_leaf_window && $index > 0} {
            incr index -1
        } else {
            continue
        }
        lappend swaps $inst ${stem}[lindex $flavour_order $index]
    }
    foreach {inst master} $swaps {
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
    }
    dict for {clock range} [clock_spread [clock_leaf_arrivals]] {
        lassign [dict get $spread $clock] before_low before_high
        lassign $range low high
        puts [format "Clock leaves of %s at FF, early arrivals: %.1f to %.1f ps before, %.1f to %.1f ps after" \
            $clock $before_low $before_high $low $high]
    }
    puts "Clock leaves: [expr {[llength $swaps] / 2}] buffers given another flavour, window $clock_leaf_window ps"
}

puts "Timing on extracted wires before the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
array set old_cell {}
foreach inst [$block getInsts] {
    set old_cell([$inst getName]) 1
}
global_route -start_incremental
free_scan_ports
repair_design {*}$pnr_options(repair_design)
read_constraints
repair_timing -hold -hold_margin $routed_hold_margin {*}$pnr_options(repair_routed_hold)
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists old_cell([$inst getName])]} {
        lappend new_cells $inst
    }
}
puts "Repair on extracted wires: [llength $new_cells] cells added"

# Legalize the new cells alone and route their nets again
# The old cells are locked, so no routed cell moves. The nets that the new cells split
# lose their wires, which no longer match their pins.
set locked {}
foreach inst [$block getInsts] {
    if {[info exists old_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental
if {[llength $new_cells] > 0} {
    route_in_detail
}
set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
puts "Routing: $antenna_count antenna violations"

# Fill the rows
# Fill cells carry only the rails, so they go in after routing without touching wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report timing on the extracted routes in each scene
extract_layout $build/route.spef
foreach scene $stage_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -digits 1 > $reports/route_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $reports/route_hold_$scene.rpt
}
puts "Timing on extracted wires after routing:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/route.odb
write_def $build/route.def
