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

The design is **not signed off**. On the layout of the flow at commit
640c3e8 (RTL of commit c0fdb0c), a whole sign-off run (R13) has passed every
check so far except mutants, which is open in `signoff/pending`, and
electrical, which failed only because two pending rows named slew and
capacitance misses that the layout no longer has (the rows are removed). Two of the
kit's six extra DRC decks had not finished after more than 90 minutes when
this was written, so that run has no verdict yet. A run of every check but
drc on the same layout (R13b, `--record`) gives SIGNOFF PARTIAL with 28
checks passed, mutants open, and levels and record not applicable.
`runs/signoff.csv` holds its figures. Figures come from the runs named in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput (bench workload) | 8 pixels per cycle | 8.000 | R13 sign-off, bench |
| frame period with every record checked | at most 8,892 cycles | 8,892 | R13 sign-off, bench |
| ready for the next frame after the last word | at most 700 cycles | 579 (578 ignored) | R13 sign-off, bench framing run |
| planned size | about 31,000 cells | 35,480 logic cells (45,320 with buffers) | R13 synthesis |
| starting utilization | 52% | 52.00% | floorplan check |
| outline | about 7:1 | core 5,344.80 x 763.56 um (7.00:1), die 5,364.96 x 786.24 um | floorplan check |
| setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 | +0.345 ns (func), +1.520 ns (shift) | R13 sign-off |
| hold at fast, 40 ps uncertainty | slack at least 0 | +0.038 ns (func and shift) | R13 sign-off |
| hold at slow | slack at least 0 | +0.107 ns (func), +0.181 ns (shift) | R13 sign-off |
| max transition and capacitance | 1.0 ns, Liberty limits | no pin over | R13 sign-off |
| clock-pin slew at slow and fast, both modes | 0.5 ns | 0.230 ns worst at slow, 0.132 ns at fast | R13 own script |
| clock insertion delay at slow | 2.5 ns | 2.451 ns latest leaf, 2.088 ns mean | R13 own script |
| SRAM clock lead on the pin registers | about 0.5 ns | 0.35 to 0.50 ns (extracted, slow) | R13 own script |
| static IR drop per rail | 2% | 0.14% on VDD and on VSS at assumed feed points (estimate) | R13 sign-off |
| power on the workload | none | 104.35 mW | R13b sign-off |
| routing | no overflow, no DRC, no antenna | 0 overflow, 0 router markers, 0 antenna | R13 |
| kit DRC deck | no marker | main deck and 4 of 6 extra decks: none; 2 extra decks unfinished | R13 sign-off |
| LVS | clean | clean (SRAMs as black boxes) | R13 sign-off |
| bench on the synthesized and final netlists, random and all-ones starts | every run passes | 24 of 24 | R13 sign-off |
| coverage, lines and branches | 90% | passes | R13 sign-off |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 19 of 20 | R13 sign-off |
| planted faults | each caught | 8 of 8 | R13b sign-off |

## RTL freeze

The RTL is frozen at commit c0fdb0c, the last change to `rtl/` (the lanes'
tree input register, from the placed timing of R05). From there on an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit.

## What is closed and what is open

Closed:

- specification, interface, design review (R1 to R20) and integration notes
  in `doc/`;
- the reference model and its cases; the twelve bench runs pass on the RTL
  and on the synthesized and final netlists, with coverage above 90%; eight
  planted faults from the review's hazards are each caught;
- the flow from RTL to GDS with `make`, each stage restarting when the
  content of its inputs changes: synthesis, floorplan, scan, placement,
  clock tree, global route, detailed route, a repair on extracted
  parasitics after routing, fill and GDS;
- on the R13 layout every timing, electrical, layout, logic and LVS check of
  the sign-off tool passes, in both modes at every corner.

Open:

- mutants: 25 of 30 caught in the main draw against 26. None of the five
  survivors changes a pin; one is equivalent and four are caught by internal
  checks that the sign-off tool does not count (`signoff/pending`);
- DRC: the kit's main deck (front end, back end, wells) and four of its six
  extra decks find nothing on the R13 GDS; the other two extra decks ran for
  over 90 minutes on R13 and over 2.5 hours on the R12 GDS without
  finishing, so the drc check and a whole run's verdict are open;
- the SRAM clock lead on the pin registers is 0.35 to 0.50 ns against the
  planned 0.5 ns (lanes 0, 2, 5 and 7 lowest); hold at the SRAM inputs is
  met with repair, worst +0.062 ns at fast;
- the logic gathers in the middle of the channel and does not lie along each
  bank's pin edge as planned; the banks at both ends are farthest from it;
- the command FIFO unit bench cannot tell Gray pointers from binary ones,
  since its synchronizer model holds a bit back for at most one edge; the
  sign-off crossings check covers the pointers;
- the stricter copy of the kit's antenna deck marks four gates at ratios of
  201 to 226 against 200, one of them above 220 (run once by hand on the
  R13 GDS, see *Repair after routing*);
- the IR feed points are assumed until the chip's TopMetal2 grid is fixed;
- `make signoff` has rebuilt each stage whose inputs changed in this
  work, but has not run from a clean checkout in one go;
- the ECO revision has not started.

There is one level, so flat timing across a hierarchy does not apply.


## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `vdi` |
| `tb/` | top-level testbench `vdi_tb`, twelve runs named in `design.json` |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cross-check cases (`tests/cases/`), unit benches (`tests/units/`), own check scripts (`tests/checks/`), planted faults for the sign-off faults check (`tests/faults/`) |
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
self-checks and a regeneration of the cases, the unit benches (the command
path, and internal checks of the clock gates, bank enables and control
resets bound into the top-level bench), the flow
through placement with its checks (unconstrained endpoints, names that match
nothing, illegal macros, unconnected supplies, floorplan and scan targets),
and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the landing test above |
| `make cases` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages; each restarts from the stage whose inputs changed |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with the repair on extracted parasitics and fill, final database and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the own check scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | four-state simulation, floorplan targets, clock slew, insertion delay, SRAM hold, TopMetal2, scan shift |
