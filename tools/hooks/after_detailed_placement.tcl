# the worst late path of each register that misses, with logic and wire shares, for the run record
report_failing_paths -format tsv -slack_max 0 -file $::results/failing_paths.tsv
