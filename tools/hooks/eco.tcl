switch $hook_point {
  read {
    # a route that leaves markers is still extracted, for the reports
    lappend extract_options -allow_connection_faults
  }
  eco1_routed - spares_routed - eco2_routed {
    # markers that the ECO's route left are mended in place
    finish_route
  }
  reported {
    report_failing_paths -format tsv -slack_max 0 -max_count 40 -file $::env(REPORTS_DIR)/${::reported_stage}_failing.tsv
  }
}
