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

if {$::env(FLOW_SDC) ne ""} {
  read_sdc $::env(FLOW_SDC)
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
