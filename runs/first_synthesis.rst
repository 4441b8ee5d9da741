First synthesis
===============

We synthesized the full RTL in the flow (flat, ``ABC_AREA = 1``) at three
values of ``NUM_MASKS`` to choose the value nearest the planned 31,000 cells.
The counts come from the flow's ``synth_stat.txt`` through
``flow/count_cells.py``.

========== ============ ========================= ========= ======
NUM_MASKS  All cells    Without buffers and ties  Buffers   Flops
========== ============ ========================= ========= ======
4          44,945       35,010                    9,933     7,177
8          49,292       38,283                    11,007    7,713
16         57,687       44,702                    12,983    8,785
========== ============ ========================= ========= ======

Each mask costs about 840 cells. Every value lands above the planned size,
so the smallest accepted value, 4, comes nearest, and the design is set to
it. The flops stay below the 800-per-chain limit at every value (8,785 over
twelve core chains is 732).

Open: the logic is about 4,000 cells above the plan at 4 masks. The lanes
carry most of it (squares, root, ring division and the tangent product in
each of eight lanes).
