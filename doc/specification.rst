VDI block specification
=======================

The VDI block bins the pixel counts of a 256x256 hybrid pixel detector into a
radial profile of 32 rings by 16 segments and into a set of annular virtual
detector sums, one frame at a time, and tracks the beam center from frame to
frame. It sits in the periphery strip between the matrix's end-of-column logic
(north) and the serializer (south). The level, the top module and the sign-off
configuration are all named ``vdi``.

Ports, registers and packet formats are in the interface specification
(*VDI block interface*). This document gives the behaviour, the arithmetic and
the structure that the RTL, the reference model and the testbench follow, and
the floorplan and timing budgets that the flow follows.

Frame and data flow
-------------------

A frame is 8,192 pixel words followed by a transfer gap of at least 700 cycles
of ``clk_core``. Each word carries eight 12-bit counts, lane k in bits
``12k+11:12k`` of ``pix_count``. Word w of a frame carries row ``r = w / 32``
and, for lane k, column ``c = 8 (w mod 32) + k``. The frame ends after its
8,192nd word. At 120 MHz a period of 8,892 cycles gives 13,500 frames/s and
8 pixels per cycle. ``pix_valid`` may drop between any two words.

For each pixel the lane computes, in order:

#. the offset from the frame's beam center in quarter pixels,
   ``dx = 4c + 2 - cx`` and ``dy = 4r + 2 - cy`` (11-bit signed; ``cx`` and
   ``cy`` are 10-bit unsigned);
#. the radius ``rad = isqrt(dx*dx + dy*dy)``, the integer square root rounded
   down (21-bit square sum, 11-bit root);
#. the ring ``ring = floor(rad / (4 w))`` for the ring width w of 1 to 8
   pixels, which equals ``floor(floor(rad / 4) / w)``;
#. the segment (below) and the bin ``ring * 16 + segment`` when ring is 0 to
   31. A pixel with ring 32 or more is added to the lane's outside sum
   instead, so that the profile plus the outside total equals the frame's
   total count.

A lane delivers a pixel's bin 9 cycles after its word. The ring needs only
``floor(rad / 4)``, so the lane takes the root of the square sum divided by
16, ``isqrt(floor(sum / 16))``, which equals ``floor(rad / 4)`` and needs an
8-bit root. A square sum of 2^20 or more gives ``floor(rad / 4) >= 256``,
which is ring 32 or more for every width, so such a pixel goes to the outside
sum whatever its root.

Segment rule
~~~~~~~~~~~~

Segments are 22.5 degrees wide and counted counterclockwise from +x, with +y
toward row 0. With ``X = dx`` and ``Y = -dy`` the segment is found by octant
folding, exactly as follows (``T = 27146``, which is tan(22.5 deg) in 16
fractional bits, rounded):

#. ``X = 0`` and ``Y = 0``: segment 0.
#. Quadrant q and the folded pair (u, v), with u > 0 and v >= 0:

   ========================= ===== =========
   Condition                 q     (u, v)
   ========================= ===== =========
   ``X > 0`` and ``Y >= 0``  0     (X, Y)
   ``X <= 0`` and ``Y > 0``  1     (Y, -X)
   ``X < 0`` and ``Y <= 0``  2     (-X, -Y)
   ``X >= 0`` and ``Y < 0``  3     (-Y, X)
   ========================= ===== =========

#. Within the quadrant, the sub-segment s:

   - if ``v < u``: s = 1 when ``v * 65536 >= u * T``, else s = 0;
   - if ``v >= u``: s = 3 when ``u * 65536 <= v * T``, else s = 2.

#. segment = ``4 q + s``.

A pixel on a boundary between two segments goes to the counterclockwise one,
with the fixed-point T deciding the 22.5 and 67.5 degree lines.

Framing rules
-------------

``pixel_input`` registers the north inputs and checks the framing of every
valid word (``pix_valid`` high). The block is *ready* for a frame once the
clear after reset has finished and the previous frame's pass and tracker
update are complete.

- A frame starts on a word with ``pix_frame`` high while no frame is active.
  Each such frame marker takes the next frame number (the first after
  ``rst_core_n`` is 0), whether the frame is then binned or not.
- If the block is not ready, the frame is *ignored*: it has no record, the
  IGNORED counter counts it, and words are ignored until the next frame marker
  that arrives while the block is ready.
- A taken frame is checked word by word. ``pix_line`` must be high exactly on
  the words with ``w mod 32 = 0`` (word 0 included), and ``pix_frame`` only on
  word 0. A missing or misplaced line marker, or a frame marker on words 1 to
  8,191, *abandons* the frame: binning stops at that word (the word is not
  binned), the banks get a clear-only pass, ABANDONED counts it, and words are
  ignored until the next frame marker that arrives while the block is ready.
  The marker that caused the abandon does not start a frame. A frame marker
  without its line marker gets its number and is abandoned on word 0, before
  any shadow copy is taken, so the host flag stays as it was.
- After word 8,191 the frame is complete. Words that follow before the next
  frame marker are ignored.
- Every valid word that is not binned is counted in STRAY_WORDS, whatever
  the reason.
- A frame marker that arrives while the block is not ready after an abandon
  or an ignored frame starts another ignored frame.

The readiness rule applies after every pass. After an abandon the pass
starts once the abandoning word has left the pipelines, and after a long
frame it starts after word 8,191.

Counters are 16 bits wide, wrap around, and are cleared only by
``rst_core_n``.

Beam center and host writes
---------------------------

