source flow/settings/common.tcl
source flow/settings/views.tcl
if {[file exists flow/settings/spares.tcl]} {
  source flow/settings/spares.tcl
} else {
  set spare_prefix spare_
}

# SESSION
# The slow corner times, the typical corner gives the power. Nothing is saved,
# because part (a) adds cells to the design. The session is opened here rather
# than by flow/open.tcl, which would run its first steps at the stages' eight
# threads.
set_thread_count 4
define_corners slow typ
foreach corner {slow typ} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_IN)
source $rc_script
source $::env(FLOW_TOOL_SETUP)
foreach corner {slow typ} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_SPEF)]
}
set clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(FLOW_PLAN)

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set reach [lsort -real -unique $::env(FLOW_REACH)]
if {![llength $reach]} {
  error "spare_reach: no reach given"
}
set lengths [lsort -real -unique [concat $reach {50 100 200 300 400}]]

# Each part's text and table, written in the order a, b, c at the end.
proc table {text header rows} {
  lappend lines $text "" ".. list-table::" "   :header-rows: 1" ""
  foreach row [linsert $rows 0 $header] {
    lappend lines "   * - [lindex $row 0]"
    foreach value [lrange $row 1 end] {
      lappend lines [string trimright "     - $value"]
    }
  }
  lappend lines ""
  join $lines \n
}

# REGIONS
# The bands come from the plan record, and the columns lie beside the SRAM
# rows between the bands, cut at the SRAMs' halos.
lassign $plan_core core_x0 core_y0 core_x1 core_y1
set widths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend widths [format %.3f [microns [expr {[$box xMax] - [$box xMin]}]]]
  }
}
set widths [lsort -unique $widths]
if {[llength $widths] != 1} {
  error "spare_reach: SRAM widths [join $widths {, }] um"
}
set sram_width [lindex $widths 0]
lassign $plan_bank_x bank0_x bank1_x
set bands [lsort -real -index 2 [lmap entry $plan_rows { expr {[lindex $entry 0] eq "band" ? $entry : [continue]} }]]
if {[llength $bands] != 3} {
  error "spare_reach: the plan has [llength $bands] bands, not three"
}
lassign [lrange [lindex $bands 0] 2 3] south_y0 south_y1
lassign [lrange [lindex $bands 1] 2 3] middle_y0 middle_y1
lassign [lrange [lindex $bands 2] 2 3] north_y0 north_y1
set middle_split [expr {($middle_y0 + $middle_y1) / 2}]
set west_x1 [expr {$bank0_x - $plan_halo}]
set channel_x0 [expr {$bank0_x + $sram_width + $plan_halo}]
set channel_x1 [expr {$bank1_x - $plan_halo}]
set east_x0 [expr {$bank1_x + $sram_width + $plan_halo}]
set region_names {
  "north band" "middle band, north half (lane 1)" "middle band, south half (lane 2)" "south band"
  "west column" "bank channel" "east column"
}

