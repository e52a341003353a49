# deliberate test fault: the abstract loses the gate area of hit_valid
# view: angle_engine.lef
# expect: ^views: FAIL angle_engine.lef pin hit_valid has no ANTENNAGATEAREA$
/^  PIN hit_valid$/,/^  END hit_valid$/{/ANTENNAGATEAREA/d}
