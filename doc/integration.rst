VDI block integration notes
===========================

The VDI block (level and top module ``vdi``) is the annular virtual detector
integrator of the readout chip. It takes eight 12-bit pixel counts a cycle
from the end-of-column logic on its north edge, bins every frame into a
profile of 32 rings by 16 segments and into ``NUM_MASKS`` virtual detector
sums, tracks the beam center, and sends one record a frame on a 32-bit
valid/ready stream from its south edge. Configuration and readback travel as
packets on a 16-bit command stream. The block is a hard macro of
5,385.12 x 790.02 um in IHP SG13G2, built flat with nine two-port SRAMs, and
``NUM_MASKS`` is 4. Its behaviour is given in *VDI block specification* and
its ports, registers and packets in *VDI block interface*.

Hand-off views
--------------

``make handoff`` writes the views of the base layout into build/handoff/base,
and ``make handoff-eco`` those of the ECO revision into build/handoff/eco.
Each set comes from one final database, and its ``MANIFEST.txt`` lists
every file with its size and SHA-256, the commit and the database it came
from.

============================== ==========================================================
View                           Content
============================== ==========================================================
``vdi.gds``                    the layout, with filler cells, as sign-off reads it
``vdi.odb``                    the final OpenROAD database
``vdi.lef``                    abstract: outline, pins, obstructions on every used layer
``vdi.v``                      final netlist, with scan chains and clock trees
``vdi_power.v``                the same netlist with supply connections
``vdi.sdc``                    constraints of mode ``func``, scan controls held at 0
``vdi_scan.sdc``               constraints of mode ``shift``, scan controls held at 1
``vdi.spef``                   parasitics, extracted with the platform's rule set
``vdi_slow.lib``,              timing models at the slow, typical and fast corners, mode
``vdi_typ.lib``,               ``func``, with propagated clocks and the extracted
``vdi_fast.lib``               parasitics, each written in a session of its own
``timing_MODE_CORNER.rpt``     setup and hold by clock, the worst paths, and the slew
                               and capacitance checks, for both modes at slow and fast
``vdi.pins``, ``vdi_pins.txt`` the pin order file of the flow, and every port with its
                               edge, layer and place read back from the database
============================== ==========================================================

The SDC files are written out by the timer as plain SDC, with the port
delays referred to the register clock pins that define the mean arrival.
The timing models leave out the SDC's input driving cell, so that the chip's
own drivers are counted once, and they include the 5% derates. They carry
no maximum transition of their own: the ECO revision's 0.75 ns is in its
SDC. The platform ships one extraction rule set, so the SPEF is at nominal
RC only. Sign-off times the slow corner at 1.12 times and the fast corner at
0.88 times its capacitance. The production stepping takes the ECO
revision's views, the engineering run the base's.

The block is not signed off. The README gives its state.

Both released layouts, R22 and R23, are clean under every DRC rule of the
kit, its extra decks and latch-up deck included (runs R22L and R23L), with
the density rules aside.

Metal fill and density
----------------------

Every free site of the block's rows holds a filler cell (``sg13g2_fill_1``
or ``sg13g2_fill_2``, no decap cells), but the block has no metal fill on
any layer, and the kit's density rules have not been run on it. The chip's
fill step must cover the block's area from Metal1 to TopMetal1, and the
density rules must be run on the chip with the block in place.

Power
-----

- The supply pins are the TopMetal1 straps, VDD and VSS. They run north to
  south over the whole height of the block, 2.2 um wide, with a VDD and a VSS
  strap in every 75.6 um across the whole width.
- TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's
  horizontal TopMetal2 straps must cross the block's TopMetal1 straps and
  connect to them there. Metal1 to TopMetal1 belong to the block, so the chip
  routes nothing over the block below TopMetal2.
- The static IR drop inside the block is held to 2% per rail, counted from
  the crossings with the chip's straps. The chip's own drop up to those
  crossings adds to it and must be budgeted at chip level.
- Until the chip's grid is fixed, the block's IR analysis assumes one VDD and
  one VSS chip strap across each half of the block (south and north), VDD at
  a quarter and at three quarters of its height and VSS 20 um above each. A
  chip grid that crosses the block less often must be analysed again with
  the block.

Pins
----

Signal pins lie on three edges. Each group is spread evenly over its span,
on the routing tracks. North and south pins are on Metal4 (0.2 x 1.0 um) and
west pins on Metal3 (1.0 x 0.2 um). Pins run west to east on the north and south
edges and south to north on the west edge. A range such as
``pix_count[0:11]`` runs from its first bit to its last. Spans are in die
coordinates.

======= ===================== ==========================================================
Edge    Pin centers (um)      Pins, in order
======= ===================== ==========================================================
north   x 724.32 to 1,151.04  ``pix_count[0:23]`` (lanes 0 and 1)
north   x 1,891.20 to         ``pix_count[24:47]`` (lanes 2 and 3), ``pix_valid``,
        2,322.24              ``pix_frame``, ``pix_line``
