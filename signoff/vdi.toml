include = "signoff/vdi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/vdi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vdi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vdi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/vdi.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vdi_scan.sdc"]

# SCAN PORTS IN MODE FUNC
# The chains end on functional flops, so the scan ports keep their shift
# budget of 40% of their clock's period in mode func too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cmd_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset synchronizers in each clock; plain synchronizers also sample them as data to hold the command FIFO"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cmd_n"]
modes = ["shift"]
reason = "with scan_mode high the resets bypass their synchronizers and come straight from the pins, as the tester drives them"

[[crossing]]
scheme = "synchroniser"
from = ["*packet_fifo.write_pointer", "*packet_fifo.read_pointer"]
reason = "Gray-coded pointers of the command FIFO, each moving one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["*packet_fifo.slots"]
reason = "a FIFO word is read only after the synchronized write pointer shows it published, one edge after it was written"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after the first global placement"

# POWER
# The chip's TopMetal2 straps feed the block where they cross its TopMetal1
# pins. Those crossings become [power] sources once the chip grid is fixed.
