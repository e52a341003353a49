source flow/open.tcl
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_twins]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# SWAP
# Each register becomes its scan twin under the same name and on the same
# nets; the test enable joins scan_en, and the scan data waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan_swap: $swapped registers replaced by scan registers"

save_stage
