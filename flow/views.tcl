source flow/settings/common.tcl
source flow/settings/views.tcl

# One session writes the abstract, one corner's timing model or one mode's
# constraints. With several corners loaded the model takes the slow
# clock-to-output at every corner, so each corner's Liberty and SPEF are read
# alone.
set view $::env(FLOW_VIEW)
if {[dict exists $view_modes $view]} {
  # The constraints are read at the slow corner alone, as in the stages. With
  # the fast corner loaded too, the helper took an SRAM clock pin as the
  # reference of every clk budget.
  set clock_tree_built 1
} elseif {$view ne "abstract"} {
  if {$view ni $view_corners} {
    error "views: no corner or mode $view"
  }
  set timing_corners [list $view]
  set clock_tree_built 1
}
source flow/open.tcl
set_thread_count $view_threads
set out $::env(FLOW_OUT)

if {$view eq "abstract"} {
  # ABSTRACT
  write_abstract_lef {*}$abstract_options $out/$top.lef
} elseif {[dict exists $view_modes $view]} {
  # HAND-OFF CONSTRAINTS
  # The timer writes the constraints as it holds them, with the reference pin
  # of every port budget resolved. Its note of the libraries read names files
  # outside the views, so it is left out.
  set name [dict get $view_modes $view]
  write_sdc $out/$name.written
  set file [open $out/$name.written]
  set lines [split [read -nonewline $file] \n]
  close $file
  set file [open $out/$name w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^#\s*libraries:}] \n]
  close $file
  file delete $out/$name.written
} else {
  # TIMING MODEL
  read_spef -corner $view $::env(FLOW_SPEF)
  report_corners views
  write_timing_model -corner $view -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib
}
