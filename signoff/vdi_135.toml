include = ["signoff/vdi_135.limits.toml", "signoff/vdi.common.toml"]
name = "vdi_135"
design = "design_135.json"
patience = 3                   # flat 31,000 cells with nine SRAMs

# The grade's flow variant under build/flow/results, chosen with -D variant=NAME.
[vars]
variant = "g135"

[files]
synth = "build/flow/results/ihp-sg13g2/vdi/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vdi/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vdi/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["grade135/vdi_135.sdc"]

[[mode]]
name = "shift"
sdc = ["grade135/vdi_135_scan.sdc"]

# FAULTS
[[fault]]
patch = "tests/faults/record_load_on_drop.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/read_pointer_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/center_write_at_word0.patch"
fails = "bench:run/test=center"

[[fault]]
patch = "tests/faults/mask_outer_ring.patch"
fails = "bench:run/test=geometry"

[[fault]]
patch = "tests/faults/reply_without_first.patch"
fails = "bench:run/test=cut"

[[fault]]
patch = "tests/faults/hold_without_command_reset.patch"
command = "bash tests/run_units.sh"
says = "command_path seed 1: FAIL"

[[fault]]
patch = "tests/faults/model_mask_outer_ring.patch"
command = "make check-cases"
says = "diff -r tests/cases/"

[[fault]]
patch = "tests/faults/reply_slot_reset.patch"
command = "make check-grade-four-state"
says = "unknown or missing after reset: cmd_ready"
