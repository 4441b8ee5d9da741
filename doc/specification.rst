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
the structure that the RTL, the reference model and the testbench follow.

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
the pins and the add takes the next cycle:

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
multiplexer and a 32-bit adder. A slot whose bin equals one of the two
previous slots does not read (A_MEN low). Slots without a valid pixel, or with
a pixel outside ring 31, neither read nor write, and do not count as previous
slots for the match. ``bank_sram`` asserts that port A never reads the
address that port B writes on the same edge.

Counts never overflow: a lane adds at most 8,192 x 4,095 < 2^25 in a frame,
and a bin summed over all lanes stays below 2^28.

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

A pass is one of three kinds:

================ ===============================================================
Kind             Effect
================ ===============================================================
normal           result SRAM written; masks, tracker and record registers
                 updated; the record becomes pending
clear-only       banks and outside sums cleared; result SRAM, masks, tracker,
                 record registers and the pending record untouched
clear after      zeros written into all nine SRAMs and the outside sums, after
reset            every release of ``rst_core_n``
================ ===============================================================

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
record is sent.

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
cleared (512 cycles) before the first frame can be taken. A packet that the
assembler is collecting is kept and completes after the core leaves reset.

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

In mode ``func`` the clocks run at 120 MHz (``clk_core``) and 40 MHz
(``clk_cmd``). In mode ``shift`` both run at 50 MHz, ``scan_en`` and
``scan_mode`` are 1, every clock gate is open, the resets come straight from
their pins and the SRAM enables are held off. Scan has thirteen chains, twelve
on ``clk_core`` and one on ``clk_cmd``; SRAMs are not scanned.

Budget of the transfer gap
--------------------------

========================================================= ===========
Step                                                      Cycles
========================================================= ===========
geometry and bin update pipelines drain                   about 30
512 bins and the outside sums through the tree             about 530
tracker divisions and filter                              about 45
new center into CENTER                                    about 4
total, against the 700-cycle gap                          about 610
========================================================= ===========

The block is ready for the next frame marker at most 700 cycles after a
normal frame's last word, and never less than 550 cycles after it.
