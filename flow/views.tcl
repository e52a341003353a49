source flow/settings/common.tcl
source flow/settings/views.tcl

# One session writes either the abstract or one corner's timing model. With
# several corners loaded the model takes the slow clock-to-output at every
# corner, so each corner's Liberty and SPEF are read alone.
set view $::env(FLOW_VIEW)
if {$view ne "abstract"} {
  if {$view ni $view_corners} {
    error "views: no corner $view"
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
} else {
  # TIMING MODEL
  read_spef -corner $view $::env(FLOW_SPEF)
  report_corners views
  write_timing_model -corner $view -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib
}
