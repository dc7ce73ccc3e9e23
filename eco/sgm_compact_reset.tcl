# Power-up fix of the compact derivative, rewired on spare cells

set previous_stage final
set stage_corners {ss}
set stage_modes {func}
set stage_has_tree 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "No instance $name in the layout"
    }
    return $inst
}

proc find_iterm {reference} {
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} {
        error "Unparsed pin reference $reference"
    }
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "No pin $pin on $name"
    }
    return $iterm
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Read the changed cones
# The comparison of the two synthesized netlists names every endpoint whose next state
# differs, and the spare patch must drive exactly those.
set changed_endpoints {}
set new_registers {}
set channel [open $::env(ECO_CONES)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+changed\s+(\S+)$} $line -> endpoint]} {
        lappend changed_endpoints $endpoint
    } elseif {[regexp {^\s+new\s+(\S+)/D$} $line -> register]} {
        lappend new_registers $register
    }
}
close $channel
puts "Cones: [llength $changed_endpoints] changed endpoints, [llength $new_registers] new registers"

# Read the spare patch
set patch_cells {}
set patch_rewires {}
set channel [open $::env(ECO_SPARES)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        register {
            lassign $words - name register
            lappend patch_cells [list $name scan_flop $register [lrange $words 3 end]]
        }
        cell {
            lassign $words - name kind
            lappend patch_cells [list $name $kind {} [lrange $words 3 end]]
        }
        rewire {
            lappend patch_rewires [lrange $words 1 2]
        }
        default {
            error "Unparsed spare patch line: $line"
        }
    }
}
close $channel
set rewired_endpoints [lsort [lmap rewire $patch_rewires {lindex $rewire 0}]]
set patch_registers [lsort [lmap cell $patch_cells {expr {[lindex $cell 2] ne "" ? [lindex $cell 2] : [continue]}}]]
if {$rewired_endpoints ne [lsort $changed_endpoints] || $patch_registers ne [lsort $new_registers]} {
    error "The spare patch drives $rewired_endpoints and adds $patch_registers, where the cones changed\
        [lsort $changed_endpoints] and added [lsort $new_registers]"
}
puts "Spare patch: [llength $patch_cells] cells, [llength $patch_rewires] endpoints rewired, matching the cones"

# Record the derivative's cells
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}

# List the free spares by kind
# A gate is free while its output is open, and a flop while its D is tied. A flop must hang
# on a leaf that reaches core_clk through buffers alone, since a leaf behind the fill or
# array gate stops while those units idle, and must not end a chain, because the first stage
# of a synchronizer may not.
proc ungated_leaf {net} {
    set leaf $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk" ? $leaf : ""}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [signal_inputs [$driver getInst]]] != 1} {
            return ""
        }
        set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    }
    return ""
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9_]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    if {[[$inst getMaster] isSequential]} {
        if {[[[$inst findITerm D] getNet] getName] ne "spare_${group}_low"} continue
        set leaf [ungated_leaf [[$inst findITerm CLK] getNet]]
        if {$leaf eq ""} continue
        set successor [scan_successor [[$inst findITerm QN] getNet]]
        if {[lindex $successor 0 0] ne "flop"} continue
    } elseif {[[output_of $inst] getNet] ne "NULL"} {
        continue
    }
    dict lappend free $kind $inst
}
puts "Spares: free [join [lmap {kind insts} $free {list [llength $insts] $kind}] {, }]"

# Resolve the references that name the derivative's nets
proc resolve {reference} {
    if {[regexp {^port:(.+)$} $reference -> port]} {
        set net [[$::block findBTerm $port] getNet]
    } elseif {[regexp {^pin:(.+)$} $reference -> pin]} {
        set net [[find_iterm $pin] getNet]
    } elseif {[regexp {^load:(.+)$} $reference -> pin]} {
        set net [[find_iterm $pin] getNet]
    } else {
        return ""
    }
    if {$net eq "NULL"} {
        error "$reference has no net"
    }
    return $net
}

set net_of [dict create]
set anchors [dict create]
foreach cell $patch_cells {
    lassign $cell name kind register connections
    foreach connection $connections {
        lassign [split $connection =] pin reference
        set net [resolve $reference]
        if {$net ne ""} {
            dict set net_of $reference $net
            if {[string match port:* $reference]} continue
            set iterm [find_iterm [regsub {^(pin|load):} $reference {}]]
            dict lappend anchors $name [lrange [$iterm getAvgXY] 1 2]
        }
    }
}

# Map each patch cell onto the nearest free spare of its kind
# A cell that reads only other patch cells is aimed at the mean of those already mapped.
set mapped [dict create]
set pending $patch_cells
while {[llength $pending] > 0} {
    set next {}
    foreach cell $pending {
        lassign $cell name kind register connections
        set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
        foreach connection $connections {
            if {[regexp {=new:(.+)$} $connection -> source] && [dict exists $mapped $source]} {
                lappend points [lrange [[dict get $mapped $source] getLocation] 0 1]
            }
        }
        if {[llength $points] == 0} {
            lappend next $cell
            continue
        }
        set aim_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set aim_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
            error "No free spare of kind $kind for $name"
        }
        set best ""
        foreach spare [dict get $free $kind] {
            lassign [$spare getLocation] x y
            set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        dict set mapped $name $best
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
        dict set aim $name [list $aim_x $aim_y $best_distance]
    }
    if {[llength $next] == [llength $pending]} {
        error "Patch cells [lmap cell $next {lindex $cell 0}] read nothing that is placed"
    }
    set pending $next
}