The CENTER register holds the center that the next frame will be binned
with. In the cycle in which a frame's word 0 is taken, ``register_file``
copies CENTER and RING_WIDTH into the frame's shadow copy and clears the host
flag. The shadow copy reaches the lanes through two register stages, and the
pixel words are delayed to match, so every pixel of the frame is binned with
that copy.

A command write to CENTER sets the host flag, in any cycle, including the
cycle of word 0 (the shadow copy then takes the old value, and the new value
is used from the next frame on). At the end of a normal pass the tracker
writes its new center into CENTER unless the host flag is set. A command
write in the same cycle as the tracker's write wins.

Bin update pipeline
-------------------

Each lane owns one ``bank_sram``. Port A reads, port B writes. The read data
arrives 6.6 ns after the clock edge at the slow corner, so it is registered at
the pins and the add takes the next cycle. The pipeline has three stages
(read, access and write):

===== =================================================================
Cycle Work
===== =================================================================
c     address register drives A_ADDR; the read takes place at the end of c
c+1   SRAM access; data register at the pins captures A_DOUT at the end
c+2   operand select, add the count, drive B_DIN and B_ADDR; write at the
      end of c+2; the sum is kept in S1
===== =================================================================

A write and a read of one address on the same edge is undefined in this
SRAM, and a pending write lands after the read. So the operand is S1 (the sum
of the previous slot) when the bin equals the previous slot's bin, else S2
(two slots back) when it equals that one, else the read data. The matches are
computed in cycle c and registered, so the loop through S1 holds a 3:1
multiplexer and a 25-bit adder. A slot whose bin equals one of the two
previous slots does not read (A_MEN low). Slots without a valid pixel, or with
a pixel outside ring 31, neither read nor write, and do not count as previous
slots for the match. ``bank_sram`` asserts that port A never reads the
address that port B writes on the same edge.

Counts never overflow: a lane adds at most 8,192 x 4,095 < 2^25 in a frame,
and a bin summed over all lanes stays below 2^28. The bank arithmetic and the
lane's outside sum are therefore 25 bits wide. Bits 31:25 of every bank word
are written as zero and are not used on reads.

Passes
------

A pass starts when the last binned word has left every bin update pipeline.
In a pass all banks read bins 0 to 511 in step on port A, one bin a cycle, and
port B writes zero to each bin two cycles after its read. The pipelined adder
tree sums each bin over the lanes: pairs (0,1), (2,3), (4,5), (6,7) beside
their banks, then (01,23) and (45,67), then the root beside the result SRAM,
with a register at every node and one more on each long leg. The eight
outside sums follow bin 511 through the same tree as a tagged slot, which is
never written to the result SRAM nor seen by the mask integrator or the
tracker.

The tree has six register stages after the banks' data registers: the lanes'
tree inputs, the pair sums, their leg registers, the sums of two pairs, their leg registers and the
root. Its sums widen from 25 bits in the lanes to 28 bits at the root, and
bits 31:28 of every result SRAM word are zero. The sweep commands reach every
bank through two register stages from the sequencer, so all banks read on the
same edge.

The pass sequencer goes through the idle, drain, sweep and finish phases of
*Budget of the transfer gap*. Bin 511 leaves the root in cycle 9 of finish,
counting from 0. The tracker's update follows 39 cycles after bin 511,
``record_load`` 2 cycles after the update, and the pass is done in the next
cycle. The drain is one cycle longer than the lane and bank pipelines need.

A pass is one of three kinds:

================= ===============================================================
Kind              Effect
================= ===============================================================
normal            result SRAM written; masks, tracker and record registers
                  updated; the record becomes pending
clear-only        banks and outside sums cleared; result SRAM, masks, tracker,
                  record registers and the pending record untouched
clear after reset zeros written into all nine SRAMs and the outside sums, after
                  every release of ``rst_core_n``
================= ===============================================================

A completed frame gets a normal pass unless the previous record is still
pending (not yet fully sent) when its pass starts. It is then *dropped*: its
pass is clear-only and DROPPED counts it. An abandoned frame gets a
clear-only pass. Output backpressure therefore never corrupts a record or the
banks.

Record registers
----------------

At the end of a normal pass, after its tracker update, the frame number, the
window-end flag, the tracker flags, the frame's center, the new center, the
outside total and the ``NUM_MASKS`` mask sums are loaded into the record
registers together, and the record becomes pending. Nothing else writes them.
The output stream reads the record registers and the result SRAM while the
record is sent. With ``NUM_MASKS`` at 4 a record is L = 516 + 2 x 4 = 524
words long.

Mask integrator
---------------

Mask m (0 to ``NUM_MASKS`` - 1) holds an inner ring, an outer ring and a
16-bit segment set. Bin (ring, seg) belongs to mask m when
``inner <= ring <= outer`` and bit seg of the set is 1; a mask with inner above
outer is empty. Mask settings and the window length are copied at the start
of every pass.

Each normal pass forms the frame's mask sums (below 2^28) and then updates
the 40-bit window sums: the first recorded frame of a window loads them, later
frames add to them. The window length (1 to 4,096 frames) is taken at the
window's first recorded frame. The record whose frame completes the window
carries the window-end flag, and the next normal pass starts a new window.
Dropped and abandoned frames do not count toward a window. Every record
carries the window sums as they stand after its own frame.

``NUM_MASKS`` is 4 in this design. At the first synthesis every accepted
value gave more than the 31,000 cells that the block was planned for, so we
took the smallest, which comes nearest:

