source flow/settings/common.tcl
source flow/settings/views.tcl
set folder $::env(VIEWS_DIR)
set faults 0

proc fault {text} {
  puts "views: FAIL $text"
  incr ::faults
}

# Every port of the reference must be in the view with the same direction,
# and the view may have no port of its own.
proc compare {view reference found} {
  set before $::faults
  dict for {name direction} $reference {
    if {![dict exists $found $name]} {
      fault "$view lacks port $name"
    } elseif {[dict get $found $name] ne $direction} {
      fault "$view has $name as [dict get $found $name], not $direction"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $reference $name]} {
      fault "$view has port $name, which the netlist lacks"
    }
  }
  if {$::faults == $before} {
    puts "views: PASS $view has the netlist's [dict size $reference] ports and directions"
  }
}

# TIMING MODELS
# Each corner's model must carry the kit's conditions of that corner, as
# named in its cell library (1p08V_125C and the like).
define_corners {*}$view_corners
set models {}
foreach corner $view_corners {
  set name ${top}_$corner
  read_liberty -corner $corner $folder/$name.lib
  set pins {}
  foreach pin [get_lib_pins $name/$top/*] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  dict set models $corner $pins

  if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C\.lib$} [lindex [set ${corner}_libs] 0] -> volts decimals minus degrees]} {
    fault "no conditions in the name of the $corner cell library"
    continue
  }
  set voltage [expr {double("$volts.$decimals")}]
  set temperature [expr {($minus eq "m" ? -1 : 1) * $degrees}]
  set file [open $folder/$name.lib]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_voltage]
      || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_temperature]} {
    fault "$name.lib states no nominal voltage or temperature"
  } elseif {abs($found_voltage - $voltage) > 0.001 || abs($found_temperature - $temperature) > 0.01} {
    fault "$name.lib is at $found_voltage V $found_temperature C, not $voltage V $temperature C"
  } else {
    puts "views: PASS $name.lib is at $voltage V $temperature C"
  }
}

# CLOCK TO OUTPUT
# The block alone in a shell, its clk outputs timed at each corner from its
# own model. A model written with another corner loaded repeats the slow
# corner's figures, so each corner must come out faster than the one before.
set outputs {}
dict for {name direction} [dict get $models [lindex $view_corners 0]] {
  if {$direction ne "output"} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend outputs $base $bit
  } else {
    dict set outputs $name {}
  }
}
set shell $folder/shell.v
set file [open $shell w]
puts $file "module shell (clk, [join [dict keys $outputs] {, }]);"
puts $file "  input clk;"
dict for {name bits} $outputs {
  if {[llength $bits]} {
    puts $file "  output \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    puts $file "  output $name;"
  }
}
puts $file "  $top block (.clk(clk), [join [lmap name [dict keys $outputs] { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $shell
link_design shell
set period 100.0
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [all_outputs]
set previous {}
set before $faults
foreach corner $view_corners {
  set late [expr {$period - [worst_slack -max -corner $corner]}]
  set early [worst_slack -min -corner $corner]
  puts [format "views: %s clk to output early %.3f late %.3f ns" $corner $early $late]
  if {$previous ne "" && ($late >= [lindex $previous 1] || $early >= [lindex $previous 2])} {
    fault "the $corner model's clk to output is no faster than the [lindex $previous 0] model's"
  }
  set previous [list $corner $late $early]
}
if {$faults == $before} {
  puts "views: PASS each model's clk to output is faster than the one before"
}

# NETLIST
foreach corner $view_corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $folder/$top.v
link_design $top
set netlist {}
foreach port [get_ports *] {
  dict set netlist [get_full_name $port] [get_property $port direction]
}
puts "views: netlist $top.v has [dict size $netlist] ports"

# ABSTRACT
set signal {}
set supply {}
set pin ""
set file [open $folder/$top.lef]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set use SIGNAL
    set direction ""
    set layers {}
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> word]} {
    set direction [string tolower $word]
  } elseif {[regexp {^\s*USE\s+(\w+)} $line -> word]} {
    set use $word
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer ni $layers} { lappend layers $layer }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    if {$use eq "SIGNAL"} {
      dict set signal $pin $direction
    } else {
      dict set supply $pin [list $use $layers]
    }
    set pin ""
  }
}
close $file

# PORTS
compare $top.lef $netlist $signal
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    fault "$top.lef has no supply pin $name"
  } elseif {[dict get $supply $name] ne [list $use $supply_pin_layer]} {
    fault "$top.lef has $name as [dict get $supply $name], not $use on $supply_pin_layer alone"
  } else {
    puts "views: PASS $top.lef has $name as $use on $supply_pin_layer"
  }
}
foreach corner $view_corners {
  compare ${top}_$corner.lib $netlist [dict get $models $corner]
}

if {$faults} {
  puts "views: FAIL $faults faults"
  exit 1
}
puts "views: PASS"
