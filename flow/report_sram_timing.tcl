set timing_corners {slow fast}
source flow/open.tcl
source flow/sram_clock_nets.tcl

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_SPEF)]
}

proc pin_name {pin} {
  if {[get_property $pin is_port]} { return [get_name $pin] }
  return [get_full_name $pin]
}

# The worst path of one side of a macro, as slack, start and end; empty
# where no constrained path reaches it.
proc worst_path {side pins check corner} {
  set paths [find_timing_paths $side $pins -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1 -slack_max 1000.0]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc slack_text {worst} {
  if {![llength $worst]} { return none }
  format "%+.3f" [lindex $worst 0]
}

# PATHS BY MACRO
# read: from B_DOUT; write side: into the A inputs; read request: into the B
# inputs. The clock pins themselves are no endpoints.
set report [open $::env(FLOW_REPORT) w]
puts $report "SRAM timing: $::env(FLOW_IN), extracted wires, setup at slow and hold at fast in ns"
puts $report "lead: the mean clock arrival of the macro's read-word registers less that of its clock pins, at slow"
puts $report ""
puts $report [format "%-36s %6s  %-15s  %-15s  %-15s" macro lead " read" " write side" " read request"]
puts $report [format "%-36s %6s  %7s %7s  %7s %7s  %7s %7s" "" "" setup hold setup hold setup hold]
set details {}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set group [lmap pin [read_word_registers $sram] { arrival_at $pin clk slow }]
  set pins [lmap port {A_CLK B_CLK} { arrival_at [get_pins -of_objects $sram -filter "name == $port"] clk slow }]
  set lead [expr {[tcl::mathop::+ {*}$group] / [llength $group] - [tcl::mathop::+ {*}$pins] / 2.0}]
  set sides [list \
    read -from [get_pins -of_objects $sram -filter "direction == output && name =~ B_DOUT*"] \
    write -to [get_pins -of_objects $sram -filter "direction == input && name =~ A_* && name != A_CLK"] \
    request -to [get_pins -of_objects $sram -filter "direction == input && name =~ B_* && name != B_CLK"]]
  set slacks {}
  foreach {name side pins} $sides {
    foreach {check corner} {max slow min fast} {
      set worst [worst_path $side $pins $check $corner]
      lappend slacks [slack_text $worst]
      if {[llength $worst]} {
        lappend details [format "%-36s %-8s %-5s %s  %s -> %s" [get_full_name $sram] $name \
          [expr {$check eq "max" ? "setup" : "hold"}] [slack_text $worst] [lindex $worst 1] [lindex $worst 2]]
      }
    }
  }
  set line [format "%-36s %6.3f  %7s %7s  %7s %7s  %7s %7s" [get_full_name $sram] $lead {*}$slacks]
  puts "sram-timing: $line"
  puts $report $line
}

puts $report ""
puts $report "Worst paths:"
foreach line $details {
  puts $report "  $line"
}
close $report
