source flow/open.tcl
source flow/settings/spares.tcl

set block [ord::get_db_block]
set faults 0
proc fault {text} {
  incr ::faults
  puts "spares: FAULT $text"
}

# GROUP LIST
set list_file $::env(FLOW_SPARES)
set listed {}
set reach ""
set file [open $list_file]
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^group (\d\d) (\S+) (\S+) (\S+)$} $line -> group region x y] &&
      [string is double -strict $x] && [string is double -strict $y]} {
    if {[dict exists $listed $group]} {
      fault "group $group is listed twice in $list_file"
    }
    dict set listed $group $region
  } elseif {[regexp {^reach (\S+)$} $line -> value] && [string is double -strict $value] && $reach eq ""} {
    set reach $value
  } else {
    fault "line $line_number of $list_file does not parse: $line"
  }
}
close $file
if {[dict size $listed] == 0} {
  fault "$list_file lists no group"
}
if {$reach eq ""} {
  fault "$list_file gives no reach"
}

# SPARES BY NAME
# Only the prefix marks a spare. The design's own tie cells carry no prefix
# and count as ordinary logic here.
set tie_level {sg13g2_tielo low sg13g2_tiehi high}
set group_of {}
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  if {![regexp {^g(\d\d)_(.+)_(\d+)$} [string range $name [string length $spare_prefix] end] -> group kind index]} {
    fault "$name carries the spare prefix but no group, type and index"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_$kind"} {
    fault "$name is a $master, not the sg13g2_$kind that its name gives"
  }
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    fault "$name is [expr {$status eq "NONE" ? "UNPLACED" : $status}], not FIXED"
  }
  dict set group_of $inst $group
  if {[dict exists $tie_level $master]} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}

# GROUP CONTENT
dict for {group region} $listed {
  foreach {master count} $spare_cells {
    set kind [string range $master [string length sg13g2_] end]
    for {set index 0} {$index < $count} {incr index} {
      set name ${spare_prefix}g${group}_${kind}_$index
      if {[$block findInst $name] eq "NULL"} {
        fault "group $group ($region) lacks $name ($master)"
      }
    }
  }
}
set layout_groups [lsort -unique [dict values $group_of]]
foreach group $layout_groups {
  if {![dict exists $listed $group]} {
    fault "group $group is in the layout but not in $list_file"
  }
}
if {[llength $layout_groups] != [dict size $listed]} {
  fault "the layout holds [llength $layout_groups] spare groups, $list_file [dict size $listed]"
}

# SPARE INPUTS
# Every input must hang on a tie net of its own group, at the level that
# spare_high_pins gives the pin.
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend found $bterm }
  }
  return $found
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# USED SPARES
# A layout with a metal change lists the spares that it used. Those must be
# cut from their ties, with every input on a driven net and an output that
# drives, and the rest are checked as free spares.
set used {}
if {[info exists ::env(FLOW_SPARES_USED)] && $::env(FLOW_SPARES_USED) ne ""} {
  if {![file exists $::env(FLOW_SPARES_USED)]} {
    fault "no list of used spares $::env(FLOW_SPARES_USED)"
  } else {
    set file [open $::env(FLOW_SPARES_USED)]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 0} continue
      set inst [$block findInst [lindex $line 0]]
      if {$inst eq "NULL" || $inst ni $spares} {
        fault "used spare [lindex $line 0] is not a spare of this layout"
        continue
      }
      lappend used $inst
    }
    close $file
  }
}
foreach inst $used {
  set drives 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fault "used spare input [pin_name $iterm] floats"
      } elseif {[string match ${spare_prefix}g* [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        fault "used spare input [pin_name $iterm] is still on [$net getName]"
      } elseif {[llength [drivers $net]] != 1} {
        fault "used spare input [pin_name $iterm] is on [$net getName] with [llength [drivers $net]] drivers"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set drives 1
    }
  }
  if {!$drives} {
    fault "used spare [$inst getName] drives nothing"
  }
}
set spares [lmap inst $spares {if {$inst in $used} continue; set inst}]

set inputs 0
foreach inst $spares {
  set group [dict get $group_of $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    incr inputs
    set pin [pin_name $iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "input $pin floats"
      continue
    }
    set net_name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      fault "input $pin is on the supply net $net_name"
      continue
    }
    if {[$net isSpecial]} {
      fault "input $pin is on the special net $net_name"
      continue
    }
    set sources [drivers $net]
    set tie ""
    if {[llength $sources] == 1 && [string match *dbITerm* [lindex $sources 0]]} {
      set driver [[lindex $sources 0] getInst]
      if {$driver in $ties && [dict get $group_of $driver] eq $group} {
        set tie $driver
      }
    }
    if {$tie eq ""} {
      set names [expr {[llength $sources] ? [join [lmap source $sources { pin_name $source }] ", "] : "nothing"}]
      fault "input $pin is on $net_name, driven by $names, not by a tie cell of group $group"
      continue
    }
    set want [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
    set level [dict get $tie_level [[$tie getMaster] getName]]
    if {$level ne $want} {
      fault "input $pin is tied $level, not $want"
    }
  }
}

# TIE NETS
set tie_nets 0
foreach tie $ties {
  set output [$tie getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  incr tie_nets
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  if {[llength $loads] > $spare_tie_fanout} {
    fault "tie net [$net getName] of [$tie getName] drives [llength $loads] pins, more than $spare_tie_fanout"
  }
  foreach load $loads {
    if {[string match *dbBTerm* $load] || [$load getInst] ni $spares} {
      fault "tie net [$net getName] of [$tie getName] drives [pin_name $load], which is not a spare input"
    }
  }
}

# SPARE OUTPUTS
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend loads [pin_name $other] }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [pin_name $bterm]
    }
    if {[llength $loads]} {
      set shown [join [lrange $loads 0 2] ", "]
      set more [expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]
      fault "output [pin_name $iterm] drives $shown$more on [$net getName]"
    }
  }
}

# HARD BLOCKAGES
# Partial blockages (a density limit) and soft ones admit cells. The SRAMs
# are left out, because revision B's east column blockages reach into them.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach area $hard {
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      fault [format "%s (%s) overlaps the placement blockage from (%.2f, %.2f) to (%.2f, %.2f)" \
        [$inst getName] [[$inst getMaster] getName] \
        [microns [$area xMin]] [microns [$area yMin]] [microns [$area xMax]] [microns [$area yMax]]]
    }
  }
}

if {$faults} {
  puts "spares: FAIL $faults faults"
  exit 1
}
puts "spares: PASS [dict size $listed] groups, [llength $spares] free and [llength $used] used spare cells, $inputs free inputs on\
  [llength $ties] tie cells, clear of [llength $hard] hard blockages, reach $reach um"