=============== =====================================
``NUM_MASKS``   Logic cells, without buffers and ties
=============== =====================================
4               35,010
8               38,283
16              44,702
=============== =====================================

The block's size is therefore the measured one, 35,010 logic cells at
``NUM_MASKS`` 4, in place of the 31,000 that were first estimated. At RTL
freeze synthesis gives 35,480 logic cells and 45,320 cells with buffers,
7,378 of them flops. The floorplan below is sized from these cells.

Center tracker
--------------

The tracker uses the bins of the annulus set by TRACK_RINGS (inner to outer,
all 16 segments), as they leave the tree in a normal pass:

- T is the annulus total;
- X is the sum over segments 0 to 3 and 12 to 15 minus the sum over
  segments 4 to 11 (right half minus left half);
- Y is the sum over segments 0 to 7 minus the sum over segments 8 to 15
  (upper half, toward row 0, minus lower half).

With gain G and step limit M from TRACK_GAIN, the steps are
``step_x = sign(X) * min(floor(G * |X| / T), M)`` and likewise ``step_y``. The
new center is ``cx' = clamp(cx + step_x, 0, 1023)`` and
``cy' = clamp(cy - step_y, 0, 1023)``, from the frame's own center; the minus
sign is there because rows grow downward. When T is zero or below
TRACK_MIN the center is held (``cx' = cx``, ``cy' = cy``) and the record's
held flag is set. An annulus with its inner ring above its outer ring is
empty, so it always holds the center.
The update is then written as in *Beam center and host writes*.

Command path
------------

Commands are 16-bit words on the ``clk_cmd`` stream. A read is one header
word, a write a header word and two data words. The assembler on ``clk_cmd``,
reset only by ``rst_cmd_n``, collects a whole packet before it enters a
four-entry FIFO of whole packets, so a reset of either side never splits a
packet and the decoder never holds part of one. The decoder on ``clk_core``
takes a packet only when the one-entry reply slot is free, and executes it in
the cycle in which it leaves the FIFO. The output stream issues up to four
words ahead of ``out_data``, so with ``out_ready`` low two replies wait there,
a third read fills the reply slot, and only then do later packets stay in the
FIFO.

Resets
------

Both resets are active low and asserted asynchronously; each is released
through a synchronizer in its own domain. The minimum length of either reset
is 200 ns (8 cycles of ``clk_cmd``) with both clocks running.

``rst_core_n`` alone resets every register of the core domain, the
configuration included, cuts any packet on the output stream (``out_valid``
falls at once) and flushes the command FIFO. After its release every SRAM is
cleared before the first frame can be taken. The clear after reset takes 523
cycles (512 bins, and the result SRAM's writes behind the adder tree), and it
starts 2 cycles after the release, once the reset synchronizer has let go. A
packet that the assembler is collecting is kept and completes after the core
leaves reset.

``rst_cmd_n`` alone drops the packet that the assembler is collecting and
flushes every packet in the FIFO that has not been executed. The
configuration, the frame in progress and the output stream are untouched.

The FIFO is never reset from one side alone. The assertion of
``rst_cmd_n`` is synchronized into ``clk_core``, where it stops pops and makes
the read pointer follow the synchronized write pointer; in ``clk_cmd`` the
write pointer is cleared synchronously one cycle after its own two-stage
synchronizer, so the core has stopped popping before the cleared pointer
reaches it. ``rst_core_n`` makes the read pointer follow the write pointer
for its whole length, and stops pushes through a synchronizer into
``clk_cmd``. ``cmd_ready`` is low while either side is in reset.

Modes and scan
--------------

The clocks of each mode are given in *Clocking and timing budgets*. In mode
``func`` ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both are 1,
every clock gate is open, the resets come straight from their pins and the
SRAM enables are held off. Scan has thirteen chains, twelve on ``clk_core``
and one on ``clk_cmd``; SRAMs are not scanned.

Every chain holds fewer than 800 flops. The flow stitches the chains after
the first global placement, in the order of the flops' places, and keeps a
synchronizer's first stage directly ahead of its second, so that no chain
ends on a first stage.

In mode ``func`` the eight lanes run on gated clocks, one
``sg13g2_slgcp_1`` for each lane. A lane clock runs while words arrive and
for 10 cycles after the last one, which empties the lane's 9 stages. The mask
integrator and the tracker share a ninth gated clock, which runs from the
start of a normal pass to its end. Both kinds of gate are also open during
reset and the clear after reset, so that every stage starts from a known
state. The bin update pipelines, the banks and the rest of the core run on
``clk_core`` itself.

Budget of the transfer gap
--------------------------

The cycles from a normal frame's last word (the ``clk_core`` edge that
samples it at the pins) to the first edge at which a new frame marker is
taken:

========================================================= ===========
Step                                                      Cycles
========================================================= ===========
input register and word delay to the pass sequencer       3
idle, the sequencer sees the frame's end                  1
drain of the lane and bin update pipelines                10
sweep of bins 0 to 511 and the outside slot               513
finish: tree, tracker update and record load              51
pass done clears the pending flag                         1
total, against the 700-cycle gap                          579
========================================================= ===========

The total comes from RTL simulation. The framing run of the testbench
searches for the first offset at which a frame marker is taken, and a marker
578 cycles after the last word was ignored and one 579 cycles after it was
taken (``FIGURE ready_cycles 579``). The steps are read from the RTL and add
up to it. This leaves 121 cycles of the
gap unused.

