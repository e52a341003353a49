Angle engine interface
======================

The angle engine takes tracks on its north port and hits on its west port. For every pair of a track and a hit of the same time window it computes the Cherenkov emission angle and the time residual against a linear angle-to-time model, and counts the pair into a 64 by 16 histogram of its lane. When a window ends, each lane reports the largest 3x3 cluster of its histogram on the east port. Software sets the constants and the gate, and reads the counters, over AXI4-Lite.

This document is the specification that the testbench checks. Every figure that verification needs is given here once.

Clocks and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk``
     - 140 MHz, period 7.142 ns. Every port but ``s_axi_`` is sampled and driven on its rising edge.
   * - ``aclk``
     - 70 MHz, period 14.284 ns, divided by two from the source of ``clk`` outside the block. Each rising edge of ``aclk`` coincides with a rising edge of ``clk``. All ``s_axi_`` ports belong to ``aclk``.
   * - ``LANES``
     - Number of lanes, a parameter of the top, 3 to 5 (3 as built). Software reads it from ``STATUS``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``hit_data``
     - in
     - 48
     - clk
     - One hit, format below
   * - ``hit_last``
     - in
     - 1
     - clk
     - Marks the last hit of a window
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 1, 1
     - clk
     - Handshake. A hit transfers on an edge where both are high.
   * - ``track_data``
     - in
     - 64
     - clk
     - One beat of a track, format below
   * - ``track_last``
     - in
     - 1
     - clk
     - Marks the last track of a group, read on beat 1 only
   * - ``track_valid``, ``track_ready``
     - in, out
     - 1, 1
     - clk
     - Handshake
   * - ``result_data``
     - out
     - 32
     - clk
     - One beat of a lane result, format below
   * - ``result_last``
     - out
     - 1
     - clk
     - Marks the last beat of a window's results
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - clk
     - Handshake. ``result_data`` and ``result_last`` hold while ``result_valid`` is high and ``result_ready`` low.
   * - ``s_axi_*``
     - both
     -
     - aclk
     - AXI4-Lite slave, 12-bit address, 32-bit data, with ``AWPROT`` and ``ARPROT`` (ignored)
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - Reset of the AXI slave, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Both 0 in functional mode. ``test_mode`` bypasses the reset synchronizers and ``scan_en`` shifts the scan chains.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - Scan chains. ``scan_out`` is 0 in the RTL, the chains are stitched in the layout.

The streaming ports follow the usual valid/ready rules. A source never withdraws ``valid`` or changes its data before the transfer. The block's ``hit_ready`` and ``track_ready`` are registers and may fall while ``valid`` is low.

Formats
-------

A hit is one 48-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``x``
     - Pixel column, unsigned
   * - 23:12
     - ``y``
     - Pixel row, unsigned
   * - 47:24
     - ``t``
     - Arrival time in steps of 1/256 of the coarse period (27.9 ps), unsigned, wrapping

A track is two beats. The ring center is in units of 1/16 pixel (12.4 fixed point).

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 15:0
     - ``xc``
     - Ring center column, unsigned 12.4
   * - 0
     - 31:16
     - ``yc``
     - Ring center row, unsigned 12.4
   * - 0
     - 47:32
     - ``scale``
     - Angle scale, unsigned
   * - 0
     - 63:48
     - ``id``
     - Track ID, returned in the result
   * - 1
     - 7:0
     -
     - Spare, ignored
   * - 1
     - 31:8
     - ``t0``
     - Track time, unsigned, same unit as ``t``
   * - 1
     - 47:32
     - ``offset``
     - Time offset, signed
   * - 1
     - 63:48
     - ``slope``
     - Time slope against the angle, signed

A lane result is two beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 3:0
     - Residual bin of the peak
   * - 0
     - 9:4
     - Angle bin of the peak
   * - 0
     - 12:10
     - Lane number
   * - 0
     - 15:13
     - Zero
   * - 0
     - 31:16
     - Track ``id``
   * - 1
     - 19:0
     - Pairs counted into the lane's histogram in this window, saturating at 1,048,575
   * - 1
     - 31:20
     - Cluster sum of the peak

Windows and groups
------------------

Hits arrive in windows. A window is the run of hits up to and including one with ``hit_last`` high, and holds at least one hit. Tracks arrive in groups. Beat 0 and beat 1 of a track alternate, starting with beat 0 after reset. A group ends with a beat 1 that has ``track_last`` high, or with beat 1 of its ``LANES``-th track, whichever comes first. ``track_last`` on beat 0 is ignored.

