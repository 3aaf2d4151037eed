# A top reads its partitions' views of the stepping, a partition the kit alone.
if {$::env(LEVEL) eq "grd_top"} {
  source $::env(FLOW_DIR)/common_top.tcl
} else {
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/checks.tcl
}
set stepping $::env(ECO_STEPPING)

read_db $::env(ECO_FROM)
if {$::env(LEVEL) eq "grd_top" && $::env(PNR_TOP_SETTINGS) ne ""} {
  source $::env(PNR_TOP_SETTINGS)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set block [ord::get_db_block]
set touched [dict create]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_touch {net} {
  if {$net eq "NULL"} return
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    fail "eco: [$net getName] is not a plain signal net"
  }
  dict set ::touched [$net getName] $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name"
  }
  return $inst
}

# Moves one pin from a net to another, or leaves it open where no net is given. A port's
# buffer is kept from repair by dont-touch, which is lifted around the edit as for spares.
proc eco_rewire {inst_name pin from to} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    fail "eco: $inst_name/$pin is not on $from"
  }
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_touch $net
  $iterm disconnect
  if {$to ne ""} {
    set target [eco_net $to]
    $iterm connect $target
    eco_touch $target
  }
  $inst setDoNotTouch $guarded
}

# Takes a free spare off its tie and wires each pin to its net. Spare gates are kept
# from repair by dont-touch, which also bars the edit, so it is lifted around it.
proc eco_spare {inst_name pins} {
  set inst [eco_inst $inst_name]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_*_low [$old getName]]} {
        fail "eco: $inst_name/$pin is on [$old getName], so the spare is not free"
      }
      eco_touch $old
      $iterm disconnect
    }
    set net [eco_net $net_name]
    $iterm connect $net
    eco_touch $net
  }
  $inst setDoNotTouch $guarded
}

# EDITS
file delete $results/9_final_eco_paths.rpt
global_route -start_incremental
source $::env(ECO_PLAN)
puts "eco: [dict size $touched] nets touched"
set channel [open $results/8_${stepping}_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# INCREMENTAL ROUTE
# Only the touched nets lose their wires; the router keeps M1 and below as they are.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $results/8_${stepping}_rewire.odb
global_route -end_incremental
set stage_name 8_${stepping}_route
detailed_route -output_drc $results/8_${stepping}_route_drc.rpt -bottom_routing_layer $routing_layer_min \
  -top_routing_layer $routing_layer_max -verbose 1

set channel [open $results/8_${stepping}_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router: $markers markers, see $results/8_${stepping}_route_drc.rpt"
if {$markers > 0} {
  fail "$markers router markers after the ECO"
}
check_antennas -report_file $results/8_${stepping}_route_antenna.rpt
check_placement -verbose
check_supplies

# FINAL DATABASE
# Fill and supplies come unchanged from the stepping before, so the routed database is the
# final one.
save_stage 8_${stepping}_route
save_stage 9_final
write_verilog $results/9_final.v

# FINAL TIMING
load_extracted 9_final
report_clock_skew
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/9_final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results/9_final_hold.rpt
foreach corner $corners {
  foreach delay {max min} {
    puts "corner $corner $delay"
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 2
  }
}

# Paths through the nets that the spares now drive.
foreach name $eco_report_nets {
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -through [get_nets $name] -fields {slew cap fanout} -digits 1 \
      >> $results/9_final_eco_paths.rpt
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
