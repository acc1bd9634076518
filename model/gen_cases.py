import argparse
import math
import random
from pathlib import Path

import mbe_model as mbe

ROOT = Path(__file__).resolve().parent.parent


# coefficient formats

def fixed(value, fraction_bits, integer_bits):
    raw = int(round(value * (1 << fraction_bits)))
    limit = 1 << (integer_bits + fraction_bits)
    if not -limit <= raw < limit:
        raise ValueError(f"coefficient {value} out of range")
    return raw


def coefficients(x_u, x_v, x_0, y_u, y_v, y_0, w_u=0.0, w_v=0.0, w_0=1.0):
    return (fixed(x_u, 20, 11), fixed(x_v, 20, 11), fixed(x_0, 12, 19),
            fixed(y_u, 20, 11), fixed(y_v, 20, 11), fixed(y_0, 12, 19),
            fixed(w_u, 28, 3), fixed(w_v, 28, 3), fixed(w_0, 28, 3))


def projective(center, matrix, source, perspective=(0.0, 0.0)):
    (center_x, center_y), ((m00, m01), (m10, m11)), (u_c, v_c), (g_u, g_v) = center, matrix, source, perspective
    w_0 = 1.0 - g_u * u_c - g_v * v_c
    return coefficients(center_x * g_u + m00, center_x * g_v + m01, center_x * w_0 - m00 * u_c - m01 * v_c,
                        center_y * g_u + m10, center_y * g_v + m11, center_y * w_0 - m10 * u_c - m11 * v_c,
                        g_u, g_v, w_0)


def shifted(transform, dx, dy):
    moved = list(transform)
    moved[2] += fixed(dx, 12, 19)
    moved[5] += fixed(dy, 12, 19)
    return tuple(moved)


def rotation(angle, scale_x, scale_y=None):
    scale_y = scale_x if scale_y is None else scale_y
    cosine, sine = math.cos(angle), math.sin(angle)
    return ((scale_x * cosine, -scale_y * sine), (scale_x * sine, scale_y * cosine))


# pixel values

def mix(u, v, seed):
    h = (u * 0x9E3779B1 ^ v * 0x85EBCA77 ^ seed * 0xC2B2AE3D) & 0xFFFF_FFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFF_FFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFF_FFFF
    return h ^ (h >> 15)


def texture(u, v, seed=0):
    h = mix(u, v, seed)
    luma = 64 + (u * 5 + v * 3) % 800 + (h & 31)
    cb = 412 + (u * 3 - v * 2) % 200 + ((h >> 5) & 15)
    cr = 362 + (v * 4 + u) % 300 + ((h >> 9) & 15)
    key = 1023 if (h >> 13) & 7 else 640 + ((h >> 16) & 255)
    return key, cr, cb, luma


def random_pixel(rng):
    choice = rng.random()
    if choice < 0.06:
        key = 0
    elif choice < 0.7:
        key = 1023
    else:
        key = rng.randrange(1, 1024)
    return key, rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)


# case builder

class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.writes = []

    def raw(self, header, last, data):
        self.beats.append((header, last, data))

    def tile(self, x, y, sof=0, last=0):
        self.raw(1, last, (sof << 16) | (y << 8) | x)

    def run(self, u, v):
        self.raw(1, 0, (mbe.HEADER_RUN << 38) | (v << 12) | u)

    def invalid(self, kind, last=0):
        self.raw(1, last, kind << 38)

    def pixel(self, key, cr, cb, luma, last=0):
        self.raw(0, last, mbe.pack_pixel(key, cr, cb, luma))

    def end_tile(self):
        header, _, data = self.beats[-1]
        self.beats[-1] = (header, 1, data)

    def write(self, address, data):
        self.writes.append((len(self.beats), address, data & 0xFFFF_FFFF))

    def pending(self, coefficient_set):
        self.write(mbe.REG_P_CTRL, coefficient_set.blur)
        self.write(mbe.REG_P_WFLOOR, coefficient_set.wfloor)
        for index in range(9):
            self.write(mbe.REG_P_A0 + 4 * index, coefficient_set.open[index])
        for index in range(9):
            self.write(mbe.REG_P_B0 + 4 * index, coefficient_set.close[index])

    def program(self, coefficient_set):
        self.pending(coefficient_set)
        self.write(mbe.REG_CTRL, 1)
        self.write(mbe.REG_COMMIT, 1)

    def fence(self):
        # COMMIT 0 changes nothing, but the testbench waits for MAP_IDLE before it, so
        # later pending writes cannot reach a commit that is still waiting in the FIFO
        self.write(mbe.REG_COMMIT, 0)

    def next_field(self, coefficient_set):
        self.fence()
        self.pending(coefficient_set)
        self.write(mbe.REG_COMMIT, 1)

    def rows(self, rows, pixel_of):
        for v, start, stop in rows:
            self.run(start, v)
            for u in range(start, stop):
                self.pixel(*pixel_of(u, v))


