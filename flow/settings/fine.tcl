# FINE-ANGLE DERIVATIVE
# The values in which level angle_engine_fine differs from the base block,
# each with its reason in the plan, section Fine-angle derivative.

# SESSION
# The derivative is laid out at its one grade, 140 MHz, so its shift mode
# reads the grade file too. Its SRAM comes from the common settings.
set shift_sdc {constraints/grade_140.sdc constraints/shift.sdc}

# OUTLINE
# The synthesized cell area with 128 angle bins and scan registers, which
# set the locked die-area band at 50% utilization and 1.4:1.
set outline_cell_area 768072.0

# SRAM ROWS
# No revision B strip is kept east, so the columns beside the rows share
# the width more evenly; the west one holds the hit port, the register file
# and the AXI slave.
set west_share 0.55

# CLOCK TREE
# Each clock gate goes beside the registers it drives, and the trees are
# built of buffers alone, as in the four-lane derivative. The register skew
# is judged against the target of 0.25 ns at slow.
set gate_placement sinks
set tree_inverters 0
set clock_skew_limit 0.25

# EARLY GATED SUBTREES
# On the first tree the earliest registers were the four behind one counter's
# clock gate, 0.13 ns ahead of the mean, and the latest the track port's, so
# a gate whose registers lead the mean by more than 0.08 ns is delayed.
set gate_early_limit 0.08

# SRAM CLOCK SCHEDULE
# The 512-word SRAM's clock-to-DOUT at slow (6.56 to 6.86 ns) leaves its
# read about 0.45 ns short without a lead, so both clock pins of each macro
# lead the read-word registers by about 0.7 ns.
set sram_clock_lead 0.70

# CLOCK SKEW AFTER ROUTING
# The routed tree spreads the clk registers' late arrivals over 0.252 ns at
# slow by the flow's extraction (0.267 ns by sign-off's), from lane 2's peak
# finder, whose gate sits on a short branch, to the track port's registers
# at the end of the longest branch, behind a small buffer with 514 um of wire.
# The ECO stage narrows the spread to 0.22 ns, which leaves room for the
# difference between the flow's extraction and sign-off's.
set eco_skew_limit 0.22
