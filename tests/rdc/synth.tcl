yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set json [lindex $argv 0]
set files [lrange $argv 1 end]

# design and cell views
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang {*}$files --top xpic
hierarchy -top xpic
yosys proc

# mark the signal that each always block assigns in its own module, before
# flattening, so that every flop can be named after its register and
# instance. Flattening and synthesis merge aliases such as response_data and
# reg_rdata, and name the bit flops by source line only.
setattr -set register 1 t:*dff* {%co:+[Q]} t:*dff* %d
flatten

# functional mode
delete -input xpic/test_mode xpic/scan_en
connect -set test_mode 1'b0
connect -set scan_en 1'b0

# keep state registers as written, so that every flop keeps its name
synth -flatten -nofsm -top xpic
write_json $json
