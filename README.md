# VDI block, release 1.1

The VDI block is the annular virtual-detector integrator of a 4D-STEM readout
chip. It takes eight 12-bit pixel counts a cycle from the end-of-column logic
of a 256x256 hybrid pixel detector, bins every frame into a radial profile of
32 rings by 16 segments and into annular virtual-detector sums, tracks the
beam center from frame to frame, and sends one record per frame on a 32-bit
valid/ready stream. Configuration and readback travel as packets on a 16-bit
command stream. It is built in IHP SG13G2 at 120 MHz with nine
RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs, flat in
OpenROAD-flow-scripts with our own Tcl hooks. Release 1.1 adds the speed
grade `vdi_135`: the same block at 135 MHz for a 1.08 Gpixel/s readout
mode, built to the production stepping's constraints.

![Routed layout: nine SRAMs in two rows, logic in the channel between them](runs/layout_routed.png)

## State of release 1.1

Nothing is **signed off** yet. The three sign-off configurations end with
SIGNOFF OPEN, every check passed but one each, and each miss stands in
`signoff/pending`:

- `vdi` (base, engineering run, R22) and `vdi_eco` (production stepping,
  R23): mutants, 25 of 30 caught against 26, a row whose reason starts
  with 'tool:';
- `vdi_135` (the 135 MHz grade, R30): the planted fault
  `center_write_at_word0` is not caught, because the locked testbench
  meets a CENTER write on the cycle of word 0 only at the 120 MHz period.
  The grade meets timing at 7.407 ns and passes its mutants.

The grade's `--release` run (R32, on commit 5859a25) ends SIGNOFF FAIL
with 30 checks passed and that fault failed, since a release run fails on
any open item. Release 1.0 is commit 6117da6, and its record is *Release
1.0* (`runs/release.rst`). The 120 MHz revisions have not changed: rebuilt from
this release's files (R31), their DEF and netlists are byte for byte those
of R22 and R23. The grade's runs R26 to R33 are recorded in *135 MHz grade*
(`runs/grade_135.rst`). A whole `make signoff` of release 1.1, which builds
and signs off all three revisions in one go, has not been run yet: its
parts were run one by one (R22, R23, R30, R31, R33 and the own checks).

The base layout is R22, built by the flow of commit eedebad from the RTL
frozen at commit c0fdb0c, and the ECO revision is R23 on the R22 database.
The grade is R30, built by the flow and RTL of commit 74f9b73; `make grade`
in a clean clone of commit 5859a25 (R33) rebuilds it with the same DEF and
netlist in 51 minutes. Every figure
below comes from the whole sign-off runs R22, R23 and R30 or from the own
check scripts on those layouts, unless the row names another run.
`runs/signoff.csv` holds the recorded sign-off figures of all three.