Groups pair with windows in order: group k is used for window k, both counted from 0 after reset. Track j of a group is held by lane j. Lanes above the group's last track are idle for that window and report nothing.

For each window, every hit of the window is paired with the track of every active lane, so an active lane sees one pair per hit.

Lane arithmetic
---------------

All operations are on integers, with the widths given. For a pair of track (``xc``, ``yc``, ``scale``, ``t0``, ``offset``, ``slope``) and hit (``x``, ``y``, ``t``):

1. ``dx = 16*x - xc`` and ``dy = 16*y - yc``, exact, signed.
2. ``r2 = dx*dx + dy*dy``, exact.
3. ``r = floor(sqrt(min(r2, 2**30 - 1)))``, 15 bits, in units of 1/16 pixel.
4. ``angle = (r * scale) >> 16``, 15 bits.
5. ``t_expected = (t0 + offset + floor(slope * angle / 256)) mod 2**24``, with ``offset`` and ``slope`` signed.
6. ``residual = (t - t_expected) mod 2**24``, read as a signed 24-bit number (-8,388,608 to 8,388,607).
7. ``da = angle - ANGLE_MIN``. The pair is in the angle range when ``da >= 0`` and ``da >> ANGLE_SHIFT < 64``, and its angle bin is then ``da >> ANGLE_SHIFT``.
8. ``dr = residual - GATE_LOW``, exact, with ``GATE_LOW`` signed. The pair passes the time gate when ``dr >= 0`` and ``dr >> GATE_SHIFT < 16``, and its residual bin is then ``dr >> GATE_SHIFT``.

A pair outside the angle range counts in ``ANGLE_MISS`` of its lane. A pair in the angle range that fails the gate counts in ``GATE_MISS``. Every other pair is counted: its bin is incremented by one, saturating at 255, and it counts in ``PAIRS_IN`` and in the window's pair count. A counted pair that finds its bin at 255 also counts in ``SATURATED``.

Histogram and peak
------------------

Each lane holds two histograms of 64 angle bins by 16 residual bins with 8-bit counts, one per bank, and windows use the banks alternately. A bin (a, r) is stored in word ``{a, r[3:2]}`` at byte ``r[1:0]`` (bits ``8*r[1:0] + 7`` to ``8*r[1:0]``) of its bank. Every bin of a bank is zero before a window starts counting into it.

After the last pair of a window is counted, the lane's peak finder reads the whole histogram and clears it. For each bin it forms the cluster sum, the sum of the bin and its eight neighbors, where neighbors outside the 64 by 16 histogram count as zero. The peak is the bin with the largest cluster sum, and the bin with the lowest index ``16*a + r`` wins a tie. A window in which the lane counted no pair reports bin (0, 0) with sum 0.

Results
-------

Each window produces one result per active lane, two beats each, lanes in ascending order, and windows in order. ``result_last`` is high on beat 1 of the highest active lane. Results are never dropped or overwritten while ``result_ready`` is low, however long.

With ``result_ready`` held high from the last hit of the oldest window still in flight, the last beat of a window's results is offered at most 640 ``clk`` cycles after the window's last hit was accepted.

Flow control and throughput
---------------------------

``hit_ready`` and ``track_ready`` are low while ``RUN_ENABLE`` is 0, while the ``clk`` domain is in reset or closing for reset, and while the banks are cleared after reset. ``hit_ready`` and ``track_ready`` follow ``RUN_ENABLE`` from the ``clk`` edge after the write lands. Clearing ``RUN_ENABLE`` only pauses both ports.

A track group is accepted once a track register set is free for it. Each lane holds two sets, so group k + 2 can load once window k has left the lane's time stage, 19 cycles after its last hit is accepted.

The first hit of window k is accepted only when all of these hold:

- group k is complete, from the cycle that begins on the ``clk`` edge after the one that accepts its last beat,
- the bank that window k uses will have been read and cleared for window k - 2 before the hit reaches it, which holds at the latest 256 cycles after the first hit of window k - 1 was accepted,
- fewer than three windows have been accepted whose results have not all left the result port, a window's results counting as left from the cycle that begins on the ``clk`` edge after the one that accepts their last beat.

A window's first hit is accepted in the first cycle in which the three conditions hold, so after reset, with two groups complete, windows 0 and 1 are accepted back to back.

