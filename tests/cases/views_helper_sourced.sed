# deliberate test fault: the functional hand-off SDC sources the sign-off helper again
# view: angle_engine.sdc
# expect: ^views: FAIL angle_engine.sdc line 2 reaches outside the views: source /opt/signoff/sdc\.tcl$
1a\
source /opt/signoff/sdc.tcl
