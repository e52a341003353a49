Lane bands as placement regions
===============================

In the first placement the placer put lane 2's angle pipeline registers in
the north band (median y 1077 um), although lane 2's SRAM row faces the
middle band. We tried to hold each lane's named cells (registers and clock
gates) to the band that its row's pins face, with one inclusive region for
each band, before global placement.

The placer refused it at once::

  place: band_0 holds 2155 named cells of lanes 0 in y 979.02..1251.18
  place: band_1 holds 4310 named cells of lanes 1 2 in y 186.12..685.08
  [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
  [ERROR GPL-0301] Utilization 186.823 % exceeds 100% in region top-level.

A region closes its rows to every cell outside its group, so full-width
bands leave the unnamed gates, the port units and the repair buffers only
the columns beside the SRAM rows. Regions that fit that rule would have to
carry every gate of a lane, which flat synthesis does not name.

We dropped the regions and kept the plain timing-driven placement of the
first placement record, which meets timing with +0.72 ns and keeps every
band under 60%. The stray registers cost wall crossings, not timing: lane 2
puts 10 nets across rows 0 and 1.

For the read word registers beside the SRAM pins we measured the distance
from each ``u2_read_word`` register to its ``B_DOUT`` pin in the same run:
192 registers, 22.4 um on average and 86.3 um at worst
(``g_lane[0].u_lane.u_histogram_update.u_bank_update1.u2_read_word[31]``),
against the plan's 50 um. The read path still has +0.96 ns, so no
placement constraint is added for them yet; the clock tree decides whether
one is needed.