Within a window, hits are accepted one per cycle whenever ``hit_valid`` is high, with no stall. With groups supplied ahead and ``result_ready`` high, windows of 256 hits or more follow each other with no idle cycle at the hit port, which is one pair per lane per cycle. Windows of N < 256 hits take 256 cycles each in steady state: the first hit of a window is accepted 256 cycles after the first hit of the window before it.

Histogram updates never stall the lane. Runs of pairs into one bin, or into different bins of one word, count exactly.

Register map
------------

Registers are 32 bits wide and the address bits 1:0 are ignored. Writes apply the bytes whose ``WSTRB`` bit is set. A read of an unmapped address returns 0, a write to it or to a read-only register has no effect, and every response is OKAY. Every register and counter is cleared by the ``clk`` domain reset and keeps its value through ``aresetn``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits and meaning
   * - 0x000
     - ``CONTROL``
     - RW
     - 0: ``RUN_ENABLE``
   * - 0x004
     - ``STATUS``
     - RO
     - 0: banks being cleared after reset; 1: a window is open at the hit port (its first hit accepted and its last not); 2: ``RESULTS_PENDING``, a window whose last hit was accepted still has results to leave; 11:8: ``LANES``; 15:12: ``REVISION``, reads 1
   * - 0x010
     - ``ANGLE_MIN``
     - RW
     - 14:0, unsigned
   * - 0x014
     - ``ANGLE_SHIFT``
     - RW
     - 3:0
   * - 0x018
     - ``GATE_LOW``
     - RW
     - 23:0, signed
   * - 0x01C
     - ``GATE_SHIFT``
     - RW
     - 3:0
   * - 0x020
     - ``WINDOWS``
     - counter
     - Windows whose last hit was accepted
   * - 0x024
     - ``HIT_STALLS``
     - counter
     - Cycles with ``hit_valid`` high and ``hit_ready`` low, outside reset
   * - 0x028
     - ``RESULT_STALLS``
     - counter
     - Cycles with ``result_valid`` high and ``result_ready`` low
   * - 0x100 + 16 L
     - ``PAIRS_IN`` of lane L
     - counter
     - Pairs counted
   * - 0x104 + 16 L
     - ``ANGLE_MISS`` of lane L
     - counter
     - Pairs outside the angle range
   * - 0x108 + 16 L
     - ``GATE_MISS`` of lane L
     - counter
     - Pairs that failed the gate
   * - 0x10C + 16 L
     - ``SATURATED`` of lane L
     - counter
     - Counted pairs that found their bin at 255

Bits not listed read 0 and ignore writes. Counters are 32 bits and wrap. Software may write a counter, and the written bytes replace its value.

Status
~~~~~~

A register read returns the state of the ``clk`` domain in the ``clk`` cycle that begins on the ``aclk`` edge accepting the read address (``ARVALID`` and ``ARREADY`` high). Since ``aclk`` rises with ``clk``, that edge is also a ``clk`` edge, and a ``STATUS`` read sees every hit and result beat accepted on that edge or before it. A counter counts an event on a fixed later edge: ``WINDOWS``, ``HIT_STALLS`` and ``RESULT_STALLS`` on the second ``clk`` edge after the edge that accepts the last hit or ends the stall cycle, and the lane counters on the 18th edge after the edge that accepts the pair's hit (``SATURATED`` on the 21st). A read returns the counts made up to its own edge. A write lands on the first ``clk`` edge after the ``aclk`` edge that accepts it (the later of AW and W). A hit or beat is accepted on the edge that ends a cycle in which its valid and ready are both high.

- Bit 1 reads 1 while some window has its first hit accepted and its last hit not.
- Bit 2 reads 1 while some window has its last hit accepted and the beat with ``result_last`` high of its results not.

A window is therefore covered from its first accepted hit to its last accepted result beat, first by bit 1 and then by bit 2, with no cycle between them. A window of one hit goes straight to bit 2. With several windows in flight, bit 2 reads 1 until the last beat of the last closed window is accepted, and it stays 1 however long ``result_ready`` is held low. Every track group holds at least one track, so lane 0 is active in every window and every window sends result beats. A window without an active lane cannot occur.

The ``clk`` domain reset clears bits 1 and 2, together with the windows and results that it drops. ``aresetn`` alone leaves them unchanged. ``REVISION`` reads 1 from release 1.2 on. Earlier releases read 0 there and have no bit 2, which reads 0 on them whatever is pending, so software checks ``REVISION`` before it relies on bit 2.

