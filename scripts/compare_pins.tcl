if {$argc != 2} {
  puts stderr "usage: tclsh scripts/compare_pins.tcl REVISION_A.def REVISION_B.def"
  exit 2
}

# DEF READING
# The die, the units and every signal pin, each pin as a list of
# {layer x0 y0 x1 y1} shapes in database units from the die's origin.
proc read_pins {path} {
  set file [open $path]
  set units 1000
  set die {}
  set text ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
      }
      if {[regexp {^\s*PINS\s+\d+} $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} break
    append text " " $line
  }
  close $file
  if {$die eq "" || !$inside} {
    error "$path holds no DIEAREA or no PINS section"
  }

  set pins {}
  set tokens [regexp -all -inline {\S+} $text]
  set count [llength $tokens]
  set name ""
  set use SIGNAL
  set pending {}
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "-"} {
      set name [lindex $tokens [incr i]]
      set use SIGNAL
      set pending {}
      dict set pins $name {}
      continue
    }
    if {$token ne "+"} continue
    set key [lindex $tokens [incr i]]
    switch -- $key {
      USE {
        set use [lindex $tokens [incr i]]
        if {$use in {POWER GROUND}} { dict unset pins $name }
      }
      LAYER {
        set layer [lindex $tokens [incr i]]
        while {[lindex $tokens [expr {$i + 1}]] ne "("} { incr i }
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 8}]] x0 y0 close open x1 y1
        incr i 8
        lappend pending [list $layer $x0 $y0 $x1 $y1]
      }
      PLACED - FIXED - COVER {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x y close orient
        incr i 5
        if {$use in {POWER GROUND}} continue
        foreach shape $pending {
          dict lappend pins $name [place_shape $shape $x $y $orient]
        }
        set pending {}
      }
    }
  }
  dict create die $die units $units pins $pins
}

# A shape given about the pin's origin, turned by its orientation and moved to
# its location.
proc place_shape {shape x y orient} {
  lassign $shape layer x0 y0 x1 y1
  set corners {}
  foreach {px py} [list $x0 $y0 $x1 $y1] {
    switch -- $orient {
      N  { set p [list $px $py] }
      S  { set p [list [expr {-$px}] [expr {-$py}]] }
      E  { set p [list $py [expr {-$px}]] }
      W  { set p [list [expr {-$py}] $px] }
      FN { set p [list [expr {-$px}] $py] }
      FS { set p [list $px [expr {-$py}]] }
      FE { set p [list $py $px] }
      FW { set p [list [expr {-$py}] [expr {-$px}]] }
      default { error "unknown orientation $orient" }
    }
    lappend corners [expr {[lindex $p 0] + $x}] [expr {[lindex $p 1] + $y}]
  }
  lassign $corners ax ay bx by
  list $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

# The die edge nearest the centre of a pin's first shape.
proc side_of {shapes die} {
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edges [list west [expr {$x - $dx0}] east [expr {$dx1 - $x}] south [expr {$y - $dy0}] north [expr {$dy1 - $y}]]
  lindex [lsort -real -stride 2 -index 1 $edges] 0
}

proc describe {shapes units} {
  set parts {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend parts [format "%s (%.3f %.3f) (%.3f %.3f)" $layer \
      [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
  }
  join $parts ", "
}

# COMPARISON
# North, south and west pins keep their shapes and layers exactly, and east
# pins their order from south to north. Supply pins follow the grid's stripes
# and are left out.
set revision_a [read_pins [lindex $argv 0]]
set revision_b [read_pins [lindex $argv 1]]
set units [dict get $revision_a units]
if {[dict get $revision_b units] != $units} {
  puts "pins: FAIL the two DEFs have different units"
  exit 1
}
set pins_a [dict get $revision_a pins]
set pins_b [dict get $revision_b pins]
set differences 0
proc difference {text} {
  incr ::differences
  puts "pins: $text"
}

foreach name [lsort -dictionary [dict keys $pins_a]] {
  if {![dict exists $pins_b $name]} {
    difference "MISSING $name is not in revision B"
  }
}
foreach name [lsort -dictionary [dict keys $pins_b]] {
  if {![dict exists $pins_a $name]} {
    difference "EXTRA $name is not in revision A"
  }
}

set east_a {}
set east_b {}
set counts {west 0 north 0 south 0 east 0}
foreach name [lsort -dictionary [dict keys $pins_a]] {
  if {![dict exists $pins_b $name]} continue
  set shapes_a [dict get $pins_a $name]
  set shapes_b [dict get $pins_b $name]
  if {$shapes_a eq "" || $shapes_b eq ""} {
    difference "UNPLACED $name has no placed shape"
    continue
  }
  set side_a [side_of $shapes_a [dict get $revision_a die]]
  set side_b [side_of $shapes_b [dict get $revision_b die]]
  if {$side_a ne $side_b} {
    difference "SIDE $name moved from the $side_a edge to the $side_b edge"
    continue
  }
  dict incr counts $side_a
  if {$side_a eq "east"} {
    lassign [lindex $shapes_a 0] layer x0 y0
    lappend east_a [list $name $y0 $x0]
    lassign [lindex $shapes_b 0] layer x0 y0
    lappend east_b [list $name $y0 $x0]
    continue
  }
  if {[lsort $shapes_a] ne [lsort $shapes_b]} {
    difference "MOVED $side_a pin $name: [describe $shapes_a $units] in revision A, [describe $shapes_b $units] in revision B"
  }
}

# East pins in order along the edge, south to north.
set order_a [lmap pin [lsort -integer -index 1 [lsort -integer -index 2 $east_a]] { lindex $pin 0 }]
set order_b [lmap pin [lsort -integer -index 1 [lsort -integer -index 2 $east_b]] { lindex $pin 0 }]
for {set i 0} {$i < [llength $order_a]} {incr i} {
  if {[lindex $order_a $i] ne [lindex $order_b $i]} {
    difference "ORDER east pin $i is [lindex $order_a $i] in revision A and [lindex $order_b $i] in revision B"
    break
  }
}

if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
  difference "NONE no signal pin was found in both DEFs"
}

set summary [format "%d west, %d north, %d south and %d east pins compared" \
  [dict get $counts west] [dict get $counts north] [dict get $counts south] [dict get $counts east]]
if {$differences} {
  puts "pins: FAIL with $differences [expr {$differences == 1 ? "difference" : "differences"}] ($summary)"
  exit 1
}
puts "pins: PASS $summary"
