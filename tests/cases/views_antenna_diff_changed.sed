# deliberate test fault: the diffusion area of result_valid is halved in the abstract
# view: angle_engine.lef
# expect: ^views: FAIL angle_engine.lef pin result_valid has ANTENNADIFFAREA 0.354300 on Metal1, where the layout gives 0.708600$
/^  PIN result_valid$/,/^  END result_valid$/s/ANTENNADIFFAREA [0-9.]*/ANTENNADIFFAREA 0.354300/
