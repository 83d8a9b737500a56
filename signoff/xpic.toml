include = "signoff/xpic.limits.toml"
design = "design.json"
patience = 4

# the flow's variant, base unless a trial is judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/xpic/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/xpic/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/xpic/$variant/6_final.gds"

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

# ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "protection bits carry no meaning here, registers are word aligned, and no register is wider than 18 bits"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR"

# clock-domain crossings in func (the interface specification, section on
# configuration and crossings, states each handshake)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack", "u_regs.core_ready", "u_regs.cfg_loaded", "u_capture.running", "u_regs.overflow_flag", "u_regs.mismatch_flag", "u_regs.capture_done_flag"]
modes = ["func"]
reason = "request and acknowledge of the four-phase handshake, and the status levels and sticky flags, each through two flip-flops (xpic_sync); after the synchronizer only IRQ_STATUS[2] combines two of them, the done flag AND NOT busy, where busy takes in the synchronized capture_running, and since busy only masks the flag, the two crossing an edge apart can hold CAPTURE_DONE off for that edge but never show it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_core_alive_sync.*", "u_regs.core_on_meta"]
modes = ["func"]
reason = "rst_n clears the synchronizer u_core_alive_sync at once and is released through its two stages. Its output clears only the request flag asynchronously, so the core never takes a stale request. Every decision of the bus side takes core_on, whose own first stage core_on_meta rst_n clears and which has no clear itself: it falls at the first aclk edge after rst_n falls and rises within an edge of the synchronizer output, so the bus-side registers all see one value at each edge, and the request flag is raised again while the bus side waits, so a release of core_on ahead of the output loses no request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_command", "u_regs.held_address", "u_regs.held_data"]
modes = ["func"]
reason = "held by the bus side from before the request rises until the acknowledge has fallen; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_return"]
modes = ["func"]
reason = "held by the core from before the acknowledge rises until the request has fallen; the bus side loads it on the synchronized acknowledge"

# shift mode: every flop loads its scan input, chains 0 to 6 hold only clk
# flops and chain 7 only aclk flops, and test_mode takes every reset from its
# port past the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "u_regs.request", "u_regs.core_ack", "u_regs.core_ready", "u_regs.cfg_loaded", "u_capture.running", "u_regs.overflow_flag", "u_regs.mismatch_flag", "u_regs.capture_done_flag"]
modes = ["shift"]
reason = "in shift no functional data is captured across domains, and the resets come straight from rst_n and aresetn, which the tester holds high while it shifts"
