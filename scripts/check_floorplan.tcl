source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/pins.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl

set block [ord::get_db_block]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "floorplan: FAULT $text"
}

set die [$block getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]

# UTILIZATION
# The synthesized cells, with scan registers, over the rows, which cover the
# core less the SRAMs and their halos. Revision B's database already holds
# revision A's repairs, so the plan record's cell area is taken for both.
source $::env(FLOW_PLAN)
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area $plan_cell_area
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep-outs are every blockage but a soft one, since the legalizer takes a
# density limit as a full blockage: the bank channels and revision B's east
# column beside the SRAM rows.
set kept_out 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set keep [$blockage getBBox]
    set dx [expr {min([$box xMax], [$keep xMax]) - max([$box xMin], [$keep xMin])}]
    set dy [expr {min([$box yMax], [$keep yMax]) - max([$box yMin], [$keep yMin])}]
    if {$dx > 0 && $dy > 0} {
      set kept_out [expr {$kept_out + [microns $dx] * [microns $dy]}]
    }
  }
}
set free [expr {$row_area - $kept_out}]
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "floorplan: revision %s, utilization %.1f%% of %.0f um2 free (rows %.0f, keep-outs %.0f um2)" \
  $revision $utilization $free $row_area $kept_out]
puts [format "floorplan: placed %.1f%% with %.0f um2 of cells, of which %.0f um2 spares (%.2f%%)" \
  [expr {100.0 * $placed_area / $free}] $placed_area $spare_area [expr {100.0 * $spare_area / $free}]]

# Revision B holds the same cells in nine tenths of revision A's free area.
set kept [expr {$revision eq "b" ? 1.0 - $revb_strip_share : 1.0}]
set want_utilization [expr {100.0 * $target_utilization / $kept}]
if {abs($utilization - $want_utilization) > 2.0} {
  fault [format "utilization %.1f%% is more than 2 points from %.1f%%" $utilization $want_utilization]
}

# OUTLINE
# The strip is a tenth of revision A's free area, so revision B's outline is
# checked with the strip added back.
set core_h [microns [[$block getCoreArea] dy]]
set strip [expr {$revb_strip_share * $row_area / $kept / $core_h}]
set full_w [expr {$revision eq "b" ? $die_w + $strip : $die_w}]
set ratio [expr {$full_w / $die_h}]
set with_strip [expr {$revision eq "b" ? [format " with the %.1f um strip" $strip] : ""}]
puts [format "floorplan: outline %.2f x %.2f um, ratio %.3f%s" $die_w $die_h $ratio $with_strip]
if {abs($ratio - $aspect_ratio) > 0.02} {
  fault [format "outline ratio %.3f is off %.2f by more than 0.02" $ratio $aspect_ratio]
}

# MACROS
# Lane 2k faces north and lane 2k+1 south, so each pair of rows turns its
# pinless edges to each other across two halos.
set strip_edge [expr {$full_w - $strip}]
set rows {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\..*u_bank([01])\.} $name -> lane bank]} {
    fault "macro $name belongs to no lane bank"
    continue
  }
  set want [expr {$lane % 2 == 0 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fault "$name is [$inst getOrient]; lane $lane needs $want so that its pins face its logic"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fault "$name has no halo"
  } elseif {[microns [$halo xMin]] < $macro_halo - 0.01 || [microns [$halo yMin]] < $macro_halo - 0.01 ||
            [microns [$halo xMax]] < $macro_halo - 0.01 || [microns [$halo yMax]] < $macro_halo - 0.01} {
    fault "$name has a halo under $macro_halo um"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + [dbu $macro_halo] && [$rbox xMax] > [$box xMin] - [dbu $macro_halo] &&
        [$rbox yMin] < [$box yMax] + [dbu $macro_halo] && [$rbox yMax] > [$box yMin] - [dbu $macro_halo]} {
      fault "row [$row getName] enters the keep-out of $name"
      break
    }
  }
  if {[microns [$box xMax]] + $macro_halo > $strip_edge} {
    fault [format "%s reaches %.1f um, into the revision B strip east of %.1f um" $name [expr {[microns [$box xMax]] + $macro_halo}] $strip_edge]
  }
  dict set rows $lane [list [microns [$box yMin]] [microns [$box yMax]]]
}
dict for {lane span} $rows {
  if {$lane % 2 == 0 && [dict exists $rows [expr {$lane + 1}]]} {
    set gap [expr {[lindex $span 0] - [lindex [dict get $rows [expr {$lane + 1}]] 1]}]
    if {$gap < 2 * $macro_halo - 0.01} {
      fault [format "rows %d and %d stand %.2f um apart, under two halos" $lane [expr {$lane + 1}] $gap]
    }
  }
}
puts "floorplan: [llength $macros] SRAMs in [dict size $rows] rows, revision B strip [format %.1f $strip] um"

