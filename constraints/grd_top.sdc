source /opt/signoff/sdc.tcl

# CLOCKS
# A stepping's own constraints set the period before they read these; A0 and B1 run at 1.06 GHz.
if {![info exists clk_period]} {
  set clk_period 943
}
set reg_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# Timing views are written without the driving cells, which would otherwise count into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SAMPLES AND ISSUE STROBE
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 380 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$core -max 425 [get_ports {smp_ready iss_*}]
set_output_delay {*}$core -min 0 [get_ports {smp_ready iss_*}]

# TILE FILL
set_input_delay {*}$core -max 470 [get_ports {fill_tvalid fill_tdata* fill_tlast}]
set_input_delay {*}$core -min 0 [get_ports {fill_tvalid fill_tdata* fill_tlast}]
set_output_delay {*}$core -max 425 [get_ports fill_tready]
set_output_delay {*}$core -min 0 [get_ports fill_tready]

# RESULTS
set_output_delay {*}$core -max 425 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# TEST PORTS
# Chain 4 runs on reg_clk, every other chain on clk.
set register_scan [get_ports {scan_in[4] scan_out[4]}]
set core_scan_in [delete_from_list [get_ports {scan_en test_mode scan_in*}] $register_scan]
set core_scan_out [delete_from_list [get_ports scan_out*] $register_scan]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 425 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 470 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 425 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both resets are asserted asynchronously and reach only their synchronizers, so they carry a bound of one core
# period in place of a port delay, and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER CROSSING
# The register port reaches the core by a synchronized request and acknowledge, with command and read data held
# stable meanwhile. One core period bounds every path between the clocks, well inside the two synchronizer stages,
# and hold is not checked across them.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
