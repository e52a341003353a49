lassign $argv out top sdc

# Words NAME=VALUE among the files set parameters of the top, for a unit
# synthesized alone; words +define+NAME=VALUE are the design file's defines.
set files {}
set parameters {}
foreach word [lrange $argv 3 end] {
  if {[string match +define+* $word]} {
    lappend parameters -define [string range $word 8 end]
  } elseif {[string match *=* $word]} {
    lappend parameters -parameter $word
  } else {
    lappend files $word
  }
}

set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cells $flow_home/platforms/ihp-sg13g2
set sram $pdk/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# LIBRARIES
# The first Liberty file sets the units, so the SRAM's view comes last. The
# fine-angle derivative's 512-word SRAM comes through FLOW_SRAM.
set sram_master [expr {[info exists ::env(FLOW_SRAM)] ? $::env(FLOW_SRAM) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${sram_master}_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef $sram/lef/$sram_master.lef

# Scan cells, lockup latches and clock gates are placed by the flow or the RTL
# alone; the second-drive flop is barred as in the platform.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
unset_dont_use {sg13g2_dlygate*}

# REGISTERS
# Registers keep their names and polarity so that the equivalence proof and
# the sign-off RTL check pair them.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$parameters $files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also one that is always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -effort high -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$top.v
write_register_record $out/registers.tsv
