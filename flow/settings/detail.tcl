# REPAIR AND LEGALIZATION
set repair_setup_margin 0.0
set max_displacement 100           ;# um; a register beside the SRAM pins moves no farther

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
