kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142              # 140 MHz core clock
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 14.284             # 70 MHz AXI4-Lite clock, divided from clk
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.21]

# PORT BUDGETS
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 4.64]         # 65% of the period, west
output_ns = [0.0, 4.64]

[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 3.21]         # 45%, north
output_ns = [0.0, 3.21]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 2.86]         # 40%, east
output_ns = [0.0, 2.86]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.14]         # south, against aclk
output_ns = [0.0, 7.14]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.14]         # south budget for scan ports in shift
output_ns = [0.0, 7.14]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_pairs_per_lane_cycle"
min = 1.0                      # one pair per lane per cycle, sustained

# OUTLINE
# Three lanes and six 512x32 SRAMs: 50% of the area free of macros and halos
# at 1.4:1, from a synthesized cell area with scan registers of about
# 760,000 um2: about 1894 x 1353 um
[[goal]]
figure = "die_area_um2"
min = 2500000.0
max = 2620000.0
