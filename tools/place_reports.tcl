# Placement reports of the layout tool

# List the late paths within 100 ps of failing by register, with the shares of logic, wire and skew
report_failing_paths -format tsv -slack_max 100 -max_count 200 -file $reports/place_failing.tsv
