source /opt/signoff/sdc.tcl

# CLOCKS
# A stepping's own constraints set the period before they read these; A0 and B1 run at 1.06 GHz.
if {![info exists clk_period]} {
  set clk_period 943
}
set clk_setup_uncertainty 28
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The queue and the weight tables have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
# Timing views are written without the driving cells, which would otherwise count into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PARTITION PORTS
source [file join [file dirname [info script]] crossing.tcl]
set inside [at_mean_arrival clk]
set crossed_inputs [get_ports {rst_n test_mode scan_en scan_in* tile_full tile_full_buf tile_len_error csr_req csr_we
                               csr_addr* csr_wdata*}]
set crossed_outputs [get_ports {scan_out* cmd_* zw_* tag_* tile_release tile_release_buf csr_ack csr_rdata*}]
set_input_delay {*}$inside -max $crossing_input $crossed_inputs
set_input_delay {*}$inside -min 0 $crossed_inputs
set_output_delay {*}$inside -max $crossing_output $crossed_outputs
set_output_delay {*}$inside -min 0 $crossed_outputs

# SAMPLES AND ISSUE STROBE
# These pins abut the top's own ports, so they carry the top's budgets and the skew between the levels.
set_input_delay {*}$inside -max [expr {380 + $crossing_skew}] [get_ports {smp_valid smp_data*}]
set_input_delay {*}$inside -min 0 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$inside -max [expr {425 + $crossing_skew}] [get_ports {smp_ready iss_*}]
set_output_delay {*}$inside -min 0 [get_ports {smp_ready iss_*}]
