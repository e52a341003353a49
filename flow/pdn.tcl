source flow/open.tcl
source flow/pdn_grid.tcl

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "pdn: $open supply pins are on no net"
}

save_stage