The block is ready for the next frame marker at most 700 cycles after a
normal frame's last word, and never less than 550 cycles after it.

Floorplan
---------

The block is a strip of about 7:1 between the end-of-column logic and the
serializer. We size the core from the cell area at the floorplan step, after
the ABC buffers have been removed and every flop has been replaced by its
scan twin. Each tie cell counts once for every pin that it drives, because
the floorplan step later gives every tied pin its own tie.

================================================= =======================
Quantity                                          Value
================================================= =======================
standard cells at ``NUM_MASKS`` 4                 0.782 mm2
SRAMs, 9 x 685.49 x 219.77 um                     1.356 mm2
core area at 52% starting utilization             4.111 mm2
core at 7:1, rounded up to rows and sites         5,364.96 x 767.34 um
die, margins of 10 um rounded up likewise         5,385.12 x 790.02 um
================================================= =======================

SRAMs
~~~~~

The nine SRAMs stand in two rows and are never rotated. The north row is
placed in R0 against the top core edge, with its pins facing south, and the
south row in MX against the bottom core edge, with its pins facing north.
Between the rows lies the logic channel, 767.34 - 2 x 219.77 = 327.80 um tall.
The columns alternate between the rows at a pitch of
(5,364.96 - 685.49) / 8 = 584.93 um, rounded down to the 0.48 um site, which
gives 584.64 um. Lane 7 is placed flush with the east core edge.

====== ===== =========== ========== ========
Column Row   Orientation x (um)     y (um)
====== ===== =========== ========== ========
lane 0 north R0          10.08      558.91
lane 1 south MX          594.72     11.34
lane 2 north R0          1,179.36   558.91
lane 3 south MX          1,764.00   11.34
result north R0          2,348.64   558.91
lane 4 south MX          2,933.28   11.34
lane 5 north R0          3,517.92   558.91
lane 6 south MX          4,102.56   11.34
lane 7 north R0          4,689.55   558.91
====== ===== =========== ========== ========

The coordinates are the lower left corners in the die. Every SRAM has a halo
of 10 um in which the rows are cut, so that no cell stands in front of its
pins or against its supply straps. A gap between two SRAMs of one row is
about 484 um wide, 464 um inside the halos, and lies across the channel from
an SRAM of the other row.

The placer is left free, and it spreads the logic over the middle of the
channel and into the gaps. The lanes in the middle keep their registers
within about 100 to 200 um of their bank's pin edge (median), while the banks
at both ends and the result SRAM lie farthest from their logic. In the base
layout a tenth of the registers of lanes 0 and 7 stand more than 1.4 mm from
their bank, and the combine unit's registers 0.84 mm from the result SRAM on
average. The signals that run along the strip (the frame's center, the sweep
commands and the long legs of the adder tree) are registered on the way, as
*Beam center and host writes* and *Passes* describe.

We also tried fences for global placement in a trial run: each lane along its
bank's pin edge, the combine unit by the result SRAM, the output stream and
register file by the output pins, and the command path by the command pins.
They brought every unit's registers to within about 90 um of its pins on
average, but the frame's center and ring width then fan out from one
register to lanes at both ends of the strip. At global route the worst setup
slack fell from +0.098 to +0.015 ns and the wire grew by 21%, so the base
layout keeps the free placement. The fences stay in the flow, switched off.

A buffer stands in front of every SRAM read data pin whose load lies more
than 60 um away. Before global routing an antenna diode is placed beside
every SRAM input pin whose driver is more than 40 um away (286 pins), since
the SRAM abstract holds less of the pins' internal metal than the layout
and the router's antenna check underrates those nets.

Pins
~~~~

- The pixel lanes are on the north edge. Each north gap lies over a south
  SRAM, so the pixel pins drop straight into the channel. The gap over lane 1
  serves lanes 0 and 1, the gap over lane 3 lanes 2 and 3 (with
  ``pix_valid``, ``pix_frame`` and ``pix_line``), the gap over lane 4 lanes 4
  and 5, and the gap over lane 6 lanes 6 and 7. Each north lane thus takes
  the gap beside it and each south lane the gap over it.
- The output stream is on the south edge, in the gap under the result SRAM.
  The command stream is in the south-west gap under lane 0, beside the
  command logic and the ``clk_cmd`` pin.
- Clocks, resets and scan are on the west edge, below the north row.
- North and south pins are on Metal4 and west pins on Metal3, spread evenly
  over their gap on the routing tracks. The order is given in *VDI block
  integration notes*, section Pins.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

- The Metal1 rails of the rows join the TopMetal1 straps directly.
- The TopMetal1 straps run north to south, 2.2 um wide, with a VDD and a VSS
  strap in every 75.6 um from edge to edge. They are the block's supply pins.
- Over each SRAM, Metal5 straps (2.0 um wide, at a 20 um pitch) cross the
  SRAM's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) and rise
  to TopMetal1. The ``VDD!`` stripes are only 47 um tall, so the pitch must
  put VDD straps over them as well as over ``VDDARRAY!``.
- There are no Metal5 straps over the channel, because horizontal Metal5
  straps would never meet the horizontal Metal1 rails there.
- Nothing is drawn on TopMetal2, which belongs to the chip.
- Signals route on Metal2 to Metal5.

The chip's TopMetal2 straps feed the block where they cross the TopMetal1
straps. These crossings are the feed points for the IR analysis, which allows
a static drop of at most 2% on each rail. Until the chip's grid is fixed we
assume one VDD and one VSS chip strap across each half of the block (south
and north), VDD at a quarter and at three quarters of its height and VSS
20 um above each, and feed every TopMetal1 strap where it crosses a strap of
its own net.

