# Hand-off views of the block

set out $::env(VIEW_DIR)
set work [file normalize $::env(VIEW_WORK)]
file mkdir $out $work
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# Pick the view of this session
# Every view is written with one corner loaded, as sign-off times one corner a session.
# With several corners loaded, the fast timing model takes the slow clock-to-output, and a
# port budget counts from the register that is nearest the mean clock arrival at all
# corners together rather than at this one. A session writes either the constraints of
# one mode at this corner, or the functional timing model and, at SS, the abstract.
set view_corner $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
} else {
    set mode func
    set views_without_drivers 1
}

# Copy the SEQ views without the clock gates' arc condition
# Sign-off times with copies of the SEQ files in which the ICG clock arc has no `when`,
# because the timer passes no edge through a gate whose SE is held at 1, as in the shift
# mode. A file without the condition is read as it is.
proc without_gate_condition {file folder} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {(timing_type : combinational\w*;\n)([ \t]*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1\2} text] == 0} {
        return $file
    }
    set copy [file join $folder [file tail $file]]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

# Record the kit's files and the copies for the timing check
# A SEQ file that the settings already give as a copy is traced back to the kit by name.
set kit_dir $platform_dir/lib/NLDM
file mkdir $work/liberty
set kit_files {}
set timed_files {}
foreach file $liberty($view_corner) {
    set kit_file [file join $kit_dir [file tail $file]]
    if {![file exists $kit_file]} {
        error "$file has no counterpart in $kit_dir"
    }
    lappend kit_files $kit_file
    lappend timed_files [without_gate_condition $kit_file $work/liberty]
}
if {[info exists ::env(VIEW_MODE)]} {
    foreach {name files} [list kit $kit_files signoff $timed_files] {
        set channel [open $work/liberty/${name}_$view_corner.txt w]
        puts $channel [join $files "\n"]
        close $channel
    }
}

# Read the signed-off layout
foreach file $timed_files {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(VIEW_DEF)

# Read the parasitics and constraints
# The port budgets find their reference register from the wires, and a load set after the
# parasitics is timed wrongly until they are read again, so the parasitics are read on
# both sides of the constraints.
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
foreach file $::env(VIEW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the constraints with every budget as a number, or the timing model and abstract
if {[info exists ::env(VIEW_MODE)]} {
    puts [format "Timing of %s at %s: setup %.1f ps, hold %.1f ps" $mode $view_corner \
              [worst_slack -max] [worst_slack -min]]
    write_sdc -digits 4 $work/written_${mode}_$view_corner.sdc
} else {
    write_timing_model -library_name ${design_top}_$view_corner -cell_name $design_top \
        $out/${design_top}_$view_corner.lib
    if {$view_corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
    }
}
