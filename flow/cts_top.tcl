source $::env(FLOW_DIR)/common_top.tcl

load_top_stage 5_dpl
read_constraints
set block [ord::get_db_block]

# NET NAMES
# A Verilog reader refuses a net that bears an instance's name, as the nets of the
# scan enable tree do, so such nets take a suffix.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "names: $renamed nets renamed apart from instances"

# TREES
# The partitions' clock pins are sinks with the insertion delay of their views
# (max_clock_tree_path), so the top's registers are clocked that much later than
# those pins and line up with the partitions' own registers.
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew 10 -max_slew 60 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 50 -apply_ndr none
detailed_placement

# PARTITION CLOCK DELAY
# The tree balances a partition's pin to the insertion delay of its view, which
# differs from the partition's routed tree (the slice's view gave 129 ps where the
# flat design takes 116). Each partition's registers are therefore lined up with
# the top's own by measure: the median latency inside the partition, written with
# its views, is added to its pin's arrival and compared with the median arrival
# at the top's registers, at the slow corner. Buffers (about 14 ps each) go in front
# of the pin until the gap is within half a buffer.
set delay_buffer BUFx12f_ASAP7_75t_SL
set scene [[lindex [sta::scenes] 0] name]
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::scene -digits 1 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  return $late
}
set partition_latency [dict create]
foreach entry $::env(PNR_PARTITION_CLOCK) {
  lassign [split $entry =] master file
  set channel [open $file]
  lassign [split [string trim [read $channel]]] clock latency
  close $channel
  dict set partition_latency $master $latency
}
estimate_parasitics -placement
set partition_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName]/clk 1
  }
}
set top_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[dict exists $partition_pins [get_full_name $pin]]} continue
  lappend top_arrivals [get_property $pin arrival_max_rise]
}
set top_arrivals [lsort -real $top_arrivals]
set top_median [lindex $top_arrivals [expr {[llength $top_arrivals] / 2}]]
puts [format "clock delay: top registers median %.1f ps over %d" $top_median [llength $top_arrivals]]
set delay_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $partition_latency $master]} {
    fail "no clock latency of $master"
  }
  set instance [$inst getName]
  set start [pin_arrival $instance/clk]
  set delay [expr {$top_median - $start - [dict get $partition_latency $master]}]
  set added 0
  while {[pin_arrival $instance/clk] - $start < $delay - 7 && $added < 6} {
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $instance/clk] -location [list $x $y] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
    incr delay_count
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock delay: %s/clk %.1f ps later with %d buffers (%.1f ps asked: pin %.1f, inside %.1f)" \
    $instance [expr {[pin_arrival $instance/clk] - $start}] $added $delay $start [dict get $partition_latency $master]]
}

# CLOCK BUFFERS OFF THE BANDS
# Under a reserved M7 band the spine's rails are fed only from the landing straps
# on either side, 4 to 8 um away, and a tree buffer there gave the top's worst
# drop. Each clock buffer in the spine under a band is moved just past the
# band's nearer edge.
set spine_north [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMin
}]]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] == 0} {
  fail "no reserved M7 band in the floorplan"
}
set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $spine_north} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach band $bands {
      lassign $band west east
      if {$centre < $west || $centre > $east} continue
      if {$centre - $west < $east - $centre} {
        set x [expr {$west - [$box getDX] - $margin}]
      } else {
        set x [expr {$east + $margin}]
      }
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
}
detailed_placement
puts "clock buffers: $moved moved out of the reserved bands"

# PORT BUFFERS
# Every switching port but the clocks meets a buffer or an inverter first, also
# where it leads to a partition pin or a synchronizer flop. The buffer is put
# down at its port, so that legalization takes it to the nearest row: the west
# strip for the sample and issue ports, the north strip for the lanes and the
# fill handshake, and the spine for the register, result, reset and scan ports.
# The soft blockages that kept placement out of the strips are taken out first.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set port_buffer BUFx4f_ASAP7_75t_R
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc port_side_cell {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
proc port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(($::core_xmin), ([$box xMin] + [$box xMax]) / 2), $::core_xmax)}]
  set y [expr {min(max(($::core_ymin), ([$box yMin] + [$box yMax]) / 2), $::core_ymax)}]
  list [expr {$x / double($::units)}] [expr {$y / double($::units)}]
}
# A port on the die edge is moved just inside the core.
set core_xmin [$core xMin]
set core_xmax [expr {[$core xMax] - $units}]
set core_ymin [$core yMin]
set core_ymax [expr {[$core yMax] - round(0.3 * $units)}]
set port_buffer_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk reg_clk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {([$port getIoType] eq "INPUT" || [$iterm isOutputSignal]) && ![port_side_cell [$iterm getInst]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [port_location $port] \
      -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$port getName]] -location [port_location $port] \
      -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count
  }
  incr port_buffer_count
}
# Repairs would otherwise take a port buffer out for a shorter path.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "port buffers: $port_buffer_count added"

detailed_placement

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists only now.
read_built_constraints

# REPAIR
set setup_margin 15
set hold_margin 5
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# PARTITION CLOCK PINS
# Latency at each partition's clock pin against the top's own registers, at the first corner.
estimate_parasitics -placement
set scene [[lindex [sta::scenes] 0] name]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  with_output_to_variable text {report_arrival -scene $scene -digits 1 [get_pins [$inst getName]/clk]}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  puts "clock tree: [$inst getName]/clk at $early to $late ps"
}

# CHECKS
check_macros
check_supplies
report_top_stage 6_cts
save_stage 6_cts