# PINS
set sides {hit_ west track_ north result_ east s_axi_ south scan_ south}
set south_singles {clk aclk rst_n aresetn test_mode}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  set group $name
  dict for {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set want $side
      set group "$prefix ports"
    }
  }
  if {$name in $south_singles} { set want south }
  if {$want eq ""} {
    fault "port $name has no side"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set edges [list west $x east [expr {$die_w - $x}] south $y north [expr {$die_h - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      if {$side ne $want} {
        fault [format "port %s lies on the %s edge at (%.2f, %.2f); %s belong %s" $name $side $x $y $group $want]
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ne [dict get $pin_layer $want]} {
        fault "port $name is on $layer, not [dict get $pin_layer $want]"
      }
      if {$want in {north south} && $x > $strip_edge} {
        fault [format "port %s at x %.2f lies in the revision B strip" $name $x]
      }
    }
  }
}

# ROUTING LAYERS
if {$signal_layers ne "Metal1-Metal5"} {
  fault "signals are set to $signal_layers, not Metal1-Metal5"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        fault "port [$bterm getName] is above Metal5"
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through scan data pins and lockup
# latches to its scan output. Repair may buffer a link or put an inverter
# pair into it, so the trace goes on through buffers and inverters, and a
# link must hold an even number of inverters.
set scan_masters [dict values [dict create {*}$scan_twins]]

proc repeater_kind {master} {
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { return buffer }
  if {[string match sg13g2_inv_* $master]} { return inverter }
  return ""
}

# The pins that a net reaches through buffers and inverters, each with the
# number of inverters on the way.
proc reached_pins {net} {
  set pins {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [repeater_kind [[$inst getMaster] getName]]
      if {$kind eq ""} {
        lappend pins [list $iterm $inversions]
      } else {
        set output [[$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend front [list $output [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list $bterm $inversions]
    }
  }
  return $pins
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set out_name "$scan_out_port\[$chain\]"
  set length 0
  set last ""
  while {1} {
    set next "NULL"
    set ended 0
    foreach entry [reached_pins $net] {
      lassign $entry pin inversions
      if {[string match *dbBTerm* $pin]} {
        if {[$pin getName] eq $out_name} { set ended 1 }
        continue
      }
      set name [[$pin getMTerm] getName]
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {($name eq "SCD" && $master in $scan_masters) || ($name eq "D" && $master eq $lockup_master)} {
        if {$inversions % 2} {
          fault "chain $chain inverts on its way into [$inst getName]"
        }
        set next [[$inst findITerm Q] getNet]
        set last $inst
        if {$name eq "SCD"} { incr length }
        break
      }
      # The chain leaves through its scan_en gate.
      if {$master eq $scan_out_gate_master} {
        set gate_out [[$inst findITerm X] getNet]
        foreach bterm [$gate_out getBTerms] {
          if {[$bterm getName] eq $out_name} { set ended 1 }
        }
      }
    }
    if {$next eq "NULL"} {
      if {!$ended} {
        fault "chain $chain breaks after $length registers"
      }
      break
    }
    if {$length > 100000} {
      fault "chain $chain does not end"
      break
    }
    set net $next
  }
  if {$last ne "" && [[[$last findITerm D] getNet] getBTerms] ne ""} {
    if {[[lindex [[[$last findITerm D] getNet] getBTerms] 0] getName] in $reset_ports} {
      fault "chain $chain ends on the synchronizer's first stage [$last getName]"
    }
  }
  lappend lengths $length
}
# Spare flip-flops stay off the chains until a change takes them.
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} continue
  if {[[$inst getMaster] getName] in $scan_masters} { incr scan_registers }
}
puts "floorplan: chains of $lengths registers, $scan_registers scan registers in all"
if {[tcl::mathop::+ {*}$lengths] != $scan_registers} {
  fault "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_registers scan registers"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fault "chains are unbalanced: $lengths"
}

if {[llength $faults]} {
  puts "floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "floorplan: PASS"
