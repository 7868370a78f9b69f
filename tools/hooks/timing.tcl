# a table of the worst late path of each register that misses, by logic, wire and buffers
report_failing_paths -slack_max 0 -format tsv -file $reports/5_timing_failing_$estimate.tsv
