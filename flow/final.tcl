# Final views of quartzite_sgm

set previous_stage route
set stage_corners {ss ff}
set stage_has_tree 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Give the top straps their resistance
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Save the layout ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract and read the parasitics into each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $stage_corners {
    read_spef -corner $corner $build/final.spef
}

# Report timing at both corners
foreach corner $stage_corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
puts "Timing on extracted wires:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report power and the static drop of each rail
report_power -corner ss > $reports/final_power.rpt
foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -corner ss
}
report_design_area
