Extra DRC rules on the released layouts
=======================================

The sign-off configurations leave the kit's extra DRC rules out, as the
sign-off tool does at a release of a block over 10,000 cells. We ran them
on both released layouts with a copy of the configuration that sets
``decks.extra_rules = true``, kept outside the project, with
``signoff run --only drc -j 4`` on the final databases of R22 (run R22L)
and R23 (run R23L). The tool runs the main rules in tiles and each extra
deck on one thread. Both runs started together at the beginning of the
session of release 1.1, beside the work on the 135 MHz grade.

======================= ============ ============ ============ ============
Deck                    R22L markers R22L time    R23L markers R23L time
======================= ============ ============ ============ ============
main rules              0            about 35 min 0            about 35 min
extra deck 0            0            9,888 s      0            9,920 s
extra deck 1            0            705 s        0            801 s
extra deck 2            0            819 s        0            814 s
extra deck 3            0            680 s        0            670 s
extra deck 4 (latch-up) 0            17,074 s     0            16,561 s
extra deck 5            0            349 s        0            349 s
======================= ============ ============ ============ ============

The kit's deck reports its own count at the end of each log, for example
on R23, where deck 0 had not ended before::

  Number of DRC errors for maximum rule set: 0
  2026-12-27 04:32:47 +0000: ... KLayout DRC run for maximum ruleSet completed in 9920.09 seconds

The latch-up deck (extra deck 4) ran to its end on both layouts for the
first time, in 4.7 and 4.6 hours on one thread::

  R22L: Rule LU.c: 0 error(s)
        Rule LU.c1: 0 error(s)
        Number of DRC errors for maximum rule set: 0
        ... KLayout DRC run for maximum ruleSet completed in 17074.43 seconds
  R23L: Rule LU.c: 0 error(s)
        Rule LU.c1: 0 error(s)
        Number of DRC errors for maximum rule set: 0
        ... KLayout DRC run for maximum ruleSet completed in 16561.24 seconds

The sign-off tool's verdict on its drc check, with every extra rule in::

  R22L: PASS  drc          3 of 3 items passed, 17254 s
  R23L: PASS  drc          3 of 3 items passed, 16737 s

So both released layouts are clean under all of the kit's DRC rules, with
the density rules aside (no metal fill in the block). No marker needed a
fix, and no new base or ECO run followed.

