#!/usr/bin/env python3
import sys

TANGENT = 27146
WIDTH = 10


# geometry_lane compares small * 65536 with large * TANGENT, both operands
# 10 bits wide. The count is of the operand pairs whose segment changes
# when one bit of the product is stuck at 0.
def differing_pairs(bit):
    pairs = 0
    for large in range(1 << WIDTH):
        product = (large * TANGENT) & ((1 << 25) - 1)
        stuck = product & ~(1 << bit)
        if stuck == product:
            continue
        # The compares with >= and <= tell them apart only where
        # small * 65536 lies in [stuck, product].
        first = (stuck + 65535) // 65536
        last = min(product // 65536, (1 << WIDTH) - 1)
        pairs += max(0, last - first + 1)
    return pairs


if __name__ == "__main__":
    bit = int(sys.argv[1]) if len(sys.argv) > 1 else 5
    pairs = differing_pairs(bit)
    print(f"product bit {bit}: {pairs} operand pairs tell it apart")
    sys.exit(1 if pairs else 0)