Clocking and timing budgets
---------------------------

============ ===================== ================ ==================
Clock        Mode ``func``         Mode ``shift``   Setup uncertainty
============ ===================== ================ ==================
``clk_core`` 8.333 ns (120 MHz)    20 ns (50 MHz)   250 ps
``clk_cmd``  25 ns (40 MHz)        20 ns (50 MHz)   750 ps
============ ===================== ================ ==================

The two clocks are asynchronous to each other in both modes. Hold
uncertainty is 40 ps and the maximum transition 1.0 ns. The ECO revision
raises the hold uncertainty to 60 ps and lowers the maximum transition to
0.75 ns. Setup is timed at the slow corner (1.08 V, 125 C) and hold at the
slow and fast corners, with a 5% derate early and late on cells and nets.
Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF.

The SRAM read data arrives 6.6 ns after the clock edge at the slow corner,
6.93 ns with the derate, out of 8.333 ns. The 1.40 ns left must hold the wire
from ``A_DOUT``, the setup time of the capturing flop and the 250 ps
uncertainty, so no logic fits between the SRAM and a register. This is why
the read data is registered at the pins, in the banks and in the output
stream alike.

Port budgets
~~~~~~~~~~~~

External delays count from the mean clock arrival at the block's registers,
not from the clock port, so the insertion delay of the tree takes nothing from
the ports. Every minimum delay is 0. The time left in the block is the period
less the external delay and the setup uncertainty, before the derate.

=============================================== ============ ============ ========
Ports                                           Clock        External     Left
=============================================== ============ ============ ========
pixel lanes                                     ``clk_core`` 3.3 ns       4.78 ns
output stream, ``out_ready`` included           ``clk_core`` 3.75 ns      4.33 ns
command stream                                  ``clk_cmd``  12.5 ns      11.75 ns
``scan_en``, ``scan_mode``, chains 0 to 11      ``clk_core`` 3.33 ns      4.75 ns
chain 12                                        ``clk_cmd``  10 ns        14.25 ns
ports on ``clk_core``, mode ``shift``           ``clk_core`` 8 ns         11.75 ns
ports on ``clk_cmd``, mode ``shift``            ``clk_cmd``  8 ns         11.25 ns
=============================================== ============ ============ ========

The scan ports get 40% of their clock's period. They keep this budget in mode
``func`` too, because the chains end on functional flops.

Crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~

The command FIFO's Gray pointers and data, and the reset handshakes, are the
only paths between the clocks. These paths and the two reset inputs are
bounded by ``set_max_delay`` of 8 ns without clock latency, and their hold
checks are cut, since hold has no meaning between asynchronous clocks or for
a reset that is asserted without a clock. The bound lies below one period of
the faster clock (8.333 ns). The bits of a Gray pointer then reach their
synchronizer within one core cycle of each other, so a sample is never more
than one step off, and a FIFO word has settled before the pointer that
publishes it has passed its two-flop synchronizer. A reset assertion likewise
reaches its synchronizers within one core cycle, and in mode ``shift``, where
it bypasses them, every register.

The flow's constraints for mode ``func`` leave ``scan_en`` and ``scan_mode``
free, so that the shift paths are timed and repaired with the rest. Paths
from ``scan_mode`` are false there, because it is static in every mode, and
so is the path from ``rst_cmd_n`` to ``cmd_ready``, which exists only through
the reset bypass of scan. The sign-off run of mode ``func`` holds both scan
controls at 0 instead.

Clock tree
~~~~~~~~~~

- Both clocks enter on the west edge. The trunk of ``clk_core`` runs on
  Metal4 and Metal5 under a non-default rule to the middle of the strip,
  about 2.7 mm east, where its tree is balanced. The ``clk_cmd`` tree is
  small (190 flops at ``NUM_MASKS`` 4) and stays by the command logic in the
  south-west.
- Clock repeaters stand at most 1 mm apart, so that every clock pin sees at
  most 0.5 ns of slew at the slow corner. The SRAM clock pins allow 0.595 ns,
  and the ECO cannot add clock buffers, so the base tree must keep this
  margin on its own. The sign-off clock check also holds every clock pin to
  150 ps of slew at the typical corner.
- The insertion delay is at most 2.5 ns at the slow corner. With the 5%
  derate early and late, the part of two clock paths that is not shared costs
  up to 10% of its delay in each check, so this keeps that cost at 0.25 ns or
  less, the size of the setup uncertainty.
- The registers at the ports must lie near the mean arrival, within the window
  that the sign-off clock check allows for a block with macros (3% of the
  period or 500 ps).
