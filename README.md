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

The design is **not signed off**: mutants stay open in both sign-off
configurations (25 of 30 caught against 26, a row in `signoff/pending`
whose reason starts with 'tool:'). The base layout is R13, built by the flow
of commit 640c3e8 from the RTL of commit c0fdb0c. The ECO revision
`vdi_eco` is R18, the ECO script of commit dd23bf7 on the R13 database.
Neither flow has changed since. `make signoff` on a clean clone of commit
d8df36d (R20, R20e) rebuilt both layouts with the same netlists and figures and
ran both whole sign-offs and the own check scripts in one go, in 98
minutes. Both sign-offs end with SIGNOFF OPEN, 29 checks passed, mutants
the only miss (lock is not applicable outside the project's own folder; in
the project's checkout it passes, R18c). The own check scripts pass on both
layouts, except the strict antenna check on the base (one gate at 225.9
against 220), which the ECO's diodes clear.

Since commit d8df36d both configurations run the kit's main DRC rules and
leave out its extra rules, as a release of a block over 10,000 cells does.
Their latch-up deck runs flat on one thread for over five hours. The base
passed every extra rule in the whole run R13d. On the ECO layout five of
the six extra decks found nothing (R18) and the latch-up deck did not end
within 5 hours 50 minutes. `tests/checks/eco_front_end.py` shows that the
ECO's front-end layers differ from the base's only inside the kit's cells
that the ECO placed, resized or removed, but the latch-up rules themselves
have not been run on the ECO layout.
Figures come from the runs named in `runs/runs.rst`, and `runs/signoff.csv`
holds the recorded sign-off figures of R13b and R18b.

| Target | Limit | Base (R13, sign-off runs R13c, R13d and R20) | ECO (R18, sign-off runs R18, R18b, R18c and R20e) | Source |
|---|---|---|---|---|
| throughput (bench workload) | 8 pixels per cycle | 8.000 | same RTL | sign-off bench |
| frame period with every record checked | at most 8,892 cycles | 8,892 | same RTL | sign-off bench |
| ready for the next frame after the last word | at most 700 cycles | 579 | same RTL | sign-off bench, framing run |
| planned size | about 31,000 cells | 35,480 logic cells (45,320 with buffers) | 302 cells added (281 antenna diodes) | synthesis, ECO check |
| starting utilization | 52% | 51.93% | n/a | floorplan check |
| outline | about 7:1 | core 5,364.96 x 767.34 um (6.99:1), die 5,385.12 x 790.02 um | unchanged | floorplan check |
| setup at slow, 5% OCV | slack at least 0 | +0.345 ns (func), +1.520 ns (shift) | +0.339 ns (func), +1.641 ns (shift) | sign-off |
| hold at fast | slack at least 0, 40 ps base, 60 ps ECO uncertainty | +0.038 ns (func and shift) | +0.017 ns (func), +0.026 ns (shift) | sign-off |
| hold at slow | slack at least 0 | +0.107 ns (func), +0.181 ns (shift) | +0.028 ns (func), +0.165 ns (shift) | sign-off |
| max transition | 1.0 ns base, 0.75 ns ECO | no pin over | no pin over (worst 0.715 ns) | sign-off |
| touched cells in the ECO | at most 4% | n/a | 328 cells, 0.63% (own check: 302 added with the diodes, 26 resized); sign-off's goal 0.113% (21 added, 26 resized, 12 moved, without the diodes; R18c, R20e) | own ECO check, sign-off frozen |
| hold buffers after the ECO | under 8% of cell area | 2.59% | 2.59% | own ECO check |
| clock-pin slew at slow and fast, both modes | 0.5 ns | 0.230 ns worst at slow | 0.230 ns | own script |
| clock insertion delay at slow | 2.5 ns | 2.451 ns latest leaf | 2.454 ns latest leaf | own script |
| SRAM clock lead on the pin registers | about 0.5 ns | 0.35 to 0.50 ns | unchanged | own script |
| hold at the SRAM pins | slack at least 0 | +0.062 ns fast | +0.026 ns fast, +0.002 ns slow | own script |
| static IR drop per rail | 2% | 0.14% (assumed feed points, estimate) | 0.14% (estimate) | sign-off |
| power on the workload | none | 104.35 mW | 104.37 mW | sign-off |
| kit DRC deck | no marker | none: main rules (R20); all six extra decks too in R13d (the latch-up deck took 19,006 s) | none: main rules (R18c, R20e); 5 of 6 extra decks in R18, whose latch-up deck did not end in 5 hours 50 minutes | sign-off |
| antennas | kit rules; strict deck up to 220 | kit rules met; strict deck 225.9 on one gate (open) | kit rules met; strict deck 201.9 worst, none over 220 | sign-off, own script |
| LVS | clean | clean (SRAMs as black boxes) | clean (R18, R18b, R18c, R20e) | sign-off |
| gate-level bench, coverage | every run; 90% | 24 of 24; lines 99.76%, branches 99.70% | 24 of 24; same RTL | sign-off |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 19 of 20 | same | sign-off |
| planted faults | each caught | 8 of 8 (R13b, R13d, R20) | same RTL; the ECO configuration lists none | sign-off |

## RTL freeze

The RTL is frozen at commit c0fdb0c, the last change to `rtl/` (the lanes'
tree input register, from the placed timing of R05). From there on an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit. The ECO changes no RTL and its equivalence check
passes against the base synthesis.

## What is closed and what is open

Closed:

- specification, interface, design review (R1 to R20) and integration notes
  in `doc/`;
- the reference model and its cases; the twelve bench runs pass on the RTL
  and on the synthesized and final netlists, with coverage above 90%; eight
  planted faults from the review's hazards are each caught; the command
  path unit bench fails on a crossing pointer that changes in more than one
  bit at an edge;
- the flow from RTL to GDS with `make`, each stage restarting when the
  content of its inputs changes, and `make signoff` from a clean clone,
  which rebuilds both layouts and runs both whole sign-offs and the own
  check scripts in one go (R20, 98 minutes, see *Whole sign-off, clean
  rebuild and ECO*);
- on the base layout every check of the sign-off tool but mutants passes in
  one whole run, in both modes at every corner, DRC and LVS included (R20;
  R13d with the kit's extra DRC rules too);
- on the ECO layout every check of the sign-off tool but mutants passes in
  one whole run (R18c: SIGNOFF OPEN, 30 passed; R20e);
- the ECO revision `vdi_eco` meets 60 ps of hold uncertainty and 0.75 ns of
  maximum transition by 21 added and 26 resized cells, and puts a diode
  beside each of 281 SRAM input pins with a far driver, which clears the
  strict antenna check on the ECO layout; setup stays within 6 ps of the
  base;
- hand-off views with `make handoff` and `make handoff-eco`.

Open:

- mutants: 25 of 30 caught in the main draw against 26. None of the five
  survivors changes a pin in any bench run. One is equivalent, but the
  tool's proof stops at its 20 s limit; the tool's proofs do not set the
  others aside (`signoff/pending`);
- the kit's extra DRC rules are left out of both configurations, as at a
  release; on the ECO layout their latch-up deck has never ended (5 hours
  50 minutes in R18), so those rules have not been run on it; its front end
  differs from the base's, which passed them, only inside the ECO's cells;
- the strict antenna check (the kit's antenna deck without credit for
  diffusion that only a higher metal joins) reads 225.9 against 220 on one
  gate inside the result SRAM on the base layout, which stays as built; the
  ECO revision clears it (worst 201.9);
- the SRAM clock lead on the pin registers is 0.35 to 0.50 ns against the
  planned 0.5 ns (lanes 0, 2, 5 and 7 lowest); hold at the SRAM inputs is
  met with repair;
- the logic spreads over the middle of the channel rather than lying along
  each bank's pin edge, as the plan has it; placement guides for each bank
  are still to come;
- the kit's density rules have not been run: the sign-off configuration
  does not ask for them and the tool notes it on every drc; the block has
  filler cells and no metal fill;
- the IR feed points are assumed until the chip's TopMetal2 grid is fixed;
- `make signoff` exits with an error while the strict antenna check fails
  on the base layout (R20).

There is one level, so flat timing across a hierarchy does not apply.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `vdi` |
| `tb/` | top-level testbench `vdi_tb`, twelve runs named in `design.json` |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cross-check cases (`tests/cases/`), unit benches (`tests/units/`), own check scripts (`tests/checks/`), planted faults for the sign-off faults check (`tests/faults/`) |
| `flow/` | constraints by mode, ORFS configuration and hooks, pin order file, flow checks, hand-off views |
| `eco/` | the ECO revision: its constraints, the script on the base database and its margins |
| `signoff/` | sign-off configurations of the base (`vdi.toml`) and the ECO (`vdi_eco.toml`), their common settings, the specification's locked limits, open items (`signoff/pending`) |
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
| `make eco` | the ECO revision on the final base database (flow variant `eco`) |
| `make pictures`, `make eco-picture` | pictures of the placed, clock tree and routed base layouts, and of the ECO's diodes along the result SRAM's pin edge (`runs/layout_eco_diodes.png`) |
| `make handoff`, `make handoff-eco` | GDS, LEF, netlists, plain SDC for both modes, SPEF and a Liberty model for each corner, of the base or the ECO layout, in `build/handoff` |
| `make signoff` | both sign-off runs side by side (base and ECO) with the own check scripts on both layouts meanwhile; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | four-state simulation, floorplan targets, clock slew, insertion delay, SRAM hold, TopMetal2, scan shift, strict antenna deck |
| `make eco-checks` | clock slew, insertion delay, SRAM hold, scan shift and strict antenna deck on the ECO layout, the touched cells and hold buffers against the base, and its front-end layers against the base's GDS |
