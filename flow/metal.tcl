set timing_corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
source flow/settings/route.tcl
source flow/settings/metal.tcl

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
file mkdir $out

proc fail {message} {
  puts "metal: FAIL $message"
  error $message
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# READ THE PATCH
# References are resolved against the database as it stands, before any edit.
set cells {}
set moves {}
set file [open $patch_file]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - label type
      set pins {}
      foreach pair [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair - pin reference]} {
          fail "$patch_file:$line_number: cannot read '$pair'"
        }
        lappend pins $pin $reference
      }
      lappend cells [list $label $type $pins]
    }
    move {
      lassign $words - reference net
      lappend moves [list $reference $net]
    }
    default {
      fail "$patch_file:$line_number: unknown line '$line'"
    }
  }
}
close $file

# The net that an existing pin is on, and the pin's place.
proc existing_pin {reference} {
  set at [string last / $reference]
  set inst_name [string range $reference 0 [expr {$at - 1}]]
  set pin_name [string range $reference [expr {$at + 1}] end]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "no pin $pin_name on $inst_name"
  }
  if {[$iterm getNet] eq "NULL"} {
    fail "pin $reference is on no net"
  }
  list $iterm [$iterm getNet] [center $inst]
}

set existing_nets [dict create]
set new_nets [dict create]
set net_places [dict create]
foreach cell $cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[string index $reference 0] eq "+"} {
      dict set new_nets [string range $reference 1 end] 1
    } else {
      lassign [existing_pin $reference] iterm net place
      dict set existing_nets $reference $net
    }
  }
}
foreach move $moves {
  lassign $move reference net
  lassign [existing_pin $reference] iterm old_net place
  dict set existing_nets $reference $old_net
  dict lappend net_places $net $place
}

# The places of an existing net's pins.
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [center [$iterm getInst]]
  }
  return $places
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc nearest {places target} {
  set best ""
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - [lindex $target 0]) + abs([lindex $place 1] - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

# FREE SPARES
# A spare is free while every input is on one of its group's tie nets and no
# output is on a net.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match ${spare_prefix}g*_lo_* [[$iterm getNet] getName]] \
        && ![string match ${spare_prefix}g*_hi_* [[$iterm getNet] getName]]} {
      set used 1
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# MAPPING
# Cells are mapped one at a time, the one with most placed patch nets first
# and then most existing nets, each
# to the nearest free spare of its type. Its target is the mean of one point
# per placed net: the centre of a patch net's placed pins, or the pin of an
# existing net nearest to those centres, since the router joins a new pin to
# the nearest part of that net. A repeater between two mapped cells so lands
# between them.
proc target_of {pins} {
  set points {}
  set existing {}
  foreach {pin reference} $pins {
    if {[string index $reference 0] eq "+"} {
      if {[dict exists $::net_places $reference]} {
        lappend points [mean [dict get $::net_places $reference]]
      }
    } else {
      lappend existing [pin_places [dict get $::existing_nets $reference]]
    }
  }
  set patch_points [llength $points]
  if {[llength $points] > 0} {
    set start [mean $points]
  } elseif {[llength $existing] > 0} {
    set start [mean [concat {*}$existing]]
  } else {
    return {}
  }
  foreach places $existing {
    lappend points [nearest $places $start]
  }
  list [expr {$patch_points * 100 + [llength $points]}] [mean $points]
}

set mapped [dict create]
set remaining $cells
while {[llength $remaining] > 0} {
  set best_index -1
  set best_count 0
  set index 0
  foreach cell $remaining {
    set target [target_of [lindex $cell 2]]
    if {[llength $target] > 0 && [lindex $target 0] > $best_count} {
      set best_count [lindex $target 0]
      set best_index $index
      set best_target [lindex $target 1]
    }
    incr index
  }
  if {$best_index < 0} {
    fail "cells [join [lmap cell $remaining {lindex $cell 0}]] have no placed net to go by"
  }
  set cell [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  lassign $cell label type pins
  lassign $best_target x y
  set master ${spare_library_prefix}$type
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    fail "no free spare $master for $label"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set list [dict get $free $master]
  set at [lsearch -exact $list $best]
  dict set free $master [lreplace $list $at $at]
  dict set mapped $label [list $best $type $pins]
  set place [center $best]
  foreach {pin reference} $pins {
    if {[string index $reference 0] eq "+"} {
      dict lappend net_places $reference $place
    }
  }
  puts [format "metal: %-16s %-8s -> %s at (%.1f, %.1f), target (%.1f, %.1f), %.1f um away" \
    $label $type [$best getName] [microns [lindex $place 0]] [microns [lindex $place 1]] \
    [microns $x] [microns $y] [microns $best_distance]]
}

# The greedy mapping is then improved one cell at a time: each moves to the
# free spare of its type that gives the least total half-perimeter over the
# nets it is on, counting every pin of those nets, until no move gains.
set moved_pins {}
foreach move $moves {
  lappend moved_pins [lindex [existing_pin [lindex $move 0]] 0]
}
set static_places [dict create]
foreach cell $cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[dict exists $static_places $reference]} {
      continue
    }
    set places {}
    if {[string index $reference 0] eq "+"} {
      foreach move $moves {
        if {[lindex $move 1] eq $reference} {
          lappend places [lindex [existing_pin [lindex $move 0]] 2]
        }
      }
    } else {
      foreach iterm [[dict get $existing_nets $reference] getITerms] {
        if {[lsearch -exact $moved_pins $iterm] < 0} {
          lappend places [center [$iterm getInst]]
        }
      }
    }
    dict set static_places $reference $places
  }
}

