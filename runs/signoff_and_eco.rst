Whole sign-off, clean rebuild and ECO
=====================================

Whole sign-off of R13 (R13c)
----------------------------

We ran ``signoff run signoff/vdi.toml`` once more on the R13 layout with
signoff 1.6d. The checks that follow drc (goals, faults, levels and record)
had not reported when this record was written. Every other check but
mutants passed with the figures of R13b. Mutants stay at 25 of 30 in the
main draw::

  OPEN  mutants      1 of 2 items passed, 413 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The tool's own proofs show why the five survivors stay. Its equivalence
proof of mutant 19 (a low bit of lane 5's tangent product) stops at its 20 s
CPU limit without an answer, although ``tests/checks/product_bit.py`` finds no
operand pair whose segment that bit changes. Its set-aside proofs for the
two clock gate test enables (mutants 8 and 12) stop at their 15 s limit, and
for mutants 7 and 23 they find SRAM pins changed. The pending row gives each
case.

The kit's main DRC deck (front end, back end, wells) and five of its six
extra decks found nothing on the R13 GDS. The extra decks run flat on one
thread each. Deck 0 (181 rules: wells, active, poly, implants, contacts,
seal ring, pads, MIM) took 16,717 s::

  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 16716.71 seconds

Deck 4 (the latch-up rules LU.c and LU.c1) had run for five hours without
finishing when this record was written, so R13c has no verdict yet. The
tool allows each deck nine hours at this patience.

Clean rebuild (R14)
-------------------

``make signoff`` ran on a fresh clone of commit 28e95ec with its own build
folder. Synthesis to GDS took 76 minutes at 8 threads, and the final DEF is
byte for byte the DEF of R13, so the flow repeats exactly at a fixed thread
count. The repair after routing printed the same lines as in R13::

  [INFO FLW-0171] 886 nets are routed again.
  [INFO FLW-0170] Repaired: 0 slew, 0 capacitance violations; setup 0.386 ns, hold 0.034 ns

Every sign-off check up to and including LVS passed as in R13c. We stopped
its drc after 16 minutes, because the layout is the one that R13c was
checking, and the machine was needed for the ECO. The own check scripts then
ran and passed: four-state simulation, floorplan targets, clock-pin slew at
both corners in both modes, insertion delay, SRAM hold, no TopMetal2, and
the scan shift through all thirteen chains (7,378 flops). The whole
``make signoff`` took 108 minutes with its drc cut short.

Antenna diodes at the SRAM inputs (R15, trial)
----------------------------------------------

``tests/checks/strict_antenna.sh`` runs the kit's antenna deck without the
credit that it gives a gate for diffusion that only a higher metal joins. On
R13 it marks four gates, all inside SRAMs behind address and data pins::

     225.9  polygon: (2665.82,612.46;2665.82,613.02;2665.95,613.02;2665.95,612.46)
     207.1  polygon: (2108.21,178.6;2108.21,179.585;2108.34,179.585;2108.34,178.6)
     201.9  polygon: (2230.22,479.05;2230.22,479.47;2230.35,479.47;2230.35,479.05)
     201.4  polygon: (3834.58,526.01;3834.58,526.75;3834.71,526.75;3834.71,526.01)
  8 gate shapes marked, 2 over 220
  CHECK FAIL strict_antenna: 2 gate shapes over a ratio of 220

The worst is behind ``B_ADDR[2]`` of the result SRAM. The router's own
check reads a cumulative ratio of 143 on that net, because the SRAM's
abstract gives the pin 3.9 um2 of internal Metal2, while the deck counts
about 18 um2 of Metal2 on the gate's side of the net. Metal3 adds 135 on top.

As a trial, a copy of the flow placed an ``sg13g2_antennanp`` beside each
SRAM input pin whose driver was more than 40 um away (286 pins) before
global routing, and ran from the clock tree database of R13 to GDS at 6
threads. The strict deck then marks two gates at 200.5 and 200.1, none over
220, and the flow's view after the repair read +0.452 ns setup and +0.050 ns
hold. The change did not go into the base flow, since a new base
layout would void the whole sign-off of R13. The ECO revision takes it
instead (R18).

ECO, first run (R16)
--------------------

``make eco`` reads the final base database and the base flow's extraction
with the production stepping's constraints. In the flow's view the base
layout has no slew over 0.75 ns and hold of +0.014 ns with 60 ps of
uncertainty, but sign-off's slow corner at maximum RC reads 28 pins over
0.75 ns, up to 0.82 ns. With a 20% slew margin the repair found 43
violations, resized 26 cells and added 18 buffers and 3 hold buffers. 385
nets were routed again, the clock trunk included.

Sign-off then failed electrical on one net::

  fail slew/func/slow_1p08V_125C: 9 pins over; worst g_lane[1].geometry.s2_x_square[6]$_DFF_P_/SCD 0.7676 ns (at most 0.75), ANTENNA_71/A 0.7675 ns (at most 0.75)

The net is driven by ``fanout15160``, a 1x buffer that the ECO's own repair
added, over 595 um and 85 fF of wire. The nets that repair creates have no
parasitics in the ECO session (``EST-0027 no estimated parasitics. Using
wire load models``), so the buffers are sized for no wire. The script now
gives each new buffer a size by the span of its net (4x over 100 um, 8x
over 300 um), which upsized 14 of the 18.

ECO, second run (R17)
---------------------

The second run (commit 697f786) touches 48 cells: 22 added (18 repair
buffers, 14 of them upsized by span, 3 hold buffers and one antenna diode)
and 26 resized. Sign-off's frozen check counts 21 added, 26 resized and 12
moved cells, 0.113% of the 52,136 placed cells, against the goal of 4%. Hold
buffers are 2.60% of the cell area, against 2.59% in the base. Its sign-off run passes every check of the revision up to frozen,
with the production stepping's constraints:

================================ ============== ==============
Figure                           Base (R13)     ECO (R17)
================================ ============== ==============
setup, func, slow                +0.345 ns      +0.345 ns
setup, shift, slow               +1.520 ns      +1.641 ns
hold, func, fast                 +0.038 ns      +0.016 ns
hold, shift, fast                +0.038 ns      +0.026 ns
hold uncertainty                 40 ps          60 ps
worst slew against 0.75 ns       0.82 ns        0.715 ns
touched cells (own check)        n/a            48 (0.09%)
hold buffer area                 2.59%          2.60%
static IR drop, each rail        0.14%          0.14%
power on the workload            104.35 mW      104.36 mW
================================ ============== ==============

The worst base slew against 0.75 ns was read with sign-off's slow
parasitics and the ECO constraints before the ECO. The worst hold path of
the revision ends at the result SRAM's write data, whose hold time at the
fast corner is 0.345 ns (``runs/r17_eco_hold_fast.txt``). Own checks on the
revision: clock-pin slew 0.230 ns worst, insertion delay 2.452 ns at the
latest leaf, SRAM hold +0.026 ns at fast and +0.002 ns at slow, the scan
shift through all thirteen chains, and the touched cells and hold buffers in
``tests/checks/eco_figures.tcl``, which was seen to fail with a hold buffer
limit of 2%. The strict antenna check marks the same eight gate shapes as on the
base, with the same ratios.

The whole sign-off run of R17 did not end. A dry run of ``make signoff``
started two more sign-off runs, because make runs a recipe line that names
``$(MAKE)`` even under ``-n``, and the kernel ended the R17 run for lack of
memory after its LVS had passed::

  Out of memory: Killed process 5570 (python3) total-vm:13792856kB, anon-rss:8348876kB

Before that, its main DRC deck and its extra decks 1, 2, 3 and 5 had written
reports without a marker; the extra decks 0 and 4 were still running. The
recipe now calls make under another name, so that a dry run starts nothing.
A run of every check but drc and lvs with ``--record`` (R17b) then gave::

  SIGNOFF PARTIAL vdi_eco (not signed off): 27 passed; open: mutants; not applicable: faults, record; not run: drc, lvs, rebuilt, levels

and wrote the revision's figures into ``runs/signoff.csv``.

ECO with diodes at the SRAM inputs (R18)
----------------------------------------

The ECO script (commit dd23bf7) now places an ``sg13g2_antennanp`` beside
each SRAM input pin whose driver is more than 40 um away, as in the trial
R15, before its repair. Run at 4 threads on the R13 database, which is now
the ECO's pinned thread count::

  [INFO FLW-0184] 281 SRAM input pins get a diode beside the pin.
  [INFO FLW-0180] Repaired on base wires: 0 slew, 0 capacitance violations; setup 0.386 ns, hold 0.030 ns
  [INFO FLW-0185] The farthest diode stands 36.7 um from its pin.
  [INFO FLW-0181] 655 nets are routed again.
  [INFO FLW-0182] ECO: 302 added, 0 removed, 26 resized, 0 moved of 52425 cells.

Detailed routing ended with no violation and the router's antenna check
found none. The strict antenna check then passes on the ECO layout::

     201.9  polygon: (2230.22,479.05;2230.22,479.47;2230.35,479.47;2230.35,479.05)
     ...
  4 gate shapes marked, 0 over 220
  CHECK PASS strict_antenna

The two gates inside SRAMs (225.9 behind the result SRAM's ``B_ADDR[2]``,
207.1 behind lane 3's ``A_ADDR[5]``) are no longer marked. The two left, at
201.9 and 201.4, are the input of a hold buffer on ``bin_sum[0]`` and the
scan input of a lane 5 address register, both standard cells. On the base
layout the same check still fails with two shapes at 225.9.

The check itself failed on its first run from ``make signoff``: KLayout
takes a relative report path from the folder of the input GDS, so the
relative work folder that make passes gave no report (``CHECK FAIL
strict_antenna: no report from klayout``). The script now makes both paths
absolute.

A picture of the diodes along 200 um of the result SRAM's pin edge was
committed with this run. It has been replaced by the base layout's picture
``runs/layout_diodes.png`` (R22), since the base flow now places the
diodes.

A clean clone of commit dd23bf7 with the R13 base build ran ``make eco``
and wrote a DEF and netlist byte for byte those of R18.

================================ ============== ============== ==============
Figure                           Base (R13)     ECO (R17)      ECO (R18)
================================ ============== ============== ==============
setup, func, slow                +0.345 ns      +0.345 ns      +0.339 ns
setup, shift, slow               +1.520 ns      +1.641 ns      +1.641 ns
hold, func, fast                 +0.038 ns      +0.016 ns      +0.017 ns
hold, shift, fast                +0.038 ns      +0.026 ns      +0.026 ns
hold, func, slow                 +0.107 ns      +0.027 ns      +0.028 ns
touched cells (own check)        n/a            48 (0.09%)     328 (0.63%)
hold buffer area                 2.59%          2.60%          2.59%
strict antenna, worst gate       225.9          225.9          201.9
static IR drop, each rail        0.14%          0.14%          0.14%
power on the workload            104.35 mW      104.36 mW      104.37 mW
================================ ============== ============== ==============

R18's figures come from its whole sign-off run; every check but drc and
mutants passed in it (LVS after 908 s). The worst hold path is the one of
R17 (``runs/r18_eco_hold_fast.txt``). Own checks on R18: clock-pin slew
0.230 ns worst, insertion delay 2.454 ns at the latest leaf, SRAM hold
+0.026 ns at fast and +0.002 ns at slow, the scan shift through all
thirteen chains, touched cells 0.63% and hold buffers 2.59% in
``tests/checks/eco_figures.tcl``.

Whole sign-off runs of R13 and R18 (R13d, R18)
----------------------------------------------

``make signoff`` started the whole sign-off of the base (R13d) and of the
R17 ECO side by side. The R17 run was stopped after a few minutes, once the
ECO with diodes (R18) was built, and the whole sign-off of R18 ran in its
place. Both runs reported every check up to LVS as in R13c and R18b: all
pass but mutants, which are the same 25 of 30 with the same five survivors
(the 'tool:' row; signoff 1.6d did not change). The own checks of the
``make signoff`` run passed on both layouts, except the strict antenna check,
whose first run failed on both for want of a report (see R18) and which
then failed on the base at 225.9 and passed on R18.

The kit's decks, each flat on one thread:

=========================== =================== ============================
Deck                        R13 (R13d)          R18
=========================== =================== ============================
main: front end, back end   no marker           no marker
main: wells                 no marker           no marker
extra 0 (181 rules)         no marker, 11,662 s no marker, 11,569 s
extra 1, 2, 3, 5            no marker           no marker
extra 4 (latch-up)          no marker, 19,006 s not ended, after 5 h 50 min
=========================== =================== ============================

The base run then ended::

  PASS  drc          3 of 3 items passed, 19525 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       8 of 8 items passed, 218 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN vdi (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

with the tool's note that the kit's density rules were not checked (the
configuration does not ask for them). This is the first whole sign-off run
of the base with a verdict.

The R18 latch-up deck had not ended when the session's runs had to stop,
5 hours 50 minutes after it started; the R18 run therefore has no verdict, and its
goals, faults and record have not reported. A stack trace of that KLayout
process after four and a half hours showed it in one flat compound operation
(``db::local_processor::run_flat``, ``add_intruder_shape``), with its memory
unchanged at 2.1 GB since it started; the base's deck behaved the same and
ended after 5.3 hours. The tool runs this deck flat on one thread and allows
it nine hours at this design's patience. The pending row ``vdi_eco:drc``
gave this with a reason that starts with 'tool:', until the main rules alone
were run (R18c, below).

A run of the kit's maximal deck in its deep mode on 8 threads, outside the
tool, was tried on the R18 GDS as a stand-in for the latch-up rules; it had
not reached its first rule after 40 minutes and was stopped once the base's
deck had ended, so it gives no figure.

Main DRC rules as at a release (R18c, R19, R20)
-----------------------------------------------

The latch-up deck of the kit's extra rules runs flat on one thread. It took
5.3 hours on the base (R13d) and had not ended after 5 hours 50 minutes on
R18, so the ECO's whole sign-off had no verdict, and ``make signoff``, which
rebuilds both layouts first, could not end within a session. The tool's
release leaves the extra rules out for a block of over 10,000 cells, and
``decks.extra_rules = false`` does the same in an ordinary run. Both
configurations now set it (commit d8df36d). The base passed every extra rule
in R13d, and the ECO passed five of the six extra decks in R18.

The ECO's latch-up rules are not run in their place. What
``tests/checks/eco_front_end.py`` shows instead is where the ECO's front end
differs from the base's. It compares every layer below Metal1 of the two
GDS files, flat, and fails on a difference outside the cell instances that
the ECO placed, resized or removed, or on such a cell that is not one of
the kit's standard cells. On R18::

  front-end layers: 1/0 5/0 6/0 14/0 16/0 25/0 31/0 63/0 99/31 189/4
  538973 cell instances in the ECO layout, 974 left and 752 new placements, all of the kit's standard cells
  front-end difference inside changed instances: 2779.4 um2
  CHECK PASS eco_front_end

Filler cells account for most of the changed placements. On a copy of the
R18 GDS with one 0.3 x 0.3 um Activ box added inside ``sg13g2_inv_1`` it
fails::

  layer 1/0: 4038 differences outside changed instances, first near (352.32, 116.88) um
  CHECK FAIL eco_front_end: 4038 front-end differences outside the changed instances

The base and the ECO layout were rebuilt in this checkout at the start
(base at 8 threads in 43 minutes, ECO at 4 threads in 14 minutes). The
ECO placed the same 281 diodes (FLW-0184), and ``make eco-checks`` gave
R18's figures (328 cells touched, 0.63%; hold buffers 2.59%). The whole
sign-off of the ECO with the main rules (R18c) then took 12.5 minutes::

  PASS  drc          3 of 3 items passed, 732 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN vdi_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

with setup slack +0.339 ns, hold slack +0.017 ns and the touched-cell goal
at 0.113%, as in R18b. The 'tool:' mutants row was tried again on the RTL
(R19) and in R18c: 25 of 30, the same five survivors.

``make signoff`` on a clean clone of d8df36d (R20, R20e) then ran from
synthesis to both verdicts in 98 minutes: base GDS after 42 minutes, ECO
GDS after 13 more, both sign-offs side by side in 16 minutes, and the own
check scripts alongside until the end. The base netlist is byte for byte
the one built in this checkout, its SPEF differs only in its date line, and
KLayout's layout comparison finds the two GDS files identical. Both runs
ended::

  SIGNOFF OPEN vdi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF OPEN vdi_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

Lock is not applicable in a clone outside the project's own folder, where
the specification's limits cannot be compared; it passed in R18c. Every own
check script passed on both layouts except the strict antenna check on the
base (8 gate shapes marked, 2 over 220, the same gate as in R13d), so
``make signoff`` exited with an error, as it must while that row is open.

=============================== ================== ==================
Figure                          R20 (base)         R20e (ECO)
=============================== ================== ==================
setup slack at slow             +0.345 ns          +0.339 ns
hold slack                      +0.038 ns          +0.017 ns
power on the workload           104.35 mW          104.37 mW
cell area                       0.9175 mm2         0.9195 mm2
drc (main rules)                no marker          no marker
planted faults                  8 of 8             none listed
=============================== ================== ==================