proc region_of {x y} {
  foreach name {north_y0 middle_y0 middle_y1 middle_split south_y1 west_x1 channel_x0 channel_x1 east_x0} {
    upvar #0 $name $name
  }
  if {$y >= $north_y0} { return "north band" }
  if {$y >= $middle_y0 && $y < $middle_y1} {
    return [expr {$y >= $middle_split ? "middle band, north half (lane 1)" : "middle band, south half (lane 2)"}]
  }
  if {$y < $south_y1} { return "south band" }
  if {$x < $west_x1} { return "west column" }
  if {$x >= $channel_x0 && $x < $channel_x1} { return "bank channel" }
  if {$x >= $east_x0} { return "east column" }
  return "elsewhere"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# (B) SLACK BY REGION
# A D pin that report_slack leaves empty has no timed path and is counted apart.
set worst_design [worst_slack -max -corner slow]
foreach name $region_names {
  dict set slacks $name {}
  dict set untimed $name 0
}
set data_pins [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "name == D"]
foreach pin $data_pins {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set region [region_of {*}[centre_of $inst]]
  if {$region eq "elsewhere"} {
    lappend astray [$inst getName]
  }
  with_output_to_variable text { report_slack -scene slow -digits 4 $pin }
  set late {}
  foreach line [split [string trim $text] \n] {
    if {$line eq ""} continue
    if {![regexp {^(?:\(\S+ [\^v]\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      error "spare_reach: cannot read the slack line '$line' of [get_full_name $pin]"
    }
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value]} { lappend late $value }
    }
  }
  if {[llength $late]} {
    dict lappend slacks $region [tcl::mathfunc::min {*}$late]
  } else {
    dict incr untimed $region
  }
}

# A register in no region means that the regions leave part of the rows out.
if {[info exists astray]} {
  error "spare_reach: [llength $astray] registers lie in no region, such as [lindex $astray 0]"
}

set rows {}
set counted 0
foreach name $region_names {
  set values [lsort -real [dict get $slacks $name]]
  set count [llength $values]
  incr counted $count
  if {$count} {
    set worst [format %+.3f [lindex $values 0]]
    set fifth [format %+.3f [lindex $values [expr {int(ceil(0.05 * $count)) - 1}]]]
  } else {
    set worst -
    set fifth -
  }
  lappend rows [list $name $count [dict get $untimed $name] $worst $fifth]
  puts [format "spare_reach: %-34s %5d timed %4d untimed  worst %7s  5th percentile %7s" $name $count [dict get $untimed $name] $worst $fifth]
}
if {!$counted} {
  error "spare_reach: no flip-flop D pin was timed"
}
set part(b) [table "Setup slack of the flip-flops' D pins in the ``func`` mode at the slow corner, on the final database with its slow SPEF and ``constraints/func.sdc``, by the region in which each register stands. The 5th percentile is the nearest-rank value. Untimed pins are those for which the timer reports no setup slack. The worst setup slack of the whole design in the same session is [format %+.3f $worst_design] ns." \
  {Region Registers Untimed "Worst (ns)" "5th percentile (ns)"} $rows]

# (C) POWER
# The timer's default activity, since no activity file is read.
set spares {}
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    lappend spares [get_cells [$inst getName]]
  }
}
set spare_power {0.0 0.0 0.0 0.0}
foreach cell $spares {
  set spare_power [lmap sum $spare_power value [lrange [sta::instance_power $cell typ] 0 3] { expr {$sum + $value} }]
}
set block_power [lrange [sta::design_power typ] 0 3]
set rows {}
set spare_name [expr {[llength $spares] ? "[llength $spares] spare instances" : "spare instances (none in this layout)"}]
foreach {name power} [list $spare_name $spare_power "whole block" $block_power] {
  lassign $power internal switching leakage total
  lappend rows [list $name [format %.4f [expr {$leakage * 1e6}]] [format %.3f [expr {$total * 1e3}]]]
  puts [format "spare_reach: power of %s: leakage %.4f uW, total %.3f mW" $name [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
}
set part(c) [table "Power at the typical corner with the timer's default activity (no activity file was read). Spares are the instances whose names begin with ``$spare_prefix``." \
  {Instances "Leakage (uW)" "Total (mW)"} $rows]

# (A) REACH
# Each length gets an inverter and a NAND input that far apart, half of it
# east and half north in the middle band. Each inverter is fed by a register
# of its own on the clock net of the register nearest the start, so that every
# inverter sees the same input however many lengths are asked for.
set row_pitch [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set start_x [expr {($core_x0 + $core_x1) / 2}]
set start_y [expr {$middle_y0 + 4 * $row_pitch}]
set nearest ""
set best 1e9
foreach pin $data_pins {
  set cell [get_property $pin instance]
  set inst [sta::sta_to_db_inst $cell]
  lassign [centre_of $inst] x y
  set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
  if {$distance < $best && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set best $distance
    set nearest $cell
  }
}
set clock_net [get_full_name [get_nets -of_objects [get_pins -of_objects $nearest -filter "name == CLK"]]]
set register_master [get_property [get_lib_cells -of_objects $nearest] name]
lassign [[sta::sta_to_db_inst $nearest] getLocation] source_x source_y
set source_x [microns $source_x]
set source_y [microns $source_y]
set register_width [microns [[[ord::get_db] findMaster $register_master] getWidth]]

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [microns [$box yMin]] && $y < [microns [$box yMax]]} {
      return [list [microns [$box yMin]] [$row getOrient]]
    }
  }
  error "spare_reach: no row at y $y"
}

