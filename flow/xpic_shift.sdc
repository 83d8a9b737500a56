set sdc_mode shift

# scan shift at 25 MHz: scan enable and test mode held active
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source flow/xpic.sdc