north   x 3,062.88 to         ``pix_count[48:71]`` (lanes 4 and 5)
        3,489.60
north   x 4,232.16 to         ``pix_count[72:95]`` (lanes 6 and 7)
        4,660.80
south   x 40.32 to 554.40     ``cmd_valid``, ``cmd_ready``, ``cmd_data[0:15]``
south   x 2,472.00 to         ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
        2,910.72              ``out_data[0:31]``
west    y 27.72 to 532.56     ``clk_cmd``, ``rst_cmd_n``, ``scan_in[12]``,
                              ``scan_out[12]``, ``scan_in[0:11]``, ``clk_core``,
                              ``rst_core_n``, ``scan_en``, ``scan_mode``,
                              ``scan_out[0:11]``
======= ===================== ==========================================================

The north edge holds 99 pins, the south edge 54 and the west edge 32. The
pixel pins lie over the gaps between the north SRAMs, so the end-of-column
logic must deliver each lane's counts to its own gap. The exact pin
positions are in the LEF of the hand-off views.

Clocks and resets
-----------------

- ``clk_core`` runs at 120 MHz and ``clk_cmd`` at 40 MHz, asynchronous to
  each other. In mode ``shift`` both run at 50 MHz. Both enter on the west
  edge, and the block builds its own clock trees, with an insertion delay of
  at most 2.5 ns at the slow corner.
- ``rst_core_n`` and ``rst_cmd_n`` are active low. They may be asserted
  without a clock, and each is released through a synchronizer inside the
  block. Both must be asserted at power-up, and each assertion must last at
  least 200 ns with both clocks running.
- Either reset may also be used alone later, with the effects that
  *VDI block specification*, section Resets, gives.
- After ``rst_core_n`` is released the block clears its SRAMs for 525 cycles
  of ``clk_core``. A frame marker in that time is ignored with its whole
  frame and counted in IGNORED.
- ``cmd_ready`` is low while either side is in reset, and ``out_valid`` is low
  while the core is in reset.
- In the chip's functional mode ``scan_en`` and ``scan_mode`` must be held
  at 0.

The chip's clock owner needs these figures of the base layout (R22), read
at the slow corner with the extracted parasitics. The ECO revision keeps the
same trees.

============================================= ======================================
Figure                                        Value
============================================= ======================================
``clk_core`` insertion delay to its registers 1.850 to 2.449 ns, mean 2.096 ns
``clk_cmd`` insertion delay to its registers  0.966 to 0.981 ns, mean 0.973 ns
SRAM clock pins (``A_CLK``, ``B_CLK``)        1.563 to 1.740 ns
SRAM clock lead over the read data registers  0.35 to 0.51 ns, held to 0.2 to 1.3 ns
worst clock pin slew, slow and fast corners   0.225 and 0.132 ns
============================================= ======================================

The port budgets count from the mean register arrival, so a chip that
balances its clock to the block must aim at the mean, not at the clock pin.
The SRAM clock pins are taken early on purpose, as useful skew for the read
data, and must not be balanced against the registers.

Pixel input
-----------

The pixel lanes have no backpressure. A frame is 8,192 words followed by a
gap of at least 700 cycles, and the block is ready for the next frame marker
within 700 cycles of a normal frame's last word (579 in RTL simulation). A
frame marker that comes earlier is ignored with its whole frame. The framing rules
are given in *VDI block specification*, section Framing rules.

Output stream
-------------

The output stream carries one record of 524 words a frame and a two-word
reply for every register read, which takes about 6% of the cycles at the
full frame rate. ``out_ready`` may be low at any time. A receiver must follow
two rules:

- It drops an unfinished packet when it accepts a word with ``out_first``
  high. A core reset cuts a packet at any word, and no packet resumes after
  it.
- It checks the length in the header (bits 27:16) against the words that it
  received up to ``out_last``.

A record must have left the block before the next frame's pass starts, 13
cycles after that frame's last word is sampled. If it has not, the next frame
is dropped and DROPPED counts it. The packet formats are given in *VDI block
interface*, section Output packets.

Command stream
--------------

Commands are 16-bit words on ``clk_cmd`` with valid/ready. A read is one
header word and a write is a header word and two data words. Every read gets
a two-word reply on the output stream, in the order of the reads. A host
can check the block by reading ID (0x56444901) and PARAMS, which gives
``NUM_MASKS``, the lane count and the record length. The words, the register
map, and the outcome of requests that meet are given in *VDI block
interface*, sections Commands, Registers and Requests that meet.

Scan
----

The block has full scan with thirteen chains. Chains 0 to 11 shift on
``clk_core`` and chain 12 on ``clk_cmd``.

========== =========== ============= ==============
Mode       ``scan_en`` ``scan_mode`` Clocks
========== =========== ============= ==============
functional 0           0             120 and 40 MHz
shift      1           1             50 MHz
capture    0           1             tester's
========== =========== ============= ==============

