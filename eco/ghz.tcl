# 1.0 GHz timing ECO of quartzite_sgm
# At 1000 ps the base meets setup, so the ECO only pads hold.

set CORE_PERIOD 1000
set eco_name ghz
source [file join [file dirname [info script]] timing_eco.tcl]
