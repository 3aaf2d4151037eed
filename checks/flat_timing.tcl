set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set build $::env(FLAT_BUILD)
set spef_dir $::env(FLAT_SPEF_DIR)
set platform $::env(PLATFORM_DIR)
set partitions {u_kernel grd_kernel u_slice0 grd_slice u_slice1 grd_slice u_slice2 grd_slice u_slice3 grd_slice}

proc fail {message} {
  puts "FLAT-TIMING FAILED: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

# LIBRARIES
foreach vt {R L SL} {
  foreach group {AO_%VT_@_nldm_211120.lib.gz INVBUF_%VT_@_nldm_220122.lib.gz OA_%VT_@_nldm_211120.lib.gz
                 SEQ_%VT_@_nldm_220123.lib SIMPLE_%VT_@_nldm_211120.lib.gz} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]]
  }
}
foreach sram {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty [need $platform/lib/NLDM/$sram.lib]
}
if {$view eq "grd_top"} {
  foreach level {grd_kernel grd_slice} {
    read_liberty [need $build/$level/views/${level}_[string tolower $corner].lib]
  }
}

# NETLISTS AND PARASITICS
# Flat, each partition's netlist defines its module under the top, and its
# parasitics are read once for every copy.
if {$view eq "flat"} {
  foreach level {grd_kernel grd_slice grd_top} {
    read_verilog [need $build/$level/pnr/9_final.v]
  }
  link_design grd_top
  read_spef [need $spef_dir/grd_top.spef]
  foreach {instance level} $partitions {
    read_spef -path $instance [need $spef_dir/$level.spef]
  }
} else {
  read_verilog [need $build/$view/pnr/9_final.v]
  link_design $view
  read_spef [need $spef_dir/$view.spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  read_sdc [need $file]
}
# The SRAMs have a typical view only and carry twice the derate, as in their partitions' constraints.
if {$view eq "flat"} {
  set srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeregfile_64x64 */fakeram7_64x256}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}
set_propagated_clock [all_clocks]

# ANNOTATION
# Outputs that drive nothing (spares, unused adder and memory outputs) have no
# parasitics; any other driver without them fails the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    incr unannotated
  }
}

# SLACK
set out [open $::env(FLAT_OUT) w]
puts $out "unannotated $unannotated"
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts $out [format "total %.1f %.1f %.1f" $setup $tns $hold]

# SLACK BY LEVEL
# The worst endpoints are sorted into the level that holds them; a level
# that none of them reaches is reported at that depth.
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach {instance level} $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc worst_by_level {delay depth} {
  set worst [dict create]
  set last ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count $depth -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set last $slack
    set level [level_of [get_property $path endpoint]]
    if {![dict exists $worst $level]} {
      dict set worst $level $slack
    }
  }
  return [list $worst $last]
}

if {$view eq "flat"} {
  foreach delay {max min} {
    lassign [worst_by_level $delay 20000] worst last
    foreach level {top u_kernel u_slice0 u_slice1 u_slice2 u_slice3} {
      if {[dict exists $worst $level]} {
        puts $out [format "level %s %s %.1f" $delay $level [dict get $worst $level]]
      } else {
        puts $out [format "level %s %s >%.1f" $delay $level $last]
      }
    }
  }

  # CROSSING SKEW
  # Every register that launches into a partition pin against every register
  # that the pin reaches, by late clock arrival; resets, test and clock pins aside.
  set worst_skew 0.0
  set worst_pair ""
  set ::pairs {}
  set registers {}
  foreach {instance level} $partitions {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      if {[regexp {/(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} $name]} continue
      set launch {}
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend launch $start
        }
      }
      set capture {}
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set instance [get_property $end instance]
        if {[string match ICG* [get_property [get_property $instance liberty_cell] name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
        if {[llength $clock_pin] == 1} {
          lappend capture $clock_pin
        }
      }
      foreach start $launch {
        set start_arrival [get_property $start arrival_max_rise]
        dict set registers [get_full_name $start] $start_arrival
        foreach end $capture {
          set end_arrival [get_property $end arrival_max_rise]
          dict set registers [get_full_name $end] $end_arrival
          set skew [expr {$end_arrival - $start_arrival}]
          lappend ::pairs [list $skew [get_full_name $start] [get_full_name $end]]
          if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst_pair "[get_full_name $start] [get_full_name $end]"
          }
        }
      }
    }
  }
  foreach pair [lrange [lsort -real -decreasing -index 0 [lmap p $::pairs {lset p 0 [expr {abs([lindex $p 0])}]; set p}]] 0 9] {
    puts "crossing skew: $pair"
  }
  # Per partition, the skew range of the pairs into it and out of it.
  foreach {instance level} $partitions {
    foreach direction {into out_of} {
      set values {}
      foreach pair $::pairs {
        lassign $pair skew start end
        set inside [expr {$direction eq "into" ? [string match $instance/* $end] : [string match $instance/* $start]}]
        if {$inside} {
          lappend values $skew
        }
      }
      if {[llength $values] > 0} {
        set values [lsort -real $values]
        puts [format "crossing skew %s %s: %d pairs, %.1f to %.1f ps" $direction $instance [llength $values] \
          [lindex $values 0] [lindex $values end]]
      }
    }
  }
  set arrivals [lsort -real [dict values $registers]]
  puts $out [format "skew %.1f %d %.1f %.1f %s" $worst_skew [dict size $registers] [lindex $arrivals 0] [lindex $arrivals end] $worst_pair]
}
close $out
puts "flat timing: $view $corner [format {setup %.1f tns %.1f hold %.1f} $setup $tns $hold]"
