# expect: FAULT input spare_[^ ]+ is on the supply net
source flow/open.tcl
source flow/settings/spares.tcl

# The first low input by name of the first spare cell by name moves from its
# tie net onto the ground net, as a spare tied straight to the rail would be.
set block [ord::get_db_block]
set ground ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    set ground $net
    break
  }
}
if {$ground eq ""} {
  error "spare_input_on_rail: the database has no ground net"
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    lappend spares [$inst getName]
  }
}
if {![llength $spares]} {
  error "spare_input_on_rail: the database holds no spare cells"
}
set inst [$block findInst [lindex [lsort $spares] 0]]
set inputs {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $spare_high_pins} {
    lappend inputs [$mterm getName]
  }
}
set pin [lindex [lsort $inputs] 0]
# The spare cells and their tie nets are dont_touch, which odb enforces.
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
[$inst findITerm $pin] connect $ground
puts "spare_input_on_rail: changed [$inst getName]/$pin"
write_def $::env(FLOW_OUT)/spare_input_on_rail.def
