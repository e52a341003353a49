# MODES
# The models are written from the functional constraints, with test_mode and
# scan_en at 0, so they hold no shift-mode arcs and only func is compared.
set model_modes {func}

# TOLERANCE
# Each port's slack from the model must be within this of flat timing, in
# ns. The chip takes a model error straight off its port slack, and the
# smallest port slack that the budgets leave is the fast hold of the track
# inputs (57 ps in the closing run), so 10 ps leaves four fifths of it.
set model_tolerance 0.010

# CLOCK PORT DRIVE
# The chip drives clk and aclk from a leaf of its own clock tree, so the
# check gives both clock ports an edge as sharp as the block's own leaves give
# its registers, in ns at each corner. The hand-off SDC's driver cell on these
# ports drives the block's whole clock input net in flat timing but the
# model's pin alone, which moves every port by up to 9.3 ps, so it is timed
# as a second figure and not judged.
set clock_port_transition {slow 0.10 typ 0.07 fast 0.05}

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