- The SRAM clock pins are taken ahead of the registers that capture their
  read data, as documented useful skew. The tree aims at 0.5 ns, and the lead
  must lie between 0.2 and 1.3 ns, measured at the slow corner without the
  derate against the mean arrival at those registers. We derived the window
  from the SRAM's Liberty figures and the paths of the base layout.

  - The read capture sets the lower end. The derated access leaves 1.40 ns,
    of which the capturing flop's setup takes 0.34 ns and the uncertainty
    0.25 ns. The farthest pin register, behind a read buffer and three
    repeaters in lane 4, lies 0.86 ns from ``A_DOUT``. With the derate of the
    clock paths it needs 0.14 ns of lead, and 0.17 ns with sign-off's maximum
    RC.
  - The SRAM inputs hold for up to 0.85 ns on ADDR and 1.03 ns on DIN at the
    slow corner, and for 0.34 ns and 0.40 ns at the fast corner. The address
    registers drive their pins about 0.3 ns after the clock, so an address pin
    without a delay cell needs about 0.68 ns of lead for the slow corner's
    hold and 0.58 ns for the fast one's. One ``sg13g2_dlygate4sd3_1`` (0.59 ns
    at slow, 0.27 ns at fast) brings this down to 0.13 ns, so inside the
    window no input needs a chain of delay cells. The data pins of the lanes
    sit behind the adder and need no delay cell from 0.42 ns up.
  - The write stage sets the upper end. Its longest path runs from the operand
    select through the carry of the 25-bit adder to ``B_DIN`` in 7.2 ns, and
    the data pins' setup time of -0.81 ns gives 0.81 ns back. In lane 3 this
    path keeps 1.09 ns of slack at a lead of 0.43 ns, and 0.84 ns with
    sign-off's maximum RC, so the lead may grow to 1.3 ns.
- Base hold repair keeps a margin of at least 20 ps above the 40 ps
  uncertainty, so that the ECO's 60 ps reopens few endpoints.

ECO revision
------------

The production stepping takes the ECO revision ``vdi_eco``, and the
engineering run takes the base layout. The chip's clock owner raises the hold
uncertainty to 60 ps after the jitter review, and the reliability review
lowers the maximum transition to 0.75 ns against hot-carrier aging. The RTL,
the SRAMs, the pins, the power grid and the clock tree stay as in the base
layout. Cells may be added, resized or moved, at most 4% of them, and hold
buffers must stay under 8% of the cell area. Setup slack must stay
non-negative in both modes, and the revision must stay equivalent to the
frozen RTL.

The revision is a script on the final base database. It removes the fill,
repairs slew, capacitance and hold against the new constraints on the base
flow's extracted parasitics, and recovers setup by sizing and pin swaps
alone. Only new and resized cells are legalized, the nets whose pins changed
and the clock trunk are routed again, antennas are repaired and the fill is
placed anew. Its sign-off configuration includes the base's limits, reads the
ECO constraints in both modes and holds the ports, pins, outline, clock tree
and logic to the base layout.

135 MHz grade
-------------

The grade ``vdi_135`` is a faster readout mode of the same chip. It takes
1.08 Gpixel/s over the eight lanes, so ``clk_core`` runs at 135 MHz
(7.407 ns), a frame still takes at most 8,892 cycles (about 15,180 frames/s)
and the 700-cycle gap budget is unchanged. Function, ports, pin positions,
the outline (5,385.12 x 790.02 um), the nine SRAMs, the grid and both scan
and command clocks stay as in the 120 MHz design. The grade is a production
part, so it is built to the production stepping's constraints from the
start: 60 ps of hold uncertainty and a maximum transition of 0.75 ns.

=============================================== ============ ============ ========
Ports, mode ``func``                            Clock        External     Left
=============================================== ============ ============ ========
pixel lanes                                     ``clk_core`` 2.94 ns      4.22 ns
output stream, ``out_ready`` included           ``clk_core`` 3.34 ns      3.82 ns
command stream                                  ``clk_cmd``  12.5 ns      11.75 ns
``scan_en``, ``scan_mode``, chains 0 to 11      ``clk_core`` 2.96 ns      4.19 ns
=============================================== ============ ============ ========

Crossings and the resets are bounded at 7 ns, below one core period, for the
reasons given under Crossings and exceptions. Mode ``shift`` is that of the
120 MHz design with the grade's hold uncertainty, transition and bound.

The grade is the same RTL built with ``VDI_GRADE_MHZ`` defined as 135. Without
the define the RTL elaborates to the 120 MHz netlist exactly, so release 1.0
rebuilds unchanged. The grade differs in these points:

- Each lane has its own copy of the frame center and ring width (below).
- The tracker signs its x and y addends a stage earlier (below).
- Synthesis maps with ABC's speed script instead of its area script (below).
- The repair after routing sizes for 0.25 ns of setup margin, which
  sign-off's maximum RC takes from the wire-heavy paths.
- The die is kept at the 120 MHz outline rather than sized from the cells.
- The SRAM clocks lead their pin registers by about 1.0 ns, and their taps
  may lie up to 2,600 um away (below).

Budgets at 7.407 ns
~~~~~~~~~~~~~~~~~~~

We timed the 120 MHz layout R22 with the grade's constraints at the slow
corner with its extracted parasitics, without any repair (run R26 in *Runs*).
Its worst slack is -0.47 ns, with 109 failing endpoints. The cases below
set the grade's budgets. The other failing groups, the command decode into
the register file (-0.15 ns) and the stray counter (-0.08 ns), are plain
logic that the speed script and the flow's repair cover.

