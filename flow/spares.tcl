source flow/open.tcl
source flow/settings/spares.tcl
source flow/spare_place.tcl
source $::env(FLOW_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set spare_rows [spare_rows]
set spare_blocked [spare_blocked]
set spare_search [dbu $spare_search_limit]

# TARGET POINTS
# Each band gets lines of groups, even lines from north to south at the
# middles of equal steps along x and odd lines at the step ends, edges
# included, so that the corners are covered too. Each SRAM row gets groups in
# the columns beside it, at its height.
lassign $plan_core core_x0 core_y0 core_x1 core_y1
set sram [$db findMaster $sram_master]
set sram_w [microns [$sram getWidth]]
lassign $plan_bank_x west_bank_x east_bank_x
set columns [dict create \
  west [list $core_x0 [expr {$west_bank_x - $plan_halo}]] \
  east [list [expr {$east_bank_x + $sram_w + $plan_halo}] $core_x1]]

set targets {}
foreach entry $plan_rows {
  lassign $entry kind index y0 y1
  if {$kind eq "band"} {
    lassign [dict get $spare_bands $index] across lines north_name south_name
    for {set line 0} {$line < $lines} {incr line} {
      set region [expr {$line >= $lines / 2 ? $north_name : $south_name}]
      set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      set step [expr {($core_x1 - $core_x0) / $across}]
      if {($lines - 1 - $line) % 2 == 0} {
        for {set group 0} {$group < $across} {incr group} {
          lappend targets [list $region [expr {$core_x0 + ($group + 0.5) * $step}] $y]
        }
      } else {
        for {set group 0} {$group <= $across} {incr group} {
          lappend targets [list $region [expr {$core_x0 + $group * $step}] $y]
        }
      }
    }
  } else {
    dict for {column count} $spare_columns {
      lassign [dict get $columns $column] x0 x1
      for {set group 0} {$group < $count} {incr group} {
        set y [expr {$y0 + ($group + 0.5) * ($y1 - $y0) / $count}]
        lappend targets [list $column [expr {($x0 + $x1) / 2}] $y]
      }
    }
  }
}

# GROUPS
# Each input gets a tie of its group, a tie cell to at most spare_tie_fanout
# inputs, and outputs stay open. Dont-touch keeps repair, resizing and buffer
# removal off the cells and their tie nets.
proc spare_name {number kind index} {
  format "%sg%02d_%s_%d" $::spare_prefix $number $kind $index
}

proc spare_ties {number level master pins} {
  set block [ord::get_db_block]
  set output [expr {$level eq "lo" ? "L_LO" : "L_HI"}]
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set index [llength $ties]
    set kind [string map {sg13g2_ ""} $master]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] [spare_name $number $kind $index]]
    set net [odb::dbNet_create $block [format "%sg%02d_%s_%d" $::spare_prefix $number $level $index]]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

set groups {}
set taken {}
set number 0
foreach target $targets {
  lassign $target region x y
  set insts {}
  set low {}
  set high {}
  foreach {master count} $spare_cells {
    set kind [string map {sg13g2_ ""} $master]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $number $kind $index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in $spare_high_pins} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
      lappend insts $inst
    }
  }
  lappend insts {*}[spare_ties $number lo $spare_tie_low $low]
  lappend insts {*}[spare_ties $number hi $spare_tie_high $high]
  foreach inst $insts {
    $inst setDoNotTouch 1
  }

  set box [spare_place_group $insts [dbu $x] [dbu $y] $taken]
  lappend taken $box
  lassign $box x0 y0 x1 y1
  lappend groups [list $number $region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  incr number
}
global_connect

# RECORD
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set reach [spare_reach [lmap group $groups { lrange $group 2 3 }] [dbu $spare_reach_step]]
spare_record $::env(FLOW_OUT)/spares.txt $groups $reach
puts [format "spares: %d groups, %d cells, %.0f um2, reach %.1f um" \
  [llength $groups] $spare_count $spare_area [microns $reach]]
foreach group $groups {
  lassign $group number region x y
  puts [format "spares: group %02d %-8s at %8.2f %8.2f um" $number $region [microns $x] [microns $y]]
}
report_design_area

save_stage
