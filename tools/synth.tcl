# Synthesis of quartzite_sgm

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Pin the threads, at most eight; the netlist is the same at any count
set_thread_count [expr {min($::env(SYNTH_THREADS), 8)}]

# Read the slow corner in RVT and LVT; SLVT is left to repair
# The first file sets the units (ps, fF), and the macros' own views, in ns, come last.
set lib_dir $platform/lib/NLDM
foreach vt {R L} {
    foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                      SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Read the wires of the kit
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that scan insertion or layout can't take
# DFFHQx4, falling-edge and set/reset flops have no scan twin, scan flops come only from the
# swap after the floorplan, and latches and clock gates only from the RTL. The barred sizes
# follow the layout's list.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFHx*_ASAP7_75t_* SDFLx*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICGx*_ASAP7_75t_*
    *x1p*_ASAP7* *xp33_ASAP7*
}

# Keep registers as the RTL has them
# The sign-off RTL check pairs registers by name and can't follow constant, equal or
# inverted ones that synthesis would otherwise drop, join or flip.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit for the counts; logic is still optimised across the borders
set_keep_hierarchy -all -across

# Read the RTL
set includes {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$::env(SYNTH_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim 5% beyond the layout's late derate
# Scan flops, wires and repair all lengthen paths after synthesis; on this design the margin
# costs under 0.1% of area.
set_timing_derate -late 1.10

# Keep every clock gate, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

# Keep the reset bypass cells as the RTL instantiates them
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ INVx1_ASAP7_75t_R || ref_name =~ AND2x2_ASAP7_75t_R || ref_name =~ OR2x2_ASAP7_75t_R"]

# Synthesize, with fresh stages for the equivalence check
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_register_record -flat $out_dir/registers.tsv

# Count cells by unit, from the first level of each instance name
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    if {[string match fake* $cell]} {
        set kind macros
    } elseif {[string match DFF* $cell]} {
        set kind registers
    } else {
        set kind logic
    }
    set area [get_property [lindex [get_lib_cells */$cell] 0] area]
    foreach key [list $unit (all)] {
        incr count($key,cells)
        incr count($key,$kind)
        set count($key,area) [expr {[info exists count($key,area)] ? $count($key,area) + $area : $area}]
    }
}
close $netlist

set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s %8s %10s %7s %10s" unit cells logic registers macros area_um2]
foreach key [lsort [array names count *,cells]] {
    set unit [string range $key 0 end-6]
    set row {}
    foreach kind {cells logic registers macros} {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    puts $report [format "%-16s %8d %8d %10d %7d %10.1f" $unit {*}$row $count($unit,area)]
}
close $report
