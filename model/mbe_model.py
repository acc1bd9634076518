from dataclasses import dataclass, field

TILE_WIDTH = 64
TILE_HEIGHT = 32
TILE_PIXELS = TILE_WIDTH * TILE_HEIGHT
SLICES = 4
LANES = 4
CHUNK = 16
MAX_SAMPLES = 64
SUM_MAX = (1 << 32) - 1
COMPONENT_MAX = 1023

REG_CTRL = 0x00
REG_COMMIT = 0x04
REG_ERR = 0x10
REG_IRQ_EN = 0x14
REG_P_CTRL = 0x18
REG_P_WFLOOR = 0x1C
REG_P_A0 = 0x20
REG_P_B0 = 0x44
REG_DONE = 0x68
REG_ID = 0x7C

ERR_WFLOOR = 1
ERR_SAT = 2
ERR_STREAM = 4
DONE_TILE = 1
IRQ_EN_DONE = 8
REVISION = 1
ID_VALUE = (0x4D42 << 16) | (REVISION << 8) | LANES

HEADER_TILE = 0
HEADER_RUN = 1

ONE_Q20 = 0x0010_0000
ONE_Q28 = 0x1000_0000
WFLOOR_DEFAULT = 0x0010_0000
IDENTITY = (ONE_Q20, 0, 0, 0, ONE_Q20, 0, 0, 0, ONE_Q28)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


@dataclass(frozen=True)
class CoefficientSet:
    open: tuple = IDENTITY
    close: tuple = IDENTITY
    blur: int = 0
    wfloor: int = WFLOOR_DEFAULT


DEFAULT_SET = CoefficientSet()


# transform and reciprocal

def transform(coefficients, u, v):
    c = coefficients
    x = wrap(c[0] * u + c[1] * v + (c[2] << 8), 48)
    y = wrap(c[3] * u + c[4] * v + (c[5] << 8), 48)
    w = wrap(c[6] * u + c[7] * v + c[8], 48)
    return x, y, w


