# expect: FAULT output spare_[^ ]+ drives
source flow/open.tcl
source flow/settings/spares.tcl

# The first spare cell by name takes over one load of the design, the input
# A of the first standard cell by name that has one on a net, as an ECO that
# left the spare's inputs tied would do.
set block [ord::get_db_block]
set spares {}
set others {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { lappend spares [$inst getName] }
  } elseif {![[$inst getMaster] isBlock] && [$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
    lappend others [$inst getName]
  }
}
if {![llength $spares] || ![llength $others]} {
  error "spare_output_driving: the database holds no spare cells or no other cell with an input A"
}
set spare [$block findInst [lindex [lsort $spares] 0]]
set load [[$block findInst [lindex [lsort $others] 0]] findITerm A]
set output [$spare getFirstOutput]
set net [$output getNet]
# The spare cells and their nets are dont_touch, which odb enforces.
$spare setDoNotTouch 0
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "[$spare getName]_eco"]
  $output connect $net
} else {
  $net setDoNotTouch 0
}
[$load getInst] setDoNotTouch 0
[$load getNet] setDoNotTouch 0
$load connect $net
puts "spare_output_driving: changed [$spare getName]/[[$output getMTerm] getName]"
write_def $::env(FLOW_OUT)/spare_output_driving.def
