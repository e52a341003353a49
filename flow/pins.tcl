source flow/open.tcl
source flow/settings/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]

# ORDER
set sides {west {} north {} east {} south {}}
set file [open $pin_order_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line side name
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> bus from to]} {
    set step [expr {$to >= $from ? 1 : -1}]
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      dict lappend sides $side "$bus\[$bit\]"
    }
  } else {
    dict lappend sides $side $name
  }
}
close $file

set listed [concat {*}[dict values $sides]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "pins: port [$bterm getName] is missing from $pin_order_file"
  }
}

# ANCHORS
# hit_ and result_ pins are centred on the die's height, where the port
# registers sit; track_ pins are centred over the bank channel of the north
# SRAM row; south pins start at the west end.
set north_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$north_row eq "" || [$box yMax] > [lindex $north_row 0]} {
    set north_row [list [$box yMax] {}]
  }
}
set channel {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] == [lindex $north_row 0]} {
    lappend channel [microns [$box xMin]] [microns [$box xMax]]
  }
}
set channel [lsort -real $channel]
set channel_centre [expr {([lindex $channel 1] + [lindex $channel 2]) / 2}]

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# PLACEMENT
dict for {side names} $sides {
  set pitch [dict get $pin_pitch $side]
  set span [expr {([llength $names] - 1) * $pitch}]
  switch $side {
    west - east { set start [expr {$die_h / 2 - $span / 2}] }
    north { set start [expr {$channel_centre - $span / 2}] }
    south { set start $south_pin_start }
  }
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      west { set location [list 0 [snap $along $track_pitch_y]] }
      east { set location [list $die_w [snap $along $track_pitch_y]] }
      north { set location [list [snap $along $track_pitch_x] $die_h] }
      south { set location [list [snap $along $track_pitch_x] 0] }
    }
    place_pin -pin_name $name -layer [dict get $pin_layer $side] -location $location \
      -pin_size [dict get $pin_size $side] -force_to_die_boundary
    incr index
  }
  puts "pins: $side [llength $names] from [format %.2f $start] um at [format %.2f $pitch] um"
}

save_stage
