# deliberate test fault: rst_n leaves the hold false path of the shift hand-off SDC, which then names aresetn alone
# view: angle_engine_shift.sdc
# expect: ^views: FAIL shift: angle_engine_shift.sdc lacks set_false_path -hold from port:rst_n$
/^set_false_path -hold/,/\]\]$/{
s/^\( *-from \[list \[get_ports {aresetn}\]\)\\$/\1]/
/^ *\[get_ports {rst_n}\]\]$/d
}
