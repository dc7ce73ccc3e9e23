# Floorplan of quartzite_sgm

set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

# Measure the netlist
# Every DFFHQN becomes an SDFH of the same drive, so the core is sized for the scan flops.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
array set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
        set area [master_area $twin]
    }
    set unit [unit_of [$inst getName]]
    if {![info exists unit_area($unit)]} {
        set unit_area($unit) 0.0
    }
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
}
puts [format "Netlist: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# Estimate the utilization of the fixed outline
# Taps are estimated at two end caps a row and one tap every tap distance.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set tap_area [master_area [$db findMaster $tap_cell]]
set macro_step [expr {$row_height * 8}]
set fixed_area [expr {$cell_area + $scan_growth + $macro_area}]
set rows [expr {$core_height / $row_height}]
set tap_estimate [expr {$rows * (2 + $core_width / $tap_distance) * $tap_area}]
set utilization_estimate [expr {100.0 * ($fixed_area + $tap_estimate) / ($core_width * $core_height)}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
puts [format "Core: %.3f x %.3f um (%.0f um2), %.1f%% of it for cells, taps and macros, die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $utilization_estimate $die_urx $die_ury]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place pins in the stream and port order along their edges
proc place_edge_pins {names layer edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position $from
    foreach name $names {
        if {$edge eq "north"} {
            set location [list $position $::die_ury]
        } else {
            set location [list 0 $position]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set die_middle [expr {$die_urx / 2.0}]
place_edge_pins $north_west_half $north_pin_layer north $pin_edge_margin [expr {$die_middle - $pin_edge_margin}]
place_edge_pins $north_east_half $north_pin_layer north [expr {$die_middle + $pin_edge_margin}] [expr {$die_urx - $pin_edge_margin}]
place_edge_pins $west_pins $west_pin_layer west [expr {$die_ury - $pin_edge_margin}] $pin_edge_margin

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "Ports without a pin side: $unplaced"
}

# Find the clock pins of the macros
set macro_clock_pins {}
foreach master $macro_masters {
    foreach lib_pin [get_lib_pins */$master/*] {
        if {[get_property $lib_pin is_clock]} {
            lappend macro_clock_pins $master/[get_property $lib_pin name]
        }
    }
}

# Work out the logic that each SRAM pin pulls to its channel
# A pin on a tie cell needs nothing; an input needs its flop and hold buffers, an output its flop.
set input_pin_area [expr {[master_area [$db findMaster $pin_flop_cell]] \
    + $hold_buffers_per_input * [master_area [$db findMaster $hold_buffer_cell]]}]
set output_pin_area [master_area [$db findMaster $pin_flop_cell]]

proc constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match TIE* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

proc pin_logic_area {inst} {
    set master [[$inst getMaster] getName]
    set area 0.0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        if {"$master/[$mterm getName]" in $::macro_clock_pins || [constant_net $net]} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set area [expr {$area + $::input_pin_area}]
        } else {
            set area [expr {$area + $::output_pin_area}]
        }
    }
    return $area
}

proc channel_width {area height} {
    return [expr {$area / ($height * $::channel_density) + 2 * $::macro_halo}]
}

# Lay out a row of macros from west to east
# Pins alternate east and west from the first macro's side, so that each pair faces one
# shared channel and turns its back on the next pair. Backs stay two halos apart, because
# the obstructions of abutting SRAMs break the metal spacing rules.
proc macro_row {macros first_facing} {
    set layout {}
    set x 0.0
    set facing $first_facing
    set previous ""
    foreach inst $macros {
        set master [$inst getMaster]
        if {$previous ne "" && $previous_facing eq "east" && $facing eq "west"} {
            set area [expr {[pin_logic_area $previous] + [pin_logic_area $inst]}]
            set x [expr {$x + [channel_width $area [microns [$master getHeight]]]}]
        } elseif {$previous ne ""} {
            set x [expr {$x + 2 * $::macro_halo}]
        }
        set x [snap_up $x 0 $::site_width]
        lappend layout $inst $x [expr {$facing eq "west" ? "R0" : "MY"}]
        set x [expr {$x + [microns [$master getWidth]]}]
        set previous $inst
        set previous_facing $facing
        set facing [expr {$facing eq "west" ? "east" : "west"}]
    }
    return [list $layout $x]
}

proc place_row {layout x_origin y} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    foreach {inst x orient} $layout {
        set x [snap_up [expr {$x_origin + $x}] $::core_llx $::site_width]
        set width [microns [[$inst getMaster] getWidth]]
        set pin_edge [expr {$orient eq "R0" ? $x : $x + $width}]
        lassign $::macro_pin_track track_offset track_pitch
        set x [expr {$x + [snap_down $pin_edge $track_offset $track_pitch] - $pin_edge}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        odb::dbBox_create $inst $halo $halo $halo $halo
        set box [$inst getBBox]
        puts [format "Macro %-44s %-4s at %8.3f %8.3f" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
    }
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Size the bands of logic beside the macros
proc units_area {units} {
    set area 0.0
    foreach unit $units {
        if {[info exists ::unit_area($unit)]} {
            set area [expr {$area + $::unit_area($unit)}]
        }
    }
    return $area
}

set north_band $north_band_minimum
foreach unit [dict get $region_units north_band] {
    set height [expr {[units_area $unit] / ($core_width / 2.0) / $band_density}]
    set north_band [expr {max($north_band, $height)}]
}
set north_band [snap_up $north_band 0 $macro_step]
set west_strip [expr {max($west_strip_minimum, [units_area [dict get $region_units west_strip]] / $core_height / $band_density)}]
set west_strip [snap_up $west_strip 0 $site_width]
puts [format "North band %.2f um, west strip %.2f um" $north_band $west_strip]

# Place the volume SRAMs in a row under the north band
# The last slot faces east, toward the array that reads the volume.
set volume_macros [macros_of $volume_master]
set volume_height [microns [[[lindex $volume_macros 0] getMaster] getHeight]]
set volume_y [snap_down [expr {$core_ury - $north_band - $volume_height}] 0 $macro_step]
if {$volume_y < $core_lly} {
    error "The volume SRAMs don't fit under the north band"
}
lassign [macro_row $volume_macros [expr {[llength $volume_macros] % 2 ? "east" : "west"}]] volume_layout volume_width
place_row $volume_layout [expr {$core_llx + $west_strip}] $volume_y
set last_volume [lindex $volume_macros end]
set volume_east [expr {$core_llx + $west_strip + $volume_width \
    + [channel_width [pin_logic_area $last_volume] $volume_height]}]

set path_rows [dict create]
foreach inst [macros_of $row_buffer_master] {
    dict lappend path_rows [unit_of [$inst getName]] $inst
}
if {$row_buffer_layout eq "east_stack"} {
    # Place the row buffers of each downward path as one row against the east edge
    # The first macro of a path faces west, toward the path's logic, and the other two share a
    # channel; the paths stack from the south edge.
    set row_buffer_west $core_urx
    set row_y $core_lly
    foreach path [lsort [dict keys $path_rows]] {
        set macros [dict get $path_rows $path]
        lassign [macro_row $macros west] layout width
        set x_origin [snap_down [expr {$core_urx - $width}] $core_llx $site_width]
        set y [snap_up $row_y 0 $macro_step]
        place_row $layout $x_origin $y
        set row_buffer_west [expr {min($row_buffer_west, $x_origin)}]
        set row_y [expr {$y + [microns [[[lindex $macros 0] getMaster] getHeight]]}]
    }
    if {$row_y > $core_ury - $north_band} {
        puts [format "Warning: the row buffers reach %.2f um into the north band" [expr {$row_y - $core_ury + $north_band}]]
    }

    # Report the room left for the array
    set array_width [expr {$row_buffer_west - $volume_east - $macro_halo}]
    if {$array_width <= 0} {
        error "The volume row and the row buffers overlap"
    }
    puts [format "Array: %.2f um wide between the volume row and the row buffers" $array_width]
} elseif {$row_buffer_layout eq "south_row"} {
    # Place the row-buffer groups side by side along the south edge under the volume row
    # Each group's macros face a channel of their own, and the last group ends at the
    # volume row's east edge.
    set group_east [expr {$volume_east - $macro_halo}]
    set group_y [snap_up $core_lly 0 $macro_step]
    foreach path [lreverse $row_buffer_groups] {
        if {![dict exists $path_rows $path]} {
            error "No row buffers in $path"
        }
        set macros [dict get $path_rows $path]
        lassign [macro_row $macros east] layout width
        set x_origin [snap_down [expr {$group_east - $width}] $core_llx $site_width]
        if {$x_origin < $core_llx + $west_strip} {
            error [format "The row buffers of %s reach %.2f um into the west strip" $path \
                [expr {$core_llx + $west_strip - $x_origin}]]
        }
        place_row $layout $x_origin $group_y
        set group_east [expr {$x_origin - 2 * $macro_halo}]
        set group_top [expr {$group_y + [microns [[[lindex $macros 0] getMaster] getHeight]]}]
    }
    if {[llength $row_buffer_groups] != [dict size $path_rows]} {
        error "Row-buffer groups [dict keys $path_rows], placed [llength $row_buffer_groups]"
    }

    # Report the room left under the volume row
    set under_height [expr {$volume_y - $group_top - 2 * $macro_halo}]
    if {$under_height <= 0} {
        error "The volume row and the row buffers overlap"
    }
    puts [format "Array: %.2f um high between the row buffers and the volume row" $under_height]
} else {
    error "Unknown row-buffer layout $row_buffer_layout"
}

# Insert taps and end caps
# Rows are cut a halo away from every macro, and row pieces left without a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr tap_count
    }
}
puts [format "Taps: %d cells, %.1f um2 against %.1f estimated" $tap_count [expr {$tap_count * $tap_area}] $tap_estimate]

# Budget the regions
# The regions tile the core: the north band, the west strip under it, the volume row with its
# channels, the strip under the volume row, and the array region east of the volume row. A
# region's free room is the length of its rows, which the taps cut a halo away from every
# macro; its planned area is that of its units and of the taps on its rows.
set band_bottom [expr {$core_ury - $north_band}]
set strip_east [expr {$core_llx + $west_strip}]
set volume_bottom [expr {$volume_y - $macro_halo}]
set region_boxes [dict create \
    north_band      [list $core_llx $band_bottom $core_urx $core_ury] \
    west_strip      [list $core_llx $core_lly $strip_east $band_bottom] \
    volume_channels [list $strip_east $volume_bottom $volume_east $band_bottom] \
    under_volume    [list $strip_east $core_lly $volume_east $volume_bottom] \
    array           [list $volume_east $core_lly $core_urx $band_bottom]]

proc overlap {a_low a_high b_low b_high} {
    return [expr {max(0.0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

set placed_units {}
dict for {region units} $region_units {
    foreach unit $units {
        if {$unit in $placed_units} {
            error "Unit '$unit' is planned in more than one region"
        }
        lappend placed_units $unit
    }
}
foreach unit [array names unit_area] {
    if {$unit ni $placed_units} {
        error "Unit '$unit' ([format %.1f $unit_area($unit)] um2) is planned in no region"
    }
}

# Plan the spare cells
# Each region gets a grid of its own at the spare pitch, at least one point across and
# one up, and each point moves to the nearest row that holds its share of a group. A point that
# finds none within half a pitch is dropped, unless the region would keep fewer groups
# than its minimum. Groups that the placement stage adds beside its targets count in the
# target's region.
set spare_area [dict create]
if {$spare_pitch ne ""} {
    set group_area [master_area [$db findMaster $spare_tie]]
    foreach {kind master count} $spare_group {
        set group_area [expr {$group_area + $count * [master_area [$db findMaster $master]]}]
    }
    set group_width [expr {$group_area / $row_height / $spare_group_rows}]
    set spare_file [open $build/spares.tsv w]
    puts $spare_file "group\tregion\tx\ty\tclock"
    set group_index 0
    dict for {region box} $region_boxes {
        lassign $box llx lly urx ury
        set columns [expr {max(1, round(($urx - $llx) / $spare_pitch))}]
        set lines [expr {max(1, round(($ury - $lly) / $spare_pitch))}]
        set candidates {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set line 0} {$line < $lines} {incr line} {
                set x [expr {$llx + ($column + 0.5) * ($urx - $llx) / $columns - $group_width / 2}]
                set y [expr {$lly + ($line + 0.5) * ($ury - $lly) / $lines}]
                set best {}
                foreach row [$block getRows] {
                    set row_box [$row getBBox]
                    set row_low [expr {max($llx, [microns [$row_box xMin]])}]
                    set row_high [expr {min($urx, [microns [$row_box xMax]]) - $group_width}]
                    set row_y [microns [$row_box yMin]]
                    if {$row_high < $row_low || $row_y < $lly || $row_y + $spare_group_rows * $row_height > $ury} continue
                    set site_x [snap_down [expr {min(max($x, $row_low), $row_high)}] $core_llx $site_width]
                    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $site_x $row_y]
                    }
                }
                if {$best ne ""} {
                    lappend candidates $best
                }
            }
        }
        set kept [lmap candidate $candidates {expr {[lindex $candidate 0] <= $spare_pitch / 2 ? $candidate : [continue]}}]
        if {[llength $kept] < $spare_region_minimum} {
            set kept [lrange [lsort -real -index 0 $candidates] 0 [expr {$spare_region_minimum - 1}]]
        }
        if {[llength $kept] < $spare_region_minimum} {
            error "Region $region has room for [llength $kept] spare groups, under $spare_region_minimum"
        }
        set clocks core_clk
        if {[dict exists $spare_region_clocks $region]} {
            set clocks [dict get $spare_region_clocks $region]
        }
        set count 0
        foreach candidate [lsort -real -index 2 [lsort -real -index 1 $kept]] {
            lassign $candidate distance x y
            puts $spare_file [join [list $group_index $region [format %.3f $x] [format %.3f $y] \
                [lindex $clocks [expr {$count % [llength $clocks]}]]] \t]
            incr group_index
            incr count
        }
        dict set spare_area $region [expr {$count * $group_area}]
    }
    close $spare_file
    foreach {target patterns} $spare_targets {
        set region [dict keys [dict filter $region_units script {region units} \
            {expr {[unit_of [lindex $patterns 0]] in $units}}]]
        set reserve [expr {$spare_target_groups * $group_area}]
        if {[dict exists $spare_area $region]} {
            set reserve [expr {$reserve + [dict get $spare_area $region]}]
        }
        dict set spare_area $region $reserve
    }
    puts [format "Spares: %d groups of %.2f um2 on a %.1f um grid, up to %d more beside %d targets" \
        $group_index $group_area $spare_pitch [expr {$spare_target_groups * [llength $spare_targets] / 2}] \
        [expr {[llength $spare_targets] / 2}]]
}

set region_file [open $build/regions.tsv w]
puts $region_file "region\tllx\tlly\turx\tury\tfree_um2\tplanned_um2\tdensity\tunits"
set overfull {}
puts "Region           box (um)                            free um2  planned um2  density  units"
dict for {region box} $region_boxes {
    lassign $box llx lly urx ury
    set free 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set free [expr {$free + [overlap $llx $urx [microns [$row_box xMin]] [microns [$row_box xMax]]] \
            * [overlap $lly $ury [microns [$row_box yMin]] [microns [$row_box yMax]]]}]
    }
    set taps 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        lassign [$inst getLocation] x y
        if {[microns $x] >= $llx && [microns $x] < $urx && [microns $y] >= $lly && [microns $y] < $ury} {
            set taps [expr {$taps + $tap_area}]
        }
    }
    set units [dict get $region_units $region]
    set spares [expr {[dict exists $spare_area $region] ? [dict get $spare_area $region] : 0.0}]
    set planned [expr {[units_area $units] + $taps + $spares}]
    # A region without rows can hold no unit
    set density [expr {$free > 0 ? $planned / $free : ($planned > 0 ? 1e9 : 0.0)}]
    set names [lmap unit $units {expr {$unit eq "" ? "(top)" : $unit}}]
    puts [format "%-16s %7.2f %7.2f %7.2f %7.2f  %10.1f %12.1f %8.3f  %s" $region $llx $lly $urx $ury \
        $free $planned $density [join $names]]
    puts $region_file [join [list $region {*}[lmap v $box {format %.3f $v}] [format %.1f $free] \
        [format %.1f $planned] [format %.4f $density] [join $names ,]] \t]
    if {$density > $place_density} {
        lappend overfull [format "%s at %.3f" $region $density]
    }
}
close $region_file
if {[llength $overfull] > 0} {
    error "Regions planned over the placement density of $place_density: [join $overfull {, }]"
}
puts "Regions: every planned density is at or under the placement density of $place_density"

# Connect the supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid
define_pdn_grid -name core_grid -starts_with POWER -pins $grid_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $grid_straps {
    add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core_grid -layers {M1 M2}
set lower M2
foreach {layer width pitch offset} $grid_straps {
    if {[info exists grid_cut_pitch($lower,$layer)]} {
        add_pdn_connect -grid core_grid -layers [list $lower $layer] -cut_pitch $grid_cut_pitch($lower,$layer)
    } else {
        add_pdn_connect -grid core_grid -layers [list $lower $layer]
    }
    set lower $layer
}

# Build the SRAM grids
lassign $macro_grid_strap layer width pitch offset
define_pdn_grid -name sram_grid -macro -cells $macro_masters -grid_over_boundary -halo $macro_grid_halo
add_pdn_stripe -grid sram_grid -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram_grid -layers [list M4 $layer]
add_pdn_connect -grid sram_grid -layers [list $layer M6]
pdngen

# Swap every flop for its scan twin
# DFFHQN and SDFH both drive only QN with the same polarity, so D, CLK and QN move over as
# they are; SE and SI are joined when the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    if {$twin eq "NULL"} {
        error "No scan twin for $name ([$master getName])"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {[[$scan_flop findITerm CLK] getNet] eq "NULL"} {
        error "Scan flop $name lost its clock"
    }
    incr swapped
}
global_connect
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        lappend plain_flops "[$inst getName] ($name)"
    }
}
if {[llength $plain_flops] > 0} {
    error "Flops without a scan twin: [lrange $plain_flops 0 9]"
}
puts "Scan: $swapped flops swapped for SDFH"

# Report and save
set used_area 0.0
foreach inst [$block getInsts] {
    set used_area [expr {$used_area + [master_area [$inst getMaster]]}]
}
puts [format "Utilization: %.1f%% of the core" [expr {100.0 * $used_area / ($core_width * $core_height)}]]
write_db $build/floorplan.odb
write_def $build/floorplan.def