Settings (``ANGLE_MIN``, ``ANGLE_SHIFT``, ``GATE_LOW``, ``GATE_SHIFT``) are read by each pair as it passes. They may only change while ``STATUS`` bits 1 and 2 both read 0, or the results of the windows in flight are undefined. To change them, software clears ``RUN_ENABLE`` and then reads ``STATUS`` until bits 1 and 2 read 0. A read whose address is accepted after the response to the clearing write sees every hit that the port accepted. With ``RUN_ENABLE`` clear no window can start or end, so bit 1 cannot change and bit 2 can only fall, and once both read 0 the settings can be written and ``RUN_ENABLE`` set again. Clearing ``RUN_ENABLE`` pauses the hit port wherever the stream stands, inside a window too, so bit 1 reads 0 after the pause only if the hit source had stopped at a window boundary. With windows sent back to back, the next window's first hit is accepted in the cycle after the last hit of the one before, and a pause nearly always finds a window open. Settings must therefore be changed after the hit source has stopped at a window boundary, which the chip's run control must arrange. Enabling the port again to let an interrupted window finish lets the next window open before software can clear ``RUN_ENABLE`` again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Pairs of consecutive hits into one bin, or into bins of one word
     - Each is counted exactly, with saturation applied after every increment.
   * - A bank read by the peak finder while the window's last updates or the scan's own clears are still being written
     - The read sees every earlier update and clear, because the bank's last two writes are forwarded by word address.
   * - The peak finder's scan of one window and the next window's first pairs in the other bank
     - Independent, the banks do not share state.
   * - An AXI write to a counter that lands on the edge on which the counter counts an event
     - The written value is kept and the event is lost.
   * - An AXI read and an AXI write of one register, accepted on the same ``aclk`` edge
     - The read returns the value before the write.
   * - AW before W, W before AW, or both together
     - All are accepted. The write takes effect when both have arrived. The slave takes one write and one read at a time and holds a further request until the response to the one before has been accepted.
   * - A ``STATUS`` read whose address is accepted on the edge that accepts a window's last hit
     - Bit 1 reads 0 for that window and bit 2 reads 1.
   * - A ``STATUS`` read whose address is accepted on the edge that accepts a window's last result beat
     - Bit 2 reads 0, unless another window whose last hit was accepted still has results to leave.
   * - A ``STATUS`` read accepted on the first ``aclk`` edge on which the slave accepts transfers after the ``clk`` domain reset
     - Bits 1 and 2 read 0, because the reset dropped every window, and bit 0 reads 1, because the banks are still being cleared. ``REVISION`` and ``LANES`` read as always.
   * - A ``STATUS`` read accepted on the first ``aclk`` edge on which the slave accepts transfers after ``aresetn`` alone
     - Bits 0 to 2 read the state of the ``clk`` domain, which that reset does not touch.
   * - A transfer on any port against a reset
     - See Resets.

Resets
------

Both resets are asynchronous inputs. In functional mode each is synchronized to its own clock by two register stages, so it takes effect two or three edges after it falls and ends two or three edges after it rises. With ``test_mode`` high the synchronizers and the closing delays are bypassed, so each domain enters reset as soon as its reset falls and leaves it as soon as the reset rises, without the order below.

``rst_n`` resets the whole ``clk`` domain of the chip, which includes the concentrator and the serializer, so every stream restarts at a window or group boundary after it. Its minimum low time is 16 ``clk`` cycles. It proceeds in this order:

1. ``hit_ready`` and ``track_ready`` fall on the first ``clk`` edge after the reset takes effect, and the AXI slave stops accepting transfers from the next ``aclk`` edge (``AWREADY``, ``WREADY`` and ``ARREADY`` low).
2. Eight ``clk`` cycles after the reset takes effect, the ``clk`` domain enters reset. Every AXI transfer accepted before step 1 has been performed on the registers by then, and its response is given normally. A write of which only the address or only the data was accepted before step 1 is completed after the slave reopens and performed on the reset registers. ``result_valid`` falls, and results not yet sent are dropped.
3. When the reset ends, the ``clk`` domain leaves reset eight cycles later and writes zero to every word of both banks of every lane, which takes 256 cycles (``STATUS`` bit 0). The AXI slave raises ``AWREADY``, ``WREADY`` and ``ARREADY`` on the first ``aclk`` edge after the ``clk`` domain leaves reset. The hit and track ports stay closed until the clear is done and software sets ``RUN_ENABLE``. Windows and groups count from 0 again.

