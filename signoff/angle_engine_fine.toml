include = "signoff/angle_engine_fine.limits.toml"
# The fine-angle derivative: the three-lane RTL with 128 angle bins and
# 512-word banks, set by the design file's define, laid out at 140 MHz in an
# outline of its own.
design = "designs/angle_engine_fine.json"
# aclk is divided by two from the source of clk outside the block, with aligned rising edges
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow_fine/synth/angle_engine.v"
def = "build/flow_fine/final/angle_engine.def"
gds = "build/flow_fine/final/angle_engine.gds"

# The grade file sets the 140 MHz periods and budgets that each mode's
# constraints read.
[[mode]]
name = "func"
sdc = ["constraints/grade_140.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_140.sdc", "constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its domain by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that the tester drives the resets directly"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the aclk tree to the clk tree, open while aclk is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specification states under Registers"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are whole 32-bit words, so address bits 1:0 are ignored, and AWPROT and ARPROT are ignored, as the interface specification states"

[power]
workload = "test=workload"

[[extra_bench]]
top = "register_access_tb"
files = ["tb/sram_model.sv", "tb/register_access_tb.sv"]
plusargs = ["+seed=1"]
