# Timing ECO of quartzite_sgm on the routed base
#
# A revision's own script sets CORE_PERIOD, the period of core_clk in ps, and eco_name,
# the stem of its files under ECO_BUILD, and then sources this one. The ECO reads the
# base's routed database, repairs setup in SS and hold in FF on the base's placement and
# clock tree, routes what changed, and writes the revision's layout, netlist, parasitics
# and change list.

foreach name {CORE_PERIOD eco_name} {
    if {![info exists $name]} {
        error "the revision's script sets no $name"
    }
}
set previous_stage final
set stage_corners {ss ff}
set stage_modes {func shift}
set stage_has_tree 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set base_build $build
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# Hold target
# The base's routed stage pads ends to its own margin with the same extraction as sign-off,
# and the wires of the buffers added here are routed after their repair, so the revision
# pads every end under this margin.
set eco_hold_margin 3.0

# Slack of every end below a bound, in bins of 10 ps
proc report_slack_histogram {scene delay bound file} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $bound -format end -digits 1 > $file
    set slacks {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $channel
    set missed [llength [lsearch -all -inline -regexp $slacks {^-}]]
    puts "Slack histogram, $delay paths in $scene, [llength $slacks] ends under $bound ps, $missed missed:"
    if {[llength $slacks] == 0} {
        return $missed
    }
    set low [expr {10 * int(floor([tcl::mathfunc::min {*}$slacks] / 10.0))}]
    for {set start $low} {$start < $bound} {incr start 10} {
        set count 0
        foreach slack $slacks {
            if {$slack >= $start && $slack < $start + 10} {
                incr count
            }
        }
        puts [format "  %6d to %6d ps  %6d" $start [expr {$start + 10}] $count]
    }
    return $missed
}

# Setup ends under a bound, grouped into cones
# A cone is named by the registers or ports at both ends of an end's worst path, with the
# bit indices taken out, so that the ends of one recursion share a line. Each line gives
# the ends, the worst slack and the cells on those worst paths.
proc register_group {name} {
    regsub {\$_[A-Z0-9_]+(/\S+)?$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    return $name
}

proc report_setup_cones {scene bound file} {
    report_checks -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $bound -format full -digits 1 > $file.paths
    set channel [open $file.paths]
    set text [read $channel]
    close $channel
    set cones [dict create]
    set all_cells {}
    foreach path [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
        if {![regexp {Startpoint: (\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end] ||
            ![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
            error "unparsed path in $file.paths"
        }
        set cone "[register_group $start] -> [register_group $end]"
        set path_cells {}
        foreach {match name} [regexp -all -line -inline {\s[v^]\s(\S+)/[^/\s]+\s\(} $path] {
            lappend path_cells $name
        }
        if {![dict exists $cones $cone]} {
            dict set cones $cone [dict create ends 0 worst $slack cells {}]
        }
        set figures [dict get $cones $cone]
        dict incr figures ends
        dict set figures worst [expr {min([dict get $figures worst], $slack)}]
        dict set figures cells [lsort -unique [concat [dict get $figures cells] $path_cells]]
        dict set cones $cone $figures
        lappend all_cells {*}$path_cells
    }
    set all_cells [lsort -unique $all_cells]
    set channel [open $file w]
    puts $channel [format "# %s, setup ends under %s ps by cone: ends, worst slack (ps), cells on their worst paths" $scene $bound]
    set lines {}
    dict for {cone figures} $cones {
        lappend lines [list [dict get $figures worst] $cone [dict get $figures ends] [llength [dict get $figures cells]]]
    }
    set end_count 0
    foreach line [lsort -real -index 0 $lines] {
        lassign $line worst cone ends cells
        incr end_count $ends
        puts $channel [format "%-70s %5d %8.1f %6d" $cone $ends $worst $cells]
    }
    close $channel
    puts "Setup ends under $bound ps in $scene: $end_count in [dict size $cones] cones,\
          [llength $all_cells] cells on their worst paths; by cone in $file"
    return $end_count
}

read_parasitics $base_build/final.spef
puts "Timing of the base at $CORE_PERIOD ps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_slack_histogram func_ss max 50 $reports/${eco_name}_setup_ends_before.rpt
report_setup_cones func_ss 0 $reports/${eco_name}_setup_cones_before.rpt
foreach scene {func_ff shift_ff} {
    report_slack_histogram $scene min 10 $reports/${eco_name}_hold_ends_before_$scene.rpt
}

# Record the base's cells
array set base_master {}
array set base_place {}
foreach inst [$block getInsts] {
    set base_master([$inst getName]) [$inst getMaster]
    set base_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}

# Keep the clock tree and the macros as they are
# The cells that drive clock nets are the tree's buffers and gates.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend held $net
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        lappend held [$driver getInst]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend held $inst
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# Instances on the worst path to each end under a bound
proc path_cells {delay scene bound file} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $bound -format full -digits 1 > $file
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\s[v^]\s(\S+)/[^/\s]+\s\(} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    return [lsort -unique $names]
}

# Take out the fill around cells
# Repair finds no room in rows that fill has closed, and legalization none for a new or
# larger cell. Fill goes only within these margins of each cell, and comes back later in
# whatever gaps are left.
array set row_fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend row_fill([[$inst getBBox] yMin]) $inst
    }
}

proc clear_fill {insts margin_x margin_y} {
    set removed 0
    set dbu $::dbu
    foreach inst $insts {
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - round($margin_x * $dbu)}]
        set x_high [expr {[$box xMax] + round($margin_x * $dbu)}]
        set y_low [expr {[$box yMin] - round($margin_y * $dbu)}]
        set y_high [expr {[$box yMax] + round($margin_y * $dbu)}]
        foreach row [array names ::row_fill] {
            if {$row < $y_low || $row >= $y_high} continue
            set kept {}
            foreach fill $::row_fill($row) {
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] > $x_low && [$fill_box xMin] < $x_high} {
                    odb::dbInst_destroy $fill
                    incr removed
                } else {
                    lappend kept $fill
                }
            }
            set ::row_fill($row) $kept
        }
    }
    return $removed
}

