# Views and design for one stage

source [file join [file dirname [info script]] settings.tcl]

set top quartzite_sgm
set build $::env(FLOW_BUILD)
file mkdir $build

# Pin the thread count
# Runs share the machine, so no stage takes more than six threads.
set threads 6
if {[info exists ::env(THREADS)]} {
    set threads [expr {min($::env(THREADS), 6)}]
}
set_thread_count $threads

# Read the libraries of the stage's corners
if {![info exists stage_corners]} {
    set stage_corners {ss}
}
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach file $liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file $liberty([lindex $stage_corners 0]) {
        read_liberty $file
    }
}

# Read the netlist or the previous stage
if {$previous_stage eq ""} {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_verilog $::env(NETLIST)
    link_design $top
} else {
    read_db $build/$previous_stage.odb
}

# Read constraints and wire values
# Behind the clock tree, port budgets count from the mean arrival at the registers.
if {[info exists stage_has_tree] && $stage_has_tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$previous_stage ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Netlist procedures used by every stage
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}