proc pin_xy {inst_name pin_name} {
  lassign [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getAvgXY] ok x y
  list [microns $x] [microns $y]
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set nand_width [microns [[[ord::get_db] findMaster sg13g2_nand2_1] getWidth]]
set index 0
foreach length $lengths {
  set inverter reach_inv_$index
  set nand reach_nand_$index
  set register reach_register_$index
  make_instance $register $register_master
  make_instance $inverter sg13g2_inv_1
  make_instance $nand sg13g2_nand2_1
  make_net reach_input_$index
  make_net reach_wire_$index
  connect_pin $clock_net $register/CLK
  connect_pin reach_input_$index $register/Q
  connect_pin reach_input_$index $inverter/A
  connect_pin reach_wire_$index $inverter/Y
  connect_pin reach_wire_$index $nand/A
  lassign [row_at $source_y] y orient
  place_inst -name $register -location [list $source_x $y] -orientation $orient
  place_inst -name $inverter -location [list [expr {$source_x + $register_width}] $y] -orientation $orient
  set rise [expr {$row_pitch * round($length / 2 / $row_pitch)}]
  lassign [row_at [expr {$y + $rise + $row_pitch / 2}]] nand_y nand_orient
  if {$nand_y >= $middle_y1} {
    error "spare_reach: $length um leaves the middle band"
  }
  set nand_x [expr {$source_x + $register_width + $length - $rise}]
  place_inst -name $nand -location [list $nand_x $nand_y] -orientation $nand_orient
  lassign [pin_xy $inverter Y] x0 y0
  lassign [pin_xy $nand A] x1 y1
  set short [expr {$length - (abs($x1 - $x0) + abs($y1 - $y0))}]
  set nand_x [expr {$nand_x + $site_width * round($short / $site_width)}]
  if {$nand_x + $nand_width > $core_x1} {
    error "spare_reach: $length um leaves the core"
  }
  place_inst -name $nand -location [list $nand_x $nand_y] -orientation $nand_orient
  incr index
}

# Metal3 gives the horizontal values and the mean of Metal2 and Metal4 the
# vertical ones, in place of the extraction rules that the session estimates by.
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
estimate_parasitics -placement

set rows {}
set index 0
foreach length $lengths {
  set inverter reach_inv_$index
  set nand reach_nand_$index
  lassign [pin_xy $inverter Y] x0 y0
  lassign [pin_xy $nand A] x1 y1
  set measured [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  with_output_to_variable text { report_net -scene slow -digits 5 reach_wire_$index }
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire_cap]} {
    error "spare_reach: no wire capacitance for reach_wire_$index"
  }
  with_output_to_variable text {
    report_checks -scenes slow -path_delay max -through [get_pins $nand/A] -unconstrained -fields {slew input_pin} -digits 4
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp "^\\s*(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+) (\[\\^v\]) ($inverter/A|$inverter/Y|$nand/A) " $line -> slew delay time edge pin]} {
      dict set found $pin [list $slew $delay $time $edge]
    }
  }
  if {[dict size $found] != 3} {
    error "spare_reach: the path through $nand/A lacks [join [lmap pin [list $inverter/A $inverter/Y $nand/A] { expr {[dict exists $found $pin] ? [continue] : $pin} }] {, }]"
  }
  lassign [dict get $found $inverter/A] input_slew - input_time
  lassign [dict get $found $inverter/Y] - cell_delay -
  lassign [dict get $found $nand/A] end_slew wire_delay end_time end_edge
  set edge [expr {$end_edge eq "^" ? "rise" : "fall"}]
  set mark [expr {$length in $reach ? " (reach)" : ""}]
  lappend rows [list "[format %.0f $length]$mark" [format %.1f $measured] [format %.1f [expr {$wire_cap * 1e3}]] \
    [format %.3f $cell_delay] [format %.3f $wire_delay] [format %.3f [expr {$end_time - $input_time}]] \
    [format %.3f $end_slew] $edge]
  puts [format "spare_reach: %5.0f um  wire %5.1f fF  inverter %.3f ns  wire %.3f ns  total %.3f ns  slew %.3f ns %s" \
    $length [expr {$wire_cap * 1e3}] $cell_delay $wire_delay [expr {$end_time - $input_time}] $end_slew $edge]
  incr index
}
set part(a) [table "Delay from an ``sg13g2_inv_1`` input to one ``sg13g2_nand2_1`` input over a wire of each length, at the slow corner with the SDC's 5% late derate, on the worse edge at the NAND input. The wire is estimated from the placement (``estimate_parasitics -placement``) with ``set_wire_rc -layers {Metal2 Metal3 Metal4}``, which takes Metal3 for the horizontal part and the mean of Metal2 and Metal4 for the vertical part, and it runs half east and half north. Each inverter is fed by a new ``$register_master`` of its own beside it, clocked from ``$clock_net`` (the clock net of ``[get_full_name $nearest]``), and its input slew is [format %.3f $input_slew] ns. Pin to pin is the Manhattan distance between the inverter output and the NAND input." \
  {"Length (um)" "Pin to pin (um)" "Wire (fF)" "Inverter (ns)" "Wire (ns)" "Inverter input to NAND input (ns)" "Slew at the NAND input (ns)" "Edge"} $rows]

file mkdir $out
set record [open $out/spare_reach.rst w]
puts -nonewline $record [join [list $part(a) $part(b) $part(c)] \n]
close $record
puts "spare_reach: wrote $out/spare_reach.rst"
