source flow/open.tcl
source flow/settings/scan.tcl

# The scan data pin of the first register, by name, that takes it straight
# from another register's Q comes off its net.
set scan_masters [dict values [dict create {*}$scan_twins]]
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend registers $inst
  }
}
set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set pin [$inst findITerm SCD]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
      set cut $pin
    }
  }
  if {$cut ne ""} break
}
if {$cut eq ""} {
  error "chain_cut: no register takes its scan data straight from another"
}
puts "chain_cut: [[$cut getInst] getName]/SCD disconnected"
$cut disconnect
write_def $::env(FLOW_OUT)/chain_cut.def
