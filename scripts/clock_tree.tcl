# Clock tree arrivals of quartzite_sgm

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout $::env(CLOCK_TREE_LAYOUT)
set spef $::env(CLOCK_TREE_SPEF)
set sdc $::env(CLOCK_TREE_SDC)
set corner $::env(CLOCK_TREE_CORNER)
set out $::env(CLOCK_TREE_OUT)
set fault [expr {[info exists ::env(CLOCK_TREE_FAULT)] ? $::env(CLOCK_TREE_FAULT) : ""}]
file mkdir $out
foreach file [list $layout $spef $sdc] {
    if {![file exists $file]} {
        error "clock tree: $file is missing"
    }
}

# Read the corner's libraries
# The settings give the SEQ files as copies without the clock gates' arc conditions, so
# the registers behind a gate are timed in the shift mode too.
foreach file $liberty($corner) {
    read_liberty $file
}

# Read the layout
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Hang one SRAM clock pin on the clock root, as a layout that must fail
if {$fault eq "sram-on-root"} {
    set root [[$block findBTerm core_clk] getNet]
    set moved ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$moved ne "" || ![$master isBlock]} continue
        foreach lib_pin [get_lib_pins */[$master getName]/*] {
            set iterm [$inst findITerm [get_property $lib_pin name]]
            if {![get_property $lib_pin is_clock] || [$iterm getNet] eq "NULL"} continue
            set moved "[$inst getName]/[get_property $lib_pin name]"
            puts "Clock tree: fault, $moved moved from [[$iterm getNet] getName] onto [$root getName]"
            $iterm disconnect
            $iterm connect $root
            break
        }
    }
} elseif {$fault ne ""} {
    error "clock tree: unknown fault $fault"
}

# Read the constraints, the parasitics, then the constraints again
# The port budgets take their reference register from the clock arrivals, which need the wires.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set scene [lindex [sta::scenes] 0]

# List the drivers whose nets are annotated in part
# Only report_parasitic_annotation tells such nets apart, and only in its text. An
# extraction of this very layout leaves none, so any at all means another layout's SPEF.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set problems {}
set partly {}
set partly_count ""
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partially]} {
        set listing [expr {$partially ne ""}]
        if {$listing} {
            set partly_count $count
        }
    } elseif {$listing && [string match " *" $line]} {
        dict set partly [string map {\\ {}} [string trim $line]] 1
    }
}
if {$partly_count eq ""} {
    lappend problems "the parasitic annotation report could not be read"
} elseif {$partly_count > 0} {
    lappend problems "[file tail $spef] leaves drivers annotated in part ($partly_count), so it is not of this layout"
}

# Trace a clock net back to its port
# Each net's result is kept, so every branch is walked once. A result holds the port, the
# number of cells from it, the clock gates passed and the nets short of parasitics.
proc wire_problems {driver net} {
    if {![sta::parasitics_annotated $driver $::scene]} {
        return [list "clock net [get_full_name $net] has no parasitics"]
    }
    if {[dict exists $::partly [get_full_name $driver]]} {
        return [list "clock net [get_full_name $net] has parasitics for only some of its pins"]
    }
    return {}
}

proc trace_net {net} {
    if {[info exists ::traced($net)]} {
        return $::traced($net)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port] != 1} {
            error "clock tree: net [get_full_name $net] has no driver"
        }
        set missing [wire_problems [sta::get_port_pin $port] $net]
        return [set ::traced($net) [list [get_full_name $port] 0 {} $missing]]
    }
    if {[llength $driver] > 1} {
        error "clock tree: net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_property $driver instance]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[llength [get_property $pin clocks]] > 0} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] != 1} {
        error "clock tree: [get_full_name $cell] has [llength $inputs] clocked inputs"
    }
    lassign [trace_net [get_property [lindex $inputs 0] net]] port depth gates missing
    if {[get_property $cell is_clock_gate]} {
        lappend gates [get_full_name $cell]
    }
    lappend missing {*}[wire_problems $driver $net]
    return [set ::traced($net) [list $port [expr {$depth + 1}] $gates $missing]]
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e12}
}

# Find every register and SRAM clock pin
# Sinks come from the cells, not from the timer, so that a sink that the timer misses is
# still counted. Clock gates are levels of the tree, not sinks.
set sinks {}
foreach cell [get_cells *] {
    set memory [get_property $cell is_memory]
    if {!$memory && (![get_property $cell is_sequential] || [get_property $cell is_clock_gate])} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set port [get_property $pin liberty_port]
        if {$port eq "" || ![get_property $port is_clock]} continue
        if {[get_property $pin net] eq ""} {
            lappend problems "[get_full_name $pin] is not connected"
            continue
        }
        lappend sinks [list $pin [expr {$memory ? "sram" : "register"}]]
    }
}
puts "Clock tree: [llength $sinks] register and SRAM clock pins"

# Read each sink's arrival
# The arrival is the late one of the rising clock edge, with the constraints' derates. The
# early one is kept beside it.
set channel [open $out/sinks.tsv w]
puts $channel [join {clock pin kind late early depth buffer buffer_cell gates} "\t"]
foreach clock [all_clocks] {
    set edge($clock) [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
foreach sink $sinks {
    lassign $sink pin kind
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend problems "$name carries [llength $clocks] clocks"
        continue
    }
    set clock [lindex $clocks 0]
    set net [get_property $pin net]
    lassign [trace_net $net] port depth gates missing
    if {$port ni [lmap source [get_property $clock sources] {get_full_name $source}]} {
        lappend problems "$name is reached from $port, not from the source of [get_name $clock]"
    }
    foreach problem $missing {
        if {![info exists reported($problem)]} {
            lappend problems $problem
            set reported($problem) 1
        }
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
        lappend problems "$name has no arrival of [get_name $clock]"
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
        set buffer [get_property $driver instance]
        set buffer_cells [list [get_full_name $buffer] [get_property $buffer ref_name]]
    } else {
        set buffer_cells [list $port port]
    }
    puts $channel [join [list [get_name $clock] $name $kind \
        [format %.3f [expr {$late - $edge($clock)}]] [format %.3f [expr {$early - $edge($clock)}]] \
        $depth {*}$buffer_cells [expr {[llength $gates] ? [join $gates ,] : "-"}]] "\t"]
}
close $channel

# Record each clock's period and the skew that the timer reports
# report_clock_skew returns nothing, so its last figure is read from the text.
set channel [open $out/clocks.tsv w]
puts $channel [join {clock source period setup_skew hold_skew} "\t"]
foreach clock [all_clocks] {
    set figures {}
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clock $clock -digits 3}
        lappend figures [expr {[regexp "(-?\[0-9.\]+) $check skew" $text -> skew] ? $skew : "-"}]
    }
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts $channel [join [list [get_name $clock] [join $sources ,] [get_property $clock period] {*}$figures] "\t"]
}
close $channel

# Write the problems last, as the sign that the session ran to its end
set channel [open $out/problems.txt w]
foreach problem $problems {
    puts $channel $problem
}
close $channel
foreach problem [lrange $problems 0 9] {
    puts "Clock tree: $problem"
}
puts "Clock tree: arrivals in $out/sinks.tsv, [llength $problems] problems"
