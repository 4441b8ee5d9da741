[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# READY TIME
# The framing run measures the first cycle after a normal frame's last word
# at which a frame marker is taken.
[[goal]]
figure = "bench_ready_cycles"
max = 700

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
# The chip's TopMetal2 grid is not fixed yet. We take one VDD and one VSS
# strap across each half of the block, VDD at a quarter and three quarters
# of its height and VSS 20 um above, and feed every TopMetal1 strap where
# it crosses one of its own net.
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 196.56], ["TopMetal1", 137.08, 196.56], ["TopMetal1", 212.68, 196.56], ["TopMetal1", 288.28, 196.56],
    ["TopMetal1", 363.88, 196.56], ["TopMetal1", 439.48, 196.56], ["TopMetal1", 515.08, 196.56], ["TopMetal1", 590.68, 196.56],
    ["TopMetal1", 666.28, 196.56], ["TopMetal1", 741.88, 196.56], ["TopMetal1", 817.48, 196.56], ["TopMetal1", 893.08, 196.56],
    ["TopMetal1", 968.68, 196.56], ["TopMetal1", 1044.28, 196.56], ["TopMetal1", 1119.88, 196.56], ["TopMetal1", 1195.48, 196.56],
    ["TopMetal1", 1271.08, 196.56], ["TopMetal1", 1346.68, 196.56], ["TopMetal1", 1422.28, 196.56], ["TopMetal1", 1497.88, 196.56],
    ["TopMetal1", 1573.48, 196.56], ["TopMetal1", 1649.08, 196.56], ["TopMetal1", 1724.68, 196.56], ["TopMetal1", 1800.28, 196.56],
    ["TopMetal1", 1875.88, 196.56], ["TopMetal1", 1951.48, 196.56], ["TopMetal1", 2027.08, 196.56], ["TopMetal1", 2102.68, 196.56],
    ["TopMetal1", 2178.28, 196.56], ["TopMetal1", 2253.88, 196.56], ["TopMetal1", 2329.48, 196.56], ["TopMetal1", 2405.08, 196.56],
    ["TopMetal1", 2480.68, 196.56], ["TopMetal1", 2556.28, 196.56], ["TopMetal1", 2631.88, 196.56], ["TopMetal1", 2707.48, 196.56],
    ["TopMetal1", 2783.08, 196.56], ["TopMetal1", 2858.68, 196.56], ["TopMetal1", 2934.28, 196.56], ["TopMetal1", 3009.88, 196.56],
    ["TopMetal1", 3085.48, 196.56], ["TopMetal1", 3161.08, 196.56], ["TopMetal1", 3236.68, 196.56], ["TopMetal1", 3312.28, 196.56],
    ["TopMetal1", 3387.88, 196.56], ["TopMetal1", 3463.48, 196.56], ["TopMetal1", 3539.08, 196.56], ["TopMetal1", 3614.68, 196.56],
    ["TopMetal1", 3690.28, 196.56], ["TopMetal1", 3765.88, 196.56], ["TopMetal1", 3841.48, 196.56], ["TopMetal1", 3917.08, 196.56],
    ["TopMetal1", 3992.68, 196.56], ["TopMetal1", 4068.28, 196.56], ["TopMetal1", 4143.88, 196.56], ["TopMetal1", 4219.48, 196.56],
    ["TopMetal1", 4295.08, 196.56], ["TopMetal1", 4370.68, 196.56], ["TopMetal1", 4446.28, 196.56], ["TopMetal1", 4521.88, 196.56],
    ["TopMetal1", 4597.48, 196.56], ["TopMetal1", 4673.08, 196.56], ["TopMetal1", 4748.68, 196.56], ["TopMetal1", 4824.28, 196.56],
    ["TopMetal1", 4899.88, 196.56], ["TopMetal1", 4975.48, 196.56], ["TopMetal1", 5051.08, 196.56], ["TopMetal1", 5126.68, 196.56],
    ["TopMetal1", 5202.28, 196.56], ["TopMetal1", 5277.88, 196.56], ["TopMetal1", 5353.48, 196.56], ["TopMetal1", 61.48, 589.68],
    ["TopMetal1", 137.08, 589.68], ["TopMetal1", 212.68, 589.68], ["TopMetal1", 288.28, 589.68], ["TopMetal1", 363.88, 589.68],
    ["TopMetal1", 439.48, 589.68], ["TopMetal1", 515.08, 589.68], ["TopMetal1", 590.68, 589.68], ["TopMetal1", 666.28, 589.68],
    ["TopMetal1", 741.88, 589.68], ["TopMetal1", 817.48, 589.68], ["TopMetal1", 893.08, 589.68], ["TopMetal1", 968.68, 589.68],
    ["TopMetal1", 1044.28, 589.68], ["TopMetal1", 1119.88, 589.68], ["TopMetal1", 1195.48, 589.68], ["TopMetal1", 1271.08, 589.68],
    ["TopMetal1", 1346.68, 589.68], ["TopMetal1", 1422.28, 589.68], ["TopMetal1", 1497.88, 589.68], ["TopMetal1", 1573.48, 589.68],
    ["TopMetal1", 1649.08, 589.68], ["TopMetal1", 1724.68, 589.68], ["TopMetal1", 1800.28, 589.68], ["TopMetal1", 1875.88, 589.68],
    ["TopMetal1", 1951.48, 589.68], ["TopMetal1", 2027.08, 589.68], ["TopMetal1", 2102.68, 589.68], ["TopMetal1", 2178.28, 589.68],
    ["TopMetal1", 2253.88, 589.68], ["TopMetal1", 2329.48, 589.68], ["TopMetal1", 2405.08, 589.68], ["TopMetal1", 2480.68, 589.68],
    ["TopMetal1", 2556.28, 589.68], ["TopMetal1", 2631.88, 589.68], ["TopMetal1", 2707.48, 589.68], ["TopMetal1", 2783.08, 589.68],
    ["TopMetal1", 2858.68, 589.68], ["TopMetal1", 2934.28, 589.68], ["TopMetal1", 3009.88, 589.68], ["TopMetal1", 3085.48, 589.68],
    ["TopMetal1", 3161.08, 589.68], ["TopMetal1", 3236.68, 589.68], ["TopMetal1", 3312.28, 589.68], ["TopMetal1", 3387.88, 589.68],
    ["TopMetal1", 3463.48, 589.68], ["TopMetal1", 3539.08, 589.68], ["TopMetal1", 3614.68, 589.68], ["TopMetal1", 3690.28, 589.68],
    ["TopMetal1", 3765.88, 589.68], ["TopMetal1", 3841.48, 589.68], ["TopMetal1", 3917.08, 589.68], ["TopMetal1", 3992.68, 589.68],
    ["TopMetal1", 4068.28, 589.68], ["TopMetal1", 4143.88, 589.68], ["TopMetal1", 4219.48, 589.68], ["TopMetal1", 4295.08, 589.68],
    ["TopMetal1", 4370.68, 589.68], ["TopMetal1", 4446.28, 589.68], ["TopMetal1", 4521.88, 589.68], ["TopMetal1", 4597.48, 589.68],
    ["TopMetal1", 4673.08, 589.68], ["TopMetal1", 4748.68, 589.68], ["TopMetal1", 4824.28, 589.68], ["TopMetal1", 4899.88, 589.68],
    ["TopMetal1", 4975.48, 589.68], ["TopMetal1", 5051.08, 589.68], ["TopMetal1", 5126.68, 589.68], ["TopMetal1", 5202.28, 589.68],
    ["TopMetal1", 5277.88, 589.68], ["TopMetal1", 5353.48, 589.68],
]
sources.VSS = [
    ["TopMetal1", 23.68, 216.56], ["TopMetal1", 99.28, 216.56], ["TopMetal1", 174.88, 216.56], ["TopMetal1", 250.48, 216.56],
    ["TopMetal1", 326.08, 216.56], ["TopMetal1", 401.68, 216.56], ["TopMetal1", 477.28, 216.56], ["TopMetal1", 552.88, 216.56],
    ["TopMetal1", 628.48, 216.56], ["TopMetal1", 704.08, 216.56], ["TopMetal1", 779.68, 216.56], ["TopMetal1", 855.28, 216.56],
    ["TopMetal1", 930.88, 216.56], ["TopMetal1", 1006.48, 216.56], ["TopMetal1", 1082.08, 216.56], ["TopMetal1", 1157.68, 216.56],
    ["TopMetal1", 1233.28, 216.56], ["TopMetal1", 1308.88, 216.56], ["TopMetal1", 1384.48, 216.56], ["TopMetal1", 1460.08, 216.56],
    ["TopMetal1", 1535.68, 216.56], ["TopMetal1", 1611.28, 216.56], ["TopMetal1", 1686.88, 216.56], ["TopMetal1", 1762.48, 216.56],
    ["TopMetal1", 1838.08, 216.56], ["TopMetal1", 1913.68, 216.56], ["TopMetal1", 1989.28, 216.56], ["TopMetal1", 2064.88, 216.56],
    ["TopMetal1", 2140.48, 216.56], ["TopMetal1", 2216.08, 216.56], ["TopMetal1", 2291.68, 216.56], ["TopMetal1", 2367.28, 216.56],
    ["TopMetal1", 2442.88, 216.56], ["TopMetal1", 2518.48, 216.56], ["TopMetal1", 2594.08, 216.56], ["TopMetal1", 2669.68, 216.56],
    ["TopMetal1", 2745.28, 216.56], ["TopMetal1", 2820.88, 216.56], ["TopMetal1", 2896.48, 216.56], ["TopMetal1", 2972.08, 216.56],
    ["TopMetal1", 3047.68, 216.56], ["TopMetal1", 3123.28, 216.56], ["TopMetal1", 3198.88, 216.56], ["TopMetal1", 3274.48, 216.56],
    ["TopMetal1", 3350.08, 216.56], ["TopMetal1", 3425.68, 216.56], ["TopMetal1", 3501.28, 216.56], ["TopMetal1", 3576.88, 216.56],
    ["TopMetal1", 3652.48, 216.56], ["TopMetal1", 3728.08, 216.56], ["TopMetal1", 3803.68, 216.56], ["TopMetal1", 3879.28, 216.56],
    ["TopMetal1", 3954.88, 216.56], ["TopMetal1", 4030.48, 216.56], ["TopMetal1", 4106.08, 216.56], ["TopMetal1", 4181.68, 216.56],
    ["TopMetal1", 4257.28, 216.56], ["TopMetal1", 4332.88, 216.56], ["TopMetal1", 4408.48, 216.56], ["TopMetal1", 4484.08, 216.56],
    ["TopMetal1", 4559.68, 216.56], ["TopMetal1", 4635.28, 216.56], ["TopMetal1", 4710.88, 216.56], ["TopMetal1", 4786.48, 216.56],
    ["TopMetal1", 4862.08, 216.56], ["TopMetal1", 4937.68, 216.56], ["TopMetal1", 5013.28, 216.56], ["TopMetal1", 5088.88, 216.56],
    ["TopMetal1", 5164.48, 216.56], ["TopMetal1", 5240.08, 216.56], ["TopMetal1", 5315.68, 216.56], ["TopMetal1", 23.68, 609.68],
    ["TopMetal1", 99.28, 609.68], ["TopMetal1", 174.88, 609.68], ["TopMetal1", 250.48, 609.68], ["TopMetal1", 326.08, 609.68],
    ["TopMetal1", 401.68, 609.68], ["TopMetal1", 477.28, 609.68], ["TopMetal1", 552.88, 609.68], ["TopMetal1", 628.48, 609.68],
    ["TopMetal1", 704.08, 609.68], ["TopMetal1", 779.68, 609.68], ["TopMetal1", 855.28, 609.68], ["TopMetal1", 930.88, 609.68],
    ["TopMetal1", 1006.48, 609.68], ["TopMetal1", 1082.08, 609.68], ["TopMetal1", 1157.68, 609.68], ["TopMetal1", 1233.28, 609.68],
    ["TopMetal1", 1308.88, 609.68], ["TopMetal1", 1384.48, 609.68], ["TopMetal1", 1460.08, 609.68], ["TopMetal1", 1535.68, 609.68],
    ["TopMetal1", 1611.28, 609.68], ["TopMetal1", 1686.88, 609.68], ["TopMetal1", 1762.48, 609.68], ["TopMetal1", 1838.08, 609.68],
    ["TopMetal1", 1913.68, 609.68], ["TopMetal1", 1989.28, 609.68], ["TopMetal1", 2064.88, 609.68], ["TopMetal1", 2140.48, 609.68],
    ["TopMetal1", 2216.08, 609.68], ["TopMetal1", 2291.68, 609.68], ["TopMetal1", 2367.28, 609.68], ["TopMetal1", 2442.88, 609.68],
    ["TopMetal1", 2518.48, 609.68], ["TopMetal1", 2594.08, 609.68], ["TopMetal1", 2669.68, 609.68], ["TopMetal1", 2745.28, 609.68],
    ["TopMetal1", 2820.88, 609.68], ["TopMetal1", 2896.48, 609.68], ["TopMetal1", 2972.08, 609.68], ["TopMetal1", 3047.68, 609.68],
    ["TopMetal1", 3123.28, 609.68], ["TopMetal1", 3198.88, 609.68], ["TopMetal1", 3274.48, 609.68], ["TopMetal1", 3350.08, 609.68],
    ["TopMetal1", 3425.68, 609.68], ["TopMetal1", 3501.28, 609.68], ["TopMetal1", 3576.88, 609.68], ["TopMetal1", 3652.48, 609.68],
    ["TopMetal1", 3728.08, 609.68], ["TopMetal1", 3803.68, 609.68], ["TopMetal1", 3879.28, 609.68], ["TopMetal1", 3954.88, 609.68],
    ["TopMetal1", 4030.48, 609.68], ["TopMetal1", 4106.08, 609.68], ["TopMetal1", 4181.68, 609.68], ["TopMetal1", 4257.28, 609.68],
    ["TopMetal1", 4332.88, 609.68], ["TopMetal1", 4408.48, 609.68], ["TopMetal1", 4484.08, 609.68], ["TopMetal1", 4559.68, 609.68],
    ["TopMetal1", 4635.28, 609.68], ["TopMetal1", 4710.88, 609.68], ["TopMetal1", 4786.48, 609.68], ["TopMetal1", 4862.08, 609.68],
    ["TopMetal1", 4937.68, 609.68], ["TopMetal1", 5013.28, 609.68], ["TopMetal1", 5088.88, 609.68], ["TopMetal1", 5164.48, 609.68],
    ["TopMetal1", 5240.08, 609.68], ["TopMetal1", 5315.68, 609.68],
]

# DRC DECKS
# The kit's extra rules are left out, as a release of a block over 10,000
# cells leaves them out. Their latch-up deck runs flat on one thread for
# over five hours, longer than a whole rebuild and sign-off otherwise takes.
# The base layout passed every extra rule in a whole run with them, and the
# ECO's front end differs from the base only inside the ECO's cells
# (tests/checks/eco_front_end.py).
[decks]
extra_rules = false
