# Functional mode of quartzite_sgm

# Periods in ps; CORE_PERIOD moves core_clk for the 1.0 GHz revision
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 1041.6
}
set reg_period 10000.0

# Setup uncertainty is 3% of the 960 MHz period, and stays at 31.25 ps for the 1.0 GHz
# revision as the specification's limit requires
set core_uncertainty 31.25
set reg_uncertainty 300.0

# Scan is off, which selects the functional data and the synchronized resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] sgm_common.sdc]
