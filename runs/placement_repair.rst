Placement repair
================

The first placed run at ``NUM_MASKS`` 8 missed setup by 0.638 ns after
repair. The worst paths were strings of about 35 ``rebuffer`` buffers that
``repair_timing`` had inserted one after another on a side path::

  [WARNING RSZ-0062] Unable to repair all setup violations.

We added a step to the placement hook (``flow/place.tcl``): every rebuffer
cell whose only load is another rebuffer cell is removed, and timing is
repaired once more with unbuffering, sizing, swapping and cloning only. At
``NUM_MASKS`` 4 the step reports::

  [INFO FLW-0151] 153 chained rebuffer cells.
  [INFO RSZ-0026] Removed 165 buffers.

========================= ========== ==========
Run                       WNS (ns)   TNS (ns)
========================= ========== ==========
R02, one repair           -0.638     -63.2
R03, chains removed       -0.084     -0.391
========================= ========== ==========

The worst path in R03 starts at lane 7's tag register, fans out to the 25
bits of the lane's tree input and ends in the first pair adder of the tree,
7.76 ns of 8.08 ns. The placed result meets the target of this stage (within
5% of the period, WNS no worse than -0.42 ns). Hold at the SRAM write inputs
(-0.430 ns at slow, -0.191 ns at fast, ideal clocks) is left to the clock
tree. Timing-driven global placement was left off and not compared.
