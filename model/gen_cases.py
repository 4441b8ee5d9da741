#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vdi_model import (  # noqa: E402
    ABANDONED, CENTER, DROPPED, FRAME_COUNT, FRAME_WORDS, ID, IGNORED, MASK_BASE, OUTSIDE, PARAMS,
    RING_WIDTH, STATUS, STRAY_WORDS, TRACK_GAIN, TRACK_MIN, TRACK_RINGS, WINDOW, Command, End,
    TAN_22_5, Frame, Note, OutReady, Simulation, center_word, format_expect, gain_word, geometry_table,
    mask_rings_address, mask_segments_address, read_expect, read_stim, register_name, rings_word)

PERIOD = 8892
GAP = 701
WRITE_STEP = 50
READ_STEP = 60
COUNTERS = (FRAME_COUNT, ABANDONED, IGNORED, DROPPED, STRAY_WORDS)

# Sixteen mask settings, the first NUM_MASKS of which are used
MASK_SETS = [
    (0, 31, 0xFFFF), (0, 7, 0xFFFF), (8, 14, 0xFFFF), (15, 20, 0xFFFF),
    (21, 31, 0xFFFF), (0, 31, 0x00FF), (4, 12, 0x0F0F), (10, 5, 0xFFFF),
    (3, 3, 0x0001), (0, 0, 0xFFFF), (31, 31, 0xFFFF), (12, 18, 0xF000),
    (0, 31, 0x8001), (5, 25, 0x5555), (16, 16, 0xFFFF), (1, 30, 0xAAAA),
]


class Case:
    def __init__(self, name, num_masks):
        self.name = name
        self.num_masks = num_masks
        self.events = [OutReady(0, 1)]
        self.frames = []
        self.commands = []

    def frame(self, cycle, x0, y0, rad, a, b, seed, mask, length=FRAME_WORDS, badline=-1,
              midframe=-1, stall=0):
        frame = Frame(cycle, x0, y0, rad, a, b, seed, mask, length, badline, midframe, stall)
        self.events.append(frame)
        self.frames.append(frame)
        return frame

    def write(self, cycle, address, data):
        command = Command(cycle, "W", address, data)
        self.events.append(command)
        self.commands.append(command)
        return cycle + WRITE_STEP

    def read(self, cycle, address):
        command = Command(cycle, "R", address)
        self.events.append(command)
        self.commands.append(command)
        return cycle + READ_STEP

    def writes(self, cycle, items):
        for address, data in items:
            cycle = self.write(cycle, address, data)
        return cycle

    def reads(self, cycle, addresses):
        for address in addresses:
            cycle = self.read(cycle, address)
        return cycle

    def out_ready(self, cycle, value):
        self.events.append(OutReady(cycle, value))

    def note(self, cycle, text):
        self.events.append(Note(cycle, text))

    def masks(self, sets):
        items = []
        for m, (inner, outer, segments) in enumerate(sets[:self.num_masks]):
            items += [(mask_rings_address(m), rings_word(inner, outer)),
                      (mask_segments_address(m), segments)]
        return items

    def simulate(self):
        last = max([f.last + 20 for f in self.frames] + [c.cycle + 100 for c in self.commands]
                   + [e.cycle + 1 for e in self.events])
        self.events.append(End(last))
        self.end = last
        return Simulation(self.num_masks).run(self.events)


def next_start(frame):
    return frame.last + GAP


# WORKLOAD
def workload(case):
    t = case.writes(100, [
        (RING_WIDTH, 3), (WINDOW, 1), (TRACK_RINGS, rings_word(13, 17)),
        (TRACK_GAIN, gain_word(32, 4)), (TRACK_MIN, 1000), (CENTER, center_word(520, 505)),
    ] + case.masks(MASK_SETS))
    start = max(1500, t + 200)
    case.note(start, "four frames at the 8,892-cycle period, disc drifting right and up")
    for k in range(4):
        frame = case.frame(start + k * PERIOD, 530 + 4 * k, 500 - 2 * k, 240, 1500, 20, k + 1, 63)
    case.reads(frame.last + 1300, [FRAME_COUNT, STRAY_WORDS, CENTER])


