set timing_corners {slow fast}
set clock_tree_built 1
source flow/open.tcl

check_placement -verbose
save_stage

# PARASITICS
# SPEF at the slow, typical and fast corners, after the database is written.
load_extraction $::env(FLOW_OUT)/spef
report_corners final
set out $::env(FLOW_OUT)
foreach corner $timing_corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format end > $out/setup_$corner.txt
  report_checks -path_delay max -scene $corner -fields {fanout cap slew} >> $out/setup_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count 10 -format end > $out/hold_$corner.txt
  report_checks -path_delay min -scene $corner -fields {fanout cap slew} >> $out/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area
