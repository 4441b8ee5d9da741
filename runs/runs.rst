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
===== ======================== ======== ============ ========== ========== ========== ======== ===== ============ ===========================

Hold in R03 is the worst at slow with ideal clocks, all at SRAM write
inputs, which the clock tree's useful skew is planned to cover. Overflow and
DRC are not measured before routing.