# HITS
def lane_runs(cx, cy, width):
    table = geometry_table(cx, cy, width)
    runs = []
    alternations = []
    for k in range(8):
        slots = [table[i * 8 + k] for i in range(FRAME_WORDS) if table[i * 8 + k] != OUTSIDE]
        histogram = [0] * 8
        length = 1
        for j in range(1, len(slots) + 1):
            if j < len(slots) and slots[j] == slots[j - 1]:
                length += 1
            else:
                histogram[min(length, 7)] += 1
                length = 1
        runs.append(histogram)
        alternations.append(sum(1 for j in range(2, len(slots))
                                if slots[j] == slots[j - 2] != slots[j - 1]))
    return runs, alternations


def note_runs(case, cycle, cx, cy, width):
    runs, alternations = lane_runs(cx, cy, width)
    case.note(cycle, f"center ({cx}, {cy}), ring width {width}: runs of one bin per lane, "
                     "lengths 1 to 6 and 7 or more")
    for k in range(8):
        case.note(cycle, f"lane {k}: {' '.join(str(n) for n in runs[k][1:])}, "
                         f"A-B-A slots {alternations[k]}")


def hits(case):
    case.writes(100, [(RING_WIDTH, 7), (CENTER, center_word(512, 1023))])
    note_runs(case, 1000, 512, 1023, 8)
    first = case.frame(1000, -4096, -4096, 0, 0, 1000, 21, 1023)

    case.writes(first.cycle + 3000, [(RING_WIDTH, 1), (CENTER, center_word(512, 512))])
    start = next_start(first)
    note_runs(case, start, 512, 512, 2)
    case.note(start, "pix_valid drops after every third word")
    second = case.frame(start, -4096, -4096, 0, 0, 500, 22, 2047, stall=3)
    case.reads(second.last + 1300, [STRAY_WORDS, FRAME_COUNT])


# FRAMING
def disc(case, cycle, seed, **options):
    return case.frame(cycle, 500 + seed % 40, 520 - seed % 30, 300, 900, 10, seed, 31, **options)


def framing(case):
    def counters_in(frame):
        case.reads(frame.cycle + 2000, COUNTERS)

    case.note(1000, "long frame, 300 words after word 8191")
    long_frame = disc(case, 1000, 1, length=FRAME_WORDS + 300)

    start = next_start(long_frame)
    case.note(start, "line marker missing on word 64")
    bad = disc(case, start, 2, length=200, badline=64)
    clean = disc(case, next_start(bad), 3)
    counters_in(clean)

    start = next_start(clean)
    case.note(start, "second frame marker on word 100")
    bad = disc(case, start, 4, length=200, midframe=100)
    clean = disc(case, next_start(bad), 5)
    counters_in(clean)

    start = next_start(clean)
    case.note(start, "line marker on word 45")
    bad = disc(case, start, 6, length=200, badline=45)
    clean = disc(case, next_start(bad), 7)
    counters_in(clean)

    start = next_start(clean)
    case.note(start, "short frame of 3,000 words, abandoned by the next frame marker")
    short = disc(case, start, 8, length=3000)
    cutter = disc(case, next_start(short), 9, length=200)
    clean = disc(case, next_start(cutter), 10)
    counters_in(clean)

    start = clean.last + 400
    case.note(start, "frame marker 400 cycles after the last word")
    early = disc(case, start, 11, length=500)
    clean = disc(case, max(next_start(early), next_start(clean)), 12)
    counters_in(clean)
    case.reads(clean.last + 1300, COUNTERS)