# Open the rows along the paths to repair
set setup_target 5.0
set repair_names [path_cells max func_ss $setup_target $reports/${eco_name}_setup_paths_before.rpt]
foreach scene $stage_scenes {
    lappend repair_names {*}[path_cells min $scene $eco_hold_margin $reports/${eco_name}_hold_paths_before_$scene.rpt]
}
set repair_cells {}
foreach name [lsort -unique $repair_names] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && ![$inst isBlock]} {
        lappend repair_cells $inst
    }
}
set fill_removed [clear_fill $repair_cells 5.4 0.81]
puts "Fill removed: $fill_removed cells around [llength $repair_cells] cells on paths to repair"

# Swap flavours on the shared part of the cones
# Each round scores every cell on the worst path to each end under the aim by its delay
# there, weighted by how far that end lies under the aim (at most 30 ps), and swaps the
# best cell to the next faster flavour of the same footprint: RVT to LVT, LVT to SLVT. A cell
# that many missing ends share is so swapped ahead of one that a single end uses, which
# changes fewer cells than repairing path by path. Registers and the held tree keep their
# cells. A swap keeps the cell's place and wires.
proc faster_flavor {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
        return NULL
    }
    return [$::db findMaster $stem[dict get {R L L SL} $flavor]]
}

proc swap_cones {scene aim file limit} {
    set swaps 0
    while {$swaps < $limit} {
        report_checks -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $aim -format full -digits 2 > $file
        set channel [open $file]
        set text [read $channel]
        close $channel
        set paths [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text]
        if {[llength $paths] == 0} {
            break
        }
        set score [dict create]
        foreach path $paths {
            if {![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
                error "unparsed path in $file"
            }
            set weight [expr {min($aim - $slack, 30.0)}]
            foreach line [split $path "\n"] {
                if {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/[^/\s]+\s+\(} $line -> delay name]} {
                    if {![dict exists $score $name]} {
                        dict set score $name 0.0
                    }
                    dict set score $name [expr {[dict get $score $name] + $delay * $weight}]
                }
            }
        }
        set best NULL
        set best_score 0.0
        dict for {name value} $score {
            if {$value <= $best_score} continue
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [$inst isBlock] || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] ||
                [faster_flavor [$inst getMaster]] eq "NULL"} continue
            set best $inst
            set best_score $value
        }
        if {$best eq "NULL"} {
            puts "Cone swaps: no cell left to swap on [llength $paths] paths under $aim ps"
            break
        }
        set old [[$best getMaster] getName]
        $best swapMaster [faster_flavor [$best getMaster]]
        incr swaps
        puts [format "Cone swap %d: %s %s to %s, on %d paths under %.1f ps; setup now %.1f ps" $swaps [$best getName] \
                  $old [[$best getMaster] getName] [llength $paths] $aim [worst_slack -max -scene $scene]]
    }
    return $swaps
}

set cone_swap_limit 500
set cone_swaps [swap_cones func_ss $setup_target $reports/${eco_name}_cone_paths.rpt $cone_swap_limit]
puts [format "Setup after %d cone swaps: %.1f ps in func_ss" $cone_swaps [worst_slack -max -scene func_ss]]

