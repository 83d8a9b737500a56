set sdc_mode func

# functional mode: scan enable and test mode held inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/xpic.sdc
