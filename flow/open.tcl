# SESSION
source flow/settings/common.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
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
