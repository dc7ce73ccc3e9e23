# Check-tolerance ECO of quartzite_sgm, timing
# The logic stage leaves its layout and parasitics as final.odb and final.spef in its own
# folder, from which these steps start as the timing ECOs start from the base's.

set CORE_PERIOD 1041.6
set eco_name sgm_tolerance
set eco_cell_patterns {eco_tolerance.*}
set eco_repair_design 1
source [file join [file dirname [info script]] timing_eco.tcl]

# Report the worst paths through the new logic
set new_pins [get_pins -of_objects [get_cells {eco_tolerance.* u_regs.check_register*}]]
report_checks -path_delay max -scenes func_ss -through $new_pins -group_path_count 5 -digits 1 \
    > $reports/${eco_name}_setup_new_logic.rpt
report_checks -path_delay min -scenes func_ff -through $new_pins -group_path_count 5 -digits 1 \
    > $reports/${eco_name}_hold_new_logic.rpt