def spans(values):
    values = sorted(values)
    result = []
    for value in values:
        if result and result[-1][1] == value:
            result[-1][1] = value + 1
        else:
            result.append([value, value + 1])
    return result


def touches(coefficient_set, tile_x, tile_y, u, v):
    """True if any sample of the streak of source pixel (u, v) lies in the tile."""
    open_point = mbe.map_point(coefficient_set.open, u, v, coefficient_set.wfloor)
    close_point = mbe.map_point(coefficient_set.close, u, v, coefficient_set.wfloor)
    if open_point is None or close_point is None:
        return False
    left, top = mbe.TILE_WIDTH * tile_x, mbe.TILE_HEIGHT * tile_y
    streak = mbe.make_streak(open_point[0] - left, open_point[1] - top, close_point[0] - left, close_point[1] - top)
    return any(mbe.in_tile(x, y) for x, y in streak.samples())


# cases

def workload():
    case = Case("workload")
    open_transform = coefficients(0.25, 0, 0, 0, 0.25, 0)
    active = mbe.CoefficientSet(open_transform, shifted(open_transform, 15, 15), 1, mbe.WFLOOR_DEFAULT)
    case.program(active)

    # 96 tiles, each 16 rows of four runs of 32 pixels that cover it at 4:1; the tile addresses
    # repeat every 16 tiles, and the pixel values change with each round
    for index in range(96):
        tile_x, tile_y = 1 + index % 4, 1 + (index // 4) % 4
        case.tile(tile_x, tile_y, sof=int(index == 0))
        rows = [(128 * tile_y + 4 * row, 256 * tile_x + 32 * run, 256 * tile_x + 32 * run + 32)
                for row in range(16) for run in range(4)]
        case.rows(rows, lambda u, v, seed=1 + index // 16: texture(u, v, seed))
        case.end_tile()

        # every streak must be a full 45-degree diagonal inside the tile
        for v, start, stop in rows:
            for u in range(start, stop):
                x0, y0 = mbe.map_point(active.open, u, v)
                x1, y1 = mbe.map_point(active.close, u, v)
                assert (x1 - x0, y1 - y0) == (15, 15)
                assert 64 * tile_x <= x0 and x1 < 64 * tile_x + 64
                assert 32 * tile_y <= y0 and y1 < 32 * tile_y + 32
    return case


def layer11():
    case = Case("layer11")
    open_transform = coefficients(1, 0, 41, 0, 1, 9)
    active = mbe.CoefficientSet(open_transform, shifted(open_transform, 15, 15), 1, mbe.WFLOOR_DEFAULT)
    case.program(active)
    for index, (tile_x, tile_y) in enumerate(((1, 1), (2, 1), (1, 2), (2, 2))):
        case.tile(tile_x, tile_y, sof=int(index == 0))
        for v in range(95):
            for start, stop in spans(u for u in range(159) if touches(active, tile_x, tile_y, u, v)):
                case.rows([(v, start, stop)], lambda u, v: texture(u, v, 2))
        case.end_tile()
    return case


def bluroff():
    case = Case("bluroff")
    open_transform = coefficients(1, 0, 192, 0, 1, 64)
    case.program(mbe.CoefficientSet(open_transform, shifted(open_transform, 20, 5), 0, mbe.WFLOOR_DEFAULT))
    for index in range(2):
        case.tile(3 + index, 2, sof=int(index == 0))
        case.rows([(row, 64 * index, 64 * index + 64) for row in range(32)], lambda u, v: texture(u, v, 3))
        case.end_tile()
    return case


def random_runs(rng, coefficient_set, tile_x, tile_y, box, target, longest):
    (u_low, u_high), (v_low, v_high) = box
    rows = []
    count = 0
    while count < target:
        length = rng.randrange(1, longest + 1)
        v = rng.randrange(v_low, v_high)
        start = rng.randrange(u_low, u_high - length)
        hits = sum(touches(coefficient_set, tile_x, tile_y, u, v) for u in range(start, start + length))
        if hits == 0 and rng.random() > 0.05:
            continue
        rows.append((v, start, start + length))
        count += length
    return rows


def collision_runs(rng, rows, longest):
    runs = []
    for v in rng.sample(rows, 40):
        start = rng.randrange(0, 3000)
        runs.append((v, start, start + rng.randrange(1, longest + 1)))
    return runs


def random_case():
    rng = random.Random(20260104)
    case = Case("random")

    # blur on, projective, two tiles
    angle = rng.uniform(-0.6, 0.6)
    scale = rng.uniform(0.7, 1.3)
    perspective = (rng.uniform(-0.0015, 0.0015), rng.uniform(-0.0015, 0.0015))
    open_transform = projective((448, 112), rotation(angle, scale), (1000, 700), perspective)
    close_transform = projective((448 + rng.uniform(-25, 25), 112 + rng.uniform(-25, 25)),
                                 rotation(angle + rng.uniform(-0.08, 0.08), scale * rng.uniform(1.5, 1.7)),
                                 (1000, 700),
                                 (perspective[0] + rng.uniform(-0.0005, 0.0005), perspective[1]))
    first = mbe.CoefficientSet(open_transform, close_transform, 1, mbe.WFLOOR_DEFAULT)
    case.program(first)
    box = ((1000 - 110, 1000 + 110), (700 - 90, 700 + 90))
    for index, tile_x in enumerate((6, 7)):
        case.tile(tile_x, 3, sof=int(index == 0))
        case.rows(random_runs(rng, first, tile_x, 3, box, 650, 96), lambda u, v: random_pixel(rng))
        case.end_tile()

    # blur off, every pixel of a run on one destination pixel
    collide = projective((400, 140), ((0, 0.45), (0, 0.2)), (0, 500), (0, 0.0005))
    assert collide[0] == collide[3] == collide[6] == 0
    case.next_field(mbe.CoefficientSet(collide, mbe.IDENTITY, 0, mbe.WFLOOR_DEFAULT))
    case.tile(6, 4, sof=1)
    case.rows(collision_runs(rng, range(440, 560), 32), lambda u, v: random_pixel(rng))
    case.end_tile()

    # blur on, both transforms constant along a run
    collide_open = projective((470, 135), ((0, 0.5), (0, 0.25)), (0, 500), (0, 0.0004))
    collide_close = projective((479, 152), ((0, -0.3), (0, 0.25)), (0, 500), (0, -0.0003))
    case.next_field(mbe.CoefficientSet(collide_open, collide_close, 1, mbe.WFLOOR_DEFAULT))
    case.tile(7, 4, sof=1)
    case.rows(collision_runs(rng, range(470, 531), 24), lambda u, v: random_pixel(rng))
    case.end_tile()
    return case


def slopes():
    rng = random.Random(20260105)
    case = Case("slopes")

    # zoom about the tile centre, so the streak of (u, v) is about -(u - 2048, v - 2048)
    open_transform = coefficients(0.25, 0, 672.125 - 512, 0, 0.25, 208.125 - 512)
    close_transform = coefficients(-0.75, 0, 672.125 + 1536, 0, -0.75, 208.125 + 1536)
    case.program(mbe.CoefficientSet(open_transform, close_transform, 1, mbe.WFLOOR_DEFAULT))
    case.tile(10, 6, sof=1)
    short_rows = [0, 4, -4, 8, -8, 11, -11, 12, -12, 15, -15, 16, -16]
    long_rows = [20, -20, 24, -24, 40, -40, 63, -63, 64, -64]
    rows = []
    while sum(stop - start + 1 for _, start, stop in rows) < 3300:
        batch = [(2048 + dy, 2048 - 16, 2048 + 17) for dy in short_rows]
        batch += [(2048 + dy, 2048 - 64 + rng.randrange(8), 2048 + 57 + rng.randrange(8)) for dy in long_rows]
        rng.shuffle(batch)
        rows += batch
    case.rows(rows, lambda u, v: random_pixel(rng))
    case.end_tile()
    return case


def commit_case():
    case = Case("commit")
    old = mbe.CoefficientSet(coefficients(1, 0, 64.25, 0, 1, 32.25),
                             coefficients(1, 0, 70.25, 0, 1, 36.25), 1, mbe.WFLOOR_DEFAULT)
    new = mbe.CoefficientSet(projective((128, 48), rotation(0.12, 1.05), (64, 16), (0.0006, -0.0004)),
                             projective((118, 55), rotation(0.2, 1.0), (64, 16), (0.0006, -0.0004)),
                             1, 0x0080_0000)
    case.program(old)
    for field in range(3):
        for index, tile_x in enumerate((1, 2)):
            case.tile(tile_x, 1, sof=int(index == 0))
            rows = [(v, 64 * index, 64 * index + 64) for v in range(0, 32, 2)]
            if field == 0 and index == 1:
                case.rows(rows[:5], lambda u, v: texture(u, v, 6))
                case.fence()
                case.pending(new)
                case.rows(rows[5:11], lambda u, v: texture(u, v, 6))
                case.write(mbe.REG_COMMIT, 1)
                case.rows(rows[11:], lambda u, v: texture(u, v, 6))
            elif field == 1 and index == 1:
                # a pan: only the open transform's offsets change, so the third field
                # must use the committed set with these two values, as a copy gives
                case.rows(rows[:5], lambda u, v: texture(u, v, 6))
                case.fence()
                case.write(mbe.REG_P_A0 + 4 * 2, new.open[2] + (3 << 12))
                case.write(mbe.REG_P_A0 + 4 * 5, new.open[5] - (2 << 12))
                case.write(mbe.REG_COMMIT, 1)
                case.rows(rows[5:], lambda u, v: texture(u, v, 6))
            else:
                case.rows(rows, lambda u, v: texture(u, v, 6))
            case.end_tile()
    return case


def saturate():
    case = Case("saturate")

    # row 0 lands on (5, 3) and row 1 on (9, 4)
    point = coefficients(0, 4, 5, 0, 1, 3)
    case.program(mbe.CoefficientSet(point, mbe.IDENTITY, 0, mbe.WFLOOR_DEFAULT))
    case.tile(0, 0, sof=1)

    # S_y reaches 0xFFFF_FFC0, then 0x40 wraps it to 0 with carry, then 0x80 follows
    sequence = [(1023, 700)] * 93 + [(1023, 500), (1, 63), (1, 1), (1, 2)]
    assert 64 * sum(key * luma for key, luma in sequence[:-2]) == 0xFFFF_FFC0
    case.run(0, 0)
    for key, luma in sequence:
        case.pixel(key, 256, 512, luma)

    # S_cb far past saturation, S_y in range
    case.run(0, 1)
    for _ in range(130):
        case.pixel(1023, 100, 1023, 300)
    case.end_tile()
    return case


def stream():
    case = Case("stream")
    identity = coefficients(1, 0, 0, 0, 1, 0)
    case.program(mbe.CoefficientSet(identity, identity, 0, mbe.WFLOOR_DEFAULT))
    pixel = lambda u, v: texture(u, v, 8)

    # before the first tile header, discarded without error
    case.pixel(*pixel(0, 0))
    case.run(3, 3)
    case.invalid(2, last=1)

    # tile A: orphan pixel, invalid headers, the last one ending the tile
    case.tile(0, 0, sof=1)
    case.pixel(*pixel(1, 1))
    case.rows([(0, 0, 20)], pixel)
    case.invalid(2)
    case.rows([(3, 5, 15)], pixel)
    case.invalid(3, last=1)

    # outside a tile
    case.pixel(*pixel(2, 2))
    case.run(7, 7)
    case.invalid(3)
    case.pixel(*pixel(3, 3), last=1)

    # tile B: tile header inside the tile
    case.tile(1, 0)
    case.rows([(10, 64, 94)], pixel)
    case.tile(2, 0)
    case.rows([(20, 70, 85)], pixel)
    case.end_tile()

    # tile C: empty, tlast on its header
    case.tile(2, 0, last=1)

    # tile D: orphan pixel before the run
    case.tile(3, 0)
    case.pixel(*pixel(4, 4))
    case.rows([(5, 200, 212)], pixel)
    case.end_tile()

    # tile E: orphan pixel ends the tile
    case.tile(4, 0)
    case.pixel(*pixel(5, 5), last=1)
    return case


def wfloor():
    case = Case("wfloor")
    u_c, v_c = 300, 200
    pixel = lambda u, v: texture(u, v, 9)

    # open W fails beyond d = 187, close W beyond d = 60, where d = u - 300
    open_transform = projective((256, 112), ((0.5, 0), (0, 0.5)), (u_c, v_c), (-0.004, 0))
    close_transform = projective((262, 115), ((0.5, 0), (0, 0.5)), (u_c, v_c), (-0.0125, 0))
    case.program(mbe.CoefficientSet(open_transform, close_transform, 1, 0x0400_0000))
    case.tile(3, 3, sof=1)
    case.rows([(v_c + dv, u_c - 100, u_c + 8) for dv in range(-30, 30, 4)], pixel)
    case.end_tile()
    case.tile(4, 3)
    case.rows([(v_c + dv, u_c - 4, u_c + 260) for dv in range(-28, 30, 8)], pixel)
    case.end_tile()

    # W floor 0 and W = 256 (u - 512) + 2^20 v, with X and Y in proportion, so every pixel
    # lands on (340, 100) while W runs from 0 and negative up to about 2^32
    tiny = (340, 340 << 12, -340 * 2, 100, 100 << 12, -100 * 2, 256, 1 << 20, -256 * 512)
    dim = lambda u, v: (60 + (u + v) % 90, 300 + v % 200, 500, 200 + u % 400)
    case.next_field(mbe.CoefficientSet(tiny, mbe.IDENTITY, 0, 0))
    case.tile(5, 3, sof=1)
    case.rows([(0, 480, 560), (1, 0, 20), (4095, 100, 130)], dim)
    case.end_tile()

    # coordinate clamps: u and v of 4, 64 and 1024 put x and y just past 2^12, 2^16 and
    # 2^20 pixels (X past 2^39), so a wrap instead of a clamp lands in the tile
    far = coefficients(1024, 0, 9.25, 0, 512, 7.25)
    case.next_field(mbe.CoefficientSet(far, shifted(far, 2, 1), 1, mbe.WFLOOR_DEFAULT))
    case.tile(0, 0, sof=1)
    for u in (0, 4, 64, 1024):
        for v in (0, 8, 128, 2048):
            case.rows([(v, u, u + 1)], pixel)
    case.end_tile()

    # the same clamps below zero, where u or v of 1025 and more put X or Y past -2^39, first at the
    # close point with the open point in the tile and then the other way round
    near = coefficients(0, 0, 20.25, 0, 0, 10.25)
    below = coefficients(-512, 0, 22.25, 0, -512, 12.25)
    for open_transform, close_transform in ((near, below), (below, near)):
        case.next_field(mbe.CoefficientSet(open_transform, close_transform, 1, mbe.WFLOOR_DEFAULT))
        case.tile(0, 0, sof=1)
        for u in (0, 1023, 1025, 4095):
            for v in (0, 1023, 1025, 4095):
                case.rows([(v, u, u + 1)], pixel)
        case.end_tile()
    return case


def backlog():
    case = Case("backlog")

    # every open point is (4, 0) and the close point lies 63 rows lower per source row, so row 0
    # splats single samples and row 1 vertical streaks of 64 samples, all in slice 0
    fixed_point = coefficients(0, 0, 4.25, 0, 0, 0.25)
    falling = coefficients(0, 0, 4.25, 0, 63, 0.25)
    case.program(mbe.CoefficientSet(fixed_point, falling, 1, mbe.WFLOOR_DEFAULT))
    case.tile(0, 0, sof=1)

    # 64 single samples bring S_y of (4, 0) to 0xFF80_1000 and each streak adds 1,023 x 1,023, so
    # only the ninth and last streak saturates it
    single, streak = 64 * 1023 * 1023, 1023 * 1023
    assert 64 * single + 8 * streak <= mbe.SUM_MAX < 64 * single + 9 * streak
    case.run(0, 0)
    for _ in range(64):
        case.pixel(1023, 300, 500, 1023)
    case.run(0, 1)
    for _ in range(9):
        case.pixel(1023, 300, 500, 1023)

    # the last beat ends the tile and carries no pixel
    case.run(0, 2)
    case.end_tile()
    return case


def reset():
    case = Case("reset")

    # the register defaults are the identity with blur off, so only ENABLE is written
    case.write(mbe.REG_CTRL, 1)
    for tile_y in range(2):
        for tile_x in range(3):
            case.tile(tile_x, tile_y, sof=1)
            case.rows([(32 * tile_y + row, 64 * tile_x, 64 * tile_x + 64) for row in range(32)],
                      lambda u, v: texture(u, v, 10))
            case.end_tile()
    return case


def divide():
    rng = random.Random(20260106)
    case = Case("divide")

    # blur on, every streak 64 samples along its row, so a sample weighs its own key
    along = coefficients(1, 0, -63.75, 0, 1, 0.25)
    case.program(mbe.CoefficientSet(along, shifted(along, 63, 0), 1, mbe.WFLOOR_DEFAULT))
    case.tile(0, 0, sof=1)
    for v in range(32):
        count = 1 if v >= 28 else rng.randrange(2, 9)
        for u in sorted(rng.sample(range(128), count)):
            key = rng.choice((1, 1, 1, 2, 3, rng.randrange(4, 64)))
            case.run(u, v)
            case.pixel(key, rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
    case.end_tile()

    # blur off, every pixel of run v on destination (v, 20). In run 0 the weight sum W = 16,144 x 65,472
    # = 0x3F00_3C00 has bits 24 to 29 set, and sums of W / 2 and 3W / 2 leave the divider a remainder of
    # exactly W before its last step and 2W before the step ahead of it, so each of those bits decides a
    # quotient bit. Runs 1 and 2 bring W near 2^24 and 2^26 with one sum saturated.
    column = coefficients(0, 1, 0.25, 0, 0, 20.25)
    case.next_field(mbe.CoefficientSet(column, mbe.IDENTITY, 0, mbe.WFLOOR_DEFAULT))
    case.tile(0, 0, sof=1)
    case.run(0, 0)
    for k in range(16144):
        case.pixel(1023, 1, 1 + k % 2, k % 2)
    case.run(0, 1)
    for k in range(256):
        case.pixel(1023, 100 + k % 3, 200 + k % 5, 1023)
    case.run(0, 2)
    for k in range(1024):
        case.pixel(1023, 1023, 30 + k % 7, 60 + k % 2)
    case.end_tile()
    return case


# output

def headers():
    # run headers back to back with blur on, which the mapper separates by a cycle: empty and
    # one-pixel runs, an empty run that ends a tile, a new field behind empty runs, the W floor
    # at open and at close, blur off, and a commit taken right behind a tile's last pixels
    rng = random.Random(25)
    case = Case("headers")
    open_transform = projective((448, 112), rotation(0.3, 1.1), (1000, 700), (0.0008, -0.0006))
    close_transform = projective((460, 124), rotation(0.36, 1.6), (1000, 700), (0.0011, -0.0006))
    first = mbe.CoefficientSet(open_transform, close_transform, 1, mbe.WFLOOR_DEFAULT)
    case.program(first)

    def lengths(count):
        out = []
        while len(out) < count:
            pick = rng.random()
            if pick < 0.3:
                out += [0] * rng.randrange(1, 6)
            elif pick < 0.65:
                out.append(1)
            elif pick < 0.8:
                out.append(rng.randrange(2, 4))
            else:
                out.append(rng.randrange(4, 40))
        return out

    def runs(coefficient_set, tile_x, tile_y, count, box):
        (u_low, u_high), (v_low, v_high) = box
        for length in lengths(count):
            for attempt in range(50):
                v = rng.randrange(v_low, v_high)
                start = rng.randrange(u_low, u_high - max(length, 1))
                if length == 0 or any(touches(coefficient_set, tile_x, tile_y, u, v) for u in range(start, start + length)):
                    break
            case.run(start, v)
            for u in range(start, start + length):
                case.pixel(*random_pixel(rng))

    box = ((1000 - 110, 1000 + 110), (700 - 90, 700 + 90))
    # tile 1 starts with an empty run and ends on a pixel
    case.tile(6, 3, sof=1)
    runs(first, 6, 3, 400, box)
    case.run(1000, 700)
    case.pixel(1023, 500, 500, 500)
    case.end_tile()
    # tile 2 ends on an empty run that carries tlast, and the next tile header follows it
    case.tile(7, 3)
    case.run(1001, 701)
    case.run(1002, 702)
    runs(first, 7, 3, 400, box)
    case.run(1003, 703)
    case.end_tile()
    case.tile(6, 3)
    runs(first, 6, 3, 300, box)
    case.run(1000, 700)
    case.run(1001, 700)
    case.end_tile()

    # a new field right behind empty runs with blur on; the close W falls below the floor beyond
    # d = 60 and the open W beyond d = 187, where d = u - 300
    u_c, v_c = 300, 200
    wfloor_open = projective((256, 112), ((0.5, 0), (0, 0.5)), (u_c, v_c), (-0.004, 0))
    wfloor_close = projective((262, 115), ((0.5, 0), (0, 0.5)), (u_c, v_c), (-0.0125, 0))
    second = mbe.CoefficientSet(wfloor_open, wfloor_close, 1, 0x0400_0000)
    case.next_field(second)
    case.tile(3, 3, sof=1)
    for dv in range(-30, 30, 2):
        for length in lengths(6):
            start = u_c + rng.randrange(-100, 260)
            case.run(start, v_c + dv)
            for u in range(start, start + length):
                case.pixel(*texture(u, v_c + dv, 9))
    case.run(u_c, v_c)
    case.end_tile()

    # blur off: empty runs back to back need no gap
    third = mbe.CoefficientSet(open_transform, close_transform, 0, mbe.WFLOOR_DEFAULT)
    case.next_field(third)
    case.tile(6, 3, sof=1)
    runs(third, 6, 3, 300, box)
    case.end_tile()

    # blur on again, the field's first beats are empty runs
    case.next_field(first)
    case.tile(7, 3, sof=1)
    case.run(1000, 700)
    case.run(1000, 701)
    runs(first, 7, 3, 400, box)
    case.end_tile()

    # the next set is taken by a start-of-field header right behind the last pixels of a tile, while
    # they still step x and y; the close x step changes sign, so a step taken from the new set shows
    flipped_close = projective((470, 120), rotation(3.0, 1.3), (1000, 700), (0.0011, -0.0006))
    flipped = mbe.CoefficientSet(open_transform, flipped_close, 1, mbe.WFLOOR_DEFAULT)
    assert (close_transform[0] >> 24) != ((flipped_close[0] & 0xFFFF_FFFF) >> 24)
    case.tile(6, 3)
    runs(first, 6, 3, 200, box)
    case.pending(flipped)
    case.write(mbe.REG_COMMIT, 1)
    case.run(1000, 700)
    for u in range(1000, 1024):
        case.pixel(*texture(u, 700, 4))
    case.end_tile()
    case.tile(6, 3, sof=1)
    runs(flipped, 6, 3, 100, box)
    case.run(1000, 700)
    for u in range(1000, 1024):
        case.pixel(*texture(u, 700, 4))
    case.end_tile()
    case.tile(6, 3)
    case.run(1000, 700)
    case.end_tile()
    return case


def write_case(case, folder):
    result = mbe.run_case(case.beats, case.writes)
    base = folder / case.name

    with open(f"{base}.src.hex", "w") as handle:
        for header, last, data in case.beats:
            handle.write(f"{(header << 41) | (last << 40) | data:011x}\n")

    with open(f"{base}.regs.hex", "w") as handle:
        for index, address, data in case.writes:
            handle.write(f"{index:08x}{address:04x}{data:08x}\n")
        handle.write("f" * 20 + "\n")

    with open(f"{base}.exp.hex", "w") as handle:
        for pixels in result.tiles:
            for position, data in enumerate(pixels):
                first = int(position == 0)
                last = int(position == mbe.TILE_PIXELS - 1)
                handle.write(f"{(first << 41) | (last << 40) | data:011x}\n")

    meta = {
        "tiles": len(result.tiles),
        "beats": result.beats,
        "pixels": result.pixels,
        "updates": result.updates,
        "wfloor": int(bool(result.errors & mbe.ERR_WFLOOR)),
        "sat": int(bool(result.errors & mbe.ERR_SAT)),
        "stream": int(bool(result.errors & mbe.ERR_STREAM)),
        "cycles_min": result.cycles,
    }
    with open(f"{base}.meta", "w") as handle:
        for key, value in meta.items():
            handle.write(f"{key} {value}\n")
    return meta


CASES = (workload, reset, random_case, layer11, bluroff, slopes, commit_case, saturate, stream, wfloor, divide, backlog,
         headers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build()
        if arguments.cases and case.name not in arguments.cases:
            continue
        meta = write_case(case, arguments.out)
        print(case.name, " ".join(f"{key}={value}" for key, value in meta.items()))


if __name__ == "__main__":
    main()
