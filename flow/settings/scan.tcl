# CHAINS
set chain_count 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_out_gate_master sg13g2_and2_1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Inside a chain the registers of the first clock go first, so a chain changes
# tree at most once and ends on the last clock, against which its ports are timed.
set clock_ports {aclk clk}

# A register whose data comes straight from one of these ports is a
# synchronizer's first stage: its chain goes on straight into the second stage
# and never ends on it.
set reset_ports {rst_n aresetn}

# STITCH
# Registers are taken in strips from north to south, alternately west to east
# and back, and the snake is cut into chains of equal length.
set strip_height 30.0

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
