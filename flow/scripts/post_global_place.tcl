source $::env(XPIC_ROOT)/flow/scripts/scan_chains.tcl
