# Router checks beyond OpenROAD's

# Count opens, dead ends, rings and overlaps of the routed wires
# The metal-only ECO splices routes from a session of its own, which the router's own
# checks don't see.
proc pnr_wiring_faults {} {
    return [check_wiring -verbose]
}
