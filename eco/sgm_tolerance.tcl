# Check-tolerance ECO of quartzite_sgm, logic and clock

set previous_stage final
set stage_corners {ss ff}
set stage_modes {func}
set stage_has_tree 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set base_build $build
set edit_build $::env(EDIT_BUILD)
set reports $edit_build/reports
file mkdir $reports

# Map a netlist name to the database's
# Brackets inside a flattened name are escaped in the database, as the netlist reader
# stores them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    return $inst
}

# Read the patch
set patch_cells {}
set patch_rewires {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lappend patch_cells [lrange $words 1 end]
        }
        rewire {
            lappend patch_rewires [lrange $words 1 end]
        }
        default {
            error "unparsed patch line: $line"
        }
    }
}
close $channel
puts "Patch: [llength $patch_cells] cells to add, [llength $patch_rewires] register inputs to rewire"

# Record the base's cells
set base_count 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![string match FILLER* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr base_count
    }
}

# Resolve a patch reference to a net of the routed base
# New nets take the patch's name under eco_tolerance, so no base name is reused.
proc new_net_name {name} {
    return "eco_tolerance.[db_name $name]"
}

proc reference_net {reference} {
    if {[string first | $reference] >= 0} {
        foreach choice [split $reference |] {
            if {![catch {reference_net $choice} net]} {
                return $net
            }
        }
        error "no choice of $reference is in the base"
    }
    lassign [split $reference :] kind what
    set what [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            set name [new_net_name $what]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        pin {
            set slash [string last / $what]
            set inst [find_inst [string range $what 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "the base has no cell [string range $what 0 [expr {$slash - 1}]]"
            }
            set net [[$inst findITerm [string range $what [expr {$slash + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "pin $what of the base is unconnected"
            }
            return $net
        }
        port {
            return [[$::block findBTerm $what] getNet]
        }
        net {
            set net [$::block findNet [db_name $what]]
            if {$net eq "NULL"} {
                error "the base has no net $what"
            }
            return $net
        }
        default {
            error "the stage takes no reference $reference"
        }
    }
}

# Add the new cells
# A new register becomes the scan twin of its synthesized flop, as the floorplan swaps them.
set added {}
set new_flops {}
foreach entry $patch_cells {
    set name [lindex $entry 0]
    set master_name [lindex $entry 1]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $master [db_name $name]]
        lappend new_flops $inst
    } else {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "eco_tolerance.[db_name $name]"]
    }
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    foreach connection [lrange $entry 2 end] {
        set equal [string first = $connection]
        set pin [string range $connection 0 [expr {$equal - 1}]]
        set reference [string range $connection [expr {$equal + 1}] end]
        if {$reference eq "clock"} continue
        [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend added $inst
}

# Rewire the changed registers, keeping their old input nets for the sweep
set old_nets {}
set rewired {}
foreach entry $patch_rewires {
    lassign $entry point reference
    set slash [string last / $point]
    set inst [find_inst [string range $point 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "the base has no register [string range $point 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $point [expr {$slash + 1}] end]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    lappend rewired $inst
}

# Remove the cells that only the old cones read
# A net without readers loses its driver, and the driver's inputs are looked at in turn.
# Registers, macros and the clock tree stay.
proc has_readers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc sweep {nets} {
    set removed {}
    set destroyed [dict create]
    set nets [lsort -unique $nets]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            # Skip a net that an earlier round destroyed, since it can come back as an input
            if {[dict exists $destroyed $net]} continue
            if {[has_readers $net] || [$net getSigType] eq "CLOCK"} continue
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                if {[$inst isBlock] || [[$inst getMaster] isSequential]} continue
                foreach input [signal_inputs $inst] {
                    lappend next [$input getNet]
                }
                lappend removed "[$inst getName] [[$inst getMaster] getName]"
                odb::dbInst_destroy $inst
            }
            dict set destroyed $net 1
            odb::dbNet_destroy $net
        }
        set nets [lsort -unique $next]
    }
    return $removed
}

set removed [sweep $old_nets]
puts "Sweep: [llength $removed] cells removed that only the old cones read"

# Place each new cell at the mean of the cells it connects to
# Placed neighbours anchor the new cells, and rounds of averaging spread the cells that
# connect only to each other between their anchors. The logic is placed first without the
# new registers, which then go where their readers are, and the logic settles again.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getName] eq [[[$::block findBTerm scan_en] getNet] getName]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} {
                lappend points $cell
            }
        }
    }
    return $points
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc settle {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set x 0
            set y 0
            set count 0
            foreach other [neighbours $inst] {
                if {[info exists ::position($other)]} {
                    lassign $::position($other) other_x other_y
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
            }
            if {$count > 0} {
                set ::position($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
    }
}

array set position {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        set position($inst) [centre $inst]
    }
}
set new_logic {}
foreach inst $added {
    if {[lsearch -exact $new_flops $inst] < 0} {
        lappend new_logic $inst
    }
}
settle $new_logic 20

foreach flop $new_flops {
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set reader [$iterm getInst]
        if {$reader ne $flop && [info exists position($reader)]} {
            lassign $position($reader) reader_x reader_y
            set x [expr {$x + $reader_x}]
            set y [expr {$y + $reader_y}]
            incr count
        }
    }
    set position($flop) [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Hang the new registers on a leaf of the ungated tree
# The tree that clocks the configuration registers reaches most of the core without a
# clock gate. A leaf behind the fill or array gate would stop while those units idle, so
# each register takes the ungated leaf with a sink nearest to it, among whose sinks its
# arrival falls inside the tree's spread.
proc ungated {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set config_leaf [[[find_inst {u_regs.p1_register[0]$_DFFE_PP_}] findITerm CLK] getNet]
if {![ungated $config_leaf]} {
    error "the configuration registers' leaf [$config_leaf getName] is behind a clock gate"
}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_core_clk [$net getName]]} continue
    if {[ungated $net]} {
        lappend leaf_nets $net
    }
}
puts "Clock: [llength $leaf_nets] ungated leaves of core_clk, [$config_leaf getName] among them"

