135 MHz grade
=============

The grade ``vdi_135`` runs ``clk_core`` at 7.407 ns with the production
stepping's 60 ps of hold uncertainty and 0.75 ns of maximum transition, in
the 120 MHz outline. We first timed the 120 MHz layout against the grade's
constraints (R26), tried synthesis scripts and placement fences on the
grade's RTL (R27), and built the grade three times (R28 to R30). R30 is the
grade's layout, and R31 checks that the 120 MHz revisions still rebuild
unchanged.

The 120 MHz layout at 7.407 ns (R26)
------------------------------------

R22's final database and its extracted parasitics, timed at the slow corner
with ``grade135/vdi_135.sdc`` and no repair, read a WNS of -0.474 ns and a
TNS of -16.88 ns over 109 endpoints:

========================================================== ========== =========
Start and end                                              Worst (ns) Endpoints
========================================================== ========== =========
lane SRAM ``A_DOUT`` to ``update.data_register``           -0.474     48
``masks.member_sum`` to ``masks.g_sum.low`` and ``carry``  -0.368     8
``tracker.gain`` to ``tracker.product``                    -0.248     5
``tracker.right_half`` to ``tracker.sum_x``                -0.245     5
result SRAM ``A_DOUT`` to ``stream.pin_data``              -0.167     10
command FIFO read pointer to ``registers.center_x``, ``y`` -0.154     9
``combine.quad_leg`` to ``combine.bin_sum``                -0.132     2
``masks.member_sum`` to ``tracker.sum_y``                  -0.130     3
``tracker.count`` to ``tracker.remainder``                 -0.124     7
``lane_ring_width`` to ``geometry.s8_remainder``           -0.099     7
``combine.state`` to ``pixels.stray_count``                -0.075     2
``update.write_previous`` to ``update.sum_previous``       -0.075     3
========================================================== ========== =========

The read captures of lanes 3 and 4 had a lead of only 0.21 ns and 0.47 ns of
wire behind their read buffers. The write path to ``B_DIN`` ran 7.27 ns from
``write_previous``, 1.5 ns of it in a chain of ``sg13g2_buf_1`` on the
operand select and 4.5 ns in a ripple carry. The mask sum adder was a ripple
carry too, behind a four-way fan-out and a gated clock that launched 0.26 ns
after it captured. These cases set the budgets in *VDI block
specification*, section 135 MHz grade.

Trials on the grade's RTL (R27)
-------------------------------

Synthesis. ABC's area script, which the 120 MHz design uses, ignores the
delay target, so a shorter ``ABC_CLOCK_PERIOD_IN_PS`` changed nothing. We
synthesized the grade's RTL with both scripts and timed each netlist at the
slow corner without wires or clock tree (resets left out):

============================================ =========== ============
Figure                                       Area script Speed script
============================================ =========== ============
logic cells without buffers and ties         36,285      34,934
cell area with the SRAMs (um2)               2,069,195   2,122,671
write loop through S1 (``sum_previous``)     +0.82 ns    +1.42 ns
mask sum adder (``g_sum.low``)               +1.29 ns    +1.37 ns
tracker and geometry endpoints within 1.5 ns 24          0
============================================ =========== ============

The grade maps with the speed script.

Placement. On the area script's netlist, the fences of R21 (now holding the
center copies with their lanes) gave a placed WNS of -1.05 ns and a TNS of
-87.4 ns, against -0.40 ns and -30.6 ns placed freely. The fenced worst
path was the tracker's divide (``tracker.count`` to ``tracker.remainder``,
7.8 ns), whose free logic was squeezed between the fences. The free worst
path was a read capture, which the lead carries after the tree. Lane
registers lay 87 to 91 um from their bank's pin edge on average with the
fences. The grade is placed freely.

SRAM clock lead. After the tree of the free trial, aimed at a lead of
1.0 ns with taps up to 1,600 um away, lanes 0 and 7 had only 0.15 ns and
lane 6 0.41 ns, as finding G1 of the design review predicted. The tree
script now lets a tap lie up to ``SRAM_TAP_REACH`` um away with a repeater
every 800 um (2,600 um for the grade, 1,600 um for the 120 MHz design, which
keeps its taps).