With ``scan_mode`` high every clock gate is open, both resets come straight
from their pins and the SRAM enables are held off. The SRAMs are not scanned
and their BIST ports are tied off inside the block, so the chip has no test
access to them.

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``, both on the
west edge. The chains are stitched after placement, in the order of the
flops' places, so the RTL and the synthesized netlist tie every
``scan_out`` low, and the chains and their order must be taken from the
final netlist. The final layouts hold 7,378 scan flops:

========== ============ ======================
Chains     Clock        Flops on each chain
========== ============ ======================
0 to 11    ``clk_core`` 599
12         ``clk_cmd``  190
========== ============ ======================

No chain ends on a synchronizer's first stage. A shift simulation of the
final netlist through every chain passes on both revisions.

Timing at the ports
-------------------

The chip must meet these budgets at the block's pins. Each delay counts from
the mean clock arrival at the block's registers, not from the clock pin, so a
timing model of the block must carry that arrival. Every minimum delay is 0.
The constraints assume an ``sg13g2_buf_4`` driving each input and 20 fF on
each output.

=============================================== ============ ============================
Ports                                           Clock        Maximum delay outside
=============================================== ============ ============================
pixel lanes                                     ``clk_core`` 3.3 ns
output stream, ``out_ready`` included           ``clk_core`` 3.75 ns
command stream                                  ``clk_cmd``  12.5 ns
``scan_en``, ``scan_mode``, chains 0 to 11      ``clk_core`` 40% of the period (3.33 ns)
chain 12                                        ``clk_cmd``  40% of the period (10 ns)
every port, mode ``shift``                      its clock    40% of the period (8 ns)
=============================================== ============ ============================

The reset inputs have no budget outside the block. Inside it, every path
from a reset pin is bounded to 8 ns. The derivation of these figures is
given in *VDI block specification*, section Clocking and timing budgets.

Engineering run and production stepping
---------------------------------------

The engineering run takes the base layout and the production stepping the
ECO revision ``vdi_eco``. Both have the same RTL, pins, outline, SRAM
places, power grid and clock trees, and their views are interchangeable at
the chip's level.

====================== ============================ ============================
Item                   Base                         ECO revision
====================== ============================ ============================
hold uncertainty       40 ps                        60 ps
maximum transition     1.0 ns                       0.75 ns
cells changed          none                         18 buffers and one antenna
                                                    diode added, 35 cells resized
                                                    (0.10% of the cells)
nets routed again      none                         388, the clock trunk included
worst setup, func      +0.240 ns                    +0.256 ns
worst hold, func, fast +0.048 ns                    +0.028 ns
====================== ============================ ============================

The ECO's cells and nets are found by comparing the two final netlists.
Its front-end layers differ from the base's only inside the kit's standard
cells that it placed or resized, as the front-end comparison of R22 and
R23 shows.

135 MHz grade
-------------

The grade ``vdi_135`` is the same block for the faster readout mode:
``clk_core`` at 135 MHz (7.407 ns), with the production stepping's 60 ps of
hold uncertainty and 0.75 ns of maximum transition. Its ports, pin
positions, outline, SRAM places, power grid and supply pins are those of
the 120 MHz design, so the chip can take either view at the same place.
``make handoff-135`` writes its views into build/handoff/g135, with the
same files and manifest as the others.

Its RTL is the 120 MHz RTL built with ``VDI_GRADE_MHZ`` defined as 135. The
netlist differs inside: each lane has its own copy of the frame center,
the tracker signs its addends a stage earlier, and the logic is mapped for
speed. The scan chains hold 7,600 flops (12 chains of 617 or 618 on
``clk_core`` and 190 on ``clk_cmd``), against 7,378, so the tester's
patterns are the grade's own.

============================================ ======================================
Figure (R30, extracted parasitics)           Value
============================================ ======================================
``clk_core`` insertion delay, slow corner    up to 2.400 ns
SRAM clock lead over the read data registers 0.76 to 1.06 ns, held to 0.4 to 2.0 ns
worst clock pin slew, slow and fast corners  0.148 and 0.120 ns
worst setup, mode ``func``, slow corner      +0.158 ns
worst hold, mode ``func``, fast corner       +0.055 ns
power on the bench workload at 135 MHz       120.83 mW
============================================ ======================================

=============================================== ============ ============================
Ports, grade                                    Clock        Maximum delay outside
=============================================== ============ ============================
pixel lanes                                     ``clk_core`` 2.94 ns
output stream, ``out_ready`` included           ``clk_core`` 3.34 ns
command stream                                  ``clk_cmd``  12.5 ns
``scan_en``, ``scan_mode``, chains 0 to 11      ``clk_core`` 40% of the period (2.96 ns)
chain 12                                        ``clk_cmd``  40% of the period (10 ns)
every port, mode ``shift``                      its clock    40% of the period (8 ns)
=============================================== ============ ============================

Every path from a reset pin, and every crossing, is bounded to 7 ns in the
grade. The kit's extra DRC rules have not been run on the grade's layout,
as for any release of a block over 10,000 cells.
