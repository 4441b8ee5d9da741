import heapq
import math
from bisect import bisect_right
from dataclasses import dataclass, field
from functools import lru_cache

# CONSTANTS
LANES = 8
FRAME_WORDS = 8192
RINGS = 32
SEGMENTS = 16
BINS = RINGS * SEGMENTS
OUTSIDE = BINS
TAN_22_5 = 27146
ID_VALUE = 0x56444901
COUNTER_MASK = 0xFFFF

# REGISTER MAP
ID = 0x00
PARAMS = 0x01
STATUS = 0x02
FRAME_COUNT = 0x03
CENTER = 0x04
RING_WIDTH = 0x05
WINDOW = 0x06
TRACK_RINGS = 0x08
TRACK_GAIN = 0x09
TRACK_MIN = 0x0A
ABANDONED = 0x10
IGNORED = 0x11
DROPPED = 0x12
STRAY_WORDS = 0x13
MASK_BASE = 0x20

REGISTER_NAMES = {
    ID: "ID", PARAMS: "PARAMS", STATUS: "STATUS", FRAME_COUNT: "FRAME_COUNT",
    CENTER: "CENTER", RING_WIDTH: "RING_WIDTH", WINDOW: "WINDOW",
    TRACK_RINGS: "TRACK_RINGS", TRACK_GAIN: "TRACK_GAIN", TRACK_MIN: "TRACK_MIN",
    ABANDONED: "ABANDONED", IGNORED: "IGNORED", DROPPED: "DROPPED",
    STRAY_WORDS: "STRAY_WORDS",
}

# TIMING
# Nominal instants used by the model, each with the range that the specification and the
# case-format contract allow. A case is accepted only if its outcome is the same anywhere
# in these ranges.
PASS_DELAY = 30            # pass start after the last binned word, within 0..40
UPDATE_DELAY = 600         # tracker update, within 512..700
RECORD_DELAY = 620         # record registers loaded, within 512..700
READY_DELAY = 700          # next frame marker taken from here on
NOT_READY_LIMIT = 550      # markers earlier than this are ignored for sure
COMMAND_DELAY = 40         # command executes within 0..40 of its cycle
COMMAND_SPACING = 40
WRITE_MARGIN = 100
RESET_CLEAR = 1200         # reset pulse, synchronizer and the 512-cycle clear
OUT_READY_MARGIN = 1000


def record_length(num_masks):
    return 516 + 2 * num_masks


def params_value(num_masks):
    return num_masks | (LANES << 8) | (record_length(num_masks) << 16)


def center_word(cx, cy):
    return cx | (cy << 16)


def rings_word(inner, outer):
    return inner | (outer << 8)


def gain_word(gain, limit):
    return gain | (limit << 16)


def mask_rings_address(m):
    return MASK_BASE + 2 * m


def mask_segments_address(m):
    return MASK_BASE + 2 * m + 1


def register_name(address, num_masks=16):
    if address in REGISTER_NAMES:
        return REGISTER_NAMES[address]
    if MASK_BASE <= address < MASK_BASE + 2 * num_masks:
        m = (address - MASK_BASE) // 2
        return f"MASK_{'SEGMENTS' if address & 1 else 'RINGS'} {m}"
    return "unmapped"


class CaseError(Exception):
    pass


# GEOMETRY
def segment(x, y):
    if x == 0 and y == 0:
        return 0
    if x > 0 and y >= 0:
        quadrant, u, v = 0, x, y
    elif x <= 0 and y > 0:
        quadrant, u, v = 1, y, -x
    elif x < 0 and y <= 0:
        quadrant, u, v = 2, -x, -y
    else:
        quadrant, u, v = 3, -y, x
    if v < u:
        sub = 1 if v * 65536 >= u * TAN_22_5 else 0
    else:
        sub = 3 if u * 65536 <= v * TAN_22_5 else 2
    return 4 * quadrant + sub


