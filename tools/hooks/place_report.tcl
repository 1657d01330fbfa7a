# register by register, whether logic, wire or skew takes the time on the latest ends
report_failing_paths -format tsv -slack_max 30 -max_count 40 -file $::env(REPORTS_DIR)/place_failing.tsv

# routes a copy without timing, to tell where the placement is crowded; the design stays as it is
check_routability -report_file $::env(REPORTS_DIR)/place_routability.rpt
