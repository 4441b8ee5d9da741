New base layout and its ECO
===========================

The base layout R13 carried one antenna exceedance inside the result SRAM,
which only the ECO revision cleared, so ``make signoff`` ended with an
error. We rebuilt the base with diodes at the SRAM inputs (R22), tried
placement fences along the banks (R21), re-derived the SRAM clock lead, and
ran the ECO again on the new base (R23).

SRAM input diodes in the base flow (R22)
----------------------------------------

The strict antenna check read 225.9 against 220 at the gate behind the
result SRAM's ``B_ADDR[2]`` on R13. The SRAM abstract gives the pin 3.9 um2
of internal Metal2, where the deck counts about 18 um2, so the router's
check saw a ratio of 143 and placed no diode. The base flow now puts an
``sg13g2_antennanp`` beside every SRAM input pin whose driver is more than
40 um away before global routing (``flow/sram_diodes.tcl``), and the flow's
own antenna repair follows. Run at 8 threads from the clock tree database of
R13, which the flow rebuilds unchanged::

  [INFO FLW-0184] 286 SRAM input pins get a diode beside the pin.
  [INFO FLW-0185] The farthest diode stands 36.7 um from its pin.
  [INFO FLW-0170] Routed: 0 slew, 0 capacitance violations; setup 0.371 ns, hold -0.016 ns
  [INFO FLW-0171] 851 nets are routed again.
  [INFO FLW-0170] Repaired: 0 slew, 0 capacitance violations; setup 0.452 ns, hold 0.050 ns

The strict check then passes on the base::

     200.5  polygon: (3834.58,526.01;3834.58,526.75;3834.71,526.75;3834.71,526.01)
     ...
  4 gate shapes marked, 0 over 220
  CHECK PASS strict_antenna

The whole sign-off run of R22 ends SIGNOFF OPEN with 29 checks passed and
mutants the only miss. Its worst setup path is now the mask sum adder
(``masks.member_sum[1]`` to ``masks.g_sum[1].low[27]``, ``runs/r22_setup_slow.txt``).
The flow's own timing, with the same derates on the flow's nominal
extraction, reads +0.558 ns on that path. Sign-off times the slow corner at
1.12 times the extracted capacitance, and this path is mostly wire: its data
path grows from 7.10 to 7.41 ns and its launch clock by 0.10 ns, so sign-off
reads +0.240 ns. R13's routing put this path at more than +0.345 ns. The worst hold
paths end at the result SRAM's ``B_DIN`` pins at both corners
(``runs/r22_hold_fast.txt``, ``runs/r22_hold_slow.txt``).

Placement fences (R21, trial)
-----------------------------

Global placement alone leaves the end lanes' logic far from their banks.
On the placed database of R13 and R22, a tenth of the registers of lanes 0
and 7 stand more than 1.4 mm from their bank's pin edge, and the combine
unit's registers 0.84 mm from the result SRAM on average (median 1.10 mm),
while lanes 2 and 5 keep theirs within about 100 um.

``flow/place_regions.tcl`` groups every register by its hierarchical name
and every gate by the unit that all of its loads belong to. It puts each
group in a fence for global placement only: each lane along its bank's pin
edge (up to the middle of the channel), the combine unit by the result
SRAM, the output stream and register file in the south gap under the
result SRAM, and the command path in the south-west gap. The fences are
released after global placement, so that repair and clock buffers are
placed freely. With ``PLACE_FENCES=1`` at 8 threads from the floorplan
database of R13::

  [INFO FLW-0190] Fence lane0     3663 cells at (10, 395) to (696, 549), 60% full
  [INFO FLW-0190] Fence result    2529 cells at (2349, 411) to (3034, 549), 50% full
  [INFO FLW-0190] Fence output    3838 cells at (2459, 11) to (2923, 354), 50% full

Every unit's registers then lie 86 to 95 um from its pins on average, and
the SRAM clock buffers reach their targets more closely (estimated leads
0.47 to 0.58 ns at the tree, against 0.20 to 0.55 ns in R13). But the
worst path at placement runs from ``lane_center_x[8]`` to
``g_lane[7].geometry.s1_abs_x[4]``: the frame's center and ring width fan
out from one register to lanes at both ends of the strip.

