# ANTENNAS
# The margin leaves room for the detours that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# GLOBAL ROUTE FIGURES
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_tree $::env(REPORTS_DIR)/5_grt_clocks.rpt

set report $::env(REPORTS_DIR)/5_grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 3 >> $report
