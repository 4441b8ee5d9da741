Runs
====

Every run that decided something, with the commit whose files it used.
Timing is at the slow corner (setup) with 5% derates and uncertainty, ideal
clocks before the clock tree. Area is the standard-cell area without the
SRAMs.

===== ======================== ======== ============ ========== ========== ========== ======== ===== ============ ===========================
Run   Stage reached            Commit   NUM_MASKS    WNS (ns)   TNS (ns)   Hold (ns)  Overflow DRC   Area (mm2)   Record
===== ======================== ======== ============ ========== ========== ========== ======== ===== ============ ===========================
R01   synthesis                da0c553  8, 4, 16     n/a        n/a        n/a        n/a      n/a   0.745 (8)    *First synthesis*
R02   placement, first repair  da0c553  8            -0.638     -63.2      n/a        n/a      n/a   n/a          *Placement repair*
R03   placement                c1351f3  4            -0.084     -0.391     -0.430     n/a      n/a   0.80         *Placement repair*
R04   sign-off, first layout   n/a      4            -0.147     n/a        n/a        0        n/a   n/a          *Clock tree and routing*
R05   placement                2390dcb  4            -0.877     -5.60      -0.428     n/a      n/a   0.80         *Clock tree and routing*
R06   clock tree               2390dcb  4            -0.215     -0.495     +0.060     n/a      n/a   n/a          *Clock tree and routing*
R07   global route             2390dcb  4            -0.099     -0.099     +0.060     0        n/a   n/a          *Clock tree and routing*
R08   sign-off, routed         2390dcb  4            +0.101     0          +0.0058    0        0     0.878        *Clock tree and routing*
R09   placement                c0fdb0c  4            -0.070     -0.175     -0.431     n/a      n/a   n/a          *Repair after routing*
R10   global route             c0fdb0c  4            +0.091     0          +0.059     0        n/a   n/a          *Repair after routing*
R11   repair trial on R08      3aa68b1  4            +0.259     0          +0.029     0        0     n/a          *Repair after routing*
R12   sign-off, routed         3aa68b1  4            +0.120     0          +0.053     0        0     n/a          *Repair after routing*
R13   placement                640c3e8  4            -0.099     -0.271     -0.423     n/a      n/a   n/a          *Repair after routing*
R13   clock tree               640c3e8  4            +0.156     0          +0.061     n/a      n/a   n/a          *Repair after routing*
R13   global route             640c3e8  4            +0.097     0          +0.060     0        n/a   n/a          *Repair after routing*
R13   repaired route (flow)    640c3e8  4            +0.386     0          +0.034     0        0     0.918        *Repair after routing*
R13   sign-off, routed         640c3e8  4            +0.345     0          +0.038     0        0     0.918        *Repair after routing*
R13c  sign-off, whole (1.6d)    640c3e8  4            +0.345     0          +0.038     0        n/a   0.918        *Whole sign-off, clean rebuild and ECO*
R14   clean rebuild, sign-off  28e95ec  4            +0.345     0          +0.038     0        n/a   0.918        *Whole sign-off, clean rebuild and ECO*
R15   antenna trial, route     n/a      4            +0.452     0          +0.050     0        0     n/a          *Whole sign-off, clean rebuild and ECO*
R16   ECO, sign-off            cf523dc  4            +0.344     0          +0.016     0        n/a   0.918        *Whole sign-off, clean rebuild and ECO*
R17   ECO, sign-off            697f786  4            +0.345     0          +0.016     0        n/a   0.918        *Whole sign-off, clean rebuild and ECO*
R13d  sign-off, whole (1.6d)    640c3e8  4            +0.345     0          +0.038     0        0     0.918        *Whole sign-off, clean rebuild and ECO*
R18   ECO, sign-off, whole     dd23bf7  4            +0.339     0          +0.017     0        n/a   0.919        *Whole sign-off, clean rebuild and ECO*
R18b  ECO, sign-off, record    dd23bf7  4            +0.339     0          +0.017     0        n/a   0.919        *Whole sign-off, clean rebuild and ECO*
R19   mutants retry (RTL)      213c774  4            n/a        n/a        n/a        n/a      n/a   n/a          *Whole sign-off, clean rebuild and ECO*
R18c  ECO, sign-off, whole     d8df36d  4            +0.339     0          +0.017     0        0     0.919        *Whole sign-off, clean rebuild and ECO*
R20   clean rebuild, sign-off  d8df36d  4            +0.345     0          +0.038     0        0     0.918        *Whole sign-off, clean rebuild and ECO*
R20e  ECO, clean rebuild       d8df36d  4            +0.339     0          +0.017     0        0     0.919        *Whole sign-off, clean rebuild and ECO*
R21   fence trial, placement   eedebad  4            -0.910     -13.411    -0.446     n/a      n/a   n/a          *New base layout and its ECO*
R21   fence trial, clock tree  eedebad  4            -0.011     -0.011     +0.060     n/a      n/a   n/a          *New base layout and its ECO*
R21   fence trial, global rt.  eedebad  4            +0.015     0          +0.060     0        n/a   n/a          *New base layout and its ECO*
R22   global route             eedebad  4            +0.098     0          +0.060     0        n/a   n/a          *New base layout and its ECO*
R22   repaired route (flow)    eedebad  4            +0.452     0          +0.050     0        0     0.919        *New base layout and its ECO*
R22   sign-off, whole          eedebad  4            +0.240     0          +0.048     0        0     0.919        *New base layout and its ECO*
R23   ECO, sign-off, whole     eedebad  4            +0.256     0          +0.028     0        0     0.919        *New base layout and its ECO*
R24   clean rebuild, sign-off  6117da6  4            +0.240     0          +0.048     0        0     0.919        *Release 1.0*
R24e  ECO, clean rebuild       6117da6  4            +0.256     0          +0.028     0        0     0.919        *Release 1.0*
R25   release run, base        6117da6  4            +0.240     0          +0.048     0        0     0.919        *Release 1.0*
R25e  release run, ECO         6117da6  4            +0.256     0          +0.028     0        0     0.919        *Release 1.0*
R26   R22 timed at 7.407 ns    d05b0bd  4            -0.474     -16.88     n/a        n/a      n/a   0.919        *135 MHz grade*
R27   fence trial, placement   n/a      4            -1.05      -87.39     n/a        n/a      n/a   n/a          *135 MHz grade*
R27   free trial, placement    n/a      4            -0.40      -30.63     n/a        n/a      n/a   n/a          *135 MHz grade*
R28   placement                beceb32  4            -0.40      -31.97     n/a        n/a      n/a   n/a          *135 MHz grade*
R28   clock tree               beceb32  4            +0.140     0          +0.060     n/a      n/a   n/a          *135 MHz grade*
R28   global route             beceb32  4            -0.119     -0.172     +0.060     0        n/a   n/a          *135 MHz grade*
R28   sign-off, timing         beceb32  4            -0.100     -0.223     +0.034     0        n/a   n/a          *135 MHz grade*
R29   sign-off, whole          77f0c0a  4            -0.037     -0.049     +0.033     0        0     0.985        *135 MHz grade*
R30   placement                74f9b73  4            -0.43      -30.25     n/a        n/a      n/a   n/a          *135 MHz grade*
R30   clock tree               74f9b73  4            +0.195     0          +0.060     n/a      n/a   n/a          *135 MHz grade*
R30   global route             74f9b73  4            -0.087     -0.163     +0.060     0        n/a   n/a          *135 MHz grade*
R30   repaired route (flow)    74f9b73  4            +0.344     0          +0.048     0        0     0.984        *135 MHz grade*
R30   sign-off, whole          74f9b73  4            +0.158     0          +0.055     0        0     0.984        *135 MHz grade*
R31   rebuild of R22 and R23   77f0c0a  4            +0.452     0          +0.050     0        0     0.919        *135 MHz grade*
R32   release run, grade       5859a25  4            +0.158     0          +0.055     0        0     0.984        *135 MHz grade*
R22L  extra DRC rules on R22   8ab060f  4            n/a        n/a        n/a        n/a      0     0.919        *Extra DRC rules on the released layouts*
R23L  extra DRC rules on R23   8ab060f  4            n/a        n/a        n/a        n/a      0     0.919        *Extra DRC rules on the released layouts*
R33   clean clone, make grade  5859a25  4            +0.344     0          +0.048     0        0     0.984        *135 MHz grade*
===== ======================== ======== ============ ========== ========== ========== ======== ===== ============ ===========================

