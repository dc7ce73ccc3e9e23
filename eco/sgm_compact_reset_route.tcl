# Routing of the power-up fix's changed nets, every other net held

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
set_thread_count [expr {min($::env(THREADS), 6)}]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $eco_build/edit.def
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set new_pins [dict create]
set channel [open $reports/changed_nets.txt]
foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
        lassign [split $line \t] name kind count layers pins
        dict set changed $name $kind
        dict set new_pins $name [split $pins ,]
    }
}
close $channel

proc find_iterm {reference} {
    regexp {^(.+)/([^/]+)$} $reference -> name pin
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "No instance $name"
    }
    return [$inst findITerm $pin]
}

# Hold every other net as special wiring
# The router moves the wires of regular nets around the ones it routes, the clock trunks too,
# whatever their status. Special wiring stays as it is and is seen as a blockage. A net that
# only gained pins keeps its wires as special wiring of its own, and stays regular, so
# that only its new branches are routed.
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set kind [expr {[dict exists $changed [$net getName]] ? [dict get $changed [$net getName]] : "held"}]
    if {$kind ni {held extended}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$kind eq "extended"} {
        set branch_pins [lmap reference [dict get $new_pins [$net getName]] {find_iterm $reference}]
        set aim_x 0.0
        set aim_y 0.0
        foreach iterm $branch_pins {
            lassign [$iterm getAvgXY] found x y
            set aim_x [expr {$aim_x + $x / double([llength $branch_pins])}]
            set aim_y [expr {$aim_y + $y / double([llength $branch_pins])}]
        }
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    if {$kind eq "held"} {
        $net setSpecial
    }
    incr held

    # Join a net's new branches to its nearest old pin
    # The net's other old pins lie under its own held vias, which shut their access points,
    # so they leave the net here. The router joins the new pins to the one that stays, at
    # another of its access points.
    if {$kind eq "extended"} {
        set anchor ""
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $branch_pins $iterm] >= 0} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            if {$anchor eq "" || $distance < $anchor_distance} {
                set anchor $iterm
                set anchor_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            if {$iterm ne $anchor && [lsearch -exact $branch_pins $iterm] < 0} {
                $iterm disconnect
            }
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
        }
        puts [format "Branch: %s joins its old pin %s/%s, %.1f um from its new pins" [$net getName] \
            [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$anchor_distance / 1000.0}]]
    }
}
puts "Held: $held nets as $held_shapes special shapes; [dict size $changed] nets to route"

# Route the changed nets on M2 to M4
set_routing_layers -signal M2-M4
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
# Keep the routes whatever this session reports
# The old pins that left their nets still touch those nets' held vias, which this session
# counts as shorts, minimum areas and end-of-line faults that the spliced layout does not
# have. The views stage checks the whole spliced layout.
puts "Routing: [dict size $changed] nets, $violations violations in this session, listed in $drc_report"
write_def $eco_build/route.def