# CENTER
def center(case):
    case.writes(100, [(TRACK_RINGS, rings_word(13, 17)), (TRACK_GAIN, gain_word(32, 4)),
                      (TRACK_MIN, 100), (CENTER, center_word(520, 505))])

    def bright(cycle, seed):
        return case.frame(cycle, 540, 490, 240, 1200, 10, seed, 15)

    first = bright(1000, 31)
    case.note(first.cycle + 3000, "CENTER written during the frame")
    case.write(first.cycle + 3000, CENTER, center_word(528, 498))

    second = bright(next_start(first), 32)
    case.note(second.last + 200, "CENTER written during the pass")
    case.write(second.last + 200, CENTER, center_word(533, 494))

    third = bright(next_start(second), 33)
    case.note(third.last + 800, "CENTER written after the tracker update")
    case.write(third.last + 800, CENTER, center_word(536, 492))
    case.reads(third.last + 1400, [STATUS, CENTER])

    fourth = bright(third.last + 1801, 34)
    case.read(fourth.cycle + 3000, CENTER)
    case.reads(fourth.last + 1300, [CENTER, STATUS])


# COMMANDS
def commands(case):
    n = case.num_masks
    writable = [CENTER, RING_WIDTH, WINDOW, TRACK_RINGS, TRACK_GAIN, TRACK_MIN]
    writable += [MASK_BASE + i for i in range(2 * n)]
    readonly = [ID, PARAMS, STATUS] + list(COUNTERS)
    unmapped = [a for a in (0x07, 0x0B, 0x0C, 0x0F, 0x14, 0x1F, MASK_BASE + 2 * n, MASK_BASE + 2 * n + 1,
                            0x3F, 0x40, 0x7F, 0x80, 0xC3, 0xFF)
                if register_name(a, n) == "unmapped"]
    unmapped = sorted(set(unmapped))

    case.note(100, "reset values")
    t = case.reads(100, readonly + writable + unmapped)

    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A):
        case.note(t, f"pattern {pattern:08X}")
        for address in writable:
            t = case.write(t, address, pattern)
            t = case.read(t, address)

    case.note(t, "writes to read-only and unmapped addresses are ignored")
    for address in readonly + unmapped:
        t = case.write(t, address, 0xFFFFFFFF)
        t = case.read(t, address)

    case.note(t, "working values")
    items = [(CENTER, center_word(700, 300)), (RING_WIDTH, 5), (WINDOW, 4095),
             (TRACK_RINGS, rings_word(2, 9)), (TRACK_GAIN, gain_word(200, 15)), (TRACK_MIN, 0x0ABCDEF)]
    items += case.masks(MASK_SETS)
    t = case.writes(t, items)
    case.reads(t, [address for address, _ in items] + [STATUS])


# BACKPRESSURE
def backpressure(case):
    t = case.writes(100, [(WINDOW, 2), (RING_WIDTH, 2), (TRACK_RINGS, rings_word(10, 14)),
                          (TRACK_GAIN, gain_word(16, 2)), (TRACK_MIN, 500)] + case.masks(MASK_SETS))
    start = max(1000, t + 200)
    frames = []
    for k in range(17):
        frames.append(case.frame(start + k * PERIOD, 500 + 3 * k, 530 - 2 * k, 200, 1100, 15, 40 + k, 31))

    def stall(first_dropped, last_dropped, text):
        before = frames[first_dropped - 1]
        case.note(before.last + 200, text)
        case.out_ready(before.last + 200, 0)
        case.out_ready(frames[last_dropped].last + 1100, 1)

    stall(1, 1, "out_ready low for one frame period, frame 1 dropped")
    case.read(frames[2].cycle + 4000, DROPPED)
    case.note(frames[2].cycle + 5000, "window length 1 written in mid-window, used from the next window")
    case.write(frames[2].cycle + 5000, WINDOW, 0)
    stall(3, 4, "out_ready low for two frame periods, frames 3 and 4 dropped, window ends at frame 5")
    case.read(frames[5].cycle + 4000, DROPPED)
    stall(6, 15, "out_ready low for ten frame periods, frames 6 to 15 dropped")
    case.reads(frames[16].last + 1300, [DROPPED, FRAME_COUNT, WINDOW])


