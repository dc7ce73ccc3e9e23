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

# Even out the clock tree on the extracted wires
# The tree builder balances the tree on estimated wires. Once routed and extracted, branches
# whose delay lies mostly in long wires come early and the deeper branches behind the unit
# clock gates late: in the base, the registers of core_clk spread over 27 ps of early
# arrivals at FF, against the specification's bound of 19 ps, with the fill unit's gated
# branch last at FF and SS. Clock cells take a faster or slower flavour here, from the root
# down: a cell whose registers all come late takes the next faster flavour, one whose
# registers all come early the next slower one, and one whose registers span both leaves
# the choice to the cells below it. Flavours share a footprint, so no wire moves.
# A flavour step moves a cell's registers about three times as far at SS as at FF, so both
# corners are watched: the early arrivals at FF and the late ones at SS, the least and the
# most of the session's scenes. A faster cell may take no register before the clock's
# earliest at FF, nor widen the spread at SS past its limit here; a slower one may take no
# register past the clock's latest at either corner, or past the latest that the settings
# allow. An SRAM pin may come no later than the latest register, so branches that clock
# SRAMs alone take faster flavours while their pins come near it, and a pass that would take
# the latest register before an SRAM pin is taken back, as is one that narrows no clock's
# spread at FF. Hold is repaired below with the new arrivals.
source [file join [file dirname [info script]] clock_even.tcl]
if {$clock_even_passes ne ""} {
    even_clock_tree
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
