# The supply nets and the grid, built on the block's current outline. The
# pdn stage sources it, and revision B's derivation again on its own outline.
source flow/settings/pdn.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach {pin net} $sram_supply_pins {
  add_global_connection -net $net -inst_pattern .* -pin_pattern "^[string map {! \\!} $pin]$"
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAM GRID
# The SRAMs' supply pins stand upright on Metal4, so Metal5 straps cross each
# one and meet the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen
