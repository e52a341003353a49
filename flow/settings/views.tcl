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

# CHECKS
# Delays in ns, loads in pF and antenna areas in um2.
set delay_tolerance 0.001
set load_tolerance 0.0001
set area_tolerance 0.00001

# The layout tool and the timer may settle on two registers at the mean clock
# arrival (1.2 ps apart for aclk in revision B), so the check allows this much
# between the hand-off's reference pin and the timer's own choice.
set reference_tolerance 0.010

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
