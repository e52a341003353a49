# GROUP CONTENT
# Master and count in each group, from the control logic's cell mix.
set spare_prefix spare_
set spare_cells {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_a22oi_1   2
  sg13g2_mux2_1    1
  sg13g2_xnor2_1   1
  sg13g2_buf_1     1
  sg13g2_buf_4     1
}
set spare_group_rows 4             ;# rows a group spans

# TIES
# Every input is tied low through the group's own tie cells, but the
# flip-flops' resets, which are tied inactive.
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
set spare_tie_fanout 8             ;# the kit's fanout limit

# GROUPS BY REGION
# Groups along x, lines along y and the regions' names in each band's north
# and south half, by band index from north. Band 1 holds lane 1 in its north
# half and lane 2 in its south half.
set spare_bands {
  0 {5 2 north north}
  1 {4 4 lane1 lane2}
  2 {4 1 south south}
}
# Groups beside each SRAM row, in the west and east columns. The bank channel
# is kept free of logic, so it gets none.
set spare_columns {
  west 1
  east 1
}

# REACH
set spare_reach_step 10.0          ;# um between the row places sampled
set spare_search_limit 300.0       ;# um from the target point to the farthest place tried

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