proc half_perimeter {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc net_cost {reference override_label override_place} {
  set places [dict get $::static_places $reference]
  dict for {label entry} $::mapped {
    foreach {pin other} [lindex $entry 2] {
      if {$other eq $reference} {
        if {$label eq $override_label} {
          lappend places $override_place
        } else {
          lappend places [center [lindex $entry 0]]
        }
      }
    }
  }
  if {[llength $places] < 2} {
    return 0
  }
  half_perimeter $places
}

proc cell_cost {label place} {
  set cost 0
  foreach reference [lsort -unique [lmap {pin reference} [lindex [dict get $::mapped $label] 2] {set reference}]] {
    incr cost [net_cost $reference $label $place]
  }
  return $cost
}

proc total_cost {} {
  set total 0
  foreach reference [dict keys $::static_places] {
    incr total [net_cost $reference "" {}]
  }
  return $total
}

proc group_of {inst} {
  regsub {^[a-z]*_g(\d+)_.*$} [$inst getName] {\1}
}

proc improve_cells {} {
  global mapped free spare_library_prefix
  set gained 0
  dict for {label entry} $mapped {
    lassign $entry inst type pins
    set master ${spare_library_prefix}$type
    set best $inst
    set best_cost [cell_cost $label [center $inst]]
    foreach candidate [dict get $free $master] {
      set cost [cell_cost $label [center $candidate]]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best ne $inst} {
      set list [dict get $free $master]
      set at [lsearch -exact $list $best]
      dict set free $master [lreplace $list $at $at $inst]
      dict set mapped $label [list $best $type $pins]
      incr gained
    }
  }
  return $gained
}


# Cells that share a group also move together, to each other group that has
# free spares of their types, since one cell alone cannot leave the others.
proc improve_groups {} {
  global mapped free spare_library_prefix
  set total [total_cost]
  set gained 0
  set groups [lsort -unique [lmap {label entry} $mapped {group_of [lindex $entry 0]}]]
  set all_groups [lsort -unique [lmap inst [concat {*}[dict values $free]] {group_of $inst}]]
  foreach group $groups {
    foreach other $all_groups {
      if {$other eq $group} {
        continue
      }
      set trial_mapped $mapped
      set trial_free $free
      set possible 1
      dict for {label entry} $mapped {
        lassign $entry inst type pins
        if {[group_of $inst] ne $group} {
          continue
        }
        set master ${spare_library_prefix}$type
        set list [dict get $trial_free $master]
        set at [lsearch -exact [lmap candidate $list {group_of $candidate}] $other]
        if {$at < 0} {
          set possible 0
          break
        }
        dict set trial_mapped $label [list [lindex $list $at] $type $pins]
        dict set trial_free $master [lreplace $list $at $at $inst]
      }
      if {!$possible} {
        continue
      }
      set saved_mapped $mapped
      set mapped $trial_mapped
      set cost [total_cost]
      if {$cost < $total} {
        set total $cost
        set free $trial_free
        return 1
      }
      set mapped $saved_mapped
    }
  }
  return 0
}

proc improve {} {
  for {set pass 0} {$pass < 20} {incr pass} {
    if {[improve_cells] + [improve_groups] == 0} {
      break
    }
  }
}

# Moves of one cell or one group's cells end in local minima, so the search
# also starts from random mappings, with a fixed seed, and keeps the best.
improve
set total [total_cost]
set best_mapped $mapped
set best_free $free
set start_free $free
dict for {label entry} $mapped {
  set inst [lindex $entry 0]
  dict lappend start_free [[$inst getMaster] getName] $inst
}
expr {srand($mapping_seed)}
for {set start 0} {$start < $mapping_starts} {incr start} {
  set free $start_free
  set mapped [dict create]
  foreach cell $cells {
    lassign $cell label type pins
    set master ${spare_library_prefix}$type
    set list [dict get $free $master]
    set at [expr {int(rand() * [llength $list])}]
    dict set mapped $label [list [lindex $list $at] $type $pins]
    dict set free $master [lreplace $list $at $at]
  }
  improve
  set cost [total_cost]
  if {$cost < $total} {
    set total $cost
    set best_mapped $mapped
    set best_free $free
  }
}
set mapped $best_mapped
set free $best_free

dict for {label entry} $mapped {
  set place [center [lindex $entry 0]]
  puts [format "metal: %-16s %-8s -> %s at (%.1f, %.1f)" $label [lindex $entry 1] [[lindex $entry 0] getName] \
    [microns [lindex $place 0]] [microns [lindex $place 1]]]
}
puts [format "metal: %.1f um of half-perimeter over the patch's nets, best of %d starts" [microns $total] [expr {$mapping_starts + 1}]]

# EDITS
# The router tracks every net whose pins change from here on.
set_routing_layers -signal $patch_layers -clock $clock_layers
global_route -start_incremental

set created [dict create]
foreach name [dict keys $new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  dict set created $name [odb::dbNet_create $block $name]
}

proc net_of {reference} {
  if {[string index $reference 0] eq "+"} {
    return [dict get $::created [string range $reference 1 end]]
  }
  dict get $::existing_nets $reference
}

# Spares are dont-touch, and so are their tie nets. They are released for the
# edit and marked again after it.
set held {}
dict for {label entry} $mapped {
  set inst [lindex $entry 0]
  lappend held $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
}

# An existing net that only gains a pin is joined after the global route, so
# that the incremental route leaves its wiring alone and the router adds the
# branch to it.
set move_sources [lmap move $moves {lindex [existing_pin [lindex $move 0]] 1}]
set late {}
set lost [dict create]
set gained [dict create]
set used_file [open $out/used_spares.txt w]
dict for {label entry} $mapped {
  lassign $entry inst type pins
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$type has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set lost [$old getName] $old
      $iterm disconnect
    }
    set net [net_of $reference]
    if {[string index $reference 0] ne "+" && [lsearch -exact $move_sources $net] < 0} {
      lappend late $iterm $net
    } else {
      $iterm connect $net
    }
    dict set gained [$net getName] $net
  }
  lassign [center $inst] x y
  puts $used_file [format "%s %s %s %.2f %.2f" [$inst getName] $label [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $used_file

foreach move $moves {
  lassign $move reference net_reference
  lassign [existing_pin $reference] iterm old_net place
  $iterm disconnect
  set net [net_of $net_reference]
  $iterm connect $net
  dict set lost [$old_net getName] $old_net
  dict set gained [$net getName] $net
}

# WIRES
# A net that lost a pin still has wire on it, so its wiring goes. A net that
# only gained a pin keeps its wiring, and the router adds the branch.
set rerouted [dict create]
dict for {name net} $lost {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name $net
}
dict for {name net} $gained {
  dict set rerouted $name $net
}
# New nets and nets that lost their wiring keep below Metal5. Nets that only
# gained a pin keep their wiring on every layer.
if {[info procs hold_net_layers] eq ""} {
  fail "the layout tool's setup gives no way to hold a net's routing layers"
}
set held_nets [lmap name [dict keys $rerouted] {
  if {[dict exists $gained $name] && ![dict exists $lost $name] && ![dict exists $created $name]} continue
  dict get $rerouted $name
}]
hold_net_layers $patch_layers $held_nets
global_route -end_incremental
foreach {iterm net} $late {
  $iterm connect $net
}
foreach object $held {
  $object setDoNotTouch 1
}

# Every input of a used spare is on a patch net now.
dict for {label entry} $mapped {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match ${spare_prefix}g* [[$iterm getNet] getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
dict for {name net} $rerouted {
  set layers {}
  foreach guide [$net getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  puts "guide $name: [lsort -unique $layers]"
}

# DETAILED ROUTE
# The router keeps every routed net and routes the open ones within their
# new guides, which stay below Metal5.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $patch_route_iterations -verbose 1
puts "metal: [check_antennas -report_file $out/antennas.txt] antenna violations"

# NETS
# Each patch net's wire length by layer, for the run record.
set net_file [open $out/nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
  set net [dict get $rerouted $name]
  set wire [$net getWire]
  set pins [llength [$net getITerms]]
  puts $net_file [format "%s %d %.1f" $name $pins [expr {$wire eq "NULL" ? 0 : [microns [$wire getLength]]}]]
}
close $net_file

check_placement -verbose
save_stage

# PARASITICS
load_extraction $out/spef
report_corners metal
foreach corner $timing_corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format end > $out/setup_$corner.txt
  report_checks -path_delay max -scene $corner -fields {fanout cap slew} >> $out/setup_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count 10 -format end > $out/hold_$corner.txt
  report_checks -path_delay min -scene $corner -fields {fanout cap slew} >> $out/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
