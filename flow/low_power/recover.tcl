# Power recovery of quartzite_sgm

# Time the typical corner as well, for the power estimate.
set previous_stage route
set stage_corners {ss ff tt}
set stage_modes {func shift}
set stage_has_tree 1
source [file join [file dirname [info script]] .. setup.tcl]
set reports $build/reports
file mkdir $reports
set start_time [clock seconds]

# Check the recovery settings
set hold_pads {}
foreach name {recovery_setup_floor recovery_hold_floor recovery_hold_pad recovery_eco_step recovery_setup_guard recovery_undo_rounds
              recovery_clock_skew_limits recovery_clock_latency_share recovery_clock_sram_lead} {
    if {![info exists $name]} {
        error "the settings give no $name"
    }
}

# Read the slack of each setup end
# An end in several path groups counts once, at its worst.
proc setup_ends {scene} {
    with_output_to_variable text {
        report_checks -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -no_line_splits -digits 1
    }
    set ends [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> end slack]} {
            if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
                dict set ends $end $slack
            }
        }
    }
    return $ends
}

# Count the ends in slack bins
proc histogram {ends edges} {
    set counts [lrepeat [expr {[llength $edges] + 1}] 0]
    dict for {end slack} $ends {
        set bin 0
        while {$bin < [llength $edges] && $slack >= [lindex $edges $bin]} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    return $counts
}

# Read cell and design power
proc power_figures {scene file} {
    report_power -scene $scene -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set figures {0.0 0.0}
    foreach group {Sequential Combinational Clock Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> leakage total]} {
            error "no $group line in $file"
        }
        if {$group eq "Total"} {
            lappend figures $leakage $total
        } else {
            lset figures 0 [expr {[lindex $figures 0] + $leakage}]
            lset figures 1 [expr {[lindex $figures 1] + $total}]
        }
    }
    return $figures
}

# List the paths of failing ends
proc failing_paths {} {
    set paths {}
    foreach {delay scenes bound check} [list max $::setup_scenes $::recovery_setup_floor setup min $::hold_scenes \
                                            $::recovery_hold_floor hold] {
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes $scenes -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $bound -format full -no_line_splits -digits 1
        }
        foreach path [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
            if {![regexp {Endpoint: (\S+)} $path -> end] || ![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
                error "unparsed $check path"
            }
            if {$check eq "setup" ? $slack < $bound : $slack <= $bound} {
                lappend paths [list $check $end $slack $path]
            }
        }
    }
    return $paths
}

# Extract and time the layout
extract_layout $build/recover.spef
set histogram_edges [list 0.0 $recovery_eco_step $recovery_setup_floor 100.0 200.0]
set histogram_labels [list "< 0" "0 to $recovery_eco_step" "$recovery_eco_step to $recovery_setup_floor" \
    "$recovery_setup_floor to 100" "100 to 200" ">= 200"]
set setup_scenes [lsearch -all -inline $stage_scenes *_ss]
set hold_scenes [lsearch -all -inline $stage_scenes *_ff]
foreach scene $setup_scenes {
    set histogram_before($scene) [histogram [setup_ends $scene] $histogram_edges]
}
set power_before [power_figures func_tt $reports/recover_power_before.rpt]
array set failing_before {}
foreach entry [failing_paths] {
    set failing_before([lindex $entry 1]) 1
}
puts "Timing of the routed layout:"
foreach scene $stage_scenes {
    puts [format "  %-9s setup %7.1f ps, hold %6.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts "Ends under the setup floor or short of hold before recovery: [array size failing_before]"

# Take out the fill
# Fill goes back once the changes stand, because the legalizer finds no room in rows that
# fill has closed.
remove_fillers

# Find the cells to leave alone
# The scan enable trees are held with the clock tree, because both modes hold scan_en and
# scan_mode constant and no timing check would see a change there.
array set held {}
proc hold_cell {inst reason} {
    if {![info exists ::held([$inst getName])]} {
        set ::held([$inst getName]) $reason
    }
}

# Walk a tree from its port nets to its leaves
proc walk_forward {nets reason leaf_test} {
    array set seen {}
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[info exists seen($net)]} continue
            set seen($net) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[{*}$leaf_test $inst]} continue
                hold_cell $inst $reason
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
}

