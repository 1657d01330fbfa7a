# register by register, whether logic, wire or skew takes the time on the latest ends
report_failing_paths -format tsv -slack_max 30 -max_count 40 -file $::env(REPORTS_DIR)/place_failing.tsv
