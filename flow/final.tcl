# Final views of quartzite_sgm

# A revision may read a stage after the route, such as its power recovery
set previous_stage route
if {[info exists ::env(FINAL_INPUT)]} {
    set previous_stage $::env(FINAL_INPUT)
}
set stage_corners {ss ff}
set stage_modes {func shift}
set stage_has_tree 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# Give the top straps their resistance
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Top up the fill
filler_placement $fill_cells
global_connect

# Check placement, antennas, routing and the grid
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/final_antenna.rpt]
if {$antenna_count > 0} {
    error "$antenna_count antenna violations"
}
drt::check_drc -output_file $reports/final_drc.rpt
set drc_count 0
if {[file exists $reports/final_drc.rpt]} {
    set channel [open $reports/final_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "Final checks: $antenna_count antenna violations, $drc_count routing violations"
if {$drc_count > 0} {
    error "$drc_count routing violations in the final layout"
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# Write the scan chains
# Each chain is traced from its scan_in port through buffers and inverters to the SI pin of
# the next flop, so hold buffers in a chain are passed and inverters are counted. A line
# holds the chain, its clock, the position from scan_in (1 first), the flop and whether
# the bit that the flop passes on is the complement of its state.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain clock position flop inverted"
set bit 0
foreach {clock count} $chain_clocks {
    for {set index 0} {$index < $count} {incr index} {
        set found [scan_successor [[$block findBTerm "scan_in\[$bit\]"] getNet]]
        set position 0
        while {1} {
            if {[llength $found] != 1} {
                error "Scan chain $bit: [llength $found] successors after position $position"
            }
            lassign [lindex $found 0] kind target inversions
            if {$position > 0} {
                puts $chain_file [format "%d %s %d %s %d" $bit $clock $position \
                    [string map {\\ {}} [$flop getName]] [expr {($inversions + 1) % 2}]]
            }
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$bit\]"} {
                    error "Scan chain $bit ends on $target"
                }
                break
            }
            set flop $target
            incr position
            set found [scan_successor [[$flop findITerm QN] getNet]]
        }
        puts "Scan chain $bit on $clock: $position flops"
        incr bit
    }
}
close $chain_file

# Save the layout and its netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -mode func $build/final.sdc

# Extract and read the parasitics into every scene
extract_layout $build/final.spef

# Report timing in each scene
foreach scene $stage_scenes {
    set slacks {}
    foreach {check delay} {setup max hold min} {
        set file $reports/final_${check}_$scene.rpt
        report_checks -path_delay $delay -scenes $scene -group_path_count 20 -digits 1 > $file
        set worst "none"
        foreach line [split [read [set channel [open $file]]] "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && ($worst eq "none" || $slack < $worst)} {
                set worst $slack
            }
        }
        close $channel
        lappend slacks $worst
    }
    puts "Timing on extracted wires, $scene: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
report_clock_skew

# Report power and the static drop of each rail
report_power -scene func_ss > $reports/final_power.rpt
foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -corner func_ss
}
report_design_area

# Merge the cells' layouts into the GDS
# The SRAM views have no layout and stay black boxes.
set cell_gds [glob $platform_dir/gds/*.gds]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. scripts def_to_gds.py] \
    --def $build/final.def --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
    --lyt $platform_dir/KLayout/asap7.lyt --top $top --allow-empty {fake.*} \
    -o $build/final.gds >@ stdout 2>@ stderr
