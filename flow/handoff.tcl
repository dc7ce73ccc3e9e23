# Hand-off views of the block

set out $::env(VIEW_DIR)
set work [file normalize $::env(VIEW_WORK)]
file mkdir $out $work
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# Pick the views of this session
# A timing model is written at one corner a session, because with several corners loaded
# the fast view takes the slow clock-to-output. The constraints of a mode are written from
# all three corners at once, so that each port budget counts from the register nearest the
# mean clock arrival at every corner.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set view_corners {ss tt ff}
} else {
    set mode func
    set view_corners [list $::env(VIEW_CORNER)]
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
foreach corner $view_corners {
    set kit_files {}
    set timed_files {}
    foreach file $liberty($corner) {
        set kit_file [file join $kit_dir [file tail $file]]
        if {![file exists $kit_file]} {
            error "$file has no counterpart in $kit_dir"
        }
        lappend kit_files $kit_file
        lappend timed_files [without_gate_condition $kit_file $work/liberty]
    }
    set timed($corner) $timed_files
    if {[info exists ::env(VIEW_MODE)]} {
        foreach {name files} [list kit $kit_files signoff $timed_files] {
            set channel [open $work/liberty/${name}_$corner.txt w]
            puts $channel [join $files "\n"]
            close $channel
        }
    }
}

# Read the signed-off layout
foreach corner $view_corners {
    foreach file $timed($corner) {
        read_liberty $file
    }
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
if {[llength $view_corners] > 1} {
    set_mode $mode
    foreach corner $view_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $timed($corner)
    }
}
proc read_parasitics {} {
    if {[llength $::view_corners] == 1} {
        read_spef $::env(VIEW_SPEF)
        return
    }
    foreach corner $::view_corners {
        read_spef -corner ${::mode}_$corner $::env(VIEW_SPEF)
    }
}
read_parasitics
set clock_tree_built 1
foreach file $::env(VIEW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
read_parasitics

# Write the constraints with every budget as a number, or the timing model and abstract
if {[info exists ::env(VIEW_MODE)]} {
    foreach corner $view_corners {
        puts [format "Timing of %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner \
                  [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
    }
    write_sdc -mode $mode -digits 4 $work/written_$mode.sdc
} else {
    set view_corner [lindex $view_corners 0]
    write_timing_model -library_name ${design_top}_$view_corner -cell_name $design_top \
        $out/${design_top}_$view_corner.lib
    if {$view_corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
    }
}
