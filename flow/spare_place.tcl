# Placement of spare groups, shared by the spares stage and the revision B
# derivation. A group is a stack of whole rows, filled widest cell first.

# ROW SEGMENTS AND BLOCKED AREAS
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Every blockage but a soft one keeps cells out: the legalizer takes a
# density limit as a full blockage too.
proc spare_blocked {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { return 1 }
  }
  return 0
}

# PACKING
# The instances go to the row that is least full, widest first, so the
# stack comes out nearly square.
proc spare_pack {insts row_count} {
  set widths {}
  foreach inst $insts {
    lappend widths [list $inst [[$inst getMaster] getWidth]]
  }
  set filled [lrepeat $row_count 0]
  set stack [lrepeat $row_count {}]
  foreach entry [lsort -integer -decreasing -index 1 $widths] {
    lassign $entry inst width
    set least 0
    for {set row 1} {$row < $row_count} {incr row} {
      if {[lindex $filled $row] < [lindex $filled $least]} { set least $row }
    }
    lset filled $least [expr {[lindex $filled $least] + $width}]
    lset stack $least [concat [lindex $stack $least] [list $inst]]
  }
  list $stack [tcl::mathfunc::max {*}$filled]
}

# PLACEMENT
# The nearest stack of rows to the target point, by the distance between the
# group's centre and the target, that lies on row segments on the site grid,
# clear of blocked areas and of the groups placed before. Returns the box.
proc spare_place_group {insts target_x target_y taken} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set row_count $::spare_group_rows
  lassign [spare_pack $insts $row_count] stack width
  set height [expr {$row_count * $row_h}]
  set rows $::spare_rows
  set blocked [concat $::spare_blocked $taken]

  set candidates {}
  dict for {y segments} $rows {
    set cost_y [expr {abs($y + $height / 2 - $target_y)}]
    if {$cost_y > $::spare_search} continue
    foreach segment $segments {
      lassign $segment x0 x1
      set step [expr {4 * $site_w}]
      set first [expr {$x0 + max(0, ($target_x - $width / 2 - $x0 - $::spare_search) / $step * $step)}]
      for {set x $first} {$x + $width <= $x1} {incr x $step} {
        set cost [expr {$cost_y + abs($x + $width / 2 - $target_x)}]
        if {$cost > $::spare_search} {
          if {$x + $width / 2 > $target_x} break
          continue
        }
        lappend candidates [list $cost $x $y]
      }
    }
  }

  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y
    set fits 1
    for {set row 0} {$row < $row_count} {incr row} {
      set row_y [expr {$y + $row * $row_h}]
      if {![dict exists $rows $row_y]} { set fits 0; break }
      set covered 0
      foreach segment [dict get $rows $row_y] {
        lassign $segment x0 x1
        if {$x0 <= $x && $x + $width <= $x1} { set covered 1 }
      }
      if {!$covered} { set fits 0; break }
    }
    if {!$fits} continue
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[spare_overlaps $box $blocked]} continue

    for {set row 0} {$row < $row_count} {incr row} {
      set row_y [expr {$y + $row * $row_h}]
      foreach segment [dict get $rows $row_y] {
        lassign $segment x0 x1 orient
        if {$x0 <= $x && $x + $width <= $x1} break
      }
      set at $x
      foreach inst [lindex $stack $row] {
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        incr at [[$inst getMaster] getWidth]
      }
    }
    return $box
  }
  error "spares: no place for a group near [microns $target_x] [microns $target_y] um"
}

# REACH
# The largest distance, along x and y, from a row place to the nearest group
# centre, over places sampled along every row that is not blocked.
proc spare_reach {centres step} {
  set reach 0
  set blocked $::spare_blocked
  set row_h [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  dict for {y segments} $::spare_rows {
    set row_y [expr {$y + $row_h / 2}]
    foreach segment $segments {
      lassign $segment x0 x1
      for {set x $x0} {$x <= $x1} {incr x $step} {
        if {[spare_overlaps [list $x $row_y [expr {$x + 1}] [expr {$row_y + 1}]] $blocked]} continue
        set nearest ""
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($row_y - $cy)}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} { set reach $nearest }
      }
    }
  }
  return $reach
}

# RECORD
proc spare_record {path groups reach} {
  set file [open $path w]
  foreach group $groups {
    lassign $group number region x y
    puts $file [format "group %02d %s %.2f %.2f" $number $region [microns $x] [microns $y]]
  }
  puts $file [format "reach %.1f" [microns $reach]]
  close $file
}
