# 1.0 GHz timing ECO of the 16-disparity derivative, quartzite_sgm_d16
# The same stage as the base's, on the derivative's routed layout: its settings come with
# FLOW_SETTINGS, so the stage reads its top and SRAM views, and its clock tree and SRAM
# clock gates are held as the base's tree is.

set CORE_PERIOD 1000
set eco_name sgm_d16_ghz
source [file join [file dirname [info script]] timing_eco.tcl]