# TRACKER
def tracker(case):
    case.writes(100, [(RING_WIDTH, 3), (TRACK_RINGS, rings_word(4, 5)), (TRACK_GAIN, gain_word(32, 8)),
                      (CENTER, center_word(514, 514))])
    case.note(1000, "disc 8 qp right and 8 qp up from the center, then back")
    frame = case.frame(1000, 522, 506, 88, 1000, 0, 51, 0)
    frame = case.frame(frame.cycle + PERIOD, 522, 506, 88, 1000, 0, 52, 0)
    frame = case.frame(frame.cycle + PERIOD, 514, 514, 88, 1000, 0, 53, 0)
    case.read(frame.cycle + 3000, CENTER)

    case.note(frame.cycle + PERIOD, "dark frame")
    frame = case.frame(frame.cycle + PERIOD, 0, 0, 0, 0, 0, 54, 0)
    case.note(frame.cycle + PERIOD, "light only inside ring 3")
    frame = case.frame(frame.cycle + PERIOD, 516, 513, 40, 3000, 0, 55, 0)
    case.note(frame.cycle + PERIOD, "one count in the annulus, pixel (128, 148)")
    frame = case.frame(frame.cycle + PERIOD, 4 * 148 + 2, 4 * 128 + 2, 0, 1, 0, 56, 0)
    case.reads(frame.last + 1300, [CENTER, FRAME_COUNT])


# GEOMETRY
def geometry(case):
    sets = [(0, 0, 0xFFFF), (0, 0, 0x0001), (31, 31, 0xFFFF), (5, 4, 0xFFFF),
            (0, 31, 0x0001), (0, 31, 0x1000), (1, 1, 0xFFFF), (0, 31, 0xFFFF)]
    sets += MASK_SETS[len(sets):]
    case.writes(100, [(RING_WIDTH, 0), (CENTER, center_word(513, 514))] + case.masks(sets))

    case.note(1000, "flat field, ring width 1, pixel (128, 128) alone in bin 0")
    frame = case.frame(1000, -4096, -4096, 0, 0, 200, 61, 15)

    corners = [((0, 0), 8), ((1023, 0), 1), ((0, 1023), 8), ((1023, 1023), 5)]
    for k, ((cx, cy), width) in enumerate(corners):
        case.writes(frame.cycle + 3000, [(RING_WIDTH, width - 1), (CENTER, center_word(cx, cy))])
        start = frame.cycle + PERIOD
        case.note(start, f"center ({cx}, {cy}), ring width {width}")
        frame = case.frame(start, cx, cy, 600, 800 + 100 * k, 30, 62 + k, 63)

    case.write(frame.cycle + 3000, RING_WIDTH, 7)
    for k, (cx, cy) in enumerate(tie_centers()):
        case.write(frame.cycle + 3100, CENTER, center_word(cx, cy))
        start = frame.cycle + PERIOD
        case.note(start, f"center ({cx}, {cy}), ring width 8, flat field with pixels next to the tangent ties")
        frame = case.frame(start, -4096, -4096, 0, 0, 100, 70 + k, 15)
    case.reads(frame.last + 1300, [RING_WIDTH, CENTER])


# SEGMENT TIES
# A pair (small, large) with |small * 65536 - large * T| below large lies so close to the
# 22.5 degree line that T - 1 or T + 1 would move it. Such pixels are placed on both lines
# in all four quadrants. Note that the 16 low bits of large * T never decide a segment,
# because small * 65536 has none.
def tangent_ties():
    ties = []
    for large in range(1, 1024):
        small = (large * TAN_22_5 + 32768) >> 16
        gap = small * 65536 - large * TAN_22_5
        if abs(gap) < large and math.isqrt(small * small + large * large) < 1024:
            ties.append((small, large, gap))
    return ties


def tie_placements(small, large):
    # (quadrant, line) and (X, Y) with X = dx and Y = -dy; line 0 is the 22.5 degree line
    return [((0, 0), (large, small)), ((1, 0), (-small, large)), ((2, 0), (-large, -small)),
            ((3, 0), (small, -large)), ((0, 1), (small, large)), ((1, 1), (-large, small)),
            ((2, 1), (-small, -large)), ((3, 1), (large, -small))]


