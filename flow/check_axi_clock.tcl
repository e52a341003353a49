# AXI PORTS ON ACLK
# Every path from or to an s_axi_ port must start or end at an aclk register,
# because a clk register there would have no time left of the 6.25 ns budget.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_master [expr {[info exists ::env(FLOW_SRAM)] ? $::env(FLOW_SRAM) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
read_liberty $sram/lib/${sram_master}_slow_1p08V_125C.lib
read_verilog $::env(FLOW_NETLIST)
link_design angle_engine
read_sdc constraints/func.sdc

set paths_seen 0
set wrong 0
foreach port [get_ports s_axi_*] {
  if {[get_property $port direction] == "input"} {
    set paths [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1]
    set side endpoint_clock
  } else {
    set paths [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1]
    set side startpoint_clock
  }
  foreach path $paths {
    incr paths_seen
    set clock [get_name [get_property $path $side]]
    if {$clock ne "aclk"} {
      incr wrong
      puts "axi_clock: [get_full_name $port] meets a $clock register"
    }
  }
}

if {$paths_seen == 0 || $wrong > 0} {
  puts "axi_clock: FAIL $wrong of $paths_seen paths at s_axi_ ports are not on aclk"
  exit 1
}
puts "axi_clock: PASS all $paths_seen paths at s_axi_ ports start or end on aclk"
