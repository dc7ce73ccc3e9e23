# Cause of the hold buffers of a routed layout
#
# For each pin that a chain of hold buffers ends on, the worst hold path at one corner in
# the func mode: its launching pin, the early clock arrival there, the late clock arrival
# at the capturing pin, the hold time the check asks, the delay in hold buffers, and the
# slack. Writes HOLD_CAUSE_OUT/ends.tsv. The parasitics are those of the layout's own
# extraction.

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout $::env(HOLD_CAUSE_LAYOUT)
set spef $::env(HOLD_CAUSE_SPEF)
set sdc $::env(HOLD_CAUSE_SDC)
set corner $::env(HOLD_CAUSE_CORNER)
set out $::env(HOLD_CAUSE_OUT)
set prefix hold
file mkdir $out
# A SPEF of "placement" times the wires as the clock tree stage does, from the placement
set files [list $layout $sdc]
if {$spef ne "placement"} {
    lappend files $spef
}
foreach file $files {
    if {![file exists $file]} {
        error "hold cause: $file is missing"
    }
}

foreach file $liberty($corner) {
    read_liberty $file
}
read_db $layout
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc is_hold {inst} {
    string match "${::prefix}*" [$inst getName]
}

# Pins that end each chain: the loads of a hold buffer that are not hold buffers themselves
set ends {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [is_hold [$load getInst]]} continue
            dict set ends "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
        }
    }
}
puts "Hold cause: $buffers hold buffers end on [dict size $ends] pins"

proc pin_arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e12} {
        return ""
    }
    return [format %.1f $value]
}

set channel [open $out/ends.tsv w]
puts $channel [join {end cell start endpoint launch_early capture_late skew hold_time hold_buffer_delay buffers slack} "\t"]
set unparsed 0
foreach name [dict keys $ends] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set end_inst [get_property $pin instance]
    if {[get_property $end_inst is_memory] || [get_property $end_inst is_sequential]} {
        set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
        incr unparsed
        puts "Hold cause: no hold path ends at $name"
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    # Delay through the hold buffers on the path
    set buffer_delay 0.0
    set buffer_count 0
    set previous ""
    foreach point $points {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_property $point_pin instance]
        if {$cell ne "" && [string match "${prefix}*" [get_full_name $cell]] &&
            [get_property $point_pin direction] eq "output" && $previous ne ""} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
            incr buffer_count
        }
        set previous $arrival
    }
    # Capture clock: the late arrival at the clock pin of the path's end
    set end_inst [get_property [get_property $path endpoint] instance]
    set capture ""
    foreach clock_pin [get_pins -of_objects $end_inst -filter "direction==input"] {
        set port [get_property $clock_pin liberty_port]
        if {$port ne "" && [get_property $port is_clock]} {
            set capture [pin_arrival $clock_pin arrival_max_rise]
            break
        }
    }
    set data_arrival [get_property [lindex $points end] arrival]
    set required [get_property $path required]
    set hold_time ""
    set skew ""
    if {$capture ne ""} {
        set hold_time [format %.1f [expr {$required - $capture}]]
        set skew [format %.1f [expr {$capture - $launch}]]
    }
    puts $channel [join [list $name [get_property $end_inst ref_name] [get_full_name $start] [get_full_name [get_property $path endpoint]] [format %.1f $launch] \
                             $capture $skew $hold_time [format %.1f $buffer_delay] $buffer_count [format %.1f $slack]] "\t"]
}
close $channel
if {$unparsed > 0} {
    error "hold cause: $unparsed ends have no hold path"
}
puts "Hold cause: written $out/ends.tsv"
