# GLOBAL PLACEMENT
set place_density 0.60             ;# a band stays at 60% or less before the tree and repair
set place_seed 1

# CHANNEL MOUTHS
# Revision B's denser bands overflowed the channel's mouth up to 43 um below
# SRAM row 1, so its mouths reach further into the bands.
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "a"}]
set channel_density 30.0           ;# percent of the rows in the channel between the banks
set channel_mouth [expr {$revision eq "b" ? 45.0 : 20.0}]   ;# um beyond each SRAM row's edges into the bands

# EAST COLUMN MOUTHS
set column_density [expr {$revision eq "b" ? 40.0 : 100.0}]   ;# percent beside the SRAM rows' east ends; 100 places no blockage
