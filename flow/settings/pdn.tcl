# GRID
set rail_width 0.44                                ;# Metal1 followpins
set stripe_width 2.2                               ;# TopMetal1, the block's supply pins
set stripe_pitch 75.6
set stripe_offset 13.6
set sram_strap_width 2.0                           ;# Metal5 across each SRAM
set sram_strap_pitch 12.0
set sram_strap_offset 3.0
set sram_supply_pins {VDD! VDD VDDARRAY! VDD VSS! VSS}
set sram_grid_halo 1.0                             ;# inside the placement halo, so the rails beside an SRAM keep their vias

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
