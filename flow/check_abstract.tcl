source flow/settings/common.tcl
source flow/settings/views.tcl
set folder $::env(FLOW_OUT)
set faults 0

proc fault {text} {
  puts "views: FAIL $text"
  incr ::faults
}

# Antenna statements of every PIN of a LEF file, as pin_areas(MACRO/PIN) =
# {{gate|diff layer area} ...} and pin_direction(MACRO/PIN). Gate areas count
# under the oxide model of the settings alone.
proc read_antennas {path} {
  global pin_areas pin_direction antenna_model
  set file [open $path]
  set master ""
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $master/$name
      set model $antenna_model
      set pin_areas($pin) {}
      set pin_direction($pin) ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> word]} {
      set pin_direction($pin) $word
    } elseif {[regexp {^\s*ANTENNAMODEL\s+(\w+)} $line -> model]} {
      continue
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> kind area layer]} {
      if {![string is double -strict $area]} {
        fault "[file tail $path] has an unreadable figure at $pin: [string trim $line]"
      } elseif {$kind eq "DIFF" || $model eq $antenna_model} {
        lappend pin_areas($pin) [list [string tolower $kind] $layer $area]
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && "$master/$name" eq $pin} {
      set pin ""
    }
  }
  close $file
}

# {layer total ...} of one kind, without zero totals.
proc totals {areas kind} {
  set sums {}
  foreach item $areas {
    lassign $item found layer area
    if {$found eq $kind} {
      dict set sums $layer [expr {([dict exists $sums $layer] ? [dict get $sums $layer] : 0.0) + $area}]
    }
  }
  dict filter $sums script {layer sum} { expr {abs($sum) > $::area_tolerance} }
}

# CELL FIGURES
# From the text of the kit's LEF, not from the database's models, so that the
# check does not repeat the writer's reading.
read_antennas $cell_lef
read_antennas $sram_lef

# ABSTRACT
read_antennas $folder/$top.lef

# LAYOUT
read_db $::env(FLOW_IN)
set checked 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set cell_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![info exists pin_areas($cell_pin)]} {
        fault "the kit's LEF has no pin $cell_pin, which $name reaches"
        continue
      }
      foreach item $pin_areas($cell_pin) {
        if {[lindex $item 0] eq "diff" || $pin_direction($cell_pin) in {INPUT INOUT}} {
          lappend expected $item
        }
      }
    }
  }
  if {![info exists pin_areas($top/$name)]} {
    fault "$top.lef has no pin $name"
    continue
  }
  incr checked
  set found $pin_areas($top/$name)
  foreach kind {gate diff} {
    set word ANTENNA[string toupper $kind]AREA
    set want [totals $expected $kind]
    set have [totals $found $kind]
    if {[lsearch -index 0 $found $kind] < 0} {
      if {$kind eq "gate" || [$bterm getIoType] eq "OUTPUT" || [dict size $want]} {
        fault "$top.lef pin $name has no $word"
      }
      continue
    }
    foreach layer [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
      set a [expr {[dict exists $have $layer] ? [dict get $have $layer] : 0.0}]
      set b [expr {[dict exists $want $layer] ? [dict get $want $layer] : 0.0}]
      if {abs($a - $b) > $area_tolerance} {
        fault [format "%s.lef pin %s has %s %.6f on %s, where the layout gives %.6f" $top $name $word $a \
          [expr {$layer eq "" ? "no layer" : $layer}] $b]
      }
    }
  }
}

if {$faults} {
  puts "views: $faults faults in the antenna figures of $top.lef"
  exit 1
}
puts "views: PASS $top.lef gives the layout's antenna figures on its $checked signal pins"