RECIPROCAL_TABLE = tuple((1 << 24) // (257 + 2 * i) for i in range(128))


def reciprocal(w):
    if w < 1:
        raise ValueError("reciprocal needs W >= 1")
    p = w.bit_length() - 1
    if p >= 15:
        mantissa = w >> (p - 15)
    else:
        mantissa = w << (15 - p)
    index = (mantissa >> 8) & 0x7F
    r0 = RECIPROCAL_TABLE[index]
    product = mantissa * r0
    error = ((1 << 32) - product) >> 15
    return p, (r0 * error) >> 14


def coordinate(numerator, p, r):
    q = (clamp(numerator, 40) * r) >> (p + 6)
    return clamp((q + 8) >> 4, 16)


def project(x, y, w):
    p, r = reciprocal(w)
    return coordinate(x, p, r), coordinate(y, p, r)


def map_point(coefficients, u, v, wfloor=WFLOOR_DEFAULT):
    x, y, w = transform(coefficients, u, v)
    if w <= wfloor:
        return None
    return project(x, y, w)


# streak setup and samples

RC_TABLE = tuple([0] + [(65536 + n // 2) // n for n in range(1, MAX_SAMPLES + 1)])


@dataclass(frozen=True)
class Streak:
    x0: int
    y0: int
    major_y: bool
    negative: bool
    step: int
    count: int
    w: int = 0
    wy: int = 0
    wcb: int = 0
    wcr: int = 0

    def samples(self):
        sign = -1 if self.negative else 1
        points = []
        for i in range(self.count):
            major = i * sign
            minor = (i * self.step + 128) >> 8
            if self.major_y:
                points.append((self.x0 + minor, self.y0 + major))
            else:
                points.append((self.x0 + major, self.y0 + minor))
        return points


def weight(key, count):
    return (key * RC_TABLE[count]) >> 10


def make_streak(x0, y0, x1, y1, key=0, luma=0, cb=0, cr=0):
    dx = x1 - x0
    dy = y1 - y0
    if abs(dx) >= abs(dy):
        major_y, length, minor, negative = False, abs(dx), dy, dx < 0
    else:
        major_y, length, minor, negative = True, abs(dy), dx, dy < 0
    count = min(length, MAX_SAMPLES - 1) + 1
    if length == 0:
        step = 0
    else:
        step = (abs(minor) * 512 + length) // (2 * length)
        if minor < 0:
            step = -step
    w = weight(key, count)
    return Streak(x0, y0, major_y, negative, step, count, w, w * luma, w * cb, w * cr)


# slice mapping and cycle cost

def in_tile(x, y):
    return 0 <= x < TILE_WIDTH and 0 <= y < TILE_HEIGHT


def slot(x, y, lanes=LANES):
    column = x >> 2
    bank = (column + y) % lanes
    entry = (16 // lanes) * y + column // lanes
    return x % SLICES, bank, entry


def streak_slices(streak):
    """Slices the broadcast sends a streak to: all for four or more samples, else those of each x it spans."""
    if streak.count >= SLICES:
        return set(range(SLICES))
    if streak.major_y:
        travel = ((streak.count - 1) * streak.step + 128) >> 8
    else:
        travel = -(streak.count - 1) if streak.negative else streak.count - 1
    first = streak.x0 + min(0, travel)
    return {(first + offset) % SLICES for offset in range(abs(travel) + 1)}


def slice_streak_cycles(streak, lanes=LANES):
    points = streak.samples()
    targets = streak_slices(streak)
    totals = []
    for slice_index in range(SLICES):
        total = 0
        if slice_index not in targets:
            totals.append(total)
            continue
        for start in range(0, streak.count, CHUNK):
            per_bank = [0] * lanes
            for x, y in points[start:start + CHUNK]:
                if in_tile(x, y) and x % SLICES == slice_index:
                    per_bank[slot(x, y, lanes)[1]] += 1
            total += max(1, max(per_bank))
        totals.append(total)
    return totals


def streak_cycles(streak, lanes=LANES):
    return max(slice_streak_cycles(streak, lanes))


SLOPES = (
    ("horizontal", False, 0),
    ("1/4", False, 64),
    ("1/2", False, 128),
    ("3/4", False, 192),
    ("45 degrees", False, 256),
    ("4/3", True, 192),
    ("2", True, 128),
    ("4", True, 64),
    ("vertical", True, 0),
)


def slope_cycles(major_y, step, count=16, lanes=LANES):
    """Cycles of a streak of one slope for every start alignment and direction."""
    results = {}
    for negative in (False, True):
        for minor_sign in (1, -1):
            probe = Streak(0, 0, major_y, negative, step * minor_sign, count)
            offsets = probe.samples()
            low_x = min(x for x, _ in offsets)
            low_y = min(y for _, y in offsets)
            cycles = set()
            for residue_x in range(16):
                for residue_y in range(4):
                    x0 = residue_x + 16 * max(0, -(low_x // 16))
                    y0 = residue_y + 4 * max(0, -(low_y // 4))
                    streak = Streak(x0, y0, major_y, negative, step * minor_sign, count)
                    if not all(in_tile(x, y) for x, y in streak.samples()):
                        raise ValueError("probe streak leaves the tile")
                    cycles.add(streak_cycles(streak, lanes))
            results[(negative, minor_sign < 0)] = (min(cycles), max(cycles))
    return results


def slope_table(count=16, lanes=LANES):
    return [(name, slope_cycles(major_y, step, count, lanes)) for name, major_y, step in SLOPES]


# accumulation and readout

def accumulate(total, value):
    result = total + value
    if result > SUM_MAX:
        return SUM_MAX, True
    return result, False


def divide(total, weight_sum):
    return min((2 * total + weight_sum) // (2 * weight_sum), COMPONENT_MAX)


def readout(sums):
    weight_sum, total_y, total_cb, total_cr = sums
    if weight_sum == 0:
        return 0, 0, 0, 0
    key = min((weight_sum + 32) >> 6, COMPONENT_MAX)
    return key, divide(total_cr, weight_sum), divide(total_cb, weight_sum), divide(total_y, weight_sum)


def pack_pixel(key, cr, cb, luma):
    return (key << 30) | (cr << 20) | (cb << 10) | luma


def unpack_pixel(data):
    return (data >> 30) & 0x3FF, (data >> 20) & 0x3FF, (data >> 10) & 0x3FF, data & 0x3FF


# engine

@dataclass
class Tile:
    x: int
    y: int
    sums: list = field(default_factory=lambda: [[0, 0, 0, 0] for _ in range(TILE_PIXELS)])


class Engine:
    def __init__(self):
        self.ctrl = 0
        self.irq_enable = 0
        self.pending_open = list(IDENTITY)
        self.pending_close = list(IDENTITY)
        self.pending_blur = 0
        self.pending_wfloor = WFLOOR_DEFAULT
        self.go = 1
        self.active = DEFAULT_SET
        self.errors = 0
        self.done = 0
        self.tile = None
        self.run = None
        self.after_reset = True
        self.output = []
        self.updates = 0
        self.slice_cycles = [0] * SLICES
        self.beats = 0
        self.pixels = 0

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == REG_CTRL:
            self.ctrl = data & 3
        elif address == REG_COMMIT:
            if data & 1:
                self.go = 1
        elif address == REG_ERR:
            self.errors &= ~data
        elif address == REG_DONE:
            self.done &= ~data & DONE_TILE
        elif address == REG_IRQ_EN:
            self.irq_enable = data & 0xF
        elif address == REG_P_CTRL:
            self.pending_blur = data & 1
        elif address == REG_P_WFLOOR:
            self.pending_wfloor = data
        elif REG_P_A0 <= address < REG_P_A0 + 36 and address % 4 == 0:
            self.pending_open[(address - REG_P_A0) // 4] = wrap(data, 32)
        elif REG_P_B0 <= address < REG_P_B0 + 36 and address % 4 == 0:
            self.pending_close[(address - REG_P_B0) // 4] = wrap(data, 32)

    def read(self, address):
        values = {REG_CTRL: self.ctrl, REG_COMMIT: self.go, REG_ERR: self.errors, REG_IRQ_EN: self.irq_enable,
                  REG_DONE: self.done, REG_ID: ID_VALUE}
        return values[address]

    def irq(self):
        return bool(self.errors & self.irq_enable & 7) or bool(self.done and self.irq_enable & IRQ_EN_DONE)

    def commit(self):
        self.active = CoefficientSet(tuple(self.pending_open), tuple(self.pending_close),
                                     self.pending_blur, self.pending_wfloor)
        self.go = 0

    def beat(self, header, last, data):
        self.beats += 1
        kind = (data >> 38) & 3

        # no tile open
        if self.tile is None:
            if header and kind == HEADER_TILE:
                self.open_tile(data)
                if last:
                    self.close_tile()
            elif not self.after_reset:
                self.errors |= ERR_STREAM
            return

        # tile open
        if header:
            if kind == HEADER_RUN:
                self.run = [data & 0xFFF, (data >> 12) & 0xFFF, 0]
            else:
                self.errors |= ERR_STREAM
        elif self.run is None:
            self.errors |= ERR_STREAM
        else:
            self.pixel(data)
        if last:
            self.close_tile()

    def open_tile(self, data):
        self.after_reset = False
        if (data >> 16) & 1 and self.go:
            self.commit()
        self.tile = Tile(data & 0xFF, (data >> 8) & 0xFF)
        self.run = None

    def close_tile(self):
        pixels = [pack_pixel(*readout(sums)) for sums in self.tile.sums]
        self.output.append(pixels)
        self.done = DONE_TILE
        self.tile = None
        self.run = None

    def map_pixel(self, u, v):
        active = self.active
        open_x, open_y, open_w = transform(active.open, u, v)
        if open_w <= active.wfloor:
            return None
        if active.blur:
            close_x, close_y, close_w = transform(active.close, u, v)
            if close_w <= active.wfloor:
                return None
        x0, y0 = project(open_x, open_y, open_w)
        if active.blur:
            x1, y1 = project(close_x, close_y, close_w)
        else:
            x1, y1 = x0, y0
        left = TILE_WIDTH * self.tile.x
        top = TILE_HEIGHT * self.tile.y
        return (clamp(x0 - left, 12), clamp(y0 - top, 12), clamp(x1 - left, 12), clamp(y1 - top, 12))

    def pixel(self, data):
        self.pixels += 1
        u0, v0, count = self.run
        self.run[2] += 1
        points = self.map_pixel(u0 + count, v0)
        if points is None:
            self.errors |= ERR_WFLOOR
            return
        key, cr, cb, luma = unpack_pixel(data)
        streak = make_streak(*points, key, luma, cb, cr)
        self.splat(streak)
        for slice_index, cycles in enumerate(slice_streak_cycles(streak)):
            self.slice_cycles[slice_index] += cycles

    def splat(self, streak):
        values = (streak.w, streak.wy, streak.wcb, streak.wcr)
        for x, y in streak.samples():
            if not in_tile(x, y):
                continue
            self.updates += 1
            sums = self.tile.sums[y * TILE_WIDTH + x]
            for index in range(4):
                sums[index], carry = accumulate(sums[index], values[index])
                if carry:
                    self.errors |= ERR_SAT


@dataclass
class Result:
    tiles: list
    beats: int
    pixels: int
    updates: int
    cycles: int
    errors: int


def run_case(beats, writes):
    """Beats are (header, last, data); writes are (beat_index, address, data) in file order."""
    engine = Engine()
    pending = list(writes)
    position = 0
    for index, (header, last, data) in enumerate(beats):
        while position < len(pending) and pending[position][0] <= index:
            engine.write(pending[position][1], pending[position][2])
            position += 1
        engine.beat(header, last, data)
    for _, address, data in pending[position:]:
        engine.write(address, data)
    # the skid buffers let the slices run apart, so the bound is the busiest slice's own
    # total, or one beat a cycle at the mapper if that is longer
    cycles = max(engine.beats, max(engine.slice_cycles))
    return Result(engine.output, engine.beats, engine.pixels, engine.updates, cycles, engine.errors)
