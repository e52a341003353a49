source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# CELL AREA
# Registers count at the size of their scan twins, which replace them right
# after the floorplan.
set twins [dict create {*}$scan_twins]
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]\..*u_bank([01])\.} [$inst getName] -> lane bank]} {
      error "macro [$inst getName] belongs to no lane bank"
    }
    dict set banks $lane $bank $inst
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set lanes [dict size $banks]
set sram [$db findMaster $sram_master]
set sram_w [microns [$sram getWidth]]
set sram_h [microns [$sram getHeight]]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_obj $found }
}
set row_h [microns [$site_obj getHeight]]
set site_w [microns [$site_obj getWidth]]
puts "floorplan: $lanes lanes, standard-cell area [format %.0f $cell_area] um2 with scan registers"

# OUTLINE
# Free area is the core less every SRAM with its halo. The rows are cut at
# whole rows, so each row of SRAMs (or back-to-back pair) loses half a row on
# average at its north and at its south edge as well.
set halo $macro_halo
set pairs [expr {($lanes + 1) / 2}]
set blocked [expr {2 * $lanes * ($sram_w + 2 * $halo) * ($sram_h + 2 * $halo) + 2 * $pairs * ($sram_w + 2 * $halo) * $row_h}]
# The outline is the one that the synthesized area at the RTL freeze set,
# which the chip reserves, so a later netlist keeps it and its pins.
set core_target [expr {$outline_cell_area / $target_utilization + $blocked}]
set a $aspect_ratio
set m [expr {($core_margin + $row_h / 2) - fmod($core_margin + $row_h / 2, $row_h)}]
set die_h [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) ** 2 - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set core_h [expr {round(($die_h - 2 * $m) / $row_h) * $row_h}]
set die_h [expr {$core_h + 2 * $m}]
set mx [expr {ceil($core_margin / $site_w) * $site_w}]
set core_w [expr {round(($a * $die_h - 2 * $mx) / $site_w) * $site_w}]
set die_w [expr {$core_w + 2 * $mx}]
set free [expr {$core_w * $core_h - $blocked}]

# COLUMNS
# Revision B gives up an east strip of a tenth of the free area, so every SRAM
# and halo stays west of it.
set rows_w [expr {2 * $sram_w + $bank_channel}]
set beside [expr {$core_w - $rows_w}]
set strip_w [expr {$revb_strip_share * $free / $core_h}]
set east_w [expr {(1 - $west_share) * $beside}]
set east_least [expr {$strip_w + $revb_clearance}]
if {$east_w < $east_least} {
  set east_w $east_least
}
set west_w [expr {$beside - $east_w}]
if {$west_w < 4 * $halo} {
  error "floorplan: a core of [format %.1f $core_w] um leaves no west column beside the SRAM rows"
}
set bank_x [list [expr {$mx + $west_w}] [expr {$mx + $west_w + $sram_w + $bank_channel}]]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, free %.0f um2" $die_w $die_h $core_w $core_h $free]
puts [format "floorplan: west column %.1f um, channel %.1f um, east column %.1f um, revision B strip %.1f um" \
  [expr {$west_w - $halo}] [expr {$bank_channel - 2 * $halo}] [expr {$east_w - $halo}] $strip_w]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $mx $m [expr {$mx + $core_w}] [expr {$m + $core_h}]] -site $site

# BANDS
# SRAM rows pair up back to back, so each logic band faces the pin edges of
# the rows above and below it: band k serves lanes 2k-1 and 2k.
set pair_h {}
for {set k 0} {$k < $pairs} {incr k} {
  set count [expr {min(2, $lanes - 2 * $k)}]
  lappend pair_h [expr {$count * $sram_h + 2 * $count * $halo}]
}
set logic_h [expr {$core_h - [tcl::mathop::+ {*}$pair_h]}]
set weights {}
for {set k 0} {$k <= $pairs} {incr k} {
  set served 0
  foreach lane [list [expr {2 * $k - 1}] [expr {2 * $k}]] {
    if {$lane >= 0 && $lane < $lanes} { incr served }
  }
  set edge [expr {$k == 0 || $k == $pairs}]
  lappend weights [expr {$band_lane_weight * $served + $band_edge_weight * $edge}]
}
set weight_sum [tcl::mathop::+ {*}$weights]

# SRAM PLACEMENT
# Even rows are mirrored so that their pins face north; odd rows face south.
set y [expr {$m + $core_h}]
set plan {}
set used 0.0
for {set k 0} {$k <= $pairs} {incr k} {
  if {$k < $pairs} {
    set band [expr {floor($logic_h * [lindex $weights $k] / $weight_sum / $row_h) * $row_h}]
    set used [expr {$used + $band}]
  } else {
    set band [expr {$logic_h - $used}]
  }
  lappend plan [list band $k [expr {$y - $band}] $y]
  set y [expr {$y - $band}]
  if {$k == $pairs} break
  set row_top [expr {$y - $halo}]
  foreach lane [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
    if {$lane >= $lanes} continue
    set orient [expr {$lane % 2 == 0 ? "MX" : "R0"}]
    set row_y [expr {$row_top - $sram_h}]
    foreach bank {0 1} {
      set inst [dict get $banks $lane $bank]
      set x [expr {round([lindex $bank_x $bank] / $site_w) * $site_w}]
      place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    }
    lappend plan [list row $lane $row_y [expr {$row_y + $sram_h}] $orient]
    set row_top [expr {$row_y - 2 * $halo}]
  }
  set y [expr {$y - [lindex $pair_h $k]}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# TRACKS
foreach layer $routing_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
lassign $supply_track offset pitch
make_tracks $supply_pin_layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch

# PLAN RECORD
# Bands, columns and the revision B strip, for the reports and the floorplan check.
file mkdir $::env(FLOW_OUT)
set record [open $::env(FLOW_OUT)/plan.tcl w]
puts $record [list set plan_die [list $die_w $die_h]]
puts $record [list set plan_core [list $mx $m [expr {$mx + $core_w}] [expr {$m + $core_h}]]]
puts $record [list set plan_cell_area $cell_area]
puts $record [list set plan_free $free]
puts $record [list set plan_strip $strip_w]
puts $record [list set plan_halo $halo]
puts $record [list set plan_bank_x $bank_x]
puts $record [list set plan_rows $plan]
close $record
foreach entry $plan { puts "floorplan: $entry" }

save_stage
