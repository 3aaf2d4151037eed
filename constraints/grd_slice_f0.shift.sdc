# DERIVATIVE F0
# The slice's shift mode with the 256x34 bank.
source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The grid banks have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
# Timing views are written without the driving cells, which would otherwise count into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORTS
set inside [at_mean_arrival clk]
set shift_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$inside -max [expr {0.4 * $shift_period}] $shift_inputs
set_input_delay {*}$inside -min 0 $shift_inputs
set_output_delay {*}$inside -max [expr {0.4 * $shift_period}] [all_outputs]
set_output_delay {*}$inside -min 0 [all_outputs]
