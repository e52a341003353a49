# expect: FAULT input spare_[^ ]+ floats
source flow/open.tcl
source flow/settings/spares.tcl

# The first input by name of the first spare cell by name comes off its tie net.
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    lappend spares [$inst getName]
  }
}
if {![llength $spares]} {
  error "spare_input_floating: the database holds no spare cells"
}
set inst [$block findInst [lindex [lsort $spares] 0]]
set inputs {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
    lappend inputs [$mterm getName]
  }
}
set pin [lindex [lsort $inputs] 0]
# The spare cells and their tie nets are dont_touch, which odb enforces.
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
[$inst findITerm $pin] disconnect
puts "spare_input_floating: changed [$inst getName]/$pin"
write_def $::env(FLOW_OUT)/spare_input_floating.def
