source flow/open.tcl
source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set mode [file rootname [file tail [lindex $::env(FLOW_SDC) end]]]
set out $::env(FLOW_OUT)
estimate_parasitics -placement

# TIMING
puts "report: mode $mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $out/${mode}_worst_setup.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout} > $out/${mode}_worst_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/${mode}_worst_hold.txt
# The floorplan figures need one mode only.
if {$mode ne "func"} { exit }

# SRAM read path: DOUT to the read word register of each bank.
set douts [get_pins -quiet {*u_macro/B_DOUT*}]
report_checks -through $douts -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end > $out/sram_read_paths.txt
report_checks -through $douts -path_delay max -fields {fanout cap} > $out/sram_read_worst.txt

# Histogram update loop: the registered read word and forward entries through
# the merge to DIN, and back into the forward set.
set dins [get_pins -quiet {*u_macro/A_DIN*}]
report_checks -to $dins -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end > $out/update_loop_paths.txt
report_checks -to $dins -path_delay max -fields {fanout cap} > $out/update_loop_worst.txt
report_checks -to [get_pins -quiet {*u_bank_update*entry0_word*/D}] -path_delay max -format end -group_path_count 4 >> $out/update_loop_paths.txt

# BANDS
# Cell area over row area in each logic band and in the columns beside the rows.
proc area_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [expr {max($x0, [microns [$box xMin]])}]
    set rx1 [expr {min($x1, [microns [$box xMax]])}]
    set ry0 [expr {max($y0, [microns [$box yMin]])}]
    set ry1 [expr {min($y1, [microns [$box yMax]])}]
    if {$rx1 > $rx0 && $ry1 > $ry0} {
      set rows [expr {$rows + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    }
  }
  list $cells $rows
}

lassign $plan_core cx0 cy0 cx1 cy1
set sram_w [microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set bank_west [lindex $plan_bank_x 0]
set bank_east [expr {[lindex $plan_bank_x 1] + $sram_w}]
set regions {}
foreach entry $plan_rows {
  if {[lindex $entry 0] eq "band"} {
    lassign $entry kind index y0 y1
    lappend regions "band $index" [list $cx0 $y0 $cx1 $y1]
  }
}
set rows_y [lmap entry $plan_rows { if {[lindex $entry 0] eq "row"} { list [lindex $entry 2] [lindex $entry 3] } else continue }]
set rows_y0 [tcl::mathfunc::min {*}[lmap span $rows_y { lindex $span 0 }]]
set rows_y1 [tcl::mathfunc::max {*}[lmap span $rows_y { lindex $span 1 }]]
lappend regions "west column" [list $cx0 $rows_y0 [expr {$bank_west - $plan_halo}] $rows_y1]
lappend regions "bank channel" [list [expr {$bank_west + $sram_w + $plan_halo}] $rows_y0 [expr {[lindex $plan_bank_x 1] - $plan_halo}] $rows_y1]
lappend regions "east column" [list [expr {$bank_east + $plan_halo}] $rows_y0 $cx1 $rows_y1]
lappend regions "whole core" [list $cx0 $cy0 $cx1 $cy1]
set record [open $out/bands.txt w]
foreach {name box} $regions {
  lassign [area_in {*}$box] cells rows
  set line [format "%-14s y %7.1f..%7.1f  cells %9.0f um2  rows %9.0f um2  %5.1f%%" $name [lindex $box 1] [lindex $box 3] $cells $rows [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
  puts "report: $line"
  puts $record $line
}
close $record

# WALLS
# A wall is a pair of SRAM rows, paired from the north, or a last row alone; a
# net crosses it when it has pins both north and south of it.
set walls {}
set spans [lsort -real -decreasing -index 1 $rows_y]
for {set i 0} {$i < [llength $spans]} {incr i 2} {
  set high [lindex $spans $i 1]
  set low [lindex [lindex $spans [expr {min($i + 1, [llength $spans] - 1)}]] 0]
  lappend walls [list $low $high]
}
set record [open $out/walls.txt w]
foreach wall $walls {
  lassign $wall low high
  set crossing 0
  set kinds {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set north 0
    set south 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set y [microns $y]
      if {$y > $high} { set north 1 } elseif {$y < $low} { set south 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y > $high} { set north 1 } elseif {$y < $low} { set south 1 }
    }
    if {$north && $south} {
      incr crossing
      set driver "port"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [string map {\\ ""} [[$iterm getInst] getName]]
        }
      }
      if {[regexp {^(rebuffer|load_slew|max_cap|fanout|split|hold)} $driver]} {
        set head "repair buffers"
      } elseif {[string first . $driver] < 0 && $driver ne "port"} {
        set head "gates without a unit name"
      } else {
        regexp {^([^.]+)} $driver -> head
      }
      dict incr kinds $head
    }
  }
  set line [format "wall y %7.1f..%7.1f  nets crossing %d" $low $high $crossing]
  puts "report: $line"
  puts $record $line
  foreach {head count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $record [format "  %6d %s" $count $head]
  }
}
close $record

# CONGESTION
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
