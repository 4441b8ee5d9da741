Repair after routing
====================

Tree input register
-------------------

The placed WNS had regressed to -0.877 ns (R05) on paths from lane 7's tag
register through the 25-bit tree input multiplexer to the first pair adder,
which sits up to half a bank pitch away. We registered each lane's tree
input in ``bin_update`` (commit c0fdb0c). The root, the finish step and the
clear after reset each move one cycle later, and the testbench measures the
ready time after a frame at 579 cycles, within the 700-cycle gap.

=================================== ========== ========== ============
Run                                 WNS (ns)   TNS (ns)   Commit
=================================== ========== ========== ============
R05, placement, combinational leg   -0.877     -5.60      2390dcb
R09, placement, registered leg      -0.070     -0.175     c0fdb0c
R10, global route                   +0.091     0          c0fdb0c
=================================== ========== ========== ============

The worst placed path in R09 runs from a ring-width register of the
register file to lane 1's geometry pipeline. Logic cells without buffers
and ties rose from 35,010 to 35,480 (200 flops and their input gates).

Repair on routed parasitics
---------------------------

The electrical misses of R08 came from nets that repair after global
routing had judged with estimated wires. We added a stage after detailed
routing (``flow/extract.tcl`` and ``flow/route_repair.tcl``). Parasitics
are extracted in a session of their own, because extraction rewrites the
routed wires in memory and the router then stops on them::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4139.04, 231) end=(4137.6, 243.18), layer Metal2 on net net6281

The repair session reads that SPEF at both corners, repairs slew and
capacitance with 30% and 20% margins (sign-off's maximum RC is the
extraction's capacitance times 1.12), repairs hold with the 60 ps margin,
legalizes only new and resized cells, and routes again the nets whose pins
changed or moved.

The first trial on the R08 database cleared 25 of 27 slew pins and 3 of 4
capacitance pins in the flow's view, but 100 clock trunk nets then
extracted as two or more separate networks::

  Found 100 partially unannotated drivers.
   clk_core
    wire12756/A

Routed a second time over their own non-default wiring, the trunk nets no
longer formed one network for the extractor, and the clock arrivals read
0.45 ns early. The repair now destroys the trunk's wires too and routes it
from scratch, after which no driver is partially annotated and hold read
+0.029 ns on the same database.

Two causes remained in the first full pass with the new stage (R12, flow at
3aa68b1):

- The output buffers of the scan chains were placed beside each chain's
  last flop, up to 4 mm from their pins on the west edge, and repair never
  buffers a port's own net. Placement now moves each of them next to its
  pin, so the long wire lies inside the block and is repaired
  (``scan_out[10]`` fell from 1.50 ns to under the limit).
- The SRAM clock taps of lanes 0 and 7 had no tree net early enough within
  800 um. A tap up to 1,600 um away is now allowed through a repeater,
  which took their lead from -0.10 ns to about +0.2 ns at the tree.

Sign-off of R12 (whole run, ``--record``) passed timing in both modes at
every corner, with setup +0.120 ns at slow and hold +0.053 ns at fast. It
failed three things, which R13 addresses:

- electrical: five slew pins at 1.2 ns, the scan enables of four lane clock
  gates, driven by a ``sg13g2_buf_1`` across 800 um, and one SRAM read data
  pin at 68.8 fF, whose repair buffer stood 223 um out in the channel;
- antenna: two nets routed again by the repair (``scan_in[1]`` at a ratio
  of 720, and the gate input of lane 4's clock gate at 411), since the
  stage ran no antenna repair after its routing;
- mutants, 25 of 30 (open, unchanged).

For R13 the placement hook puts a buffer in front of every SRAM read data
pin whose load lies more than 60 um away (99 pins), the repair after
routing swaps small buffers on nets longer than 300 um for
``sg13g2_buf_8``, and antenna repair follows its routing.

R13 (flow at 640c3e8) placed 99 read data buffers, upsized 156 small
buffers after routing and repaired 9 antenna nets that the repair's routing
had made::

  [INFO FLW-0153] 99 SRAM read data pins drive a buffer in front of the pin.
  [INFO FLW-0170] Routed: 0 slew, 0 capacitance violations; setup 0.388 ns, hold -0.055 ns
  [INFO FLW-0172] 156 small buffers on long nets upsized.
  [INFO FLW-0171] 886 nets are routed again.
  [INFO GRT-0012] Found 9 antenna violations.
  [INFO FLW-0170] Repaired: 0 slew, 0 capacitance violations; setup 0.386 ns, hold 0.034 ns

================================ ============ ============
Sign-off figure                  R12          R13
================================ ============ ============
setup, func, slow                +0.120 ns    +0.345 ns
hold, func, fast                 +0.053 ns    +0.038 ns
hold, func, slow                 +0.093 ns    +0.107 ns
setup, shift, slow               +1.482 ns    +1.520 ns
hold, shift, fast                +0.053 ns    +0.038 ns
slew pins over the limit         5            0
capacitance pins over the limit  1            0
antenna nets                     2            0
================================ ============ ============

The SRAM clock lead at the tree was 0.20 to 0.64 ns over the nine SRAMs in
R13 (lanes 0 and 7 at 0.20 and 0.24 ns), more than 0.05 ns short of the planned 0.5 ns at
six of them. On the extracted final layout the insertion delay script reads
the SRAM clock pins 0.35 to 0.50 ns ahead of the registers that capture
their read data, at slow. Hold at the SRAM inputs is met with repair, worst
+0.062 ns at fast, and the latest register leaf is at 2.451 ns against the
2.5 ns limit.

Sign-off of R13
---------------

The whole run with ``--record`` passed every check that had finished,
except mutants (open, 25 of 30) and electrical, which failed only on its
two pending rows::

  fail pending/slew/*: nothing fails under the pending row vdi:electrical:slew/*: remove the row

We removed the rows. The kit's main DRC deck and four of its six extra
decks found nothing. The other two extra decks had run for over 90 minutes
on R13, and for over 2.5 hours on the R12 GDS, without finishing, and the
sign-off tool allows them 9 hours at this patience. A second run of every
check but drc on the same layout (R13b) gave::

  SIGNOFF PARTIAL vdi (not signed off): 28 passed; open: mutants; not applicable: levels, record; not run: frozen, drc, rebuilt

with electrical passing, goals 3 of 3 (``bench_ready_cycles`` 579), faults
8 of 8, power 104.35 mW and 0.14% of static drop on each rail at the
assumed feed points. Its figures are in ``runs/signoff.csv``.

Stricter antenna deck
---------------------

The kit's antenna deck counts a gate as protected when any driver joins its
net, even one that only a higher metal reaches. We ran a copy of the deck,
made at run time with that credit removed, with KLayout on the R13 GDS (18
minutes). It marks four gates, each at two poly fingers, with cumulative
ratios of 201.4, 201.9, 207.1 and 225.9 against the limit of 200. The last
one, at (2665.9, 611) um, stands above 220 and is open. The sign-off
antenna check and the flow's own check pass on the same layout.
