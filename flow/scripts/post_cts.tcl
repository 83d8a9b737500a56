source $::env(XPIC_ROOT)/flow/scripts/clock_fanout.tcl

# port budgets count from the built tree, so the constraints are read again
# before timing repair (SDC_FILE is no longer set here)
set ::clock_tree_built 1
source $::env(XPIC_SDC_FILE)
estimate_parasitics -placement

# a buffer at the clk pin ahead of the tree's root
source $::env(XPIC_ROOT)/flow/scripts/clock_port.tcl
estimate_parasitics -placement

# smallest leaf buffers that keep the clock slew
source $::env(XPIC_ROOT)/flow/scripts/clock_sizes.tcl
estimate_parasitics -placement

# the decision registers' own branch, then the sram taps, then the trim of
# the rest toward the register skew target
source $::env(XPIC_ROOT)/flow/scripts/loop_branch.tcl
estimate_parasitics -placement
source $::env(XPIC_ROOT)/flow/scripts/sram_clock.tcl
estimate_parasitics -placement
source $::env(XPIC_ROOT)/flow/scripts/clock_trim.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
