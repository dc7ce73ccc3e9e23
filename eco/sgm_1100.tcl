# 1.1 GHz timing ECO of quartzite_sgm
# At 909.1 ps the base misses setup on the path units' recursion, which the cone swaps
# repair ahead of hold.

set CORE_PERIOD 909.1
set eco_name sgm_1100
source [file join [file dirname [info script]] timing_eco.tcl]