proc clock_leaf {inst} {
    set master [$inst getMaster]
    return [expr {[$inst isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

proc enable_leaf {inst} {
    return [expr {[$inst isBlock] || [[$inst getMaster] isSequential] || [llength [signal_inputs $inst]] != 1}]
}

# Hold the clock and scan enable trees
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend clock_nets [$bterm getNet]
        }
    }
}
walk_forward $clock_nets "clock tree" clock_leaf
walk_forward [lmap port {scan_en scan_mode} {[$block findBTerm $port] getNet}] "scan enable tree" enable_leaf

# Hold the port buffers
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![enable_leaf $inst]} {
            hold_cell $inst "port buffer"
        }
    }
}

# Hold registers, ties, marked and physical cells
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match TIE* [$master getName]]} {
        hold_cell $inst tie
    } elseif {[$master getType] ne "CORE"} {
        set held($name) physical
    } elseif {[$inst isDoNotTouch]} {
        set held($name) dont_touch
    } elseif {[regexp {^(clkbuf_|clkload|sram_clock_)} $name] || [string match ICG* [$master getName]]} {
        hold_cell $inst "clock tree"
    } elseif {[$master isSequential]} {
        hold_cell $inst register
    }
}

# Mark held cells, record others
array set held_count {}
array set base_master {}
array set base_place {}
set marked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists held($name)]} {
        if {$held($name) ne "physical"} {
            incr held_count($held($name))
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    } else {
        set base_master($name) [$inst getMaster]
        set base_place($name) [concat [$inst getLocation] [$inst getOrient]]
    }
}
puts "Held: [join [lmap reason [lsort [array names held_count]] {format "%d %s" $held_count($reason) $reason}] {, }]"
puts "Free to recover: [array size base_master] cells"

# Sort a change of master
# Only a slower flavour or a smaller drive of the same function counts, or both at once.
proc cell_parts {name} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_([A-Z]+)$} $name -> function drive flavour]} {
        return {}
    }
    set drive [string map {p .} [regsub {^p} $drive 0p]]
    return [list $function $drive [lsearch $::vt_flavors $flavour]]
}

proc change_kind {old new} {
    lassign [cell_parts [$old getName]] old_function old_drive old_speed
    lassign [cell_parts [$new getName]] new_function new_drive new_speed
    if {$old_function eq "" || $new_function ne $old_function || $old_speed < 0 || $new_speed < 0
        || $new_drive > $old_drive || $new_speed > $old_speed} {
        return ""
    }
    set slower [expr {$new_speed < $old_speed}]
    set smaller [expr {$new_drive < $old_drive}]
    return [expr {$slower && $smaller ? "both" : ($slower ? "flavour" : "size")}]
}

# List the changed cells
proc changed_cells {} {
    set cells {}
    foreach name [array names ::base_master] {
        set inst [$::block findInst $name]
        if {[$inst getMaster] ne $::base_master($name)} {
            lappend cells $inst
        }
    }
    return $cells
}

# List a cell's signal nets
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Take changes back
# Set each cell back on its routed place after the swap, because a swap keeps the origin of a
# mirrored cell's transform and so shifts its outline by the change of width. The nets of the
# cells whose pins move are returned for routing.
set undone {}
proc undo_changes {failing round} {
    set nets {}
    dict for {inst reason} $failing {
        set name [$inst getName]
        set master [$inst getMaster]
        lappend ::undone [list $round $name [$::base_master($name) getName] [$master getName] $reason]
        puts "Undone in round $round: $name [$master getName] back to [$::base_master($name) getName], $reason"
        if {![same_layout $master $::base_master($name)]} {
            lappend nets {*}[signal_nets $inst]
        }
        $inst swapMaster $::base_master($name)
        $inst setLocation {*}[lrange $::base_place($name) 0 1]
    }
    return [lsort -unique $nets]
}

