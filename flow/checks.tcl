# Placement gates

# Fail on an endpoint that no constraint times
# The first stages of the reset synchronizers are the only exception: their inputs are the
# asynchronous reset ports, which the constraints bound by set_max_delay alone.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set reset_inputs 0
set findings {}
foreach line [split $setup_text "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} continue
    if {[regexp {^(\S+)\.first_stage\S*/D$} $line -> synchronizer] && $synchronizer in $reset_synchronizers} {
        incr reset_inputs
        continue
    }
    lappend findings $line
}
set expected [llength $reset_synchronizers]
if {[llength $findings] || $reset_inputs != $expected} {
    puts $setup_text
    error "check_setup: [llength $findings] findings, $reset_inputs of $expected reset synchronizer inputs"
}
puts "Checks: every endpoint is timed, apart from the $expected reset synchronizer inputs"

# Fail on a macro off the grid, outside the core or over another
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "Macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "Macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "Macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "Macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "Macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "Checks: [llength $macros] macros fixed, on grid, inside the core, apart"

# Fail on a supply pin left open
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "Open supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "Checks: every supply pin is on its net, and the grid is connected"
