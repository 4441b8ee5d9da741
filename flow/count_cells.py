import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+\S+\s+((?:sg13g2|RM)_\w+)\s*$", line)
    if match:
        counts[match.group(2)] = int(match.group(1))

total = sum(counts.values())
buffers = sum(count for cell, count in counts.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
ties = sum(count for cell, count in counts.items() if cell in ("sg13g2_tiehi", "sg13g2_tielo"))
macros = sum(count for cell, count in counts.items() if cell.startswith("RM_"))
flops = sum(count for cell, count in counts.items() if re.match(r"sg13g2_s?df", cell))

print(f"cells {total}, macros {macros}, buffers {buffers}, ties {ties}, flops {flops}")
print(f"cells without buffers and ties {total - buffers - ties}")
