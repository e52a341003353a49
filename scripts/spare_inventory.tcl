source flow/open.tcl
source flow/settings/spares.tcl

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
file mkdir $out

# GROUP REGIONS
set list_file $::env(FLOW_SPARES)
set region_of {}
set regions {}
set file [open $list_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^reach \S+$} $line]} continue
  if {![regexp {^group (\d\d) (\S+) \S+ \S+$} $line -> group region]} {
    error "spare_inventory: $list_file has a line that does not parse: $line"
  }
  dict set region_of $group $region
  if {$region ni $regions} { lappend regions $region }
}
close $file

# SPARES
# A spare is free while no output reaches another pin or a port. Tie cells
# are left out, since they always drive their group's inputs.
set free {}
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
  if {![regexp {^g(\d\d)_} [string range $name [string length $spare_prefix] end] -> group]} {
    error "spare_inventory: $name carries the spare prefix but no group"
  }
  if {![dict exists $region_of $group]} {
    error "spare_inventory: $name belongs to group $group, which $list_file does not list"
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} { lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]" }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  lassign [$inst getLocation] x y
  set entry [list $name $master [format %.2f [microns $x]] [format %.2f [microns $y]] [dict get $region_of $group]]
  if {[llength $loads]} {
    lappend used [linsert $entry end [llength $loads] [lindex $loads 0]]
  } else {
    lappend free $entry
  }
}
if {[llength $free] + [llength $used] == 0} {
  error "spare_inventory: the database holds no spare cells"
}
set free [lsort -index 0 $free]
set used [lsort -index 0 $used]

# LISTS
set file [open $out/spare_free.txt w]
foreach entry $free {
  puts $file [join $entry " "]
}
close $file
set file [open $out/spare_used.txt w]
foreach entry $used {
  puts $file [join $entry " "]
}
close $file

# TABLE
# Masters go in the order of the settings, then any others by name.
set masters {}
foreach {master count} $spare_cells {
  lappend masters $master
}
foreach entry [concat $free $used] {
  if {[lindex $entry 1] ni $masters} { lappend masters [lindex $entry 1] }
}
set counts {}
foreach entry $free {
  dict incr counts [lindex $entry 1],[lindex $entry 4]
  dict incr counts [lindex $entry 1],all
  dict incr counts all,[lindex $entry 4]
  dict incr counts all,all
}
proc count {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}

set file [open $out/spare_inventory.rst w]
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - Free spares"
foreach region $regions {
  puts $file "     - $region"
}
puts $file "     - All regions"
foreach master [concat $masters all] {
  puts $file "   * - [expr {$master eq "all" ? "All masters" : "``$master``"}]"
  foreach region [concat $regions all] {
    puts $file "     - [count $master,$region]"
  }
}
if {[llength $used]} {
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - Used spare"
  puts $file "     - Master"
  puts $file "     - Region"
  puts $file "     - Drives"
  foreach entry $used {
    lassign $entry name master x y region loads first
    puts $file "   * - ``$name``"
    puts $file "     - ``$master``"
    puts $file "     - $region"
    puts $file "     - ``$first``[expr {$loads > 1 ? " and [expr {$loads - 1}] more" : ""}]"
  }
}
close $file

puts "inventory: [llength $free] free and [llength $used] used spares in [dict size $region_of] groups, [llength $regions] regions"
