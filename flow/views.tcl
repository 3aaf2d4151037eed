source $::env(FLOW_DIR)/common.tcl

load_stage $::env(PNR_VIEWS_FROM)
# The views are timed without the drivers of the partition's own SDC, which
# would count the clock port's driving cell into every arc. Each corner is
# written in a session of its own, because with several loaded every view
# takes the slow corner's clock to output.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set view_corner [string tolower $::env(PNR_CORNERS)]

load_extracted views_$view_corner

if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_VIEWS)/$level.lef

  # CLOCK LATENCY
  # The median arrival at the partition's registers from its clock pin, which the
  # top's tree adds to the pin's own arrival to line the levels up.
  set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]]
  if {[llength $arrivals] == 0} {
    fail "no registers on clk"
  }
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set channel [open $::env(PNR_VIEWS)/${level}_clock.txt w]
  puts $channel [format "clk %.1f %d" $median [llength $arrivals]]
  close $channel
  puts [format "clock latency: median %.1f ps over %d registers" $median [llength $arrivals]]
}
write_timing_model -library_name ${level}_$view_corner $::env(PNR_VIEWS)/${level}_$view_corner.lib
