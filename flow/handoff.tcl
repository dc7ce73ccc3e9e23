# Hand-off views of quartzite_sgm

# Read the layout of one revision at one corner
# Each corner is written in a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
set revision $::env(VIEW_REVISION)
set layout $::env(VIEW_LAYOUT)
set out $::env(VIEW_DIR)
file mkdir $out
if {$revision eq "ghz"} {
    set CORE_PERIOD 1000
}
set views_without_drivers 1
set previous_stage ""
set stage_corners [list $view_corner]
set stage_modes {func}
set stage_has_tree 1
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4
foreach file $liberty($view_corner) {
    read_liberty $file
}
read_db $layout.odb
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $layout.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name quartzite_sgm_$view_corner -cell_name quartzite_sgm $out/quartzite_sgm_$view_corner.lib

# Write the abstract, once, with the slow corner
if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/quartzite_sgm.lef
}