def ring_of(radius, width):
    return (radius // 4) // width


def pixel_bin(row, column, cx, cy, width):
    dx = 4 * column + 2 - cx
    dy = 4 * row + 2 - cy
    ring = ring_of(math.isqrt(dx * dx + dy * dy), width)
    if ring >= RINGS:
        return OUTSIDE
    return ring * SEGMENTS + segment(dx, -dy)


@lru_cache(maxsize=96)
def geometry_table(cx, cy, width):
    if not (0 <= cx < 1024 and 0 <= cy < 1024 and 1 <= width <= 8):
        raise ValueError(f"bad geometry {cx} {cy} {width}")
    isqrt = math.isqrt
    table = []
    for row in range(256):
        dy = 4 * row + 2 - cy
        dy2 = dy * dy
        y = -dy
        for column in range(256):
            dx = 4 * column + 2 - cx
            ring = (isqrt(dx * dx + dy2) >> 2) // width
            if ring >= RINGS:
                table.append(OUTSIDE)
            else:
                table.append(ring * SEGMENTS + segment(dx, y))
    return tuple(table)


# PIXEL PATTERN
def pixel_count(row, column, x0, y0, rad, a, b, seed, mask):
    dx = 4 * column + 2 - x0
    dy = 4 * row + 2 - y0
    base = a if dx * dx + dy * dy <= rad * rad else b
    h = (seed * 65536 + row * 256 + column) & 0xFFFFFFFF
    h = (h * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x85EBCA77) & 0xFFFFFFFF
    h ^= h >> 13
    return min(4095, base + (h & mask))


@lru_cache(maxsize=64)
def frame_counts(x0, y0, rad, a, b, seed, mask):
    counts = []
    rad2 = rad * rad
    for row in range(256):
        dy = 4 * row + 2 - y0
        dy2 = dy * dy
        key = (seed * 65536 + row * 256) & 0xFFFFFFFF
        for column in range(256):
            dx = 4 * column + 2 - x0
            base = a if dx * dx + dy2 <= rad2 else b
            h = ((key + column) * 0x9E3779B1) & 0xFFFFFFFF
            h ^= h >> 15
            h = (h * 0x85EBCA77) & 0xFFFFFFFF
            h ^= h >> 13
            value = base + (h & mask)
            counts.append(value if value < 4095 else 4095)
    return tuple(counts)


def bin_frame(table, counts, first_word=0, words=FRAME_WORDS):
    bins = [0] * (BINS + 1)
    if first_word % FRAME_WORDS == 0 and words == FRAME_WORDS:
        for b, value in zip(table, counts):
            bins[b] += value
        return bins
    offset = (first_word % FRAME_WORDS) * LANES
    for p in range(words * LANES):
        bins[table[p]] += counts[(offset + p) % (FRAME_WORDS * LANES)]
    return bins


def mask_sum(bins, inner, outer, segments):
    total = 0
    for ring in range(inner, min(outer, RINGS - 1) + 1):
        base = ring * SEGMENTS
        for s in range(SEGMENTS):
            if segments >> s & 1:
                total += bins[base + s]
    return total


def annulus_sums(bins, inner, outer):
    total = x = y = 0
    for ring in range(inner, min(outer, RINGS - 1) + 1):
        base = ring * SEGMENTS
        for s in range(SEGMENTS):
            value = bins[base + s]
            total += value
            x += value if (s < 4 or s >= 12) else -value
            y += value if s < 8 else -value
    return total, x, y


def tracker_step(total, sum_x, sum_y, cx, cy, gain, limit, minimum):
    """New center and held flag for one normal pass."""
    if total < minimum or total == 0:
        return cx, cy, True

    def step(value):
        size = min(gain * abs(value) // total, limit)
        return size if value > 0 else -size if value < 0 else 0

    new_x = min(max(cx + step(sum_x), 0), 1023)
    new_y = min(max(cy - step(sum_y), 0), 1023)
    return new_x, new_y, False


# CASE EVENTS
@dataclass
class Frame:
    cycle: int
    x0: int
    y0: int
    rad: int
    a: int
    b: int
    seed: int
    mask: int
    length: int = FRAME_WORDS
    badline: int = -1
    midframe: int = -1
    stall: int = 0

    def word_cycle(self, w):
        return self.cycle + w + (w // self.stall if self.stall else 0)

    @property
    def last(self):
        return self.word_cycle(self.length - 1)

    @property
    def counts(self):
        return frame_counts(self.x0, self.y0, self.rad, self.a, self.b, self.seed, self.mask)

    def stim(self):
        return (f"{self.cycle} F {self.x0} {self.y0} {self.rad} {self.a} {self.b} {self.seed} "
                f"{self.mask} {self.length} {self.badline} {self.midframe} {self.stall}")


@dataclass
class Command:
    cycle: int
    kind: str                  # "W" or "R"
    address: int
    data: int = 0
    exec_cycle: int = -1

    def stim(self):
        if self.kind == "W":
            return f"{self.cycle} W {self.address:02X} {self.data:08X}"
        return f"{self.cycle} R {self.address:02X}"


@dataclass
class OutReady:
    cycle: int
    value: int

    def stim(self):
        return f"{self.cycle} O {self.value}"


@dataclass
class CoreReset:
    cycle: int

    def stim(self):
        return f"# core reset at {self.cycle}"


@dataclass
class Note:
    cycle: int
    text: str

    def stim(self):
        return f"# {self.text}"


@dataclass
class End:
    cycle: int

    def stim(self):
        return f"{self.cycle} E"


# MODEL STATE
@dataclass
class Taken:
    number: int
    source: Frame
    first_word: int
    center: tuple
    width: int
    index: int = 0
    end: int = -1
    kind: str = "active"       # active, complete, abandoned, normal, dropped
    bins: list = None
    frame_sums: list = None
    window_sums: list = None
    window_end: bool = False
    tracker: tuple = None
    new_center: tuple = None
    held: bool = False
    discarded: bool = False


@dataclass
class Packet:
    kind: str                  # "record" or "reply"
    words: list
    label: str
    start: int = -1
    finish: int = -1
    finish_range: tuple = None
    cut: bool = False
    frame: Taken = None


@dataclass
class Settings:
    center: tuple = (512, 512)
    ring_code: int = 3
    window_code: int = 0
    track_inner: int = 0
    track_outer: int = 31
    gain: int = 0
    limit: int = 8
    track_min: int = 1
    mask_rings: list = field(default_factory=list)
    mask_segments: list = field(default_factory=list)


class Intervals:
    def __init__(self):
        self.spans = []

    def add(self, low, high):
        if self.spans and low <= self.spans[-1][1] + 1 and low >= self.spans[-1][0]:
            if high > self.spans[-1][1]:
                self.spans[-1] = (self.spans[-1][0], high)
            return
        self.spans.append((low, high))


# SIMULATION
class Simulation:
    def __init__(self, num_masks=8):
        if not 4 <= num_masks <= 16:
            raise ValueError("NUM_MASKS must be 4 to 16")
        self.num_masks = num_masks
        self.length = record_length(num_masks)

    # setup
    def reset_state(self, t):
        self.regs = Settings(mask_rings=[(0, 31)] * self.num_masks,
                             mask_segments=[0xFFFF] * self.num_masks)
        self.frame_count = 0
        self.counters = {ABANDONED: 0, IGNORED: 0, DROPPED: 0, STRAY_WORDS: 0}
        self.host_flag = False
        self.active = None
        self.last_end = None
        self.ready_at = t
        self.busy_until = t
        self.window_open = False
        self.window_length = 1
        self.window_count = 0
        self.window_sums = [0] * self.num_masks
        self.record_pending = None
        self.stream_busy = None
        self.stream_queue = []
        self.reply_busy = False
        self.fifo = []

    def run(self, events):
        self.events = sorted(events, key=lambda e: e.cycle)
        self.heap = []
        self.sequence = 0
        self.epoch = 0
        self.taken = []
        self.packets = []
        self.problems = []
        self.reset_log = []
        self.last_record = None
        self.write_forbidden = {}
        self.read_forbidden = {}
        self.status_busy = Intervals()
        self.reset_state(0)

        self.ready_changes = [(0, 1)]
        end = None
        for e in self.events:
            if isinstance(e, OutReady):
                self.ready_changes.append((e.cycle, e.value))
            if isinstance(e, End):
                end = e.cycle
        if end is None:
            raise CaseError("case has no end event")
        self.ready_changes.append((end, 1))
        self.ready_changes.sort(key=lambda c: c[0])
        self.ready_cycles = [c for c, _ in self.ready_changes]
        self.end_cycle = end

        frames = [e for e in self.events if isinstance(e, Frame)]
        self.commands = [e for e in self.events if isinstance(e, Command)]
        for e in self.events:
            if isinstance(e, Command):
                self.schedule_command(e)
            elif isinstance(e, CoreReset):
                self.push(e.cycle, self.core_reset, e)
            elif isinstance(e, Frame) and e.cycle > end:
                raise CaseError(f"frame at {e.cycle} after the end event")

        previous = None
        for frame in frames:
            if previous is not None and frame.cycle <= previous.last:
                raise CaseError(f"frame at {frame.cycle} while the driver is busy until {previous.last}")
            if frame.last >= end:
                raise CaseError(f"frame at {frame.cycle} runs past the end event")
            previous = frame
            for w in range(frame.length):
                t = frame.word_cycle(w)
                while self.heap and self.heap[0][0] <= t:
                    self.pop()
                self.word(t, frame, w)
        while self.heap:
            self.pop()

        self.check()
        if self.problems:
            raise CaseError("\n".join(self.problems))
        return self

    def push(self, t, handler, payload=None):
        self.sequence += 1
        heapq.heappush(self.heap, (t, self.sequence, handler, payload, self.epoch))

    def pop(self):
        t, _, handler, payload, epoch = heapq.heappop(self.heap)
        if epoch == self.epoch or handler in (self.command_arrive, self.core_reset):
            handler(t, payload)

    # out_ready
    def out_ready(self, t):
        return self.ready_changes[bisect_right(self.ready_cycles, t) - 1][1]

    def accepted(self, start, words):
        """Cycle in which the last of `words` words offered from `start` is accepted."""
        i = bisect_right(self.ready_cycles, start) - 1
        t = start
        remaining = words
        while True:
            value = self.ready_changes[i][1]
            limit = self.ready_cycles[i + 1] if i + 1 < len(self.ready_cycles) else math.inf
            if value:
                if t + remaining <= limit:
                    return t + remaining - 1
                remaining -= limit - t
            t = limit
            i += 1

    def ready_transitions(self, low, high):
        return [c for c, _ in self.ready_changes[1:] if low <= c <= high]

    # forbidden spans
    def forbid_write(self, address, low, high, why):
        self.write_forbidden.setdefault(address, []).append((low, high, why))

    def forbid_read(self, address, low, high, why):
        self.read_forbidden.setdefault(address, []).append((low, high, why))

    # pixel framing
    def word(self, t, frame, w):
        marker = w == 0 or w == frame.midframe
        line = (w % 32 == 0) != (w == frame.badline)
        taken = self.active
        if taken is not None:
            i = taken.index
            if (marker and i >= 1) or line != (i % 32 == 0):
                self.abandon(t, taken)
                return
            taken.index = i + 1
            if taken.index == FRAME_WORDS:
                self.finish(t, taken, "complete")
            return

        if t < self.reset_ready_at():
            return
        if not marker:
            self.stray(t)
            return

        number = self.frame_count
        self.frame_count = (self.frame_count + 1) & COUNTER_MASK
        self.forbid_read(FRAME_COUNT, t, t + 10, "frame marker")
        since = None if self.last_end is None else t - self.last_end
        if since is not None and NOT_READY_LIMIT <= since < READY_DELAY:
            self.problems.append(f"frame marker at {t} is {since} cycles after the last word at "
                                 f"{self.last_end}, readiness is undecided")
        if t < self.ready_at:
            self.counters[IGNORED] = (self.counters[IGNORED] + 1) & COUNTER_MASK
            self.forbid_read(IGNORED, t, t + 10, "ignored frame")
            self.status_busy.add(t - 10, frame.last + 10)
            self.stray(t)
            return

        width = self.regs.ring_code + 1
        taken = Taken(number, frame, w, self.regs.center, width)
        self.forbid_write(CENTER, t - WRITE_MARGIN, t + WRITE_MARGIN, "word 0")
        self.forbid_write(RING_WIDTH, t - WRITE_MARGIN, t + WRITE_MARGIN, "word 0")
        self.status_busy.add(t - 10, t + 10)
        self.taken.append(taken)
        self.active = taken

        # Word 0 without its line marker is abandoned before the shadow copy.
        if not line:
            self.abandon(t, taken)
            return
        self.host_flag = False
        taken.index = 1

    def reset_ready_at(self):
        return self.reset_log[-1][1] if self.reset_log else 0

    def stray(self, t):
        self.counters[STRAY_WORDS] = (self.counters[STRAY_WORDS] + 1) & COUNTER_MASK
        self.forbid_read(STRAY_WORDS, t, t + 10, "stray word")

    def abandon(self, t, taken):
        self.stray(t)
        self.counters[ABANDONED] = (self.counters[ABANDONED] + 1) & COUNTER_MASK
        self.forbid_read(ABANDONED, t, t + 10, "abandon")
        self.status_busy.add(t - 10, taken.source.last + 10)
        self.finish(t, taken, "abandoned")

    def finish(self, t, taken, kind):
        taken.kind = kind
        taken.end = t
        self.active = None
        self.last_end = t
        self.ready_at = t + READY_DELAY
        self.busy_until = t + READY_DELAY
        self.status_busy.add(t - 10, t + READY_DELAY + 20)
        self.push(t + PASS_DELAY, self.pass_start, taken)

    # passes
    def pass_start(self, t, taken):
        if taken.kind == "abandoned":
            return

        self.decide(taken)
        if self.record_pending is not None:
            if self.out_ready(t):
                self.problems.append(f"frame {taken.number} dropped while out_ready is high")
            taken.kind = "dropped"
            self.counters[DROPPED] = (self.counters[DROPPED] + 1) & COUNTER_MASK
            self.forbid_read(DROPPED, taken.end, taken.end + 40, "dropped frame")
            return

        taken.kind = "normal"
        end = taken.end
        for m in range(self.num_masks):
            self.forbid_write(mask_rings_address(m), end - WRITE_MARGIN, end + 40 + WRITE_MARGIN, "pass start")
            self.forbid_write(mask_segments_address(m), end - WRITE_MARGIN, end + 40 + WRITE_MARGIN, "pass start")
        for address in (WINDOW, TRACK_RINGS, TRACK_GAIN, TRACK_MIN):
            self.forbid_write(address, end - WRITE_MARGIN, end + 40 + WRITE_MARGIN, "pass start")
        self.forbid_write(CENTER, end + 512 - 20, end + 700 + 20, "tracker update")
        self.forbid_read(CENTER, end + 500, end + 720, "tracker update")

        regs = self.regs
        table = geometry_table(taken.center[0], taken.center[1], taken.width)
        bins = bin_frame(table, taken.source.counts, taken.first_word)
        taken.bins = bins
        taken.frame_sums = [mask_sum(bins, inner, outer, regs.mask_segments[m])
                            for m, (inner, outer) in enumerate(regs.mask_rings)]

        if not self.window_open:
            self.window_open = True
            self.window_length = regs.window_code + 1
            self.window_count = 0
            self.window_sums = [0] * self.num_masks
        self.window_count += 1
        self.window_sums = [(s + f) & ((1 << 40) - 1) for s, f in zip(self.window_sums, taken.frame_sums)]
        taken.window_sums = list(self.window_sums)
        taken.window_end = self.window_count == self.window_length
        if taken.window_end:
            self.window_open = False

        total, sum_x, sum_y = annulus_sums(bins, regs.track_inner, regs.track_outer)
        taken.tracker = (total, sum_x, sum_y)
        cx, cy = taken.center
        new_x, new_y, taken.held = tracker_step(total, sum_x, sum_y, cx, cy, regs.gain, regs.limit,
                                                regs.track_min)
        taken.new_center = (new_x, new_y)
        self.push(end + UPDATE_DELAY, self.tracker_update, taken)
        self.push(end + RECORD_DELAY, self.record_load, taken)

    def decide(self, taken):
        last = self.last_record
        if last is None:
            return
        low, high = taken.end, taken.end + 40
        finish_low, finish_high = last.finish_range
        if finish_high < low - OUT_READY_MARGIN:
            return
        if not (finish_high < low - 20 or finish_low > high + 20):
            self.problems.append(f"frame {taken.number}: pass start {low}..{high} meets the end of "
                                 f"record {last.frame.number} at {finish_low}..{finish_high}")
        near = self.ready_transitions(low - OUT_READY_MARGIN, high + OUT_READY_MARGIN)
        if near:
            self.problems.append(f"frame {taken.number}: out_ready changes at {near}, within "
                                 f"{OUT_READY_MARGIN} cycles of the pass start at {low}")

    def tracker_update(self, t, taken):
        if self.host_flag:
            taken.discarded = True
        else:
            self.regs.center = taken.new_center

    def record_load(self, t, taken):
        cx, cy = self.regs.center
        word1 = center_word(cx, cy) | (taken.window_end << 31) | (taken.held << 30) | (taken.discarded << 29)
        words = [(1 << 28) | (self.length << 16) | taken.number,
                 word1,
                 center_word(*taken.center),
                 taken.bins[OUTSIDE]]
        for s in taken.window_sums:
            words += [s & 0xFFFFFFFF, s >> 32]
        words += taken.bins[:BINS]
        packet = Packet("record", words, f"record of frame {taken.number}", frame=taken)
        end = taken.end
        start_low = end + 512
        start_high = end + 700
        if self.stream_queue or self.stream_busy is not None:
            start_high = max(start_high, self.busy_finish_high())
        finish_low = self.accepted(start_low, self.length)
        finish_high = self.accepted(start_high, self.length + 4)
        packet.finish_range = (finish_low, finish_high)
        self.status_busy.add(start_low - 10, finish_high + 10)
        self.record_pending = packet
        self.last_record = packet
        self.offer(t, packet)

    def busy_finish_high(self):
        highs = [p.finish_range[1] for p in [self.stream_busy] + self.stream_queue
                 if p is not None and p.finish_range is not None]
        return max(highs) if highs else 0

    # output stream
    def offer(self, t, packet):
        self.stream_queue.append(packet)
        self.kick(t)

    def kick(self, t):
        if self.stream_busy is not None or not self.stream_queue:
            return
        replies = [p for p in self.stream_queue if p.kind == "reply"]
        packet = replies[0] if replies else self.stream_queue[0]
        self.stream_queue.remove(packet)
        packet.start = t
        packet.finish = self.accepted(t, len(packet.words))
        self.stream_busy = packet
        self.packets.append(packet)
        self.push(packet.finish + 1, self.stream_done, packet)

    def stream_done(self, t, packet):
        self.stream_busy = None
        if packet.kind == "record":
            self.record_pending = None
        else:
            self.reply_busy = False
            self.try_commands(t)
        self.kick(t)

    # commands
    def schedule_command(self, command):
        self.push(command.cycle + COMMAND_DELAY, self.command_arrive, command)

    def command_arrive(self, t, command):
        self.fifo.append(command)
        self.try_commands(t)

    def try_commands(self, t):
        while self.fifo and not self.reply_busy:
            command = self.fifo.pop(0)
            command.exec_cycle = t
            if command.kind == "W":
                self.write_register(command.address, command.data)
            else:
                value = self.read_register(t, command.address)
                words = [(2 << 28) | (2 << 16) | command.address, value]
                label = f"reply {register_name(command.address, self.num_masks)} at {command.cycle}"
                self.reply_busy = True
                self.offer(t, Packet("reply", words, label))

    def write_register(self, address, data):
        regs = self.regs
        if address == CENTER:
            regs.center = (data & 0x3FF, (data >> 16) & 0x3FF)
            self.host_flag = True
        elif address == RING_WIDTH:
            regs.ring_code = data & 7
        elif address == WINDOW:
            regs.window_code = data & 0xFFF
        elif address == TRACK_RINGS:
            regs.track_inner, regs.track_outer = data & 31, (data >> 8) & 31
        elif address == TRACK_GAIN:
            regs.gain, regs.limit = data & 0xFF, (data >> 16) & 0xFF
        elif address == TRACK_MIN:
            regs.track_min = data & 0x0FFFFFFF
        elif MASK_BASE <= address < MASK_BASE + 2 * self.num_masks:
            m = (address - MASK_BASE) // 2
            if address & 1:
                regs.mask_segments[m] = data & 0xFFFF
            else:
                regs.mask_rings[m] = (data & 31, (data >> 8) & 31)

    def read_register(self, t, address):
        regs = self.regs
        if address == ID:
            return ID_VALUE
        if address == PARAMS:
            return params_value(self.num_masks)
        if address == STATUS:
            return ((t < self.reset_ready_at())
                    | (self.active is not None) << 1
                    | (t < self.busy_until and self.active is None) << 2
                    | (self.record_pending is not None) << 3
                    | self.host_flag << 4)
        if address == FRAME_COUNT:
            return self.frame_count
        if address == CENTER:
            return center_word(*regs.center)
        if address == RING_WIDTH:
            return regs.ring_code
        if address == WINDOW:
            return regs.window_code
        if address == TRACK_RINGS:
            return rings_word(regs.track_inner, regs.track_outer)
        if address == TRACK_GAIN:
            return gain_word(regs.gain, regs.limit)
        if address == TRACK_MIN:
            return regs.track_min
        if address in self.counters:
            return self.counters[address]
        if MASK_BASE <= address < MASK_BASE + 2 * self.num_masks:
            m = (address - MASK_BASE) // 2
            return regs.mask_segments[m] if address & 1 else rings_word(*regs.mask_rings[m])
        return 0

    # resets
    def core_reset(self, t, cause):
        self.epoch += 1
        ready = t + RESET_CLEAR
        self.reset_log.append((t, ready, cause))
        if self.stream_busy is not None:
            self.stream_busy.cut = True
        for packet in self.stream_queue:
            packet.cut = True
        if self.active is not None:
            self.active.kind = "cut"
        fifo = self.fifo
        self.reset_state(ready)
        self.last_record = None
        if fifo:
            self.problems.append(f"core reset at {t} flushes queued commands")

    # checks
    def check(self):
        commands = self.commands
        for before, after in zip(commands, commands[1:]):
            if after.cycle - before.cycle < COMMAND_SPACING:
                self.problems.append(f"commands at {before.cycle} and {after.cycle} are too close")
        reset_spans = [(t - 300, ready + 300) for t, ready, _ in self.reset_log]
        if commands and commands[-1].cycle > self.end_cycle - 100:
            self.problems.append(f"command at {commands[-1].cycle} too close to the end event")
        for n, command in enumerate(commands):
            if command.exec_cycle < 0:
                continue
            low, high = command.cycle, command.cycle + COMMAND_DELAY
            if command.exec_cycle != high:
                self.problems.append(f"command at {command.cycle} waits for the reply slot until "
                                     f"{command.exec_cycle}")
            for span in reset_spans:
                if span[0] <= high and low <= span[1]:
                    self.problems.append(f"command at {command.cycle} too close to a core reset")
            name = register_name(command.address, self.num_masks)
            if command.kind == "W":
                for a, b, why in self.write_forbidden.get(command.address, []):
                    if a <= high and low <= b:
                        self.problems.append(f"write of {name} at {command.cycle} meets the {why} at {a}..{b}")
                continue

            spans = list(self.read_forbidden.get(command.address, []))
            if command.address == STATUS:
                spans += [(a, b, "busy block") for a, b in self.status_busy.spans]
            for a, b, why in spans:
                if a <= high + 5 and low - 5 <= b:
                    self.problems.append(f"read of {name} at {command.cycle} meets the {why} at {a}..{b}")
            done = high + 10
            for packet in self.packets:
                if packet.kind == "record":
                    start_low = packet.frame.end + 512
                    if start_low <= high + 2 and low <= packet.finish_range[1]:
                        done = max(done, packet.finish_range[1] + 4)
            if any(not self.out_ready(c) for c in (low, done)) or self.ready_transitions(low, done):
                self.problems.append(f"read at {command.cycle} needs out_ready high until {done}")
            if n + 1 < len(commands) and commands[n + 1].cycle <= done:
                self.problems.append(f"command at {commands[n + 1].cycle} may wait for the reply of the "
                                     f"read at {command.cycle} (sent by {done})")

        for t, ready, _ in self.reset_log:
            for frame in self.events:
                if isinstance(frame, Frame) and frame.cycle <= ready + 300 and frame.last >= t - 100:
                    self.problems.append(f"frame at {frame.cycle} overlaps the core reset at {t}")

        for packet in self.packets:
            if packet.kind == "reply" and packet.cut:
                self.problems.append(f"{packet.label} is cut by a core reset")

    # results
    def expected_packets(self):
        return [p for p in self.packets if not p.cut]

    def records(self):
        return [p for p in self.packets if p.kind == "record" and not p.cut]

    def replies(self):
        return [p for p in self.packets if p.kind == "reply" and not p.cut]

    def last_activity(self):
        return max([p.finish for p in self.packets], default=0)


# FILE FORMATS
def format_expect(packets, header_lines=()):
    lines = list(header_lines)
    for packet in packets:
        lines.append(f"# {packet.label}")
        last = len(packet.words) - 1
        for i, word in enumerate(packet.words):
            lines.append(f"{int(i == 0)} {int(i == last)} {word:08X}")
    return lines


def read_expect(lines, num_masks=None):
    """Parses and checks an expect file; returns the packets as lists of words."""
    packets = []
    current = []
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or fields[0] not in ("0", "1") or fields[1] not in ("0", "1") \
                or len(fields[2]) != 8:
            raise ValueError(f"line {number}: malformed '{text}'")
        try:
            word = int(fields[2], 16)
        except ValueError:
            raise ValueError(f"line {number}: bad word '{fields[2]}'") from None
        first, last = fields[0] == "1", fields[1] == "1"
        if first != (not current):
            raise ValueError(f"line {number}: first flag out of place")
        current.append(word)
        if not last:
            continue
        header = current[0]
        kind, size = header >> 28, (header >> 16) & 0xFFF
        if size != len(current):
            raise ValueError(f"line {number}: packet of {len(current)} words, header {header:08X}")
        if kind == 1:
            if num_masks is not None and size != record_length(num_masks):
                raise ValueError(f"line {number}: record length {size}")
        elif kind == 2:
            if size != 2 or (header >> 8) & 0xFF:
                raise ValueError(f"line {number}: bad reply header {header:08X}")
        else:
            raise ValueError(f"line {number}: packet type {kind}")
        packets.append(current)
        current = []
    if current:
        raise ValueError("file ends inside a packet")
    return packets


def read_stim(lines):
    """Parses and checks a stim file; returns the case events."""
    events = []
    last_cycle = 0
    ended = False
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if ended:
            raise ValueError(f"line {number}: event after the end")
        cycle = int(fields[0])
        if cycle < last_cycle:
            raise ValueError(f"line {number}: cycle {cycle} out of order")
        last_cycle = cycle
        op, args = fields[1], fields[2:]
        if op == "F" and len(args) == 11:
            events.append(Frame(cycle, *[int(a) for a in args]))
        elif op == "W" and len(args) == 2:
            events.append(Command(cycle, "W", int(args[0], 16), int(args[1], 16)))
        elif op == "R" and len(args) == 1:
            events.append(Command(cycle, "R", int(args[0], 16)))
        elif op == "O" and len(args) == 1 and args[0] in ("0", "1"):
            events.append(OutReady(cycle, int(args[0])))
        elif op == "E" and not args:
            events.append(End(cycle))
            ended = True
        else:
            raise ValueError(f"line {number}: bad event '{text}'")
    if not ended:
        raise ValueError("no end event")
    return events
