source flow/open.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set faults {}

# MACROS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {other xl yl xh yh} $boxes {
    if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# Before legalization the cells are off their rails, so the grid is checked in
# itself and with the SRAM pins; the cells' own supply pins were checked above.
foreach net {VDD VSS} {
  set report $::env(FLOW_OUT)/power_grid_$net.txt
  file delete $report
  check_power_grid -net $net -floorplanning -error_file $report
  if {[file exists $report] && [file size $report] > 0} {
    lappend faults "$net has unconnected shapes or pins, see $report"
  }
}

foreach fault $faults { puts "layout: $fault" }
if {[llength $faults]} {
  error "layout: [llength $faults] faults"
}
puts "layout: [expr {[llength $boxes] / 5}] macros legal, every supply pin connected"
