Release 1.0
===========

Release 1.0 is commit 6117da6. Its layouts are the base layout R22 and the
ECO revision R23, which the flow of that commit builds (the flow files are
those of commit eedebad but for one comment).

Release verdicts
----------------

We ran ``signoff run signoff/vdi.toml --release`` and ``signoff run
signoff/vdi_eco.toml --release`` once each on the release commit, with
their own output folders, on the databases of R22 and R23 (R25 and R25e)::

  SIGNOFF FAIL vdi (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
  SIGNOFF FAIL vdi_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

A release run fails on any open item, and mutants stay open (25 of 30
caught against 26, survivors 7, 8, 12, 19 and 23, as in R22 and R23). Every
other check passes in both, drc with the kit's main rules (a release of a
block over 10,000 cells leaves out its extra rules) and the outline goals
among them. The design is therefore not signed off.

Clean rebuild (R24)
-------------------

``make signoff`` ran on a fresh clone of commit 6117da6 with an empty build
folder and an empty HOME. It rebuilt the base layout at 8 threads and the
ECO revision at 4, ran both whole sign-offs side by side and every own check
script meanwhile, and exited 0 after 6,863 s (114 minutes, with the release
runs and a CI run on the machine at the same time)::

  SIGNOFF OPEN vdi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF OPEN vdi_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

Lock is not applicable outside the project's own folder, and passes in
R22, R23, R25 and R25e. The base's final DEF and netlist are byte for byte
those of R22, and the ECO's those of R23, so the flow repeats exactly at
its pinned thread counts. The 23 own check scripts printed CHECK PASS and
none CHECK FAIL: four-state simulation, floorplan targets, clock slew at both
corners in both modes on each layout, insertion delay with the SRAM clock
lead window, SRAM hold at both corners, no TopMetal2, scan shift and the
strict antenna deck on each layout (200.5 worst on both), and the ECO's
touched cells and front end. The mutants kept the same five survivors.

Hand-off views
--------------

``make handoff`` and ``make handoff-eco`` ran on the release commit in a
clean working tree. Each folder holds the same set of files, listed with
their sizes and SHA-256 sums in its ``MANIFEST.txt`` (commit 6117da6):

- ``vdi.gds``, ``vdi.odb``, ``vdi.lef``, ``vdi.v``, ``vdi_power.v``;
- ``vdi.sdc``, ``vdi_scan.sdc``, ``vdi.spef`` (nominal RC, the platform's
  only rule set);
- ``vdi_slow.lib``, ``vdi_typ.lib``, ``vdi_fast.lib``;
- ``timing_func_slow.rpt``, ``timing_func_fast.rpt``,
  ``timing_shift_slow.rpt``, ``timing_shift_fast.rpt``;
- ``vdi.pins``, ``vdi_pins.txt``, ``MANIFEST.txt``.

The timing reports of the hand-off read the flow's nominal extraction with
the 5% derates, so they sit between the flow's view and sign-off's
corners. In mode func at clk_core they give:

========================= ============ ============
Figure                    Base (R22)   ECO (R23)
========================= ============ ============
setup WNS, slow           +0.452 ns    +0.449 ns
hold WNS, slow            +0.050 ns    +0.033 ns
hold WNS, fast            +0.060 ns    +0.032 ns
slew or capacitance over  none         none
========================= ============ ============

Sign-off's figures at its maximum and minimum RC are the ones in the
README.

The kit's extra DRC rules on R22 (R22x)
---------------------------------------

The release leaves out the kit's extra DRC rules. We ran them once on R22
in the background from the start of the work (``--only drc`` with a
configuration outside the project that sets ``decks.extra_rules = true``).
The main rules and the extra decks 0, 1, 2, 3 and 5 found no marker. Deck 0
took 10,028 s::

  Number of DRC errors for maximum rule set: 0

The latch-up deck 4, which took 19,006 s on R13, had run for 3 hours
without finishing when this record was written, and the run was ended when
the release landed. The latch-up rules have therefore not been run to the end on
either final layout.

CI
--

``.ci/run`` on a clean clone of the release commit, with an empty HOME,
ran ``make ci`` (lock, design, bench, coverage and mutants of the sign-off
tool, the model's self-checks and cases, the unit benches, the four-state
simulation, the flow through placement with its checks, and ``signoff run
--early``) and passed in 715 s.
