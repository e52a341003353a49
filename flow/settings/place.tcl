# GLOBAL PLACEMENT
set place_density 0.60             ;# a band stays at 60% or less before the tree and repair
set place_seed 1

# CHANNEL MOUTHS
set channel_density 30.0           ;# percent of the rows in the channel between the banks
set channel_mouth 20.0             ;# um beyond each SRAM row's edges into the bands
set channel_mouth_overhang 0.0     ;# um beyond the channel's sides over the banks' ends

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
