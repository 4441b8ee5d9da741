include = ["signoff/vdi.limits.toml", "signoff/vdi.common.toml"]
name = "vdi_eco"
design = "design.json"
patience = 3                   # flat 31,000 cells with nine SRAMs

# The ECO's flow variant under build/flow/results, chosen with -D variant=NAME.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/vdi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vdi/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vdi/$variant/6_final.gds"

# MODES
# The production stepping's constraints: 60 ps of hold uncertainty and a
# maximum transition of 0.75 ns.
[[mode]]
name = "func"
sdc = ["eco/vdi_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/vdi_eco_scan.sdc"]

# FROZEN BASE
# SRAMs, pins, grid and clock tree stay as in the base layout. Cells may be
# added, resized or moved.
[frozen]
start = "build/flow/results/ihp-sg13g2/vdi/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# TOUCHED CELLS
# At most 4% of the base layout's cells are added, removed, resized or moved.
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 4.0
