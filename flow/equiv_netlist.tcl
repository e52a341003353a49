source flow/open.tcl
source flow/settings/scan.tcl

# The RTL ties the scan outputs low, so the proof in functional mode leaves
# them out of both netlists.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_OUT)/netlist_without_scan_outputs.v