Hold in R03 and R05 is the worst at slow with ideal clocks, all at SRAM
write inputs, which the clock tree's useful skew is planned to cover. From
R06 on, hold is the worst at the fast corner. R04 is the first routed
layout (the tree's clk_cmd root then drove 32 loads), made with flow files that
were changed before they were committed; the flow was fixed and
rerun from synthesis (R05 to R08) after an SDC change. DRC in R08 is the
router's checker; the kit's deck has not run on that layout. Overflow and
DRC are not measured before routing.

R11 and the R13 row of the repaired route are the flow's own view after
its extraction. R12 and R13 sign-off are whole runs of the sign-off tool
with ``--record``; in R13 two extra DRC decks had not finished when the
figures were taken, and R13b ran every check but drc on the same layout,
with ``--record``. Both sign-off runs give a TNS of 0 in every mode at every
corner. DRC in R09 to R13 is the router's checker.

R13c repeats the whole sign-off of R13 with signoff 1.6d. R14 is
``make signoff`` on a clean clone, whose layout is byte for byte R13's; its
drc was stopped. R15 is a trial of the flow with diodes at the SRAM inputs,
built at 6 threads from a copy of the flow that is not committed, and its
row is the flow's own view after the repair. R16 and R17 are the ECO
revision on the R13 database, timed with 60 ps of hold uncertainty; R16
failed electrical and its sign-off was stopped after that. The DRC column of
R13c and R17 is empty because neither run's kit deck ended: in R13c five of
six extra decks and the main deck found nothing, in R17 four of six and the
main deck. R13d repeats the whole sign-off of R13 (``make signoff`` in a
checkout whose flow inputs are those of R13), and R18 is the ECO revision
with diodes at the SRAM inputs, built at 4 threads, with its whole
sign-off run. R13d ended with SIGNOFF OPEN (mutants alone open) and no
marker in any of the kit's decks, the first whole run of the base with a
verdict; in R18 the main deck and five of six extra decks found nothing,
and the latch-up deck had not ended when the session's runs were stopped. R18b is R18's sign-off of every check but drc with ``--record``.

R19 is the function group of the sign-off tool on the RTL, a retry of the
'tool:' mutants row (the same five survivors). R18c is the whole sign-off
of the R18 layout, rebuilt from the same flow, with the kit's main DRC rules
alone (``decks.extra_rules = false``, committed in d8df36d): SIGNOFF OPEN,
mutants alone open. R20 and R20e are ``make signoff`` on a clean clone of
d8df36d, which rebuilt the base and the ECO layout and ran both whole
sign-offs; both ended with SIGNOFF OPEN, mutants alone open. Their DRC
column is the kit's main rules.

R21 is the trial of placement fences (``PLACE_FENCES=1``) from the R13
floorplan, stopped in detailed routing; its rows are the flow's own view.
R22 is the new base layout: the flow of commit eedebad, with a diode at
every SRAM input whose driver is more than 40 um away, from the clock tree
database of R13, which that flow rebuilds unchanged (its placement and clock
tree rows are those of R13). R23 is the ECO revision on R22. R22 and R23 are
whole sign-off runs with ``--record``; both end SIGNOFF OPEN, mutants alone
open. R22x, a run of the kit's extra DRC rules on R22 alone, is given in
*New base layout and its ECO*.

R25 and R25e are the ``--release`` runs on the release commit 6117da6, on
the databases of R22 and R23: SIGNOFF FAIL, 30 passed, mutants failed,
since a release run fails on an open item. R24 and R24e are ``make
signoff`` on a clean clone of 6117da6, which rebuilt both layouts (their
DEF and netlists are byte for byte those of R22 and R23) and ran both whole
sign-offs and every own check.


R26 to R31 belong to the 135 MHz grade and are timed at 7.407 ns with 60 ps
of hold uncertainty. R26 is an analysis of R22's database with the grade's
constraints, without repair. R27 are trials on the grade's RTL, built from
files that were changed before they were committed (area script, with and
without fences); they were stopped after the tree. R28 to R30 are the
grade's flow, whose rows up to global route are the flow's own view; R29
repeats R28 from detailed routing with a setup margin in the repair, and
R30 is the grade's layout, with ``--record``, and R32 is its ``--release``
run: SIGNOFF FAIL with 30 checks passed and the open fault failed, since a
release run fails on an open item. R31 rebuilt the 120 MHz base
and ECO from these files in scratch variants: DEF and netlists are byte for
byte those of R22 and R23, and its row repeats R22's flow figures.

R22L and R23L ran the sign-off tool's drc check alone, with every extra
rule of the kit, on the databases of R22 and R23. Both pass, the latch-up
deck included, which had never ended on these layouts before.

R33 is ``make grade`` in a clean clone of commit 5859a25, at the default 8
threads, in 51 minutes. Its DEF and final netlist are byte for byte those
of R30, which was built in a scratch variant and then renamed to ``g135``;
the GDS differs only in its header's date. Its row repeats R30's flow
figures.
