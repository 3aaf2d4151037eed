source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage 5_dpl
read_constraints
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree clocked well ahead of the
# registers, so their clock pins leave the clock net while the tree is built and
# join the register tree afterwards.
# A pin behind its own clock gate stays on the gate, and the gate's clock input
# leaves the net instead.
proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set macro_clock_pins {clk rclk wclk}
set held_pins {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate [clock_gate_driver $net]
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] eq "NULL"} {
        fail "clock gate [$gate getName] drives more than one SRAM clock pin"
      }
      lappend gated_pins [list $gate_clock [[$gate_clock getNet] getName] $iterm]
      $gate_clock disconnect
      continue
    }
    lappend held_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $held_pins] SRAM clock pins held off the tree"
if {[llength $gated_pins] > 0} {
  puts "clock tree: [llength $gated_pins] gates of SRAM clock pins held off the tree"
}

# TREE
# Large clusters in SLVT keep the tree at four levels. Its latency, and with it the
# share that the 5% derates take, sets the narrow window of the fill lane between
# setup at SS and hold at FF.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 15
set clock_max_slew 60
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -sink_clustering_size 64 -sink_clustering_max_diameter 60 -apply_ndr none

proc clock_leaf_drivers {root_net} {
  # Buffers of the tree that drive register pins, each with its place.
  set leaves {}
  set pending [list $root_net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks == 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [concat [list [$iterm getInst]] [[$iterm getInst] getLocation]]
      }
    }
  }
  return $leaves
}

proc late_clock_arrival {pin_name} {
  # Late arrival of the rising clock at the first corner, from report_arrival.
  set scene [[lindex [sta::scenes] 0] name]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin_name"
  }
  return $late
}

# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds a
# nearby leaf buffer of the usual depth, so that it is clocked with the
# registers and adds no load to their leaves.
estimate_parasitics -placement
set sram_clock_count 0
set leaf_window 10.0
proc leaf_feed {block root_name iterm leaf_window} {
  # The net that feeds the leaf buffer of median depth nearest to a clock pin.
  set leaves {}
  foreach leaf [clock_leaf_drivers [$block findNet $root_name]] {
    lassign $leaf inst x y
    lappend leaves [list $inst $x $y [late_clock_arrival [$inst getName]/A]]
  }
  if {[llength $leaves] == 0} {
    fail "no leaf of the $root_name tree for [[$iterm getInst] getName]"
  }
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 3}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst x y arrival
    if {abs($arrival - $median) > $leaf_window} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm A] getNet]
}
foreach held $held_pins {
  lassign $held iterm root_name
  set feed [leaf_feed $block $root_name $iterm $leaf_window]
  $iterm connect $feed
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin_name] \
    -buffer_name clkbuf_sram_$sram_clock_count -net_name clknet_sram_$sram_clock_count
  incr sram_clock_count
  puts "clock tree: $pin_name behind its own buffer from [$feed getName]"
}

# A gated SRAM clock pin keeps its gate, followed by a clock buffer for the 25 fF pin.
# The gate's clock input takes the place of the pin's own buffer one stage up the
# tree, so that the pin is still clocked with the registers, and the gate is sized
# to load that net as the buffer would (2.2 fF against 2.3).
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set sram_gate_cell ICGx4_ASAP7_75t_SL
set gate_count 0
foreach gated $gated_pins {
  lassign $gated gate_clock root_name iterm
  set feed [leaf_feed $block $root_name $iterm $leaf_window]
  set feed_driver [clock_driver $feed]
  if {$feed_driver eq "" || ![regexp {^BUF} [[$feed_driver getMaster] getName]]} {
    fail "no tree buffer drives $feed, the feed of [[$gate_clock getInst] getName]"
  }
  set upper [[$feed_driver findITerm A] getNet]
  $gate_clock connect $upper
  set gate [$gate_clock getInst]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin_name] \
    -buffer_name clkbuf_sram_gated_$gate_count -net_name clknet_sram_gated_$gate_count
  incr gate_count
  puts "clock tree: [$gate getName] from [$upper getName], one stage above [$feed getName], with its own buffer to $pin_name"
}
detailed_placement

# EARLY REGISTERS
# The fill lane arrives unregistered from the top late in the cycle, which leaves
# its first registers a narrow window between setup at SS and hold at FF. A hold
# buffer costs about twice its FF delay at SS and a clock stage only about one and
# a half times, so these registers take their clock one stage up the tree.
set early_count 0
set early_groups [dict create]
foreach inst [$block getInsts] {
  if {![matches_any [$inst getName] $::env(PNR_EARLY_REGISTERS)]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict lappend early_groups [[$clock_pin getNet] getName] $clock_pin
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
dict for {leaf_name pins} $early_groups {
  set leaf_driver [net_driver [$block findNet $leaf_name]]
  if {$leaf_driver eq "" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    fail "early registers on $leaf_name, which no tree buffer drives"
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set feed_driver [net_driver $feed]
  if {$feed_driver ne "" && [regexp {^BUF} [[$feed_driver getMaster] getName]]} {
    set feed [[$feed_driver findITerm A] getNet]
  }
  insert_buffer -buffer_cell $clock_buffer -load_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/CLK}] \
    -buffer_name clkbuf_early_$early_count -net_name clknet_early_$early_count
  set buffer_inst [net_driver [[lindex $pins 0] getNet]]
  [$buffer_inst findITerm A] disconnect
  [$buffer_inst findITerm A] connect $feed
  puts "clock tree: [llength $pins] registers of $leaf_name one stage early, from [$feed getName]"
  incr early_count
}
detailed_placement

# PORT BUFFERS
# Each switching port must meet a buffer, an inverter, a register or a macro before
# any logic gate. Buffers on port nets are kept from the repairs, which would
# otherwise take one out for a shorter path.
set port_buffer BUFx4f_ASAP7_75t_R
proc port_side_cell {inst} {
  # Buffers, inverters, registers and macros may meet a port; logic gates may not.
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(BUF|INV|DFF|SDF)} [$master getName]]}
}
set port_buffer_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  if {[$port getIoType] eq "INPUT"} {
    set bare 0
    foreach iterm [$net getITerms] {
      if {![port_side_cell [$iterm getInst]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count
      incr port_buffer_count
    }
  } else {
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![port_side_cell [$iterm getInst]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$port getName]] \
        -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count
      incr port_buffer_count
    }
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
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
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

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

# CHECKS
check_macros
check_supplies
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/6_cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/6_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 6_cts
