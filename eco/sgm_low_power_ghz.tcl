# 1.0 GHz timing ECO of the low-power revision of quartzite_sgm
# The same stage as the base's, on the revision's routed layout: its settings come with
# FLOW_SETTINGS, and its clock tree and SRAM clock gates are held as the base's tree is.

set CORE_PERIOD 1000
set eco_name sgm_low_power_ghz
source [file join [file dirname [info script]] timing_eco.tcl]