# Route nets again
# The caller opens the incremental session. Nets left in a knot lose their wires and are
# routed first in the next call, as in the base's routing. From the second call on a knot
# takes back the changes with new pins on its nets and cells instead, because downsized cells
# left M1 shorts at their pins that three calls kept.
proc route_again {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    set nets [lsort -unique $nets]
    global_connect
    global_route -end_incremental
    puts "Routing: [llength $nets] nets to route again"
    if {[llength $nets] == 0} {
        return 0
    }
    set report $::reports/recover_route_drc.rpt
    set first_nets {}
    for {set call 1} {$call <= 4} {incr call} {
        if {[llength $first_nets] > 0} {
            detailed_route -output_drc $report -verbose 1 -first_nets $first_nets
        } else {
            detailed_route -output_drc $report -verbose 1
        }
        set violations 0
        set knot_nets {}
        set knot_cells {}
        if {[file exists $report]} {
            set channel [open $report]
            set text [read $channel]
            close $channel
            set violations [regexp -all -line {^violation type} $text]
            foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
                if {$kind eq "net"} {
                    set net [$::block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial] && $net ni $knot_nets} {
                        lappend knot_nets $net
                    }
                } else {
                    set inst [$::block findInst $name]
                    if {$inst ne "NULL"} {
                        lappend knot_cells $inst
                    }
                }
            }
        }
        puts "Routing: $violations violations after call $call"
        if {$violations == 0} {
            set open [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
            if {[llength $open] > 0} {
                error "[llength $open] nets are left without wires, first [lindex $open 0]"
            }
            return [llength $nets]
        }
        if {$call >= 2} {
            foreach net $knot_nets {
                foreach iterm [$net getITerms] {
                    lappend knot_cells [$iterm getInst]
                }
            }
            set knotted [dict create]
            foreach inst [lsort -unique $knot_cells] {
                set name [$inst getName]
                if {[info exists ::base_master($name)] && ![same_layout $::base_master($name) [$inst getMaster]]} {
                    dict set knotted $inst "routing knot after call $call"
                }
            }
            if {[dict size $knotted] > 0} {
                global_route -start_incremental
                lappend knot_nets {*}[undo_changes $knotted routing]
                foreach net $knot_nets {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                global_connect
                global_route -end_incremental
                set nets [lsort -unique [concat $nets $knot_nets]]
                continue
            }
        }
        foreach net $knot_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set first_nets [lsort -unique [concat $first_nets [lmap net $knot_nets {$net getName}]]]
    }
    error "$violations routing violations are left, listed in $report"
}

