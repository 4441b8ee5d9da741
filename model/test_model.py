import math
import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vdi_model as vdi  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def run(events, num_masks=8):
    end = max(max(e.cycle, getattr(e, "last", 0)) for e in events) + 3000
    return vdi.Simulation(num_masks).run(list(events) + [vdi.End(end)])


def dark(cycle, seed=1, **options):
    return vdi.Frame(cycle, 0, 0, 0, 0, 0, seed, 0, **options)


def disc(cycle, x0, y0, seed=1, rad=88, **options):
    return vdi.Frame(cycle, x0, y0, rad, 1000, 0, seed, 0, **options)


class Geometry(unittest.TestCase):
    def test_segment_matches_atan2_away_from_boundaries(self):
        step = math.pi / 8
        checked = 0
        for x in range(-300, 301, 3):
            for y in range(-300, 301, 7):
                if x == 0 and y == 0:
                    continue
                angle = math.atan2(y, x) % (2 * math.pi)
                nearest = round(angle / step) * step
                if abs(angle - nearest) < 1e-5:
                    continue
                self.assertEqual(vdi.segment(x, y), int(angle // step) % 16, (x, y))
                checked += 1
        self.assertGreater(checked, 15000)

    def test_boundaries_go_counterclockwise(self):
        cases = {(5, 0): 0, (0, 5): 4, (-5, 0): 8, (0, -5): 12,
                 (7, 7): 2, (-7, 7): 6, (-7, -7): 10, (7, -7): 14, (0, 0): 0}
        for (x, y), expected in cases.items():
            self.assertEqual(vdi.segment(x, y), expected, (x, y))

    def test_fixed_point_tangent(self):
        self.assertEqual(vdi.TAN_22_5, round(math.tan(math.pi / 8) * 65536))
        # 65536 * 1 >= 2 * 27146 puts (2, 1) past the 22.5 degree line
        self.assertEqual(vdi.segment(2, 1), 1)
        self.assertEqual(vdi.segment(1000, 414), 0)
        self.assertEqual(vdi.segment(1000, 415), 1)

    def test_isqrt_and_ring(self):
        for n in list(range(0, 5000)) + list(range(2 ** 21 - 5000, 2 ** 21)):
            r = math.isqrt(n)
            self.assertTrue(r * r <= n < (r + 1) * (r + 1))
        self.assertLess(math.isqrt(2 * 1022 * 1022), 2 ** 11)
        for radius in range(0, 1500):
            for width in range(1, 9):
                self.assertEqual(vdi.ring_of(radius, width), radius // (4 * width))

    def test_pixel_bin_examples(self):
        self.assertEqual(vdi.pixel_bin(128, 128, 514, 514, 1), 0)
        self.assertEqual(vdi.pixel_bin(128, 127, 513, 514, 1), 8)
        self.assertEqual(vdi.pixel_bin(0, 0, 1023, 1023, 8), vdi.OUTSIDE)
        self.assertEqual(vdi.pixel_bin(0, 255, 1023, 0, 1), 10)

    def test_profile_plus_outside_is_total(self):
        counts = vdi.frame_counts(530, 500, 240, 1500, 20, 3, 63)
        for cx, cy, width in ((520, 505, 4), (0, 0, 8), (1023, 1023, 1), (513, 514, 1), (0, 1023, 3)):
            bins = vdi.bin_frame(vdi.geometry_table(cx, cy, width), counts)
            self.assertEqual(sum(bins[:vdi.BINS]) + bins[vdi.OUTSIDE], sum(counts))

    def test_pixel_pattern_matches_contract(self):
        counts = vdi.frame_counts(300, 700, 200, 4000, 7, 12345, 4095)
        for row, column in ((0, 0), (175, 74), (255, 255), (12, 200)):
            self.assertEqual(counts[row * 256 + column],
                             vdi.pixel_count(row, column, 300, 700, 200, 4000, 7, 12345, 4095))
        self.assertLessEqual(max(counts), 4095)


class GeometryCase(unittest.TestCase):
    def moved_by_tangent(self, frames):
        moved = set()
        for cx, cy, width, counts in frames:
            for row in range(256):
                y = cy - 4 * row - 2
                for column in range(256):
                    x = 4 * column + 2 - cx
                    if counts[row * 256 + column] == 0 or (x == 0 and y == 0):
                        continue
                    if vdi.ring_of(math.isqrt(x * x + y * y), width) >= vdi.RINGS:
                        continue
                    u, v = max(abs(x), abs(y)), min(abs(x), abs(y))
                    if abs(v * 65536 - u * vdi.TAN_22_5) >= u:
                        continue
                    line = 0 if (abs(y) < abs(x)) == (x * y >= 0) else 1
                    for step in (-1, 1):
                        vdi.TAN_22_5 += step
                        changed = vdi.segment(x, y)
                        vdi.TAN_22_5 -= step
                        if changed != vdi.segment(x, y):
                            moved.add((column % 8, line, step))
        return moved

    def test_tangent_ties_in_every_lane(self):
        sys.path.insert(0, HERE)
        import gen_cases
        case = gen_cases.Case("geometry", 8)
        gen_cases.geometry(case)
        frames = [(t.center[0], t.center[1], t.width, t.source.counts) for t in case.simulate().taken
                  if t.kind == "normal"]
        wanted = {(lane, line, step) for lane in range(8) for line in (0, 1) for step in (-1, 1)}
        self.assertEqual(self.moved_by_tangent(frames), wanted)


class Tracker(unittest.TestCase):
    def settings(self, cycle=100):
        return [vdi.Command(cycle, "W", vdi.TRACK_RINGS, vdi.rings_word(4, 5)),
                vdi.Command(cycle + 50, "W", vdi.TRACK_GAIN, vdi.gain_word(32, 8)),
                vdi.Command(cycle + 100, "W", vdi.CENTER, vdi.center_word(514, 514))]

    def test_review_example_converges(self):
        events = self.settings()
        for k in range(4):
            events.append(disc(1000 + k * 8892, 522, 506, seed=k))
        for k in range(4, 8):
            events.append(disc(1000 + k * 8892, 514, 514, seed=k))
        records = run(events).records()
        centers = [(r.words[1] & 0x3FF, r.words[1] >> 16 & 0x3FF) for r in records]
        self.assertLess(centers[0][1], 514)
        self.assertEqual(centers[3], (522, 506))
        self.assertGreater(centers[4][1], 506)
        self.assertEqual(centers[7], (514, 514))

    def test_dark_frame_holds(self):
        events = self.settings() + [vdi.Command(300, "W", vdi.TRACK_GAIN, vdi.gain_word(255, 8)), dark(1000)]
        record = run(events).records()[0]
        self.assertEqual(record.words[1], vdi.center_word(514, 514) | 1 << 31 | 1 << 30)

    def test_one_count_annulus_steps_by_the_limit(self):
        one = vdi.Frame(1000, 4 * 148 + 2, 4 * 128 + 2, 0, 1, 0, 1, 0)
        record = run(self.settings() + [one]).records()[0]
        self.assertEqual(record.words[1] & 0x03FF03FF, vdi.center_word(522, 506))
        self.assertEqual(record.frame.tracker, (1, 1, 1))

    def test_zero_minimum_with_empty_annulus_holds(self):
        events = self.settings() + [vdi.Command(300, "W", vdi.TRACK_GAIN, vdi.gain_word(255, 8)),
                                    vdi.Command(400, "W", vdi.TRACK_MIN, 0), dark(1000)]
        record = run(events).records()[0]
        self.assertEqual(record.words[1], vdi.center_word(514, 514) | 1 << 31 | 1 << 30)


class Framing(unittest.TestCase):
    def counters(self, simulation):
        return [simulation.frame_count] + [simulation.counters[a] for a in
                                           (vdi.ABANDONED, vdi.IGNORED, vdi.DROPPED, vdi.STRAY_WORDS)]

    def test_short_long_and_early_frames(self):
        short = disc(1000, 512, 512, length=3000)
        cutter = disc(short.last + 701, 512, 512, length=100)
        long_frame = disc(cutter.last + 701, 512, 512, length=8292)
        early = disc(long_frame.last - 100 + 400, 512, 512, length=50)
        simulation = run([short, cutter, long_frame, early])
        self.assertEqual(self.counters(simulation), [3, 1, 1, 0, 100 + 100 + 50])
        self.assertEqual([taken.kind for taken in simulation.taken], ["abandoned", "normal"])
        self.assertEqual([r.words[0] & 0xFFFF for r in simulation.records()], [1])

    def test_counters_wrap(self):
        frames = []
        cycle = 1000
        for _ in range(9):
            frames.append(disc(cycle, 512, 512, length=200, midframe=1))
            cycle = frames[-1].last + 701
        simulation = run(frames)
        self.assertEqual(simulation.counters[vdi.STRAY_WORDS], 9 * 199)
        simulation.counters[vdi.STRAY_WORDS] = 0xFFFF
        simulation.stray(10 ** 6)
        self.assertEqual(simulation.counters[vdi.STRAY_WORDS], 0)

    def test_backpressure_drops_a_frame(self):
        frames = [disc(1000 + k * 8892, 512 + 8 * k, 512, seed=k) for k in range(3)]
        events = frames + [vdi.OutReady(frames[0].last + 200, 0), vdi.OutReady(frames[1].last + 1100, 1),
                           vdi.Command(frames[2].cycle + 3000, "R", vdi.DROPPED)]
        simulation = run(events)
        self.assertEqual([taken.kind for taken in simulation.taken], ["normal", "dropped", "normal"])
        self.assertEqual([r.words[0] & 0xFFFF for r in simulation.records()], [0, 2])
        self.assertEqual(simulation.replies()[0].words, [0x20020012, 1])
        self.assertEqual(simulation.records()[0].words[3], simulation.taken[0].bins[vdi.OUTSIDE])

    def test_core_reset_restarts_frame_numbers(self):
        events = [disc(1000, 512, 512), vdi.Command(9000, "W", vdi.RING_WIDTH, 7),
                  vdi.CoreReset(12000), disc(14000, 512, 512)]
        simulation = run(events)
        self.assertEqual([r.words[0] & 0xFFFF for r in simulation.records()], [0, 0])
        self.assertEqual(simulation.records()[1].frame.width, 4)


class Checks(unittest.TestCase):
    def test_undecided_readiness_is_refused(self):
        first = disc(1000, 512, 512)
        with self.assertRaises(vdi.CaseError):
            run([first, disc(first.last + 600, 512, 512)])

    def test_write_next_to_word_zero_is_refused(self):
        with self.assertRaises(vdi.CaseError):
            run([vdi.Command(950, "W", vdi.CENTER, 0), disc(1000, 512, 512)])

    def test_read_during_stray_words_is_refused(self):
        first = disc(1000, 512, 512, length=500, badline=3)
        with self.assertRaises(vdi.CaseError):
            run([first, vdi.Command(1200, "R", vdi.STRAY_WORDS)])

    def test_out_ready_near_a_decisive_pass_is_refused(self):
        first = disc(1000, 512, 512)
        second = disc(first.cycle + 8892, 512, 512)
        events = [first, second, vdi.OutReady(first.last + 200, 0), vdi.OutReady(second.last - 300, 1)]
        with self.assertRaises(vdi.CaseError):
            run(events)

    def test_busy_driver_is_refused(self):
        with self.assertRaises(vdi.CaseError):
            run([disc(1000, 512, 512), disc(5000, 512, 512)])


class Files(unittest.TestCase):
    def expect_lines(self):
        events = [vdi.Command(100, "R", vdi.PARAMS), dark(1000)]
        return vdi.format_expect(run(events).expected_packets())

    def test_reader_accepts_model_output(self):
        packets = vdi.read_expect(self.expect_lines(), 8)
        self.assertEqual(packets[0], [0x20020001, vdi.params_value(8)])
        self.assertEqual(len(packets), 2)
        self.assertEqual(len(packets[1]), vdi.record_length(8))

    def test_reader_rejects_corrupted_lines(self):
        lines = self.expect_lines()
        words = [n for n, line in enumerate(lines) if not line.startswith("#")]
        corruptions = {
            "short word": (words[1], "0 1 0002001"),
            "not hex": (words[1], "0 1 0000XYZW"),
            "missing last": (words[1], "0 0 00000000"),
            "first inside": (words[5], "1 0 00000000"),
            "length": (words[2], "1 0 12150000"),
            "extra field": (words[3], "0 0 00000000 1"),
        }
        for name, (index, text) in corruptions.items():
            bad = list(lines)
            bad[index] = text
            with self.assertRaises(ValueError, msg=name):
                vdi.read_expect(bad, 8)
        with self.assertRaises(ValueError):
            vdi.read_expect(lines[:-1], 8)
        with self.assertRaises(ValueError):
            vdi.read_expect(lines, 9)

    def test_stim_reader(self):
        events = vdi.read_stim(["# comment", "0 O 1", "10 W 04 01F40208", "20 R 04",
                                "30 F 1 2 3 4 5 6 7 8192 -1 -1 0", "99 E"])
        self.assertEqual([type(e).__name__ for e in events], ["OutReady", "Command", "Command", "Frame", "End"])
        for bad in (["20 R 04", "10 E"], ["0 O 2", "5 E"], ["0 Q", "5 E"], ["0 O 1"]):
            with self.assertRaises(ValueError):
                vdi.read_stim(bad)

    def test_workload_record_matches_pixel_by_pixel_sums(self):
        folder = os.path.join(HERE, "..", "tests", "cases")
        with open(os.path.join(folder, "workload.stim")) as handle:
            frame = [e for e in vdi.read_stim(handle) if isinstance(e, vdi.Frame)][0]
        with open(os.path.join(folder, "workload.expect")) as handle:
            record = vdi.read_expect(handle)[0]
        cx, cy = record[2] & 0x3FF, record[2] >> 16
        bins = [0] * (vdi.BINS + 1)
        for row in range(256):
            for column in range(256):
                count = vdi.pixel_count(row, column, frame.x0, frame.y0, frame.rad, frame.a, frame.b,
                                        frame.seed, frame.mask)
                bins[vdi.pixel_bin(row, column, cx, cy, 4)] += count
        self.assertEqual(record[3], bins[vdi.OUTSIDE])
        first_bin = ((record[0] >> 16) & 0xFFF) - vdi.BINS
        self.assertEqual(record[first_bin:], bins[:vdi.BINS])

    def test_generator_is_deterministic(self):
        outputs = []
        with tempfile.TemporaryDirectory() as folder:
            for _ in range(2):
                subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder,
                                "--only", "tracker", "random"], check=True, capture_output=True)
                snapshot = {}
                for name in sorted(os.listdir(folder)):
                    with open(os.path.join(folder, name)) as handle:
                        snapshot[name] = handle.read()
                outputs.append(snapshot)
        self.assertEqual(len(outputs[0]), 4)
        self.assertEqual(outputs[0], outputs[1])


if __name__ == "__main__":
    unittest.main()
