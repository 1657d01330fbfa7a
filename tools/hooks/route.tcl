switch $hook_point {
  read {
    # a route that leaves markers is still extracted, for the reports
    lappend extract_options -allow_connection_faults
  }
  routed {
    # markers that the detailed route left are mended in place
    finish_route
  }
  eco_routed {
    # rounds of repair on extracted wires, each routed and extracted again, bad ones undone
    finish_route
    repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults] \
      -hold_args [list -max_buffer_percent $hold_buffer_percent]
  }
  reported {
    report_failing_paths -format tsv -slack_max 0 -max_count 40 -file $::env(REPORTS_DIR)/${::reported_stage}_failing.tsv
  }
}
