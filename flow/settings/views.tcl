# CORNERS
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set view_corners {slow typ fast}
set view_threads 4

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the chip
# crosses the block on TopMetal2 alone and reaches the supply pins from there.
set abstract_options -bloat_occupied_layers

# Gate and diffusion areas of the pins are summed from the cells' own LEF
# figures, which the kit gives under this oxide model.
set antenna_model OXIDE1

# CONSTRAINTS
# The hand-off SDC of each mode, written from constraints/MODE.sdc.
set view_modes [dict create func $top.sdc shift ${top}_shift.sdc]