# Find the changes that fail
# Pin slacks are the worst of the session's scenes; setup binds at SS and hold at FF. A failing
# end also charges the changed cells on its path's nets, whose loads or wires moved. A new
# failing end with no such cell was moved by wires that couple to new wires beside them (one
# gated clock root gained 0.3 fF that way). Such a setup end charges every change with new
# wires, and such a hold end is padded once no change fails: on the first recovered layout,
# taking back every rewired change left two SRAM inputs at 1.3 ps all the same.
proc failing_changes {} {
    set failing [dict create]
    set changed [changed_cells]
    array set is_changed {}
    foreach inst $changed {
        set is_changed($inst) 1
        set setup ""
        set hold ""
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            foreach {property check} {slack_max setup slack_min hold} {
                set slack [get_property $pin $property]
                if {[string is double -strict $slack] && ([set $check] eq "" || $slack < [set $check])} {
                    set $check $slack
                }
            }
        }
        if {$setup ne "" && $setup < $::recovery_setup_floor} {
            dict set failing $inst [format "setup %.1f ps at SS" $setup]
        } elseif {$hold ne "" && $hold < $::recovery_hold_floor} {
            dict set failing $inst [format "hold %.1f ps" $hold]
        }
    }

    set ::uncharged_ends {}
    set uncharged_setup {}
    foreach entry [failing_paths] {
        lassign $entry check end slack path
        set reason [format "%s end %s at %.1f ps" $check $end $slack]
        set charged 0
        foreach {match name} [regexp -all -line -inline {\s[v^]\s(\S+)/[^/\s]+\s\(} $path] {
            set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} continue
            foreach net [signal_nets $inst] {
                foreach iterm [$net getITerms] {
                    set cell [$iterm getInst]
                    if {[info exists is_changed($cell)]} {
                        incr charged
                        if {![dict exists $failing $cell]} {
                            dict set failing $cell $reason
                        }
                    }
                }
            }
        }
        if {$charged == 0 && ![info exists ::failing_before($end)]} {
            lappend ::uncharged_ends $reason
            if {$check eq "setup"} {
                lappend uncharged_setup $reason
            }
        }
    }

    # Charge the rewired changes with a new setup end that no change answers for
    # A hold end of that kind is padded instead, once no change fails.
    if {[llength $uncharged_setup] > 0} {
        foreach inst $changed {
            if {![dict exists $failing $inst] && ![same_layout $::base_master([$inst getName]) [$inst getMaster]]} {
                dict set failing $inst "[lindex $uncharged_setup 0], on no changed cell's nets"
            }
        }
    }
    puts "Checks: [llength $changed] changed cells, [dict size $failing] fail,\
          [llength $::uncharged_ends] new failing ends on no changed cell's nets"
    return $failing
}

