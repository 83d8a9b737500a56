source $::env(XPIC_ROOT)/flow/scripts/loop_fence.tcl
source $::env(XPIC_ROOT)/flow/scripts/scan_chains.tcl