set clock_report [open $reports/clock_leaves.txt w]
foreach flop $new_flops {
    lassign $position($flop) want_x want_y
    set best NULL
    set best_distance 0
    foreach net $leaf_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    [$flop findITerm CLK] connect $best
    puts $clock_report [format "%s on %s, whose nearest sink is %.1f um away" [$flop getName] [$best getName] \
                            [expr {double($best_distance) / $dbu}]]
}
close $clock_report
settle $new_logic 20
foreach inst $added {
    if {![info exists position($inst)]} {
        error "[$inst getName] connects to no placed cell"
    }
}

# Stitch each new register into its own one of the shortest core chains
# The register follows the chain's flop nearest to it, takes that flop's scan enable, and
# hands its bit to the flop's old successor, so each chain grows by one.
set chain_length {}
set chain_flops {}
set channel [open $base_build/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line chain clock position_in_chain flop inverted
    if {$clock ne "core_clk"} continue
    dict incr chain_length $chain
    dict lappend chain_flops $chain $flop
}
close $channel
set shortest {}
foreach chain [dict keys $chain_length] {
    lappend shortest [list $chain [dict get $chain_length $chain]]
}
set shortest [lsort -integer -index 1 [lsort -integer -index 0 $shortest]]
if {[llength $shortest] < [llength $new_flops]} {
    error "fewer core chains than new registers"
}

set chain_report [open $reports/scan_stitch.txt w]
set old_scan_nets {}
foreach flop $new_flops chain_entry [lrange $shortest 0 [expr {[llength $new_flops] - 1}]] {
    lassign $chain_entry chain length
    lassign $position($flop) want_x want_y
    set flops [dict get $chain_flops $chain]
    set best NULL
    set best_distance 0
    foreach name [lrange $flops 0 end-1] {
        set inst [find_inst $name]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $want_x) + abs(([$box yMin] + [$box yMax]) / 2 - $want_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
            set successor [find_inst [lindex $flops [expr {[lsearch -exact $flops $name] + 1}]]]
        }
    }
    set successor_input [$successor findITerm SI]
    lappend old_scan_nets [$successor_input getNet]
    $successor_input disconnect
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    $successor_input connect [[$flop findITerm QN] getNet]
    puts $chain_report [format "%s on chain %d (%d flops) after %s, before %s" [$flop getName] $chain $length \
                            [$best getName] [$successor getName]]
}
close $chain_report

# Sweep hold buffers that only fed the successor's old scan input
lappend removed {*}[sweep $old_scan_nets]
puts "Scan: [llength $new_flops] registers stitched; [llength $removed] cells removed in all"

# Check that every input of a new cell has a driver
set floating {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([driver_of $net] eq "NULL" && [llength [$net getBTerms]] == 0)} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] inputs of new cells have no driver, such as [lindex $floating 0]"
}

# Place the new cells on free sites
# Fill comes out everywhere and back after routing, and every other cell is locked, so only
# the new cells move.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach inst $added {
    lassign $position($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set displaced 0.0
foreach inst $added {
    lassign $position($inst) x y
    set box [$inst getBBox]
    set displaced [expr {max($displaced, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
}
puts [format "Placement: %d cells placed, at most %.1f um from their aim; %d fill cells taken out" \
          [llength $added] [expr {$displaced / $dbu}] $fill_removed]

# Route the changed nets, the clock leaves with their new sinks among them
set rerouted {}
foreach inst [concat $added $rewired] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted $net] < 0} {
            lappend rerouted $net
        }
    }
}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "Routing: [llength $rerouted] nets, $violations violations"
if {$violations > 0} {
    error "$violations routing violations after the logic ECO, listed in $drc_report"
}

# Fill the rows again and check
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_count > 0} {
    error "$antenna_count antenna violations after the logic ECO"
}

# Record the edit
set channel [open $reports/edit.txt w]
puts $channel "# kind instance master"
foreach inst $added {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $channel "removed $entry"
}
foreach inst $rewired {
    puts $channel "rewired [$inst getName] [[$inst getMaster] getName]"
}
close $channel
puts [format "Logic ECO: %d cells added, %d removed, %d registers rewired, against %d standard cells of the base" \
          [llength $added] [llength $removed] [llength $rewired] $base_count]

# Save the edited layout and extract it
write_db $edit_build/final.odb
extract_layout $edit_build/final.spef
foreach scene $stage_scenes {
    puts [format "Timing after the logic ECO, %s: setup %.1f ps, hold %.1f ps" $scene \
              [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes func_ss -through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]] \
    -group_path_count 10 -digits 1 > $reports/setup_new_logic.rpt
report_checks -path_delay min -scenes func_ff -through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]] \
    -group_path_count 10 -digits 1 > $reports/hold_new_logic.rpt