| Target | Limit | Base (R22) | ECO (R23) | 135 MHz grade (R30) | Source |
|---|---|---|---|---|---|
| clock `clk_core` | 8.333 ns (120 MHz); grade 7.407 ns | 8.333 ns | 8.333 ns | 7.407 ns | constraints |
| throughput (bench workload) | 8 pixels per cycle | 8.000 | same RTL | 8.000 | sign-off bench |
| frame period with every record checked | at most 8,892 cycles | 8,892 | same RTL | 8,892 | sign-off bench |
| ready for the next frame after the last word | at most 700 cycles | 579 | same RTL | 579 | sign-off bench, framing run |
| size | about 31,000 cells planned, 62,000 at most | 35,480 logic cells, 45,320 with buffers | 19 cells added, 35 resized | 34,974 logic cells, 47,153 with buffers | synthesis, own ECO check |
| outline | die at most 4,300,000 um2 and 800 um tall | 5,385.12 x 790.02 um (4,254,353 um2) | unchanged | unchanged | sign-off goals |
| starting utilization | 52% base; grade at most 54% in the kept die | 51.93% | n/a | 53.04% | floorplan check |
| setup at slow, 5% OCV | slack at least 0 | +0.240 ns (func), +1.599 ns (shift) | +0.256 ns (func), +1.600 ns (shift) | +0.158 ns (func), +0.486 ns (shift) | sign-off |
| hold at fast | slack at least 0, 40 ps base, 60 ps ECO and grade uncertainty | +0.048 ns (func), +0.064 ns (shift) | +0.028 ns (func), +0.033 ns (shift) | +0.055 ns (func), +0.055 ns (shift) | sign-off |
| hold at slow | slack at least 0 | +0.058 ns (func), +0.179 ns (shift) | +0.049 ns (func), +0.159 ns (shift) | +0.200 ns (func), +0.200 ns (shift) | sign-off |
| max transition | 1.0 ns base, 0.75 ns ECO and grade | no pin over | no pin over | no pin over | sign-off |
| touched cells in the ECO | at most 4% | n/a | 54 cells, 0.10% (own check); 0.126% (sign-off's frozen goal) | n/a | own ECO check, sign-off |
| hold buffers after the ECO | under 8% of cell area | 2.53% | 2.53% (none added) | n/a | own ECO check |
| clock-pin slew at slow and fast, both modes | 0.5 ns | 0.225 ns worst at slow | 0.225 ns | 0.148 ns | own script |
| clock insertion delay at slow | 2.5 ns | 2.449 ns latest leaf | 2.456 ns latest leaf | 2.400 ns latest leaf | own script |
| SRAM clock lead over the read data registers | 0.2 to 1.3 ns; grade 0.4 to 2.0 ns | 0.346 to 0.505 ns | 0.346 to 0.506 ns | 0.763 to 1.064 ns | own script |
| hold at the SRAM pins | slack at least 0 | +0.060 ns fast, +0.050 ns slow | +0.040 ns fast, +0.033 ns slow | +0.098 ns fast, +0.204 ns slow | own script |
| static IR drop per rail | 2% | 0.14% (assumed feed points, estimate) | 0.14% (estimate) | 0.15% (estimate) | sign-off |
| power on the workload | none | 104.37 mW | 104.37 mW | 120.83 mW | sign-off |
| wire length | none | 2,480,180 um | 2,481,700 um | 2,590,799 um | sign-off |
| kit DRC deck, main rules | no marker | none | none | none | sign-off |
| kit DRC deck, extra rules | no marker (left out at a release over 10,000 cells) | none, latch-up deck included (R22L, 17,254 s) | none, latch-up deck included (R23L, 16,737 s) | not run | extra-rule runs R22L, R23L |
| antennas | kit rules; strict deck up to 220 | kit rules met; strict deck 200.5 worst | kit rules met; strict deck 200.5 worst | kit rules met; strict deck marks no gate | sign-off, own script |
| LVS | clean | clean (SRAMs as black boxes) | clean | clean | sign-off |
| gate-level bench, coverage | every run; 90% | 24 of 24; lines 99.76%, branches 99.70% (R13b, same RTL and bench) | 24 of 24 | 24 of 24; lines 99.76%, branches 99.70% | sign-off |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (open); control 19 of 20 in R22 to R25, 18 of 20 in a `make signoff` of 8ab060f on another machine | same | 26 of 30, 18 of 20 | sign-off |
| planted faults | each caught | 8 of 8 | the ECO configuration lists none | 7 of 8 (open) | sign-off |

The control draw of the mutants reads 19 of 20 in every run on this
machine (R22 to R25) and 18 of 20 in a `make signoff` of commit 8ab060f on
another machine, where one proof of equivalence did not end. Both are
over the bar of 14. The times of `make signoff` vary with the machine:
114 minutes here for release 1.0 (R24), 175 minutes on that machine.

The worst paths are in `runs/r22_setup_slow.txt`, `runs/r22_hold_fast.txt`,
`runs/r22_hold_slow.txt`, the ECO's `runs/r23_eco_*.txt` and the grade's
`runs/r30_*.txt`. The routed base layout is `runs/layout_routed.png`, each
lane's registers against its bank `runs/layout_lanes.png`, the SRAM input
diodes `runs/layout_diodes.png`, and the grade `runs/layout_grade_135.png`
and `runs/layout_grade_135_lanes.png`.

### Open rows of `signoff/pending`

| Key | Reason, in short |
|---|---|
| `vdi:mutants:all`, `vdi_eco:mutants:all` | tool: 25 of 30 caught against 26 in both 120 MHz configurations, the same survivors 7, 8, 12, 19 and 23 in every retry. Mutant 19 changes no output, but the tool's equivalence proof stops at its CPU limit. Mutants 7, 8, 12 and 23 change no port in any bench run and are caught by the internal checks bound into the bench, which the tool does not count. |
| `vdi_135:faults:center_write_at_word0` | The locked testbench cannot reach this fault at 7.407 ns: its run `test=center` puts a CENTER write on the cycle of word 0 only at 8.333 ns. The 120 MHz RTL with the fault also passes that run at 7.407 ns. |

## RTL freeze

The RTL is frozen at commit c0fdb0c, the last change to `rtl/` (the lanes'
tree input register, from the placed timing of R05). From there on an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit. The ECO changes no RTL and its equivalence check
passes against the base synthesis.

The 135 MHz grade builds the same files with `VDI_GRADE_MHZ` defined as
135. Its two RTL changes stand under that define, so the 120 MHz netlist
is unchanged (R31): each lane loads its own copy of the frame center and
ring width (commit beceb32, from R26 and the fence trial R21), and the
tracker signs its x and y addends a stage earlier (commit 74f9b73, from the
sign-off path of R29).

## What is closed and what is open

Closed:

- specification, interface, design review (R1 to R20, each with the test
  or run that covers it on the final layouts) and integration notes in
  `doc/`;
- the reference model and its cases; the twelve bench runs pass on the RTL
  and on the synthesized and final netlists of both layouts, with coverage
  above 90%; eight planted faults from the review's hazards are each
  caught; the command path unit bench fails on a crossing pointer that
  changes in more than one bit at an edge;
- the flow from RTL to GDS with `make`, each stage restarting when the
  content of its inputs changes, with a diode at every SRAM input whose
  driver is more than 40 um away (286 pins), which clears the strict
  antenna check on the base;
- on both layouts every check of the sign-off tool but mutants passes in
  one whole run, in both modes at every corner, DRC (main rules) and LVS
  included (R22, R23), and every own check script passes;
- the ECO revision `vdi_eco` meets 60 ps of hold uncertainty and 0.75 ns
  of maximum transition with 18 added buffers, one antenna diode and 35
  resized cells;
- the SRAM clock lead, re-derived from the SRAM's timing as a window of
  0.2 to 1.3 ns, held by the insertion delay check;
- placement fences along the banks were tried (R21) and not adopted, since
  they cost 83 ps of setup and 21% of wire at global route; the
  specification describes the free placement as built;
- hand-off views of both revisions with `make handoff` and
  `make handoff-eco`, each with a manifest;
- every DRC rule of the kit, the extra decks and the latch-up deck
  included, on both released layouts: no marker on R22 and R23 (R22L,
  R23L, *Extra DRC rules on the released layouts*, `runs/extra_drc.rst`);
- the 135 MHz grade `vdi_135` (R30): its budgets in the specification,
  nine review findings (G1 to G9) each with what covers it, setup and hold
  met at every corner in both modes with 60 ps of hold uncertainty and
  0.75 ns of maximum transition, every sign-off check but one fault
  passing, every own check script passing, and its hand-off views with
  `make handoff-135`.

Open:

- mutants of the 120 MHz revisions: 25 of 30 caught in the main draw
  against 26 (`signoff/pending`);
- the grade's planted fault `center_write_at_word0`, which the locked
  testbench cannot reach at 7.407 ns (`signoff/pending`);
- the kit's extra DRC rules are left out of every configuration, as at a
  release of a block over 10,000 cells. They have not been run on the
  grade's layout;
- the kit's density rules have not been run: the block has filler cells
  and no metal fill, which the chip's fill step must add;
- the IR feed points are assumed until the chip's TopMetal2 grid is fixed,
  so the IR figures are estimates;
- the end lanes' and the combine unit's logic lies far from their banks
  (a tenth of lanes 0 and 7's registers over 1.4 mm away) in all three
  layouts, since the fences that would hold it there cost setup (R21 and,
  with the grade's copies, R27).

There is one level, so flat timing across a hierarchy does not apply.

## Rebuilding from a clean checkout

With the tools below on the path and `build/` empty or absent:

    make final NUM_CORES=8    # base layout, about 45 minutes at 8 threads
    make eco                  # ECO revision, about 15 minutes at 4 threads
    make grade                # 135 MHz grade, about 50 minutes at 8 threads
    make signoff              # three whole sign-offs and every own check
    make handoff handoff-eco handoff-135   # hand-off views in build/handoff

`make signoff` alone also builds all three layouts first. The flow repeats
exactly at a fixed thread count (8 for the base and the grade, 4 for the
ECO), and the release 1.0 record gives the time and result of a
`make signoff` from a clean clone of its commit.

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
| `grade135/` | the 135 MHz grade's constraints by mode; its flow settings are the `g135` variant of `flow/config.mk`, and its design file is `design_135.json` |
| `signoff/` | sign-off configurations of the base (`vdi.toml`), the ECO (`vdi_eco.toml`) and the grade (`vdi_135.toml`), their common settings, the specification's locked limits, open items (`signoff/pending`) |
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
and `signoff run --early` on the placed database. For the grade it runs the
lock, design and bench checks, the four-state simulation, synthesis and
`signoff run --early` on the synthesized netlist.

| Command | What it does |
|---|---|
| `make ci` | the landing test above |
| `make cases` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages; each restarts from the stage whose inputs changed |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with the repair on extracted parasitics and fill, final database and GDS |
| `make eco` | the ECO revision on the final base database (flow variant `eco`) |
| `make pictures` | pictures of the placed, clock tree and routed base layouts, of each lane's registers against its bank, and of the SRAM input diodes along the result SRAM's pin edge |
| `make handoff`, `make handoff-eco` | GDS, database, LEF, netlists, plain SDC for both modes, SPEF, a Liberty model for each corner, timing reports, pin lists and a manifest, of the base or the ECO layout, in `build/handoff` |
| `make grade`, `make grade-pictures` | the 135 MHz grade to GDS (flow variant `g135`), and its routed and lanes pictures |
| `make handoff-135` | the grade's hand-off views in `build/handoff/g135`, the same set as the others |
| `make signoff` | the three sign-off runs side by side (base, ECO and grade) with the own check scripts on every layout meanwhile; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade-checks` | the own check scripts on the grade with its constraints, the kept die and its lead window |
| `make lane-distance` | each lane's register distance to its bank's pin edge, on the final database of `VARIANT` |
| `make own-checks` | four-state simulation, floorplan targets, clock slew, insertion delay, SRAM hold, TopMetal2, scan shift, strict antenna deck |
| `make eco-checks` | clock slew, insertion delay, SRAM hold, scan shift and strict antenna deck on the ECO layout, the touched cells and hold buffers against the base, and its front-end layers against the base's GDS |
