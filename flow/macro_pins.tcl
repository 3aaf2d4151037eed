# SRAM pin timing of one partition at one corner: setup and hold into each macro's
# inputs, from its read data, and into the enable of the clock gate in front of it.
set level $::env(MACRO_PINS_LEVEL)
set corner $::env(MACRO_PINS_CORNER)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "MACRO-PINS FAILED: $message"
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

# DESIGN
read_verilog [need $::env(MACRO_PINS_NETLIST)]
link_design $level
read_spef [need $::env(MACRO_PINS_SPEF)]
set ::clock_tree_built 1
foreach file $::env(MACRO_PINS_SDC) {
  read_sdc [need $file]
}
set_propagated_clock [all_clocks]

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# PER MACRO
set out [open $::env(MACRO_PINS_OUT) w]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  fail "no SRAM in $level"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set data_inputs {}
  foreach pin $inputs {
    if {![regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} {
      lappend data_inputs $pin
    }
  }
  set clock_pins [get_pins -of_objects $macro -filter "direction == input"]
  set clock_pins [lsearch -all -inline -regexp [lmap pin $clock_pins {get_full_name $pin}] {/(clk|wclk|rclk)$}]
  foreach clock_pin $clock_pins {
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    puts $out [format "%s %s clock %s arrival %.1f" $corner $level $clock_pin $arrival]
  }
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  puts $out [format "%s %s macro %s into setup %s hold %s from setup %s hold %s" $corner $level $name \
    [worst max -to $data_inputs] [worst min -to $data_inputs] [worst max -through $outputs] [worst min -through $outputs]]
}

# CLOCK GATES OF THE MACROS
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set clock_out [get_pins -of_objects $gate -filter "direction == output"]
  # The gate drives its macro pin directly or through one clock buffer.
  set macro_load 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_out] -filter "direction == input"] {
    set cell [get_property $load instance]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach next [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[string match fake* [get_property [get_property $next instance] ref_name]]} {
          set macro_load 1
        }
      }
    } elseif {[string match fake* [get_property $cell ref_name]]} {
      set macro_load 1
    }
  }
  if {!$macro_load} continue
  set enable [get_pins [get_full_name $gate]/ENA]
  set clock [get_pins [get_full_name $gate]/CLK]
  puts $out [format "%s %s gate %s %s enable setup %s hold %s clock arrival %.1f slew %.1f" $corner $level \
    [get_full_name $gate] [get_property $gate ref_name] [worst max -to $enable] [worst min -to $enable] \
    [get_property $clock arrival_max_rise] [get_property $clock_out slew_max_rise]]
}

# REGISTERS FOR COMPARISON
set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]]
puts $out [format "%s %s registers %d arrival median %.1f range %.1f to %.1f" $corner $level [llength $arrivals] \
  [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end]]
close $out
puts "macro pins: $level $corner written"
