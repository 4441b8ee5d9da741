# VDI block

The VDI block is the annular virtual-detector integrator of a 4D-STEM readout
chip. It takes eight 12-bit pixel counts a cycle from the end-of-column logic
of a 256x256 hybrid pixel detector, bins every frame into a radial profile of
32 rings by 16 segments and into annular virtual-detector sums, tracks the
beam center from frame to frame, and sends one record per frame on a 32-bit
valid/ready stream. Configuration and readback travel as packets on a 16-bit
command stream. It is built in IHP SG13G2 at 120 MHz with nine
RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs, flat in
OpenROAD-flow-scripts with our own Tcl hooks.

![Routed layout: nine SRAMs in two rows, logic in the channel between them](runs/layout_routed.png)

## Targets and measured results

The design is **not signed off**: the last sign-off run gives SIGNOFF FAIL on
the routed layout, with the misses listed in `signoff/pending`. Figures come
from the runs named in `runs/runs.rst`; the RTL is that of commit a9b62c8
(`NUM_MASKS` 4), the layout that of the flow at commit 2390dcb.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput (bench workload) | 8 pixels per cycle | 8.000 | bench, commit 646aa09 |
| frame period with every record checked | at most 8,892 cycles | 8,892 | bench, commit 646aa09 |
| ready for the next frame after the last word | at most 700 cycles | 578 (RTL simulation) | unit smoke run |
| planned size | about 31,000 cells | 35,010 logic cells (44,936 with buffers) | R01 |
| starting utilization | 52% | 52.00% | R05, floorplan check |
| outline | about 7:1 | core 5,344.80 x 763.56 um (7.00:1), die 5,364.96 x 786.24 um | R05 |
| setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 | +0.101 ns (sign-off) | R08 |
| hold at fast, 40 ps uncertainty | slack at least 0 | +0.0058 ns (sign-off) | R08 |
| max transition | 1.0 ns | 78 pins over (worst 1.666 ns), open | R08 |
| SRAM A_DOUT capacitance | Liberty 64 fF | 8 pins over (worst 84.66 fF), open | R08 |
| clock-pin slew at slow | 0.5 ns | 0.275 ns at global route (own script) | R07 |
| clock insertion delay at slow | 2.5 ns | 2.04 ns mean arrival (sign-off) | R08 |
| static IR drop per rail | 2% | 0.13% at assumed feed points (estimate) | R08 |
| routing | no overflow, no DRC | 0 overflow, 0 router markers, 0 antenna | R07, R08 |
| kit DRC deck | no marker | not run on the routed layout | open |
| bench on the synthesized and final netlists, random and all-ones starts | every run passes | 24 of 24 | gatesim on the R08 layout |
| coverage, lines and branches | 90% | passes | bench, commit 646aa09 |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | bench, commit 646aa09 |


## What is closed and what is open

Closed:

- specification, interface, design review (R1 to R20) and integration notes
  in `doc/`;
- the reference model and its cases; the twelve bench runs pass on the RTL,
  with coverage above 90%;
- the flow through placement as CI runs it, with its checks, and
  `signoff run --early` on the placed database (PARTIAL, its best verdict);
- clock tree, routing, fill and GDS; on the routed layout the sign-off tool's
  timing, layout, logic and LVS checks pass except electrical, and the bench
  passes on the synthesized and final netlists.

Open:

- electrical: 78 slew pins and 8 SRAM read-data capacitance pins (R08);
- mutants: 25 of 30 caught in the main draw, the five survivors change no
  visible output (`signoff/pending` gives each reason);
- the kit's DRC deck, goals, record and faults have not run on the routed
  layout;
- the SRAM clock lead reaches 0.06 to 0.70 ns against the planned 0.5 ns,
  and the hold margin at fast is 5.8 ps, which the ECO's extra 20 ps would
  consume;
- the logic clusters in the middle of the channel instead of along each
  bank's pin edge;
- the IR feed points are assumed until the chip's TopMetal2 grid is fixed;
- RTL freeze is not declared yet, and the ECO revision has not started.

There is one level, so flat timing across a hierarchy does not apply.


## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `vdi` |
| `tb/` | top-level testbench `vdi_tb`, twelve runs named in `design.json` |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cross-check cases (`tests/cases/`), unit benches (`tests/units/`), own check scripts (`tests/checks/`) |
| `flow/` | constraints by mode, ORFS configuration and hooks, pin order file, flow checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`signoff/pending`) |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
tool's lock, design, bench, coverage and mutant checks, the model's
self-checks and a regeneration of the cases, the unit benches, the flow
through placement with its checks (unconstrained endpoints, names that match
nothing, illegal macros, unconnected supplies, floorplan and scan targets),
and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the landing test above |
| `make cases` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages; each restarts from the stage whose inputs changed |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route and fill, final database and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the own check scripts |
| `make own-checks` | four-state simulation, floorplan targets, clock slew, insertion delay, SRAM hold, TopMetal2, scan shift |