The grade's layout (R28 and R29)
--------------------------------

R28 is the grade's flow from synthesis at 8 threads: the copies, the speed
script, free placement and the longer tap reach. Placed timing read
-0.40 ns (TNS -32.0 ns), all of it in the read captures with ideal clocks.
After the tree the flow read +0.140 ns and a hold slack of +0.060 ns, and at
global route -0.119 ns (TNS -0.17 ns) with no overflow and 3,470,882 um of
wire. Every SRAM's lead lay between 0.46 and 1.21 ns after the tree::

  [INFO FLW-0170] Routed: 0 slew, 1 capacitance violations; setup 0.133 ns, hold -0.006 ns
  [INFO FLW-0170] Repaired: 0 slew, 0 capacitance violations; setup 0.134 ns, hold 0.039 ns

Sign-off's timing of R28 read -0.100 ns at the slow corner on four tracker
endpoints (TNS -0.223 ns), with its maximum RC: 0.23 ns below the flow's
nominal view. The repair after routing had sized for a margin of 0, so R29
repeats R28 from detailed routing with a margin of 0.25 ns::

  [INFO FLW-0170] Repaired: 0 slew, 0 capacitance violations; setup 0.190 ns, hold 0.039 ns

The whole sign-off of R29 ends SIGNOFF FAIL with 28 checks passed:

- slack: setup -0.037 ns in mode ``func`` at slow, from ``tracker.right_half``
  to ``tracker.sum_x[28]`` (``runs/r29_setup_slow.txt``), two endpoints,
  TNS -0.049 ns. ``right_half`` drives 163 fF and reaches its first buffer
  0.72 ns after the clock, and its select then runs through the 29-bit add
  or subtract;
- faults: ``center_write_at_word0`` is not caught. The locked testbench's
  run ``test=center`` meets a CENTER write on the cycle of word 0 only at
  the 120 MHz period. The 120 MHz RTL with this fault also passes the run
  when the bench runs at 7.407 ns, so the miss lies in the bench's timing
  and not in the grade's RTL. It stands in ``signoff/pending``.

Mutants pass in the grade's draw (26 of 30, 18 of 20 in control logic),
and so do drc, lvs, antennas, IR drop (0.16%), gate-level simulation
(24 of 24) and the goals. A trial with a copy of ``member_sum`` for each
mask (R28b) was stopped after its tree, where lane 7's lead came out at
0.22 ns and its read capture at -0.045 ns, since R28's mask paths met
sign-off.

The tracker change (R30)
------------------------

The grade now signs the tracker's x and y addends a stage earlier, from
``bin_sum`` and the segment (commit 74f9b73), so that the half-plane
selects no longer fan out into the 29-bit sums. R30 is the grade's flow
from synthesis with that RTL, at 8 threads. It is the grade's layout, and
``make grade`` rebuilds it as flow variant ``g135``.

========================= ========= ========= =========
Stage (flow's view, slow) R28       R29       R30
========================= ========= ========= =========
placement, ideal clocks   -0.40 ns  as R28    -0.43 ns
after the tree            +0.140 ns as R28    +0.195 ns
global route              -0.119 ns as R28    -0.087 ns
routed, before repair     +0.133 ns +0.133 ns +0.346 ns
repaired                  +0.134 ns +0.190 ns +0.344 ns
sign-off setup, ``func``  -0.100 ns -0.037 ns +0.158 ns
sign-off hold, fast       +0.034 ns +0.033 ns +0.055 ns
========================= ========= ========= =========

The global route of R30 had no overflow and 3,490,675 um of wire, and its
worst paths were the mask sum adder's (-0.087 ns), which routing and the
repair then cleared. Placed timing missed the 5% gate (-0.37 ns) only in
the read captures, which the tree's lead carries (finding G5).

The whole sign-off of R30 ends SIGNOFF OPEN with 29 checks passed. The
only open item is the fault ``center_write_at_word0``, which the locked
testbench cannot reach at 7.407 ns (above). Its worst setup path now runs
through the tracker's multiply (``tracker.gain`` to ``tracker.product``,
``runs/r30_setup_slow.txt``).

