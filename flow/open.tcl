# SESSION
source flow/settings/common.tcl
set_thread_count $threads

# A stage that sets timing_corners times slow and fast together, else slow alone.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

set flow_in $::env(FLOW_IN)
switch [file extension $flow_in] {
  .v - .def {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    if {[file extension $flow_in] eq ".v"} {
      read_verilog $flow_in
      link_design $top
    } else {
      read_def $flow_in
    }
  }
  default {
    read_db $flow_in
  }
}

# Behind a built tree the SDC's port budgets follow the registers' mean arrival.
# FLOW_SDC may list a grade file ahead of the mode's constraints.
if {$::env(FLOW_SDC) ne ""} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
source $rc_script

# Settings of the layout tool itself, kept apart from the flow.
if {[info exists ::env(FLOW_TOOL_SETUP)] && $::env(FLOW_TOOL_SETUP) ne ""} {
  source $::env(FLOW_TOOL_SETUP)
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc save_stage {} {
  set out $::env(FLOW_OUT)
  file mkdir $out
  write_db $out/$::top.odb
  write_def $out/$::top.def
  write_verilog $out/$::top.v
}

proc report_corners {stage} {
  set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow}}]
  foreach corner $corners {
    puts [format "%s: %s setup worst %.3f tns %.3f, hold worst %.3f tns %.3f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  if {[info exists ::shift_scenes]} {
    set_mode shift
    foreach scene $::shift_scenes {
      puts [format "%s: %s setup worst %.3f tns %.3f, hold worst %.3f tns %.3f" $stage $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    set_mode func
  }
}

# SHIFT MODE
# Hold is repaired in both modes. The session's constraints become mode func,
# and shift gets a mode of its own with a scene at each corner, so that each
# repair can switch to it and back. Behind a built tree only.
proc add_shift_mode {} {
  set_mode func
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach sdc $::shift_sdc {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set ::shift_scenes {}
  foreach corner $::timing_corners {
    define_scene shift_$corner -mode shift -liberty [set ::${corner}_libs]
    lappend ::shift_scenes shift_$corner
  }
  set_mode func
}

proc repair_shift_hold {margin} {
  set_mode shift
  repair_timing -hold -hold_margin $margin
  set_mode func
}

# Worst hold slack of the shift scenes.
proc shift_hold {} {
  set_mode shift
  set worst [tcl::mathfunc::min {*}[lmap scene $::shift_scenes { worst_slack -min -scene $scene }]]
  set_mode func
  return $worst
}

# Rising-edge arrival at a clock pin, midway between early and late, in ns.
proc arrival_at {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# The SRAM inputs hold for up to 1 ns at the slow corner. Their clock pins get
# a wider hold uncertainty, in the flow only, so that repair leaves the SRAM
# inputs more margin than the registers.
proc widen_sram_hold {uncertainty} {
  set pins {}
  foreach sram [get_cells -hierarchical -filter "ref_name == $::sram_master"] {
    foreach port {A_CLK B_CLK} {
      lappend pins [get_pins -of_objects $sram -filter "name == $port"]
    }
  }
  set_clock_uncertainty -hold $uncertainty $pins
}

# CLOCK PIN SLEW
# Repair after the tree can move a register far from its leaf buffer, whose
# wire then adds to the slew at that pin alone. Such a pin gets a buffer of
# its own beside it, so that the leaf drives one input over the long wire.
# SRAM clock pins are left to the schedule of the tree stage.
# Returns the number of pins buffered.
proc far_clock_pins {wire_slew} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $::sram_master} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    if {[get_property $pin slew_max] - [get_property $driver slew_max] > $wire_slew} { lappend pins $pin }
  }
  return $pins
}

proc repair_clock_slew {wire_slew buffer_cell} {
  set count 0
  foreach pin [far_clock_pins $wire_slew] {
    set register [get_property $pin instance]
    set name "[string map {. _ [ _ ] _ $ _} [get_full_name $register]]_clock_slew"
    insert_buffer -load_pins $pin -buffer_cell $buffer_cell -buffer_name $name -net_name $name
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [sta::sta_to_db_inst [get_property $driver instance]]
    $buffer setLocation {*}[[sta::sta_to_db_inst $register] getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# EXTRACTION
# The rules give nominal capacitance. Each corner's SPEF takes it at the
# spread of the kit's extremes (slow +12%, typical, fast -12%), and the timer
# reads each corner's own file.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc load_extraction {folder} {
  extract_parasitics -ext_model_file $::extraction_rules
  file mkdir $folder
  set nominal $folder/$::top.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner {slow typ fast} {
    set scaled [regsub {\*C_UNIT 1 (\w+)} $text "*C_UNIT $::capacitance_scale($corner) \\1"]
    set file [open $folder/$::top.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $folder/$::top.$corner.spef
    if {[info exists ::shift_scenes]} {
      read_spef -corner shift_$corner $folder/$::top.$corner.spef
    }
  }
}
