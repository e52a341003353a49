# GLOBAL PLACEMENT
set place_density 0.60             ;# a band stays at 60% or less before the tree and repair
set place_seed 1
