# Scan shift mode of quartzite_sgm

# Both clocks shift at 100 MHz
set core_period 10000.0
set reg_period 10000.0
set core_uncertainty 300.0
set reg_uncertainty 300.0

# Shift holds the scan enable and test mode high, which selects the chains and bypasses
# the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] sgm_common.sdc]
