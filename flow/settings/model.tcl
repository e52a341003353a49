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
