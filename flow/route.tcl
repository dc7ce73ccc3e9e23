# Routing of quartzite_sgm

set previous_stage cts
set stage_corners {ss ff}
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
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report timing on the routes at both corners
estimate_parasitics -global_routing
foreach corner $stage_corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 > $reports/route_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/route_hold_$corner.rpt
}
puts "Timing after routing:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/route.odb
write_def $build/route.def