Read-modify-write loop
  The derated SRAM access takes 6.91 ns at the slow corner (6.56 ns in the
  Liberty tables) and leaves 0.50 ns of the period. The capturing scan flop
  needs 0.35 ns of setup and the uncertainty takes 0.25 ns, so the read
  capture needs 0.10 ns of lead with no wire at all. With the read buffer at
  the pins (0.16 ns) and the derate on the unshared clock paths it needs
  0.3 ns, and about 0.4 ns with sign-off's maximum RC. In R26 the pin
  registers of lanes 3 and 4 sit 0.47 ns of wire behind their read buffers
  and miss by 0.47 ns at a lead of 0.21 ns. The write stage (forward and
  add, still one cycle) sets the upper end. ``B_DIN`` has a setup time of
  -0.81 ns, so the path from the write-stage registers through the operand
  select and the adder may take 7.97 ns less the lead. At the 120 MHz
  synthesis target that path is 7.27 ns long in R26, 4.5 ns of it in a
  ripple carry, which would cap the lead at 0.70 ns. The SRAM inputs' hold
  sets another lower end: an address pin without a delay cell needs 0.55 ns
  of lead at the slow corner, and the read data's hold at the pin register
  allows up to about 2.2 ns (fast access 2.35 ns). We aim the tree at 1.0 ns
  of lead and hold the built lead to a window of 0.4 to 2.0 ns, measured as
  for the 120 MHz design. The upper end needs a write path of at most
  5.97 ns, and less where ``B_DIN`` sees a slow edge (its setup is -0.63 ns
  at 0.35 ns of slew), so the sign-off setup check at each SRAM stands
  beside the window. The end lanes have no tree net early enough within
  1,600 um, so the grade lets a tap lie up to 2,600 um away, with a repeater
  every 800 um.

