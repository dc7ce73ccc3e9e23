# Placement of quartzite_sgm

set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Place globally, driven by timing
set_dont_use $place_dont_use
global_placement -timing_driven -density $place_density

# Buffer the data ports
# Scan ports are buffered with their chains below, and the scan enables under case analysis
# get their own trees.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Add the spare cells
# Gates and their tie cell are kept from repair, while the flops stay free for the tree
# builder and are stitched into their clock's chains below. A target that has fewer groups
# near it than planned gets more beside it, on the clock of its own flops.
if {$spare_pitch ne ""} {
    set sites {}
    set channel [open $build/spares.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] group region x y clock
        lappend sites [list $x $y $clock $region]
    }
    close $channel

    set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach {target patterns} $spare_targets {
        set flops {}
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                    lappend flops $inst
                    break
                }
            }
        }
        if {[llength $flops] == 0} {
            error "Spare target $target matches no flop"
        }
        set target_x 0.0
        set target_y 0.0
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set target_x [expr {$target_x + $x / double($dbu) / [llength $flops]}]
            set target_y [expr {$target_y + $y / double($dbu) / [llength $flops]}]
        }
        set near 0
        foreach site $sites {
            set reach [expr {$spare_target_distance - $spare_target_shift}]
            if {hypot([lindex $site 0] - $target_x, [lindex $site 1] - $target_y) <= $reach} {
                incr near
            }
        }
        set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
        for {set extra 0} {$near + $extra < $spare_target_groups} {incr extra} {
            set y [expr {$target_y + ($extra % 2 ? -1 : 1) * (1 + $extra / 2) * 2 * $row_pitch / double($dbu)}]
            lappend sites [list $target_x $y $clock target_$target]
        }
        puts [format "Spares: target %s at %.1f %.1f, %d flops, %d groups near, %d added" $target $target_x $target_y \
            [llength $flops] $near $extra]
    }

    # Find the registers that each clock reaches without a gate
    # A spare flop must hang on an ungated leaf, so a group whose nearest such register lies
    # beyond the reach gets no flops.
    set ungated [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [llength [[$clock_pin getNet] getBTerms]] == 0} continue
        dict lappend ungated [[lindex [[$clock_pin getNet] getBTerms] 0] getName] [$inst getLocation]
    }
    proc ungated_distance {clock x y} {
        set best ""
        foreach location [dict get $::ungated $clock] {
            set distance [expr {abs([lindex $location 0] / double($::dbu) - $x) + abs([lindex $location 1] / double($::dbu) - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        return $best
    }

    set tie_master [$db findMaster $spare_tie]
    set spare_count 0
    set flopless 0
    set group 0
    foreach site $sites {
        lassign $site x y clock
        set with_flops [expr {$spare_flop_reach eq "" || [ungated_distance $clock $x $y] <= $spare_flop_reach}]
        if {!$with_flops} {
            incr flopless
        }
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $low
        set cells [list $tie]
        foreach {kind master_name count} $spare_group {
            set master [$db findMaster $master_name]
            if {[$master isSequential] && !$with_flops} continue
            for {set index 0} {$index < $count} {incr index} {
                set cell [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
                foreach iterm [$cell getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$master isSequential]} {
                        if {$pin eq "D"} {
                            $iterm connect $low
                        } elseif {$pin eq "CLK"} {
                            $iterm connect [[$block findBTerm $clock] getNet]
                        } elseif {[$iterm isOutputSignal]} {
                            $iterm connect [odb::dbNet_create $block spare_${group}_${kind}_${index}_$pin]
                        }
                    } elseif {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend cells $cell
            }
        }
        set cell_x [expr {round($x * $dbu)}]
        set cell_y [expr {round($y * $dbu)}]
        set row_width [expr {[tcl::mathop::+ {*}[lmap cell $cells {[$cell getMaster] getWidth}]] / $spare_group_rows}]
        foreach cell $cells {
            if {$cell_x - round($x * $dbu) >= $row_width} {
                set cell_x [expr {round($x * $dbu)}]
                incr cell_y $row_pitch
            }
            $cell setLocation $cell_x $cell_y
            $cell setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
            if {![[$cell getMaster] isSequential]} {
                $cell setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        incr spare_count [llength $cells]
        incr group
    }
    global_connect
    puts "Spares: $spare_count cells in [llength $sites] groups, $flopless of them without flops"
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_clocks $clock]} {
        error "Scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend scan_flops $clock $inst
}

# Mark the first stage of every synchronizer
set first_stages {}
dict for {clock flops} $scan_flops {
    foreach flop $flops {
        if {[is_synchronizer [$flop getName]] && [feeds_own_wrapper $flop]} {
            lappend first_stages $flop
        }
    }
}
puts "Scan: [llength $first_stages] synchronizer first stages"

# Cut each clock's flops into stripes of equal count from south to north
# A chain runs east along the upper half of its stripe and back west along the lower half,
# so both of its ends lie near the scan pins on the west edge. It never ends on a
# synchronizer's first stage.
proc sort_by {flops axis order} {
    set keyed [lmap flop $flops {list [lindex [$flop getLocation] $axis] $flop}]
    return [lmap item [lsort -integer -index 0 -$order $keyed] {lindex $item 1}]
}

set chains {}
dict for {clock count} $chain_clocks {
    set flops [sort_by [dict get $scan_flops $clock] 1 increasing]
    set total [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set stripe [lrange $flops $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        set half [expr {$length / 2}]
        set chain [concat [sort_by [lrange $stripe $half end] 0 increasing] \
                          [sort_by [lrange $stripe 0 [expr {$half - 1}]] 0 decreasing]]
        set last [llength $chain]
        while {[lindex $chain [incr last -1]] in $first_stages} {}
        if {$last < [llength $chain] - 1} {
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        }
        lappend chains $clock $chain
    }
}

# Stitch the chains
# Chains take scan_in and scan_out bits in the order of chain_clocks. SDFH shifts through QN,
# so every flop inverts the shifted data.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
set buffer_master [$db findMaster $scan_out_buffer]
set bit 0
foreach {clock chain} $chains {
    set scan_in [port_net "scan_in\[$bit\]"]
    set scan_out [port_net "scan_out\[$bit\]"]

    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
    set chain_head [odb::dbNet_create $block "scan_chain_${bit}_head"]
    [$input_buffer findITerm A] connect $scan_in
    [$input_buffer findITerm Y] connect $chain_head

    set previous $chain_head
    foreach flop $chain {
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set old_driver [driver_of $scan_out]
    while {$old_driver ne "NULL"} {
        $old_driver disconnect
        remove_dead [$old_driver getInst]
        set old_driver [driver_of $scan_out]
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $scan_out

    foreach {buffer port} [list $input_buffer "scan_in\[$bit\]" $output_buffer "scan_out\[$bit\]"] {
        set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
            [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "Scan chain %d on %s: %d flops, from %s to %s" $bit $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr bit
}

# Build buffer trees for the scan enables
# Both ports sit under case analysis in the functional constraints, where port buffering and
# repair would otherwise leave them alone.
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $scan_enable_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout
free_scan_ports
repair_design {*}$pnr_options(repair_design)
read_constraints

# Report the depth of the enable trees
foreach port {scan_en scan_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set sinks 0
    set levels 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[[$cell getMaster] isSequential] || [llength [signal_inputs $cell]] != 1} {
                    incr sinks
                    continue
                }
                incr buffers
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
        incr levels
    }
    puts "Scan: $port reaches $sinks pins through $buffers buffers in [expr {$levels - 1}] levels"
}

# Tie the new buffers to the supplies
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
puts "Timing after placement, SS corner, func mode:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_design_area

# Check constraints, macros and supplies
source [file join [file dirname [info script]] checks.tcl]

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# Estimate congestion by a global route
# The routes are thrown away; only the report is kept.
if {$place_congestion_report} {
    global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
}