# Swap flavours path by path where ends still miss the aim
# The aim lies 5 ps over zero, because the flow's timing and sign-off's still differed by
# 1.7 ps of setup on one layout with the same extraction. The swaps come ahead of the routing session, which
# would otherwise take the wires off every net of a swapped cell.
if {[worst_slack -max -scene func_ss] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -sequence vt_swap -skip_last_gasp
}
puts [format "Setup after the swaps: %.1f ps in func_ss" [worst_slack -max -scene func_ss]]

# Size, then buffer, where ends still miss
# These steps rewire what they touch, so they serve only ends that the swaps left below
# zero. Registers keep their size and place from here on.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach inst [$block getInsts] {
    if {![$inst isBlock] && [[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# Mend slew and load where a logic stage left long wires
# The check-tolerance revision places its new cells between readers that lie far apart,
# and a weak gate there can miss the slew limit on its routed wire. Such a revision sets
# eco_repair_design, and only nets over a limit get a buffer or a larger driver.
if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design
}

foreach moves {{sizeup swap} {buffer clone}} {
    if {[worst_slack -max -scene func_ss] >= 0} break
    repair_timing -setup -setup_margin $setup_target -sequence [join $moves ,] -skip_last_gasp
    puts [format "Setup after %s: %.1f ps in func_ss" [join $moves " and "] [worst_slack -max -scene func_ss]]
}

# Repair hold in FF past the base's margin
# The placed cells are locked, because hold repair would otherwise shift them, registers
# too, to make room for its buffers.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$pnr_options(repair_routed_hold)
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_db $eco_build/${eco_name}_repair.odb

# Sort the changed cells
# A swap within the same footprint and pins keeps its wires. Every other change needs a
# legal place and new wires.
set added {}
set swapped {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_master($name)]} {
        lappend added $inst
    } elseif {[$inst getMaster] ne $base_master($name)} {
        if {[same_layout $base_master($name) [$inst getMaster]]} {
            lappend swapped $inst
        } else {
            lappend resized $inst
        }
    }
}
set placed_anew [concat $added $resized]
array set to_place {}
foreach inst $placed_anew {
    set to_place([$inst getName]) 1
}
puts "Changes: [llength $added] added, [llength $resized] resized, [llength $swapped] swapped in place"

# Clear fill around the cells to be placed
set fill_removed [clear_fill $placed_anew 2.16 0.54]
puts "Fill removed: $fill_removed more cells around [llength $placed_anew] cells to place"

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {![info exists to_place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $placed_anew] > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_db $eco_build/${eco_name}_place.odb

# Route the nets of changed and moved cells again
# A clock net among them would change the frozen tree, so the stage stops there. Repair
# also takes the wires off nets that it tried and left, and these are routed again too.
set moved {}
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[info exists base_place($name)] && [concat [$inst getLocation] [$inst getOrient]] ne $base_place($name)} {
        lappend moved $inst
    }
}
foreach inst [lsort -unique [concat $placed_anew $moved]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} {
            error "[$inst getName] is changed on the clock net [$net getName]"
        }
        if {[lsearch -exact $rerouted $net] < 0} {
            lappend rerouted $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
puts "Routing: [llength $rerouted] nets of [llength $placed_anew] placed and [llength $moved] moved cells"

# Route in detail
# Nets left in a knot lose their wires and are routed first in the next call, as in the
# base's routing.
set drc_report $reports/${eco_name}_route_drc.rpt
set first_nets {}
set violations 0
for {set call 1} {[llength $rerouted] > 0 && $call <= 3} {incr call} {
    if {[llength $first_nets] > 0} {
        detailed_route -output_drc $drc_report -verbose 1 -first_nets $first_nets
    } else {
        detailed_route -output_drc $drc_report -verbose 1
    }
    set violations 0
    set knot_nets {}
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set text [read $channel]
        close $channel
        set violations [regexp -all -line {^violation type} $text]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && $name ni $knot_nets} {
                lappend knot_nets $name
            }
        }
    }
    puts "Routing: $violations violations after call $call"
    if {$violations == 0} break
    foreach name $knot_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set first_nets [lsort -unique [concat $first_nets $knot_nets]]
}
if {$violations > 0} {
    error "$violations routing violations are left, listed in $drc_report"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $eco_build/${eco_name}_route.odb

# Check antennas and routing
set antenna_count [check_antennas -report_file $reports/${eco_name}_antenna.rpt]
drt::check_drc -output_file $reports/${eco_name}_drc.rpt
set drc_count 0
if {[file exists $reports/${eco_name}_drc.rpt]} {
    set channel [open $reports/${eco_name}_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "ECO checks: $antenna_count antenna violations, $drc_count routing violations"
if {$antenna_count > 0 || $drc_count > 0} {
    error "the ECO layout has $antenna_count antenna and $drc_count routing violations"
}

# Extract the routed layout
extract_layout $eco_build/${eco_name}.spef

# Mend the slew and load on the wires of changed cells
# A new cell is placed where the repair found room, so on its routed wires a weak hold
# buffer can miss the slew limit: one of the 1.0 GHz low-power revision's, 41 um from its
# row buffer's pin, read 332 ps against 320 at SS. The driver of each pin that misses a
# slew or load limit, where the ECO added or changed it, goes to the next faster flavour of
# its footprint, which keeps its place and wires and most of its delay. What still misses
# after two rounds, or hold that the swaps break, stops the stage. A revision whose logic
# stage ran before this one names that stage's cells in eco_cell_patterns, so that they
# count as added here too.
if {![info exists eco_cell_patterns]} {
    set eco_cell_patterns {}
}

proc added_by_eco {inst} {
    foreach pattern $::eco_cell_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return [expr {![info exists ::base_master([$inst getName])] ||
                  [$inst getMaster] ne $::base_master([$inst getName])}]
}

proc electrical_violators {} {
    set pins {}
    foreach kind {-max_slew -max_capacitance} {
        with_output_to_variable text {report_check_types $kind -violators}
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

set mended 0
for {set round 1} {$round <= 2} {incr round} {
    set swaps 0
    foreach pin [electrical_violators] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_property $driver instance]]]]
            if {$inst eq "NULL" || ![added_by_eco $inst]} continue
            set faster [faster_flavor [$inst getMaster]]
            if {$faster eq "NULL"} continue
            puts [format "Electrical mend, round %d: %s %s to %s, for %s" $round [$inst getName] \
                      [[$inst getMaster] getName] [$faster getName] $pin]
            $inst swapMaster $faster
            incr swaps
        }
    }
    incr mended $swaps
    if {$swaps == 0} break
}
set violators [electrical_violators]
if {[llength $violators] > 0} {
    error "slew or load limits missed on the routed wires at [join $violators {, }]"
}
if {$mended > 0} {
    foreach scene $stage_scenes {
        if {[worst_slack -min -scene $scene] < 0} {
            error [format "hold misses in %s after the electrical mends: %.1f ps" $scene [worst_slack -min -scene $scene]]
        }
    }
}
puts "Electrical mends: $mended changed cells moved to a faster flavour; no slew or load limit missed"