Frame center and ring width
  One register stage drives the center and ring width to every lane, at
  both ends of the strip, into each lane's first offset and last divide
  stage (-0.10 ns in R26, and the cause of the fence trial's loss in R21).
  In the grade each lane loads its own second stage from the shared first
  one, on the same edge, so the value and its timing are those of the
  shared stage. Synthesis is told to keep the eight copies (192 flops).
  The shared stage, which still feeds the tracker and the record, merges
  with one of them, so the grade has 168 flops more. No multicycle path is
  needed. The word index also reaches every lane's offset adders from one
  register. It stays shared, because in free placement its paths were not
  among the failing ones at placement or after the tree.

Mask sum adder
  In R26 the adder from ``member_sum`` into a mask's low 28 bits takes
  6.6 ns (-0.37 ns), as a ripple carry behind a four-way fan-out. ABC's area
  script, which the 120 MHz design uses, maps the adders' carry trees back
  into ripple chains, and no script of the flow reads a delay target. The
  grade maps with ABC's speed script. Timed without wires on the
  synthesized netlists, this raises the write loop through S1 from +0.82
  to +1.42 ns, and leaves no tracker, geometry or command path within
  1.5 ns of failing, for 2.6% more area, SRAMs included (run R27). The mask adder
  itself gains little there (+1.29 to +1.37 ns), so its loss in R26 lies in
  its wire and in the gated clock's skew, which placement must keep short.

Tracker sums
  The tracker adds or subtracts each member bin's sum into its x and y sums
  by the half plane of its segment. In R26 the registered selects
  (``right_half``, ``upper_half``) fanned out over the 29 bits ahead of the
  adders (-0.25 ns), and in R29, routed with a setup margin, this was the
  last failing path at sign-off (-0.037 ns). The grade takes the sign of
  each axis's addend a stage earlier, from ``bin_sum`` and the segment, so
  the sums take a plain add. The sums keep their values cycle for cycle.

Combine gather
  The combine unit's legs are registered in each lane (``bin_sum``) and
  again at the pair adders (``quad_leg``), so one cycle covers half a bank
  pitch of wire and the next the adder tree (-0.13 ns in R26). The speed
  script covers the adder tree. The result SRAM's read into the
  output stream (-0.17 ns) is a read capture like the lanes' and takes the
  same lead.

Placement
  We tried the fences of R21 again with the copies in place (run R27):
  each lane's registers and every gate whose loads all lie in that lane
  along its bank's pin edge, the combine unit by the result SRAM, the
  output stream and register file by the output pins and the command path
  by the command pins, found by hierarchical name and load. Placed timing
  was -1.05 ns (TNS -87.4 ns) against -0.40 ns (TNS -30.6 ns) for free
  placement of the same netlist. The worst fenced path was the tracker's
  divide, whose unfenced logic was squeezed between the fences. The grade
  is therefore placed freely, like the 120 MHz design, and the lead and the
  read buffers at the pins carry the read captures.

We judge the grade at placement: the placed timing at the slow corner, with
scan flops, clock gates, derate and uncertainty, must come within 5% of the
period (-0.37 ns) before the flow goes on, leaving out the read captures,
which only the tree's lead carries. If 135 MHz is still missed after three
different, well-founded attempts, the best figure and its cause are listed
and the release goes on with that figure.

The grade keeps the die, so its utilization at the floorplan follows its
cells. It must stay at or below 54%, two points over the 120 MHz plan, to
keep the routing headroom in which the 120 MHz layout routed without
overflow.

As built (R30), the grade's starting utilization is 53.04%, the SRAM clocks
lead their read data registers by 0.76 to 1.06 ns, the latest register
leaf is at 2.400 ns, and sign-off reads +0.158 ns of setup and +0.055 ns of
hold at the fast corner in mode ``func``. It took three builds: the flow
as planned (-0.100 ns at sign-off, R28), the repair after routing with a
0.25 ns setup margin (-0.037 ns, R29) and the tracker's addends signed a
stage earlier (R30).

Verification plan
-----------------

The top-level testbench (``vdi_tb``) is self-checking and follows this
specification and *VDI block interface*. Each of its twelve runs first
replays a case that the reference model generated, and compares every record
and reply with the model's word for word. The center, cut and resets runs
then go on with sequences that check themselves. In every run but workload,
hits and geometry, ``clk_cmd`` gets a random phase, a period offset of up to
25 ps and a few ps of jitter, so that the crossings meet ``clk_core`` at
changing phases. The findings are those of *Design review*.

================ ============================================================ ============
Run              Content                                                      Findings
================ ============================================================ ============
``workload``     four frames at the 8,892-cycle period with a drifting disc   none
                 and every mask in use, measuring pixels per cycle (at least
                 8.0) and the frame period (at most 8,892 cycles)
``hits``         runs of one bin and A-B-A slot patterns in every lane at two R3
                 centers and ring widths, and ``pix_valid`` dropping after
                 every third word
``framing``      a long frame, missing and misplaced line markers, a second   R4
                 frame marker in mid-frame, a short frame and a frame marker
                 400 cycles after the last word, with the counters read after
                 each
``center``       CENTER written during a frame, during the pass and after the R5, R20
                 update, then CENTER writes swept cycle by cycle across word
                 0 and across the tracker's update
``commands``     reset values of every register, three data patterns on every none
                 writable register, and writes to read-only and unmapped
                 addresses
``backpressure`` ``out_ready`` low for one, two and ten frame periods, and    R7, R11, R18
                 the window length rewritten in mid-window
``tracker``      a disc 8 qp off the center and back, a dark frame, light     R1, R2
                 only inside the annulus's inner ring, and one count in the
                 annulus
``geometry``     a flat field with one pixel alone in bin 0, discs at the     R10
                 four corner centers, pixels on the segment boundaries in
                 every lane and quadrant, and masks at the ring and segment
                 limits
``cut``          core resets that cut a record after 100, L - 2 and L - 1     R12, R19
                 words and that cut a reply, and records and replies that
                 meet at a packet boundary
``window``       windows of 1 and 4,096 frames, and the length rewritten in   R11, R13
                 mid-window
``resets``       each reset alone and both at 200 ns, from a random start, in R6, R17
                 traffic, in every cycle of a command transfer and in every
                 stage of a pass, an access right after each release, packets
                 queued behind a full reply slot, and scan capture
``random``       random settings and masks (seed 7), three frames of which    none
                 one is abandoned, and random commands away from the cycles
                 that sample them
================ ============================================================ ============

The RTL's own assertions are live in every run: ``bank_sram`` checks that
port A never reads the address that port B writes on the same edge (R3), and
``bin_update`` and ``combine_unit`` check the order of pixels, sweeps and
passes.

Besides the top-level bench we run the following:

- A unit bench drives the command path alone, with a random delay in every
  synchronizer and resets of either side in the middle of packets (R6, R17).
  It fails when a FIFO pointer that crosses the clocks changes in more than
  one bit at an edge of its own clock, outside the write side's clear and
  the read side's hold.
- The reference model checks itself: the segment rule against ``atan2`` away
  from the boundaries, the fixed-point tangent, the ring arithmetic, the
  tracker, the framing rules and the case files. Every case is regenerated
  and must match the committed one.
- The sign-off tool measures the bench's coverage, runs it against mutants of
  the RTL, and repeats it on the synthesized and final netlists.

The flow has these checks:

- The floorplan check reads the placed database for utilization, outline,
  SRAM rows, orientations and keep-outs, pin edges, scan chains (R15) and
  layers, and fails on any shape on TopMetal2.
- The flow check fails on a constraint that matches nothing, an unconstrained
  endpoint, an SRAM that is not fixed and legal, an unconnected supply pin or
  a grid that is not connected (the grid check of R16).
- The chain stitching prints the scan report with each chain's length (R15).
- After the clock tree and after global routing, the clock tree report gives
  each clock's insertion delay, skew and worst clock pin slew.

Our own check scripts cover what the sign-off tool does not measure. Each
prints a last line ``CHECK PASS`` or ``CHECK FAIL`` and fails when an input is
missing:

- a four-state Icarus simulation of the RTL in which no control output is
  unknown after reset;
- the slew at every pin of both clock trees at each corner and mode, against
  0.5 ns (R8);
- the insertion delay at the slow corner against 2.5 ns, and the lead of each
  SRAM's clock pins over the registers that capture its read data, held to
  the window given under Clock tree (R9, R14);
- a hold slack histogram at every SRAM input at the fast and slow corners
  (R14);
- the starting utilization and the outline;
- no shape on TopMetal2 in the GDS;
- a scan shift simulation of the netlist through every chain (R15);
- the kit's antenna deck, made stricter at run time so that diffusion which
  only a higher metal joins protects no gate, against a cumulative ratio of
  220;
- for the ECO revision, the cells added, removed, resized or moved against
  the base layout (at most 4%), the hold buffers' share of the cell area
  (under 8%) and the SRAMs' places;
- for the ECO revision, every front-end layer of its GDS against the
  base's, which must differ only inside the cells that the ECO placed,
  resized or removed, all of them the kit's standard cells.

The sign-off configurations run the kit's main DRC rules and leave out its
extra rules, as a release of a block of this size does. The extra rules'
latch-up deck runs flat on one thread for over five hours. The base layout
passed every extra rule in one whole run, and the front-end comparison above
shows that the ECO revision's front end differs from the base's only inside
the kit's standard cells that the ECO placed, resized or removed.

The IR report (R16) comes from the sign-off tool, fed at the assumed
crossings until the chip's grid is fixed. ``make signoff`` runs the sign-off
tool on the base and the ECO revision and these scripts on both layouts.
