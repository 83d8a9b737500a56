# diodes go in with 30% margin on the ratio, so that the detours of the
# detailed router stay inside the rule
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
