Clock tree and routing
======================

The first routed layout (R04) failed sign-off on setup by 0.147 ns at five
tracker endpoints, on 138 slew pins and 10 SRAM read-data capacitance pins,
and on the fanout of the ``clk_cmd`` root buffer, which drove 32 loads::

  clkbuf_0_clk_cmd fanout 32

We changed the flow in three places and reran it from synthesis, since the
SDC is an input of synthesis:

- the clock preparation hook splits every clock net with more than 8 loads;
- the flow-only branch of the SDC makes paths from ``scan_en`` false (both
  sign-off modes hold it constant, and its paths held repair back by 0.65 ns);
- chained rebuffer cells are removed after each repair.

The SRAM clock pins are taken off ``clk_core`` before the tree is built and
come back on their own ``sg13g2_buf_8`` on the ungated tree, ahead of their
pin registers. The lead reached 0.06 to 0.70 ns over the nine SRAMs, against
the planned 0.5 ns; the SRAMs at the two ends of the strip (lanes 0 and 7)
lead by only about 0.07 ns.

============= ============== ============ ===================== =============
Stage         Setup WNS (ns) Hold (ns)    clk_core latency (ns) Clock skew
============= ============== ============ ===================== =============
placement     -0.877         -0.428 slow  ideal                 n/a
clock tree    -0.215         +0.060 fast  2.78 to 3.24          0.46
global route  -0.099         +0.060 fast  1.66 to 2.15          0.49
sign-off      +0.101         +0.0058 fast 2.04 (mean arrival)   0.57
============= ============== ============ ===================== =============

Global routing had no overflow, and detailed routing ended with no router
marker and no antenna violation. Sign-off on the routed layout, run with
``--only timing,layout,logic,lvs`` (R08), passed size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, lvs,
corners, parasitics, slack, clocks, sdc, constrained and exceptions. Power on
the workload is 100 mW; the static IR drop is 0.13% at assumed TopMetal2 feed
points (an estimate until the chip's grid is fixed). It failed electrical:

- 78 pins over their slew limit at slow (worst ``scan_out[10]`` at 1.666 ns
  against 1.0 ns, and ``g_lane[0]`` ``B_DIN[9]`` at 0.743 ns against the
  SRAM's 0.595 ns);
- 8 SRAM ``A_DOUT`` pins over their 64 fF limit at slow (worst 84.66 fF).

Repair after global routing with 30% slew and capacitance margins did not
clear these, and the cause is not found yet. Both stand in the open items.

The bench then passed on the synthesized and final netlists from three
random starts and from all ones (``--only gatesim``, 24 of 24 items).

Not run on this layout: the kit's DRC deck (on the first layout its main,
wells and four of six extra decks found nothing; two decks had not finished),
the stricter antenna deck, and the antenna cells beside the SRAM pins. The hold margin at fast is only
5.8 ps, so the ECO's extra 20 ps will reopen hold endpoints.