# Rewire the spares
# Each spare input leaves the group's tie net. A gate's output gets a new net named after
# the patch cell, and a flop keeps its QN net, which goes on along its chain.
set changed_nets {}
set lost_nets {}
set new_pins [dict create]
proc touch {net {lost 0}} {
    if {$net eq "NULL"} return
    if {[lsearch -exact $::changed_nets $net] < 0} {
        lappend ::changed_nets $net
    }
    if {$lost && [lsearch -exact $::lost_nets $net] < 0} {
        lappend ::lost_nets $net
    }
}

proc with_spare_nets {inst script} {
    set kept {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    uplevel 1 $script
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

# Free each used spare from dont_touch for the rewiring, and keep it after
dict for {name spare} $mapped {
    $spare setDoNotTouch 0
}
foreach cell $patch_cells {
    lassign $cell name kind register connections
    set spare [dict get $mapped $name]
    if {$kind eq "scan_flop"} {
        set output_net [[$spare findITerm QN] getNet]
    } else {
        set output_net [odb::dbNet_create $block eco_reset_$name]
        [output_of $spare] connect $output_net
    }
    dict set net_of new:$name $output_net
    touch $output_net
}
foreach cell $patch_cells {
    lassign $cell name kind register connections
    set spare [dict get $mapped $name]
    foreach connection $connections {
        lassign [split $connection =] pin reference
        if {![dict exists $net_of $reference]} {
            error "$name reads $reference, which nothing drives"
        }
        set iterm [$spare findITerm $pin]
        touch [$iterm getNet] 1
        with_spare_nets $spare {
            $iterm disconnect
        }
        $iterm connect [dict get $net_of $reference]
        touch [dict get $net_of $reference]
        dict lappend new_pins [[dict get $net_of $reference] getName] "[$spare getName]/$pin"
    }
}
dict for {name spare} $mapped {
    if {![[$spare getMaster] isSequential]} {
        $spare setDoNotTouch 1
    }
}
foreach rewire $patch_rewires {
    lassign $rewire endpoint reference
    set iterm [find_iterm $endpoint]
    touch [$iterm getNet] 1
    $iterm disconnect
    $iterm connect [dict get $net_of $reference]
    dict lappend new_pins [[dict get $net_of $reference] getName] $endpoint
}

# Report the mapping
set channel [open $reports/spares_used.tsv w]
puts $channel "patch_cell\tkind\tspare\tmaster\tx_um\ty_um\tfrom_aim_um\tclock_leaf"
foreach cell $patch_cells {
    lassign $cell name kind
    set spare [dict get $mapped $name]
    lassign [$spare getLocation] x y
    set leaf -
    if {[[$spare getMaster] isSequential]} {
        set leaf [[ungated_leaf [[$spare findITerm CLK] getNet]] getName]
    }
    puts $channel [join [list $name $kind [$spare getName] [[$spare getMaster] getName] \
        [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
        [format %.1f [expr {[lindex [dict get $aim $name] 2] / double($dbu)}]] $leaf] \t]
    puts [format "Spares: %-13s on %-26s at %7.2f %7.2f, %5.1f um from its aim, leaf %s" $name [$spare getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex [dict get $aim $name] 2] / double($dbu)}] $leaf]
}
close $channel

# Check the kept cells
# Every cell keeps its master and place, and no spare flop is the last on its chain.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)] || $start_master($name) ne [[$inst getMaster] getName] \
        || $start_place($name) ne [concat [$inst getLocation] [$inst getOrient]]} {
        error "Cell $name differs from the derivative"
    }
}
if {[llength [$block getInsts]] != [array size start_master]} {
    error "The patch changed the cell count"
}

# Take up the wires of the changed nets below V4
# A net that lost a pin still reaches it, so its wires go, and the router lays the net again
# on M2 to M4, as it does every changed net that was routed below V4 alone. The held layers
# lie from V4 up and at M1, so a net that lost a pin may not reach them. A net that only
# gained pins and reaches them keeps its wires, and the router adds its new branches.
set held_layers {M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
set held_nets {}
set channel [open $reports/changed_nets.txt w]
foreach net $changed_nets {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend layers [regsub {^M} [[$via getBottomLayer] getName] V]
            } else {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
    }
    set high [lmap layer $layers {expr {$layer in $held_layers ? $layer : [continue]}}]
    if {$wire eq "NULL"} {
        set kind new
    } elseif {[lsearch -exact $lost_nets $net] >= 0 || [llength $high] == 0} {
        set kind rerouted
        if {[llength $high] > 0} {
            lappend held_nets "[$net getName] ([join $high ,])"
        }
        odb::dbWire_destroy $wire
    } else {
        set kind extended
    }
    set pins [expr {$kind eq "extended" ? [join [dict get $new_pins [$net getName]] ,] : "-"}]
    puts $channel [join [list [$net getName] $kind [llength [$net getITerms]] [expr {$layers eq "" ? "-" : [join $layers ,]}] $pins] \t]
}
close $channel
puts "Changed nets: [llength $changed_nets], listed in $reports/changed_nets.txt"
if {[llength $held_nets] > 0} {
    error "Nets that lost a pin were routed on held layers: [join $held_nets {, }]"
}

write_db $eco_build/edit.odb
write_def $eco_build/edit.def
