if {$::env(LEVEL) eq "grd_top"} {
  source $::env(FLOW_DIR)/common_top.tcl
  load_top_stage 9_final
} else {
  source $::env(FLOW_DIR)/common.tcl
  load_stage 9_final
}
set out $::env(HANDOFF_DIR)
set view_corner [string tolower $::env(PNR_CORNERS)]

proc read_timing_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

switch $::env(HANDOFF_VIEW) {
  parasitics {
    # The kit has one rules file with a single model, so every corner gets the same extraction.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {ss tt ff} {
      write_spef $out/${level}_$corner.spef
    }
  }
  sdc {
    # Port budgets refer to the mean clock arrival, which is resolved here on the routed
    # layout, so that the written file needs none of the flow's own procedures.
    read_spef $out/${level}_ss.spef
    read_timing_constraints
    write_sdc -digits 4 $out/$level.$::env(HANDOFF_MODE).sdc
  }
  liberty {
    # Like the partitions' views: no driving cells, and one corner a session.
    set ::env(SDC_FOR_VIEWS) 1
    read_spef $out/${level}_$view_corner.spef
    read_timing_constraints
    if {$view_corner eq "ss" && $level eq "grd_top"} {
      write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/$level.abstract.lef
    }
    write_timing_model -library_name ${level}_$view_corner $out/${level}_$view_corner.lib
  }
  default {
    fail "unknown hand-off view $::env(HANDOFF_VIEW)"
  }
}
