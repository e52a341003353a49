# INCREMENTAL PLACEMENT
set place_density 0.60             ;# as revision A's global placement
set place_seed 1

# EAST COLUMN
set column_mouth 20.0              ;# um beyond each SRAM row's north and south edges
set corner_reach 40.0              ;# um west of the SRAM rows' east ends

# EDGE BANDS
set edge_band_density 40.0         ;# percent in a band that faces no SRAM row; revision A placed 22%

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