# Record the changes against the base
set change_file [open $eco_build/${eco_name}_changes.txt w]
puts $change_file "# kind instance base_master eco_master base_place eco_place"
set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set place [concat [$inst getLocation] [$inst getOrient]]
    set kinds {}
    if {![info exists base_master($name)]} {
        lappend kinds added
        set old_master -
        set old_place -
    } else {
        set old_master [$base_master($name) getName]
        set old_place $base_place($name)
        if {[$inst getMaster] ne $base_master($name)} {
            lappend kinds [expr {[same_layout $base_master($name) [$inst getMaster]] ? "swapped" : "resized"}]
        }
        if {$place ne $old_place} {
            lappend kinds moved
        }
    }
    foreach kind $kinds {
        dict incr counts $kind
        puts $change_file [format "%s %s %s %s {%s} {%s}" $kind $name $old_master $master $old_place $place]
    }
}
foreach name [array names base_master] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [$base_master($name) getName]]} {
        dict incr counts removed
        puts $change_file [format "removed %s %s - {%s} -" $name [$base_master($name) getName] $base_place($name)]
    }
}
close $change_file
puts "Changed cells: [join [lmap {kind count} $counts {list $count $kind}] {, }]; listed in $eco_build/${eco_name}_changes.txt"
if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    puts "The ECO changed no cell, so the revision's layout equals the base."
}

# Save the layout and its netlist
write_db $eco_build/${eco_name}.odb
write_def $eco_build/${eco_name}.def
write_verilog $eco_build/${eco_name}.v
write_sdc -mode func $eco_build/${eco_name}.sdc

# Time the ECO layout in every scene
foreach scene $stage_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -digits 1 > $reports/${eco_name}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $reports/${eco_name}_hold_$scene.rpt
    puts [format "Timing on extracted wires, %s: setup %.1f ps, hold %.1f ps" $scene \
              [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_tns -digits 1
report_tns -min -digits 1
report_slack_histogram func_ss max 50 $reports/${eco_name}_setup_ends_after.rpt
foreach scene {func_ff shift_ff} {
    report_slack_histogram $scene min 10 $reports/${eco_name}_hold_ends_after_$scene.rpt
}
report_design_area

# Merge the cells' layouts into the GDS
# The SRAM views have no layout and stay black boxes.
set cell_gds [glob $platform_dir/gds/*.gds]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. scripts def_to_gds.py] \
    --def $eco_build/${eco_name}.def --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
    --lyt $platform_dir/KLayout/asap7.lyt --top $top --allow-empty {fake.*} \
    -o $eco_build/${eco_name}.gds >@ stdout 2>@ stderr
