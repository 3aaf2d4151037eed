# DERIVATIVE F0
# E0's slice with the 256x34 bank and the parity ports, at E0's period, budgets and uncertainty.
source /opt/signoff/sdc.tcl

# CLOCKS
# The 1.12 GHz grade, as C0 to E1.
set clk_period 892
set clk_setup_uncertainty 28
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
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

# PARTITION PORTS
source [file join [file dirname [info script]] crossing.tcl]
set inside [at_mean_arrival clk]
set crossed_inputs [get_ports {rst_n test_mode scan_en scan_in* fill_we fill_buf fill_bank* fill_addr* fill_init fill_inject* cmd_*}]
set_input_delay {*}$inside -max $crossing_input $crossed_inputs
set_input_delay {*}$inside -min 0 $crossed_inputs
set_output_delay {*}$inside -max $crossing_output [get_ports {psum_* scan_out*}]
set_output_delay {*}$inside -min 0 [get_ports {psum_* scan_out*}]

# FILL LANE
# The lane comes from the top's fill port unregistered, so it carries the fill budget, the top's port
# buffer and wire, and the skew between the levels. The floorplan puts each fill port on the top edge
# straight above its slice's lane pin (under 10 um of wire), so the top's part is its port buffer in the
# edge strip (about 25 ps at SS) and a few ps of wire, not the 250 ps that a crossing of the spine takes.
set fill_wire 50
set fill_lane [expr {470 + $fill_wire + $crossing_skew}]
set_input_delay {*}$inside -max $fill_lane [get_ports fill_data*]
set_input_delay {*}$inside -min 0 [get_ports fill_data*]
