include = "signoff/xpic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/xpic/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

# functional mode is the main one
[[mode]]
name = "func"
sdc = ["flow/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xpic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan chains are stitched by the flow onto the declared scan ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties scan_out low"
