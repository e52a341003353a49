# FOUR-LANE DERIVATIVE
# The values in which level angle_engine_4lane differs from the base block,
# each with its reason in the plan, section Four-lane derivative.

# SESSION
# The derivative is laid out at its one grade, 140 MHz, so its shift mode
# reads the grade file too.
set shift_sdc {constraints/grade_140.sdc constraints/shift.sdc}

# OUTLINE
# The synthesized cell area at four lanes with scan registers, which set the
# locked die-area band at 50% utilization and 1.4:1.
set outline_cell_area 1002815.0

# SRAM ROWS
# The south stack's bank channel carries lane 3's nets and the settings from
# the register file between bands 1 and 2. At 50 um between halos its mouths
# came out over their global-route reserve at the corners of both banks, so
# the channel is 90 um. No revision B strip is kept east, so the west
# column, which holds the hit port, the register file and the AXI slave,
# takes 60% of the width beside the rows, and the east column the FIFO and
# the result port.
set bank_channel 90.0
set west_share 0.60

# CLOCK TREE
# Each clock gate goes beside the registers it drives before the trees are
# built, so that no gated subtree starts across an SRAM stack. At four lanes
# the tree builder mixed inverters into the clk tree, where the SRAM clock
# distribution found no buffer-driven net to tap, so the tree is built of
# buffers alone, as the base block's is.
set gate_placement sinks
set tree_inverters 0
