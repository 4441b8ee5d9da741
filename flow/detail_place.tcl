# SUPPLY CONNECTIONS
# Port buffers and repair cells came after the grid and need their supply
# pins joined.
global_connect

# PLACED TIMING
# Setup is read at the slow corner and hold at the fast one, with ideal
# clocks. The SRAM inputs have their largest hold times at the slow corner,
# so hold is summed up there too.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 3 >> $report