``aresetn`` resets only the AXI slave. Its minimum low time is 4 ``aclk`` cycles. The slave drops ``AWREADY``, ``WREADY`` and ``ARREADY`` on the first ``aclk`` edge after the reset takes effect and enters reset one ``aclk`` edge later, which abandons any response not yet given. It leaves reset two ``aclk`` edges after the reset ends and raises its readies on the next ``aclk`` edge. A write whose address and data were both accepted before that is performed. The ``clk`` domain keeps running, and registers and counters keep their values.

With both resets low together, each follows its own order. At power-up both resets must be applied, because the AXI slave's registers are cleared only by ``aresetn``, and a slave that powers up holding a request could write a register once the ``clk`` domain leaves reset.

No port accepts a transfer while the logic behind it is in reset or closing for reset. The first access after a reset ends is accepted in the first cycle in which its ready is high.

Simulation model of the SRAM
----------------------------

Each bank is a two-port 256 x 32 SRAM with a one-cycle read. The lane writes on port A and reads on port B. The SRAM defines no result for a read that meets a write to the same word on the same edge, in any byte, so the testbench's model of it returns a corrupted word in that case, and the design must never use such a read.

Fine-angle derivative
---------------------

The fine-angle derivative (level ``angle_engine_fine``) is the three-lane block with 128 angle bins by 16 residual bins a lane, for detectors whose rings are sharper than 64 angle bins can show and whose windows hold 512 hits or more. Its design file sets the bin count, and every other part of this specification holds for it, except as listed here.

.. list-table::
   :header-rows: 1

   * - Item
     - Base block
     - Fine-angle derivative
   * - Angle range (Lane arithmetic, step 7)
     - ``da >> ANGLE_SHIFT < 64``
     - ``da >> ANGLE_SHIFT < 128``
   * - Histogram of each bank
     - 64 by 16 bins in 256 words
     - 128 by 16 bins in 512 words, bin (a, r) in word ``{a[6:0], r[3:2]}``
   * - Result beat 0
     - residual bin 3:0, angle bin 9:4, lane 12:10, zero 15:13, ``id`` 31:16
     - residual bin 3:0, angle bin 10:4, lane 13:11, zero 15:14, ``id`` 31:16
   * - ``STATUS`` bit 16
     - reads 0
     - reads 1
   * - Window period, N hits
     - max(N, 256) cycles
     - max(N, 512) cycles
   * - Bank condition for the first hit of window k (Flow control and throughput), at the latest
     - 256 cycles after the first hit of window k - 1
     - 512 cycles after the first hit of window k - 1
   * - Bank clear after reset (``STATUS`` bit 0)
     - 256 cycles
     - 512 cycles
   * - Result latency bound
     - 640 cycles
     - 1,150 cycles

Beat 1 is unchanged, since a cluster sum is at most 2,295 in either histogram. The peak finder reads the 512 words in address order, 128 angle rows of four words, and forms the cluster sums over the 128 by 16 histogram, with neighbors outside it counted as zero.

The window period is the derivative's own. Each bank is one two-port SRAM that reads one word a cycle, so a scan of 512 words with its clear takes 512 cycles, and a window cannot hand its bank to the window after next in less. Windows of 512 hits or more therefore follow each other with no idle cycle at the hit port, one pair per lane per cycle, and the first hit of a window of N < 512 hits is accepted 512 cycles after the first hit of the window before it in steady state. On back-to-back windows of 256 hits the derivative counts 0.50 pairs per lane per cycle. Keeping the base block's period would take two SRAMs a bank, or a third bank with a second peak finder in each lane.

With ``result_ready`` held high from the last hit of the oldest window still in flight, the last beat of a window's results is offered at most 1,150 ``clk`` cycles after the window's last hit was accepted. The largest latency measured in the testbench's run of short windows is 1,058 cycles, and the bound keeps 92 cycles above it. A window shorter than 512 hits can wait for the other bank's whole scan and then take its own, and both scans are twice the base block's.

The reset sequence is the one under Resets, with the bank clear of 512 cycles in step 3, so the hit and track ports can open 256 cycles later than in the base block. The minimum low times of ``rst_n`` (16 ``clk`` cycles) and ``aresetn`` (4 ``aclk`` cycles) are unchanged, since neither reset waits for the clear. The cases under Where requests meet hold with 9-bit word addresses: the forward compare of a bank's last two writes uses all nine bits, and a bank may take its next window from scan address 494 on, 18 cycles before its scan ends, as it does from address 238 in the base block.

Each bank of the derivative is a two-port 512 x 32 SRAM with a one-cycle read, modeled as under Simulation model of the SRAM.
