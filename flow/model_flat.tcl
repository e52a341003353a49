source flow/settings/common.tcl
source flow/settings/views.tcl
source flow/settings/model.tcl
source flow/model_ports.tcl

set corner $::env(MODEL_CORNER)
if {$corner ni $view_corners} {
  error "model: no corner $corner"
}
set timing_corners [list $corner]
source flow/open.tcl
set_thread_count $view_threads
set folder $::env(VIEWS_DIR)
set out $folder/model
file mkdir $out

read_spef -corner $corner $::env(FLOW_SPEF)
puts "model: $corner flat timing of $::env(FLOW_IN) with [file tail $::env(FLOW_SPEF)]"

# ZERO PORT DELAYS
foreach mode $model_modes {
  set name [dict get $view_modes $mode]
  port_constraints $folder/$name $out/${mode}_flat_$corner.sdc
  read_sdc $out/${mode}_flat_$corner.sdc
  write_port_timing $out/flat_${mode}_$corner.txt
}

# PORT BUDGETS
# The smallest slack of any port under the hand-off budgets, against which
# the tolerance is set.
foreach mode $model_modes {
  read_sdc $folder/[dict get $view_modes $mode]
  foreach side {max min} check {setup hold} {
    set paths [concat \
      [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]]
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts "model: FAIL $corner $mode has no port path under the budgets"
    } else {
      puts [format "model: %s %s budgets leave a smallest port %s slack of %+.3f ns, %s to %s" $corner $mode $check {*}$worst]
    }
  }
}
