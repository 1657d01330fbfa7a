switch $hook_point {
  read {
    # every later step times as sign-off will, and repairs look further
    set_signoff_aim
    set_effort high
    # repairs keep a buffer at each port, which sign-off's port check asks for
    set_opt_config -keep_port_buffers 1
  }
  tree {
    # the tree spends no skew on timing; the builder keeps part of the limit back for routing
    lappend cts_options -max_skew $clock_skew_limit
  }
  repaired {
    # leaves that sizing of their registers slowed get their edges back
    repair_clock_tree -max_slew $clock_slew_aim -no_timing -judge_by skew
  }
  reported {
    report_failing_paths -format tsv -slack_max 0 -max_count 40 -file $::env(REPORTS_DIR)/${::reported_stage}_failing.tsv
  }
}
