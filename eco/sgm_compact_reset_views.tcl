# Views of the power-up fix, from the spliced layout

set eco_build $::env(ECO_BUILD)
set eco_name sgm_compact_reset
set stage_def $eco_build/spliced.def
set previous_stage spliced
set stage_corners {ss ff}
set stage_modes {func shift}
set stage_has_tree 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set reports $eco_build/reports
file mkdir $reports
global_connect

# Check the spliced layout
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/${eco_name}_antenna.rpt]
drt::check_drc -output_file $reports/${eco_name}_drc.rpt
set drc_count 0
if {[file exists $reports/${eco_name}_drc.rpt]} {
    set channel [open $reports/${eco_name}_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
# Check the spliced wires for opens, dead ends and overlaps
# The router's own options may give this check; without them sign-off's LVS alone judges
# the joins.
set wiring_count 0
if {[info exists ::env(PNR_CHECKS)] && $::env(PNR_CHECKS) ne ""} {
    source $::env(PNR_CHECKS)
}
if {[info procs pnr_wiring_faults] ne ""} {
    set wiring_count [pnr_wiring_faults]
} else {
    puts "ECO checks: no wiring check in this router, joins left to sign-off's LVS"
}
puts "ECO checks: $antenna_count antenna violations, $drc_count routing violations, $wiring_count wiring faults"
if {$antenna_count > 0 || $drc_count > 0 || $wiring_count > 0} {
    error "the spliced layout has $antenna_count antenna and $drc_count routing violations, and $wiring_count wiring faults"
}

# Save the layout and its netlist
write_db $eco_build/${eco_name}.odb
write_def $eco_build/${eco_name}.def
write_verilog $eco_build/${eco_name}.v
write_sdc -mode func $eco_build/${eco_name}.sdc

# Extract and time the layout in every scene
extract_layout $eco_build/${eco_name}.spef
set patch_pins [get_pins -of_objects [get_cells {spare_*}] -filter "direction == output"]
foreach scene $stage_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -digits 1 > $reports/${eco_name}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $reports/${eco_name}_hold_$scene.rpt
    puts [format "Timing on extracted wires, %s: setup %.1f ps, hold %.1f ps" $scene \
              [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes func_ss -through $patch_pins -group_path_count 10 -digits 1 \
    > $reports/${eco_name}_setup_patch.rpt
report_checks -path_delay min -scenes func_ff -through $patch_pins -group_path_count 10 -digits 1 \
    > $reports/${eco_name}_hold_patch.rpt
report_tns -digits 1
report_tns -min -digits 1
report_design_area

# Merge the cells' layouts into the GDS
# The SRAM views have no layout and stay black boxes.
set cell_gds [glob $platform_dir/gds/*.gds]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. scripts def_to_gds.py] \
    --def $eco_build/${eco_name}.def --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
    --lyt $platform_dir/KLayout/asap7.lyt --top $top --allow-empty {fake.*} \
    -o $eco_build/${eco_name}.gds >@ stdout 2>@ stderr
