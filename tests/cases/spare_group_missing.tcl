# expect: FAULT group [0-9]+ \([^)]*\) lacks spare_
source flow/open.tcl
source flow/settings/spares.tcl

# The first spare cell by name, not a tie cell, is taken out of the layout.
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    lappend spares [$inst getName]
  }
}
if {![llength $spares]} {
  error "spare_group_missing: the database holds no spare cells"
}
set name [lindex [lsort $spares] 0]
set inst [$block findInst $name]
# The spare cells and their tie nets are dont_touch, which odb enforces.
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $inst
puts "spare_group_missing: changed $name"
write_def $::env(FLOW_OUT)/spare_group_missing.def
