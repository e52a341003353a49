# One corner a session, as sign-off times them.
source flow/settings/common.tcl
source flow/settings/views.tcl
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
set clock_tree_built 1
source flow/open.tcl
read_spef -corner $corner $::env(FLOW_SPEF)

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set reach $::env(FLOW_REACH)
set faults 0

proc fault {text} {
  incr ::faults
  puts "patch: FAULT $text"
}

# USED SPARES
set used {}
set file [open $::env(FLOW_SPARES_USED)]
foreach line [split [read $file] \n] {
  if {[llength $line] >= 3} {
    lappend used [lindex $line 0] [lindex $line 1]
  }
}
close $file
if {[llength $used] == 0} {
  fault "no used spares in $::env(FLOW_SPARES_USED)"
}

# Times along the worst path through a pin, by pin name.
proc path_times {pin kind} {
  with_output_to_variable text {
    report_checks -through [get_pins $pin] -path_delay $kind -scene $::corner -digits 3 -fields {input_pins slew}
  }
  set times [dict create]
  set order {}
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line - slew delay time name]} {
      dict set times $name [list $time $slew]
      lappend order $name
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line - value]} {
      set slack $value
    }
  }
  list $slack $order $times
}

# NETS
# Each net on a used spare's pins: length, and the delay from the driver's
# input to each load, driver and wire, with the slew there.
set nets [dict create]
foreach {name label} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "no used spare $name"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}

set rows {}
foreach net_name [lsort [dict keys $nets]] {
  set net [dict get $nets $net_name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    fault "net $net_name has no driver or no load"
    continue
  }
  foreach load $loads {
    if {![string match spare_* $load] && ![string match spare_* $driver]} {
      continue
    }
    lassign [path_times $load max] slack order times
    set plain_driver [string map {\\ ""} $driver]
    set plain_load [string map {\\ ""} $load]
    set at [lsearch -exact $order $plain_driver]
    if {$at < 1 || ![dict exists $times $plain_load]} {
      fault "no timed path from $driver to $load"
      continue
    }
    set start [lindex [dict get $times [lindex $order [expr {$at - 1}]]] 0]
    lassign [dict get $times $plain_load] time slew
    lappend rows [list $net_name $driver $load $length [expr {$time - $start}] $slew]
  }
}

# PATHS
# Setup and hold slack of the worst path through each used spare's output.
set paths {}
foreach {name label} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set output [$inst getFirstOutput]
  set pin "$name/[[$output getMTerm] getName]"
  lassign [path_times $pin max] setup
  lassign [path_times $pin min] hold
  if {$setup eq "" || $hold eq ""} {
    fault "no timed path through $pin"
    continue
  }
  if {$setup < 0 || $hold < 0} {
    fault "path through $pin misses timing (setup $setup, hold $hold)"
  }
  lappend paths [list $label $pin $setup $hold]
}

set report [open $out/patch_$corner.txt w]
puts $report "corner $corner"
foreach row $rows {
  lassign $row net driver load length delay slew
  set line [format "net %s %s -> %s net length %.1f um stage delay %.3f ns slew %.3f ns%s" $net $driver $load $length $delay $slew \
    [expr {$length > $reach ? " beyond the reach of $reach um" : ""}]]
  puts $report $line
  puts "patch: $line"
}
foreach path $paths {
  lassign $path label pin setup hold
  set line [format "path %s %s setup %.3f ns hold %.3f ns" $label $pin $setup $hold]
  puts $report $line
  puts "patch: $line"
}
close $report
if {$faults} {
  puts "patch: FAIL $faults faults at $corner"
  exit 1
}
puts "patch: PASS [llength $paths] paths and [llength $rows] connections timed at $corner"