def tie_units(cx, cy, targets):
    units = set()
    for (quadrant, line), x, y, side in targets:
        column, column_rest = divmod(x - 2 + cx, 4)
        row, row_rest = divmod(cy - 2 - y, 4)
        if column_rest == 0 and row_rest == 0 and 0 <= column < 256 and 0 <= row < 256:
            lane = column % 8
            units.add(("quadrant", lane, quadrant, line))
            units.add(("side", lane, line, side))
    return units


# Centers are picked greedily from a fixed random sample until every lane has a tie pixel
# on each line in each quadrant, and one on each side of each line.
def tie_centers(samples=12000):
    targets = [(placement, x, y, gap > 0) for small, large, gap in tangent_ties()
               for placement, (x, y) in tie_placements(small, large)]
    rng = random.Random(225)
    candidates = [(rng.randrange(1024), rng.randrange(1024)) for _ in range(samples)]
    reach = {center: tie_units(*center, targets) for center in candidates}
    wanted = set().union(*reach.values())
    centers = []
    covered = set()
    while covered != wanted:
        best = max(candidates, key=lambda center: len(reach[center] - covered))
        covered |= reach[best]
        centers.append(best)
    return centers


# WINDOW
def window(case):
    def bright(cycle, seed):
        return case.frame(cycle, 512, 512, 1200, 4095, 2000, seed, 1023)

    case.writes(100, case.masks(MASK_SETS))
    case.note(1000, "window of one frame")
    frame = bright(1000, 71)

    start = frame.cycle + PERIOD
    case.note(start, "window of 4,096 frames")
    case.write(start + 3000, WINDOW, 4095)
    frame = bright(start, 72)

    start = frame.cycle + PERIOD
    case.note(start + 3000, "window rewritten to three frames in mid-window, the third frame must not end it")
    case.write(start + 3000, WINDOW, 2)
    frame = bright(start, 73)
    frame = bright(frame.cycle + PERIOD, 74)
    case.reads(frame.last + 1300, [WINDOW])


# CUT AND RESETS
# The testbench applies the resets of these runs with its own timing, so the files hold only the
# reset-free part: settings, one record and read-backs.
def cut(case):
    case.note(100, "the core reset that cuts the record comes from the testbench")
    case.writes(100, [(RING_WIDTH, 1), (CENTER, center_word(500, 520)), (TRACK_GAIN, gain_word(16, 8))])
    frame = case.frame(1000, 500, 520, 400, 700, 5, 81, 7)
    case.reads(frame.last + 1300, [ID, FRAME_COUNT, CENTER, RING_WIDTH])


def resets(case):
    case.note(100, "the resets come from the testbench")
    t = case.reads(100, [ID, PARAMS, CENTER, RING_WIDTH, WINDOW, TRACK_RINGS, TRACK_GAIN, TRACK_MIN])
    items = [(CENTER, center_word(301, 702)), (RING_WIDTH, 6), (WINDOW, 12), (TRACK_RINGS, rings_word(3, 28)),
             (TRACK_GAIN, gain_word(9, 3)), (TRACK_MIN, 77)]
    for address, data in items:
        t = case.write(t, address, data)
        t = case.read(t, address)