# Route, extract and check again
# Pad hold at ends that no change can answer for
# Their nets' neighbours got new wires. The new buffers are legalized alone and only their
# nets are routed again, as after the route stage's own hold repair.
proc pad_hold {} {
    array set old_cell {}
    foreach inst [$::block getInsts] {
        set old_cell([$inst getName]) 1
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin [expr {$::recovery_hold_floor + $::recovery_hold_pad}] \
        {*}$::pnr_options(repair_routed_hold)
    set new_cells {}
    foreach inst [$::block getInsts] {
        if {![info exists old_cell([$inst getName])]} {
            lappend new_cells $inst
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[info exists old_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $new_cells {
        lappend nets {*}[signal_nets $inst]
        lappend ::hold_pads [$inst getName]
    }
    puts "Hold: [llength $new_cells] buffers at the ends that no change answers for"
    route_again [lsort -unique $nets]
    return [llength $new_cells]
}

proc settle {nets} {
    set round 0
    set padded 0
    set routed [route_again $nets]
    while {1} {
        if {$routed > 0 || $round == 0} {
            extract_layout $::build/recover.spef
        }
        set failing [failing_changes]
        if {[dict size $failing] == 0} {
            if {[llength $::uncharged_ends] > 0} {
                if {$padded} {
                    error "[llength $::uncharged_ends] ends fail with no change to take back, first [lindex $::uncharged_ends 0]"
                }
                set padded 1
                set routed [pad_hold]
                continue
            }
            return
        }
        if {[incr round] > $::recovery_undo_rounds} {
            error "[dict size $failing] changes still fail after $::recovery_undo_rounds rounds"
        }
        global_route -start_incremental
        set routed [route_again [undo_changes $failing $round]]
    }
}

# Swap flavours and downsize
# Run both in one pass, because a downsizing pass after a flavour pass was taken back whole
# when it ended a picosecond under its margin. The pass comes ahead of the routing session,
# which would otherwise take the wires off every net of a swapped cell.
set_opt_config -limit_sizing_area 1.0 -limit_sizing_leakage 1.0
set recovery_margin [expr {$recovery_setup_floor + $recovery_setup_guard}]
repair_timing -recover_power 100 -setup_margin $recovery_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
reset_opt_config -limit_sizing_area -limit_sizing_leakage
puts [format "Setup after recovery: %.1f ps in func_ss" [worst_slack -max -scene func_ss]]

# Check that recovery only swapped masters
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_master($name)] && ![info exists held($name)]} {
        incr added
    }
}
if {$added > 0} {
    error "recovery added $added cells"
}

# Take back other kinds of change
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set refused [dict create]
foreach inst [changed_cells] {
    if {[change_kind $base_master([$inst getName]) [$inst getMaster]] eq ""} {
        dict set refused $inst "no slower flavour or smaller drive"
    }
}
undo_changes $refused 0

# Put back moved cells
array set to_place {}
set moved_back 0
foreach name [array names base_place] {
    set inst [$block findInst $name]
    if {[concat [$inst getLocation] [$inst getOrient]] ne $base_place($name)} {
        lassign $base_place($name) x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        set to_place($inst) 1
        incr moved_back
    }
}

# Legalize the resized cells alone
set reroute {}
foreach inst [changed_cells] {
    if {![same_layout $base_master([$inst getName]) [$inst getMaster]]} {
        set to_place($inst) 1
        lappend reroute {*}[signal_nets $inst]
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists to_place($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach name [array names base_place] {
    set inst [$block findInst $name]
    if {[concat [$inst getLocation] [$inst getOrient]] ne $base_place($name)} {
        incr moved
        lappend reroute {*}[signal_nets $inst]
    }
}
puts "Recovery: [llength [changed_cells]] cells changed, [llength [lsort -unique $reroute]] nets to wire again,\
      $moved_back cells put back in place, $moved moved by the legalizer"

# Route and check the changes
settle [lsort -unique $reroute]

# Fill and check the layout
proc fill_and_check {} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    set antenna_count [check_antennas -report_file $::reports/recover_antenna.rpt]
    drt::check_drc -output_file $::reports/recover_drc.rpt
    set drc_count 0
    if {[file exists $::reports/recover_drc.rpt]} {
        set channel [open $::reports/recover_drc.rpt]
        set drc_count [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    puts "Recovery checks: $antenna_count antenna violations, $drc_count routing violations"
    if {$antenna_count > 0 || $drc_count > 0} {
        error "$antenna_count antenna and $drc_count routing violations after recovery"
    }
}

# Clear the marks and save
foreach inst $marked {
    $inst setDoNotTouch 0
}
fill_and_check
write_db $build/recover.odb
write_def $build/recover.def

# Run the project's clock tree check
# The check times each mode and corner in a session of its own, on the saved layout and the
# stage's extraction, which serves every corner.
proc check_clock_tree {} {
    set folder $::reports/recover_clock_tree
    file mkdir $folder/parasitics
    foreach corner {SS TT FF} {
        file delete $folder/parasitics/$corner.spef
        file link -symbolic $folder/parasitics/$corner.spef [file normalize $::build/recover.spef]
    }
    set period [get_property [get_clocks core_clk] period]
    set command [list python3 scripts/clock_tree.py --layout recover:$::build/recover.odb:$folder/parasitics:$period \
        --mode func:$::mode_sdc(func) --mode shift:$::mode_sdc(shift) --skew-limit {*}$::recovery_clock_skew_limits \
        --latency-share $::recovery_clock_latency_share --sram-lead $::recovery_clock_sram_lead --out $folder \
        -- [info nameofexecutable] -exit -no_splash -threads $::threads]
    puts "Clock tree: checking $::build/recover.odb, log in $::reports/recover_clock_tree.rpt"
    set failed [catch {exec {*}$command >& $::reports/recover_clock_tree.rpt}]
    set channel [open $::reports/recover_clock_tree.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "clock-tree:*" $line] || [regexp {^(core_clk|reg_clk|clock) } $line]} {
            puts $line
        }
    }
    close $channel
    return [expr {!$failed}]
}

# Take back the rewired changes on a failing tree
# Flavour swaps leave the clock nets' loads and wires as they were, so only the changes that
# got new wires can move the tree.
if {![check_clock_tree]} {
    set rewired [dict create]
    foreach inst [changed_cells] {
        if {![same_layout $base_master([$inst getName]) [$inst getMaster]]} {
            dict set rewired $inst "clock tree check"
        }
    }
    if {[dict size $rewired] == 0} {
        error "the clock tree check failed with no change on new wires"
    }
    remove_fillers
    global_route -start_incremental
    settle [undo_changes $rewired clock]
    fill_and_check
    write_db $build/recover.odb
    write_def $build/recover.def
    if {![check_clock_tree]} {
        error "the clock tree check still fails with only the flavour swaps kept"
    }
}

# Report the changes
array set kind_count {flavour 0 size 0 both 0}
set channel [open $reports/recover_changes.rpt w]
puts $channel "# kind instance routed_master recovered_master"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [changed_cells]] {
    set name [$inst getName]
    set kind [change_kind $base_master($name) [$inst getMaster]]
    incr kind_count($kind)
    puts $channel [format "%-7s %s %s %s" $kind $name [$base_master($name) getName] [[$inst getMaster] getName]]
}
close $channel

set channel [open $reports/recover_undone.rpt w]
puts $channel "# round instance routed_master recovered_master reason (round 0: refused kind; routing: knot; clock: clock tree check)"
foreach entry $undone {
    puts $channel [join $entry " "]
}
close $channel

# Report power, setup ends and hold
set power_after [power_figures func_tt $reports/recover_power_after.rpt]
foreach scene $stage_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -digits 1 > $reports/recover_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $reports/recover_hold_$scene.rpt
}

set lines {}
lappend lines "Power recovery of $build/$previous_stage.odb into $build/recover.odb"
lappend lines [format "Setup floor %.1f ps at SS, recovery aimed at %.1f ps" $recovery_setup_floor $recovery_margin]
lappend lines ""
lappend lines [format "Cells changed: %d flavour, %d size, %d both, %d in all" $kind_count(flavour) $kind_count(size) \
    $kind_count(both) [expr {$kind_count(flavour) + $kind_count(size) + $kind_count(both)}]]
set refused_count [llength [lsearch -all -index 0 $undone 0]]
lappend lines [format "Changes undone: %d that failed the checks, %d of other kinds refused; listed in %s" \
    [expr {[llength $undone] - $refused_count}] $refused_count $reports/recover_undone.rpt]
lappend lines "Hold buffers at ends that no change answers for: [llength $hold_pads]"
lappend lines "Held: [join [lmap reason [lsort [array names held_count]] {format "%d %s" $held_count($reason) $reason}] {, }]"
lappend lines ""
lappend lines "Power at TT, func constraints, default activity (an estimate), W:"
lappend lines [format "  %-22s %12s %12s %8s" "" before after change]
foreach label {"cell leakage" "cell total" "leakage, macros too" "total, macros too"} before $power_before after $power_after {
    lappend lines [format "  %-22s %12.4e %12.4e %7.2f%%" $label $before $after [expr {100.0 * ($after - $before) / $before}]]
}
lappend lines ""
foreach scene $setup_scenes {
    set ends [setup_ends $scene]
    set counts [histogram $ends $histogram_edges]
    lappend lines "Setup ends in $scene by slack, ps:"
    lappend lines [format "  %-14s %8s %8s" "" before after]
    foreach label $histogram_labels before $histogram_before($scene) after $counts {
        lappend lines [format "  %-14s %8d %8d" $label $before $after]
    }
    set under [expr {[lindex $counts 0] + [lindex $counts 1]}]
    lappend lines [format "  %d of %d ends under %s ps, worst %.1f ps" $under [dict size $ends] $recovery_eco_step \
        [worst_slack -max -scene $scene]]
}
lappend lines ""
foreach scene $hold_scenes {
    lappend lines [format "Hold worst slack in %s: %.1f ps" $scene [worst_slack -min -scene $scene]]
}
lappend lines "Ends under the floor or short of hold before recovery: [array size failing_before]"
lappend lines [format "Run time: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]

set channel [open $reports/recover_summary.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