================================= =============== ===============
Figure                            R22 (120 MHz)   R30 (135 MHz)
================================= =============== ===============
setup, ``func`` / ``shift``, slow +0.240 / +1.599 +0.158 / +0.486
hold, ``func`` / ``shift``, fast  +0.048 / +0.064 +0.055 / +0.055
hold, ``func`` / ``shift``, slow  +0.058 / +0.179 +0.200 / +0.200
hold uncertainty                  40 ps           60 ps
synthesized cells                 45,320          47,153
logic cells                       35,480          34,974
flops                             7,378           7,600
standard-cell area (um2)          918,865         983,610
utilization at floorplan          51.93%          53.04%
wire length (um)                  2,480,180       2,590,799
power on the workload (mW)        104.37          120.83
static IR drop                    0.14%           0.15%
insertion delay, latest leaf      2.449 ns        2.400 ns
SRAM clock lead                   0.35 to 0.51 ns 0.76 to 1.06 ns
worst clock pin slew, slow        0.225 ns        0.148 ns
SRAM input hold, fast / slow      +0.060 / +0.050 +0.098 / +0.204
mutants, main / control           25 / 19 of 20   26 / 18 of 20
================================= =============== ===============

The power rises by 16%, of which 12.5% is the clock. The wire grows by
4.5% and the cell area by 7%, mostly in the speed script's logic. IR drop is
an estimate, as for R22, since the chip's feed points are assumed. The
register distances to each bank's pin edge, from ``make lane-distance``
on the final databases, stay close to R22's, since both place freely:

======= ============= ============= ============= =============
Lane    R22 mean (um) R30 mean (um) R22 p90 (um)  R30 p90 (um)
======= ============= ============= ============= =============
0       650           668           1,492         1,478
1       216           167           543           426
2       93            108           168           179
3       194           179           400           445
4       184           195           400           414
5       117           131           212           217
6       340           284           847           761
7       662           659           1,434         1,392
combine 837           838           1,389         1,398
======= ============= ============= ============= =============

Every own check script passes on R30 with the grade's constraints:
four-state, floorplan targets (die kept at 5,385.12 x 790.02 um, 53.04% at
the floorplan against at most 54%), clock-pin slew at both corners in both
modes, insertion delay and lead window, SRAM hold, TopMetal2, scan shift
through all 13 chains (7,600 flops) and the strict antenna deck
(no gate shape marked). The worst hold paths are in ``runs/r30_hold_fast.txt`` and
``runs/r30_hold_slow.txt``, the layout in ``runs/layout_grade_135.png`` and
each lane's registers in ``runs/layout_grade_135_lanes.png``.

``make grade`` in a clean clone of commit 5859a25 (R33) rebuilt R30 in 51
minutes at 8 threads: the DEF and the final netlist are byte for byte
R30's, and the GDS differs only in its header's date.

``make handoff-135`` wrote the grade's views from R30 with a clean tree
(manifest commit 5859a25), the same 17 files as the others. Their timing
reports, at the nominal RC of the SPEF, read +0.344 ns of setup at slow and
+0.056 ns of hold at fast in mode ``func``.

The 120 MHz revisions unchanged (R31)
-------------------------------------

The grade changed files that the 120 MHz flow also reads: the constraints
now take their figures from variables, the RTL has the grade's code under
``ifdef``, and the tree, floorplan and repair scripts have grade settings.
R31 rebuilt the base from synthesis at 8 threads in a scratch variant with
these files, and the ECO on it at 4 threads. The base's DEF and final
netlist are byte for byte those of R22, and the ECO's those of R23. The
synthesized netlist differs from R22's only in the source-line attributes
that Yosys writes. The mutants of the 120 MHz configuration draw the same
30, with the same five survivors (CI dry run of commit 97f533d).