# RANDOM
def random_case(case, seed=7):
    rng = random.Random(seed)
    n = case.num_masks

    def settings():
        items = [(RING_WIDTH, rng.randrange(8)), (WINDOW, rng.randrange(3)),
                 (TRACK_RINGS, rings_word(*sorted((rng.randrange(32), rng.randrange(32))))),
                 (TRACK_GAIN, gain_word(rng.randrange(256), rng.randrange(16))),
                 (TRACK_MIN, rng.randrange(1, 5000)),
                 (CENTER, center_word(rng.randrange(300, 724), rng.randrange(300, 724)))]
        for m in range(n):
            if rng.random() < 0.5:
                items += [(mask_rings_address(m), rings_word(rng.randrange(32), rng.randrange(32))),
                          (mask_segments_address(m), rng.randrange(1 << 16))]
        rng.shuffle(items)
        return items

    def pattern(cycle, **options):
        return case.frame(cycle, rng.randrange(200, 824), rng.randrange(200, 824), rng.randrange(50, 700),
                          rng.randrange(4096), rng.randrange(200), rng.randrange(1 << 16),
                          rng.choice((0, 7, 63, 255, 4095)), **options)

    t = case.writes(100, settings())
    frames = [pattern(t + 200, stall=rng.choice((0, 3)))]
    frames.append(pattern(next_start(frames[-1]), length=rng.randrange(300, 2000),
                          badline=rng.randrange(1, 300)))
    frames.append(pattern(next_start(frames[-1])))

    # Commands go only where the frames-only timeline shows no sampling or change nearby.
    probe = Simulation(n)
    probe.run(list(case.events) + [End(frames[-1].last + 20)])
    registers = [CENTER, RING_WIDTH, WINDOW, TRACK_RINGS, TRACK_GAIN, TRACK_MIN]
    registers += [MASK_BASE + i for i in range(2 * n)]
    readable = registers + [ID, PARAMS] + list(COUNTERS)
    records = [(p.frame.end + 450, p.finish_range[1] + 60) for p in probe.packets if p.kind == "record"]
    t = frames[0].cycle + 150
    while t < frames[-1].last - 200:
        address = rng.choice(readable)
        kind = "W" if address in registers and rng.random() < 0.6 else "R"
        low, high = t - 10, t + 60
        spans = (probe.write_forbidden if kind == "W" else probe.read_forbidden).get(address, [])
        clash = any(a <= high and low <= b for a, b, _ in spans)
        if kind == "R":
            clash = clash or any(a <= high and low <= b for a, b in records)
        if not clash:
            if kind == "W":
                data = rng.choice((rng.randrange(1 << 32), rng.randrange(1 << 12), rng.randrange(300, 724)
                                   | rng.randrange(300, 724) << 16))
                if address == TRACK_MIN:
                    data = rng.randrange(1, 1 << 20)
                case.write(t, address, data)
            else:
                case.read(t, address)
        t += rng.randrange(READ_STEP, 1500)


CASES = [
    ("workload", workload), ("hits", hits), ("framing", framing), ("center", center),
    ("commands", commands), ("backpressure", backpressure), ("tracker", tracker),
    ("geometry", geometry), ("cut", cut), ("window", window), ("resets", resets),
    ("random", random_case),
]


def stim_lines(case):
    lines = []
    for event in sorted(case.events, key=lambda e: (e.cycle, isinstance(e, End))):
        text = event.stim()
        if text is not None:
            lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Generate the VDI cross-check cases.")
    parser.add_argument("--num-masks", type=int, default=4)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()
    command = f"python3 model/gen_cases.py --num-masks {args.num_masks} --out tests/cases"
    banner = f"# generated by {command}, do not edit"
    os.makedirs(args.out, exist_ok=True)

    total = 0
    for name, build in CASES:
        if args.only and name not in args.only:
            continue
        case = Case(name, args.num_masks)
        build(case)
        result = case.simulate()

        stim = [banner] + stim_lines(case)
        expect = format_expect(result.expected_packets(), [banner])
        for suffix, lines in (("stim", stim), ("expect", expect)):
            with open(os.path.join(args.out, f"{name}.{suffix}"), "w") as handle:
                handle.write("\n".join(lines) + "\n")

        read_stim(stim)
        packets = read_expect(expect, args.num_masks)
        cycles = max(case.end, result.last_activity()) + 2000 + 600
        total += cycles
        records = sum(1 for p in packets if p[0] >> 28 == 1)
        print(f"{name:13s} {len(case.frames):3d} frames {records:3d} records {len(packets) - records:4d} replies "
              f"{cycles:8d} cycles")
    print(f"{'total':13s} {total:41d} cycles")


if __name__ == "__main__":
    main()