================================= =============== ============ ================
Figure (flow's view, slow corner) R13             R22          R21 (fences)
================================= =============== ============ ================
setup WNS / TNS after placement   -0.099 / -0.271 same as R13  -0.910 / -13.411
setup WNS after the clock tree    +0.156          same as R13  -0.011
setup WNS at global route         +0.097          +0.098       +0.015
hold at global route (fast)       +0.060          +0.060       +0.060
global route overflow             0               0            0
global route wire length          3,297,780 um    3,300,638 um 4,008,736 um
SRAM diodes placed                none            286          183
================================= =============== ============ ================

Setup at global route is 83 ps worse and the wire 21% longer, so we kept
the free placement, and the fences stay in the flow switched off
(``PLACE_FENCES ?= 0``). The run was stopped in detailed routing, so it has
no sign-off figures and no power on the workload. ``runs/layout_lanes.png``
shows each lane's registers and bank of R22 in one colour, and the combine
unit's with the result SRAM.

SRAM clock lead
---------------

The plan took the SRAM clock pins about 0.5 ns ahead of the registers that
capture their read data, and R13 built 0.35 to 0.50 ns. We re-derived the
allowed lead from the SRAM's Liberty figures and the base layout's paths,
with sign-off's maximum RC estimated by scaling the extraction by 1.11:

- the read capture at slow needs at least 0.17 ns (lane 4's farthest pin
  register, 0.86 ns of wire from ``A_DOUT``);
- the write stage at slow allows up to 1.31 ns (lane 3's adder into
  ``B_DIN[23]``);
- SRAM input hold needs no more than one delay cell on any pin inside that
  window.

The specification now gives the window as 0.2 to 1.3 ns, and
``tests/checks/insertion_delay.tcl`` fails on any SRAM outside it. It
passes on R22 (0.346 to 0.505 ns) and R23 (0.346 to 0.506 ns). It failed on
a copy of the base database with lane 4's clock buffer moved to a late tree
net (lead -0.056 ns), and on the base with the window narrowed to 0.40 ns
(lanes 0, 2, 5 and 7).

ECO on the new base (R23)
-------------------------

The base now holds the diodes, so the ECO script no longer places any. At
4 threads on the R22 database::

  [INFO FLW-0180] Base: 0 slew, 0 capacitance violations; setup 0.452 ns, hold 0.030 ns
  [INFO RSZ-0039] Resized 35 instances.
  [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
  [INFO FLW-0183] 14 new buffers upsized for the span of their nets.
  [INFO RSZ-0033] No hold violations found.
  [INFO FLW-0181] 388 nets are routed again.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO FLW-0182] ECO: 19 added, 0 removed, 35 resized, 0 moved of 52437 cells.

The own ECO check counts 54 touched cells (0.10%) and hold buffers at 2.53%
of the cell area. No hold buffer was needed: the flow's view of the base
already kept 30 ps over the 60 ps uncertainty.

The kit's extra DRC rules on R22 (R22x)
---------------------------------------

Both configurations leave out the kit's extra DRC rules, as a release of a
block over 10,000 cells does. The clean extra-rule run R13d was on the
layout that R22 replaces, so we started them once on R22, in the background
with a configuration outside the project that sets
``decks.extra_rules = true`` (``signoff run --only drc -j 4``). The main
rules and the extra decks 1, 2, 3 and 5 wrote reports without a marker
within 40 minutes. In R13d deck 0 (181 rules) took 3.2 hours and the
latch-up deck 4 took 5.3 hours, running flat on one thread each. Decks 0 and 4 were still running on R22
when the release commit was made, and *Release 1.0* gives their outcome.

Figures
-------

Sign-off runs R22 and R23 are whole runs with ``--record`` in this
checkout::

  SIGNOFF OPEN vdi (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN vdi_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Mutants keep the same five survivors (7, 8, 12, 19 and 23), 25 of 30
caught, so the 'tool:' row stands. Sign-off's own frozen goal counts
0.126% of the cells touched in R23. Every own check script passes on both
layouts. R13 and R18 are the layouts that these replace (sign-off figures
of R20 and R20e).

============================= =============== ================== ================== ==================
Figure                        R13 base        R22 base           R18 ECO            R23 ECO
============================= =============== ================== ================== ==================
setup, func, slow             +0.345 ns       +0.240 ns          +0.339 ns          +0.256 ns
setup, shift, slow            +1.520 ns       +1.599 ns          +1.641 ns          +1.600 ns
hold, func, fast              +0.038 ns       +0.048 ns          +0.017 ns          +0.028 ns
hold, shift, fast             +0.038 ns       +0.064 ns          +0.026 ns          +0.033 ns
hold, func, slow              +0.107 ns       +0.058 ns          +0.028 ns          +0.049 ns
hold, shift, slow             +0.181 ns       +0.179 ns          +0.165 ns          +0.159 ns
strict antenna, worst ratio   225.9           200.5              201.9              200.5
SRAM clock lead               0.35 to 0.50 ns 0.35 to 0.51 ns    0.35 to 0.50 ns    0.35 to 0.51 ns
insertion delay, latest leaf  2.451 ns        2.449 ns           2.454 ns           2.456 ns
SRAM input hold, fast / slow  +0.062 / n/a ns +0.060 / +0.050 ns +0.026 / +0.002 ns +0.040 / +0.033 ns
cells touched by the ECO      n/a             n/a                328 (0.63%)        54 (0.10%)
hold buffers, share of area   2.59%           2.53%              2.59%              2.53%
routed wire length (sign-off) 2,479,630 um    2,480,180 um       n/a                2,481,700 um
power on the workload         104.35 mW       104.37 mW          104.37 mW          104.37 mW
============================= =============== ================== ================== ==================
