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

  # ANTENNA FIGURES
  # The abstract's own gate areas are cumulative by routing layer and missing
  # on pins that reach no gate. Every signal pin gets instead the sum of the
  # figures of the cell pins on its net, on the layers of the cells' LEF.
  # Antenna diodes count into the diffusion area like the drivers.
  set figures {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate {}
    set diff {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {[$mterm getIoType] in {INPUT INOUT} && $model ne "NULL"} {
          foreach pair [$model getGateArea] {
            lassign $pair area layer
            dict lappend gate [$layer getName] $area
          }
        }
        foreach pair [$mterm getDiffArea] {
          lassign $pair area layer
          dict lappend diff [$layer getName] $area
        }
      }
    }
    dict set figures [$bterm getName] [list [$bterm getIoType] $gate $diff]
  }

  # The tool's gate and diffusion lines give way to these; its partial areas
  # and ratios stay. Diffusion comes before the oxide model and gate area
  # after it, as LEF orders them.
  set file [open $out/$top.lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set written {}
  set header {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $figures $name]} {
      set pin $name
      set header [list $line]
      continue
    }
    if {$pin eq ""} {
      lappend written $line
      continue
    }
    if {![regexp {^\s*PORT\s*$} $line]} {
      if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s} $line]} {
        lappend header $line
      }
      continue
    }
    lassign [dict get $figures $pin] direction gate diff
    set diff_lines [lmap {layer areas} $diff { format "    ANTENNADIFFAREA %.6f LAYER %s ;" [tcl::mathop::+ {*}$areas] $layer }]
    if {$direction eq "OUTPUT" && ![llength $diff_lines]} {
      set diff_lines [list "    ANTENNADIFFAREA 0.000000 ;"]
    }
    set gate_lines [lmap {layer areas} $gate { format "    ANTENNAGATEAREA %.6f LAYER %s ;" [tcl::mathop::+ {*}$areas] $layer }]
    if {![llength $gate_lines]} {
      set gate_lines [list "    ANTENNAGATEAREA 0.000000 ;"]
    }
    set at [lsearch -regexp $header {^\s*ANTENNAMODEL\s}]
    if {$at < 0} {
      lappend header {*}$diff_lines "    ANTENNAMODEL $antenna_model ;" {*}$gate_lines
    } else {
      set header [linsert $header $at+1 {*}$gate_lines]
      set header [linsert $header $at {*}$diff_lines]
    }
    lappend written {*}$header $line
    set pin ""
  }
  set file [open $out/$top.lef w]
  puts $file [join $written \n]
  close $file
  puts "views: antenna figures on [dict size $figures] signal pins"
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
