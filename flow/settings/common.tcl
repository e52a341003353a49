# PLATFORM
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set sram_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_sram

# The views that sign-off reads: the platform's cells and the kit's SRAM.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
# The fine-angle derivative's banks are the 512-word SRAM.
set sram_words [expr {[info exists ::env(FLOW_BINS)] && $::env(FLOW_BINS) eq "128" ? 512 : 256}]
set sram_master RM_IHPSG13_2P_${sram_words}x32_c2_bm_bist
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules               ;# the same rules as sign-off reads from the kit

set top angle_engine
set shift_sdc constraints/shift.sdc      ;# the shift mode's constraints, a grade file ahead where one is read
set threads 8
set site CoreSite

# ROUTING
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# Tracks on the cells' grid for Metal1 to Metal5 (0.48 across, 0.42 up).
set track_pitch_x 0.48
set track_pitch_y 0.42
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Stock global-route capacity takes far longer to route on Metal2.
set layer_adjustment {Metal1 0.9 Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# TopMetal1 tracks, as in the platform, for the grid's stripes.
set supply_track {1.46 2.28}

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
