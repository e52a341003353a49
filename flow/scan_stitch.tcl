source flow/open.tcl
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$scan_twins]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The port that a net comes from, through buffers, inverters and clock gates.
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend registers $inst
  }
}

# Synchronizer pairs stay together as one unit, first stage then second.
set second_of {}
foreach inst $registers {
  if {[source_port [[$inst findITerm D] getNet]] in $reset_ports} {
    set q [q_net $inst]
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] getMaster] ne "NULL" &&
          [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        dict set second_of [$inst getName] [$iterm getInst]
      }
    }
    if {![dict exists $second_of [$inst getName]]} {
      error "scan_stitch: synchronizer [$inst getName] has no second stage"
    }
  }
}
set seconds [lmap inst [dict values $second_of] { $inst getName }]

set units {}
set strip [dbu $strip_height]
foreach inst $registers {
  if {[$inst getName] in $seconds} continue
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $clock_ports} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from a clock port"
  }
  lassign [centre $inst] x y
  set row [expr {-($y / $strip)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend units [list $row $along $clock $members]
}
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]
set clocks [lsort -unique [lmap unit $units { lindex $unit 2 }]]
puts "scan_stitch: [llength $registers] registers in [llength $units] units on clocks $clocks"

# CHAINS
# The snake is cut into equal pieces. Inside a piece the registers go by
# clock in the order of the settings, so that a chain changes tree at most
# once, through a lockup latch, and ends on a clk register.
set total [llength $registers]
set chains {}
set piece {}
set count 0
set index 0
foreach unit $units {
  lappend piece $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= ($index + 1) * $total / double($chain_count) - 0.5 && $index < $chain_count - 1} {
    lappend chains $piece
    set piece {}
    incr index
  }
}
lappend chains $piece

set tie_master [$db findMaster $tie_high_master]
set lockup [$db findMaster $lockup_master]
set out_gate [$db findMaster $scan_out_gate_master]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set report [open $::env(FLOW_OUT)/chains.txt w]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered {}
  foreach clock $clock_ports {
    foreach unit [lindex $chains $chain] {
      if {[lindex $unit 2] eq $clock} { lappend ordered $unit }
    }
  }

  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $previous
  }
  set previous_clock ""
  set previous_inst ""
  set length 0
  foreach unit $ordered {
    set clock [lindex $unit 2]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # Lockup latch: open while the launching clock is low, so the next tree
      # samples the value that its own edge expects.
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lassign [centre $previous_inst] x0 y0
      lassign [centre [lindex $unit 3 0]] x1 y1
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $cell setPlacementStatus PLACED
      }
      puts $report "chain $chain lockup $name from $previous_clock to $clock"
      incr latches
    }
    foreach inst [lindex $unit 3] {
      [$inst findITerm SCD] connect $previous
      set previous [q_net $inst]
      set previous_inst $inst
      puts $report "chain $chain [$inst getName] $clock"
      incr length
    }
    set previous_clock $clock
  }

  # The scan output leaves the tie cell that the RTL gave it.
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set driver [driver_of $old]
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      odb::dbNet_destroy $old
      if {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
  }
  # The last register may have no reset, so the output is gated with
  # scan_en to stay at the RTL's 0 in functional mode.
  set gate [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  $out_port connect $gated
  lassign [centre $previous_inst] x0 y0
  $gate setLocation $x0 $y0
  $gate setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has $length registers, ends on [$previous_inst getName] ($previous_clock)"
}
close $report
puts "scan_stitch: $latches lockup latches"

# New latches and ties join the supply nets by the grid's rules.
global_connect

save_stage
