# Views and design for one stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set top $design_top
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
# A stage with several corners or modes times each pair as a scene, MODE_CORNER.
if {![info exists stage_corners]} {
    set stage_corners {ss}
}
if {![info exists stage_modes]} {
    set stage_modes {func}
}
foreach corner $stage_corners {
    foreach file $liberty($corner) {
        read_liberty $file
    }
}
set stage_scenes {}
foreach mode $stage_modes {
    foreach corner $stage_corners {
        lappend stage_scenes ${mode}_$corner
    }
}

# Read the netlist, a layout given as DEF, or the previous stage
if {[info exists stage_def]} {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_def $stage_def
} elseif {$previous_stage eq ""} {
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
set mode_sdc(func) $::env(SDC)
set mode_sdc(shift) [file join [file dirname $::env(SDC)] sgm_shift.sdc]

proc read_constraints {} {
    if {[llength $::stage_scenes] == 1} {
        read_sdc $::mode_sdc([lindex $::stage_modes 0])
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
        return
    }
    foreach mode $::stage_modes {
        set_mode $mode
        read_sdc $::mode_sdc($mode)
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::stage_modes 0]
}

# Extract a routed layout and read it into every scene
# The router's own extraction gave 13% more capacitance than sign-off's on the same layout,
# so the layout goes out as DEF to OpenROAD's extractor with the kit's rules and cut
# resistances, as sign-off extracts it. The port budgets find their reference register
# from the wires, so the constraints are read between two reads of the parasitics.
proc extract_layout {spef} {
    set name [file rootname [file tail $spef]]
    set folder [file join [file dirname $spef] extract]
    file mkdir $folder
    set def [file join $folder $name.def]
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -exit -threads $::threads [file join $::flow_dir extract.tcl] \
        > [file join $folder $name.log] 2>@ stderr
    read_parasitics $spef
    return $spef
}

proc read_parasitics {spef} {
    foreach pass {1 2} {
        if {[llength $::stage_scenes] == 1} {
            read_spef $spef
        } else {
            foreach scene $::stage_scenes {
                read_spef -corner $scene $spef
            }
        }
        if {$pass == 1} {
            read_constraints
        }
    }
}

# Free the scan ports of their case analysis in every mode
# Both modes hold scan_en and scan_mode constant, which hides the slew of their buffer trees
# from repair, while sign-off still limits it. read_constraints sets them again.
proc free_scan_ports {} {
    foreach mode $::stage_modes {
        if {[llength $::stage_scenes] > 1} {
            set_mode $mode
        }
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    if {[llength $::stage_scenes] > 1} {
        set_mode [lindex $::stage_modes 0]
    }
}

if {[info exists stage_has_tree] && $stage_has_tree} {
    set ::clock_tree_built 1
}
read_constraints
if {[llength $stage_scenes] > 1} {
    foreach mode $stage_modes {
        foreach corner $stage_corners {
            define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
        }
    }
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$previous_stage ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the router's own options
# PNR_OPTIONS names a file of the tool layer that fills pnr_options; without it the
# stages run plain OpenROAD commands.
array set pnr_options {clock_tree_synthesis {} repair_hold {} repair_routed_hold {} repair_design {}}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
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

# Find the clock port behind a clock net
# The walk passes buffers, inverters and clock gates, so a gated flop joins its master clock.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $cell]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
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

# Find synchronizer first stages
# A synchronizer flop whose output reaches, within three gates, the D pin of another flop of
# the same wrapper is a first stage, and no chain may end on it.
proc wrapper_of {name} {
    return [string range $name 0 [expr {max([string last . $name], [string last / $name]) - 1}]]
}

proc is_synchronizer {name} {
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc feeds_own_wrapper {flop} {
    set wrapper [wrapper_of [$flop getName]]
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match SDFH* [[$load getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D" && $load ne $flop \
                        && [wrapper_of [$load getName]] eq $wrapper} {
                        return 1
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Remove a cell that drives nothing, then the cells that fed only it
proc remove_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} return
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set nets [lmap iterm [signal_inputs $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getBTerms]] > 0} continue
        set driver [driver_of $net]
        if {[llength [$net getITerms]] == ($driver ne "NULL")} {
            odb::dbNet_destroy $net
            if {$driver ne "NULL"} {
                remove_dead [$driver getInst]
            }
        }
    }
}

# Find what a net passes its scan bit to
# The walk passes buffers and inverters, and counts the inverters.
proc scan_successor {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set next {}
        foreach item $nets {
            lassign $item current inversions
            foreach bterm [$current getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend found [list flop $cell $inversions]
                    }
                    continue
                }
                if {[$cell isBlock] || [[$cell getMaster] isSequential] || [llength [signal_inputs $cell]] != 1} continue
                set inverting [expr {[string match INV* $master] || [string match CKINV* $master]}]
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inversions + $inverting}]]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Compare two masters' outlines and pins
# A swap within the same footprint and pins keeps the cell's wires.
proc same_layout {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set shapes {}
        foreach pin [list $mterm $other] {
            set boxes {}
            foreach mpin [$pin getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend shapes [lsort $boxes]
        }
        if {[lindex $shapes 0] ne [lindex $shapes 1]} {
            return 0
        }
    }
    return 1
}
