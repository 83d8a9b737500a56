# repair on the global routes, as the stock incremental repair does, but
# with setup repair bounded: unbounded, it ran 3000 iterations on one
# feedforward path without progress
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(XPIC_GRT_REPAIR_ITERATIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

# diodes go in with 30% margin on the ratio, so that the detours of the
# detailed router stay inside the rule
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
