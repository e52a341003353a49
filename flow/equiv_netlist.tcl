# The placed netlist without its scan outputs, which the RTL ties low, for the
# equivalence proof in functional mode.
source flow/open.tcl
source flow/settings/scan.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_OUT)/netlist_without_scan_outputs.v
