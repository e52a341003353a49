# OUTLINE
set target_utilization 0.50        ;# standard cells over the core area free of macros and halos
set outline_cell_area 765880.0     ;# um2 with scan registers at the RTL freeze, which set the locked outline
set aspect_ratio 1.4               ;# die width over height, long side east-west
set core_margin 10.0               ;# die edge to core, room for the pins; rounded up to rows and sites
set revb_strip_share 0.10          ;# revision B gives up this share of the free area at the east edge
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "a"}]   ;# a, or b without the strip

# SRAM ROWS
set macro_halo 5.0                 ;# keep-out around every SRAM; two halos part back-to-back rows
set bank_channel 60.0              ;# between bank 0 and bank 1 of a row
set west_share 0.40                ;# of the width left beside the rows: west column, the rest east
set revb_clearance 10.0            ;# least room between the east SRAM halo and the revision B strip

# BANDS
# Each logic band gets height by the lanes that face it; the outer bands also
# hold the track registers and the last lane's neighbors.
set band_lane_weight 1.0
set band_edge_weight 0.1

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
