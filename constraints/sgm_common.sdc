# Clocks, ports and crossings of quartzite_sgm

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $reg_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views are typical only, so their cells get 10%
# The timer leaves check arcs underated unless -cell_check names them. It derates a setup
# check by the late factor and a hold check by the early one, so both are 1.10 to lengthen
# the SRAMs' setup and hold times alike. The SRAMs are those of the design's libraries, so
# that a derivative on other SRAMs takes the same rule.
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drivers and loads
# The timing views for the chip leave the drivers out, because a model written with them
# counts the clock port's driver into every arc, and the chip brings its own.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Coincidence input and result output
set stream_inputs [get_ports {cin_valid cin_data[*] res_ready}]
set stream_outputs [get_ports {cin_ready res_valid res_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan data, chains 0 to 6 on core_clk and chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asynchronous to their clocks and enter two-flop synchronizers, so each is
# bounded to one period of its own clock instead of a port budget.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period

# Crossings between core_clk and reg_clk
# The register port hands words over by a four-phase handshake through synchronizers. Each
# word is bounded to one core period, which is shorter than the two-flop latency of the
# request or acknowledge that qualifies it, and is never checked for hold.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
