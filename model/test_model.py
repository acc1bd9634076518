import mbe_model as mbe

checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got != expected:
        raise AssertionError(f"{name}: got {got!r}, expected {expected!r}")


def test_reciprocal():
    for w, p, r in ((1 << 28, 28, 262140), (3 << 27, 28, 174760), (0x0FFF_FFFF, 27, 131073),
                    (1000, 9, 134215), (1, 0, 262140), ((1 << 46) + 12345, 46, 262140)):
        check(f"reciprocal {w:#x}", mbe.reciprocal(w), (p, r))

    # one table entry and one Newton step stay within 2^-14 of 2^33 / M
    for mantissa in range(1 << 15, 1 << 16):
        p, r = mbe.reciprocal(mantissa << 13)
        check(f"exponent {mantissa}", p, 28)
        error = abs(r * mantissa - (1 << 33))
        check(f"accuracy {mantissa}", error < (1 << 19), True)

    try:
        mbe.reciprocal(0)
    except ValueError:
        pass
    else:
        raise AssertionError("reciprocal of 0 must raise")


def test_coordinates():
    one = 1 << 28
    check("integer point", mbe.project(15 << 20, -3 << 20, one), (15, -3))
    check("below half", mbe.project(7 << 19, 0, one), (3, 0))
    check("above half", mbe.project((7 << 19) + (1 << 14), 0, one), (4, 0))
    check("half scale", mbe.project(40 << 20, 20 << 20, 2 * one), (20, 10))
    check("clamp 16 bit", mbe.project(1 << 39, -(1 << 39), one), (32767, -32768))
    check("clamp 40 bit", mbe.coordinate((1 << 41) + (5 << 20), 28, 262140), 32767)
    check("transform", mbe.transform(mbe.IDENTITY, 7, 9), (7 << 20, 9 << 20, one))
    coefficients = ((1 << 31) - 1, 0, 0, 0, 0, 0, 0, 0, 1)
    check("48 bit wrap", mbe.transform(coefficients, 1 << 17, 0)[0], mbe.wrap(((1 << 31) - 1) << 17, 48))

    # forward differencing over a run that wraps X and Y
    coefficients = (0x7FFF_FFF3, 5, -7, -0x8000_0000, 11, 3, 0x7000_0001, -9, 0x1000_0000)
    u0, v0 = 4000, 17
    x, y, w = mbe.transform(coefficients, u0, v0)
    for k in range(1, 70000, 1):
        x = mbe.wrap(x + coefficients[0], 48)
        y = mbe.wrap(y + coefficients[3], 48)
        w = mbe.wrap(w + coefficients[6], 48)
        if k % 9973 == 0:
            check(f"differencing {k}", mbe.transform(coefficients, u0 + k, v0), (x, y, w))


def test_streaks():
    diagonal = mbe.make_streak(2, 3, 17, 18, key=1023, luma=500, cb=600, cr=700)
    check("diagonal count", diagonal.count, 16)
    check("diagonal step", diagonal.step, 256)
    check("diagonal samples", diagonal.samples(), [(2 + i, 3 + i) for i in range(16)])
    check("diagonal weight", (diagonal.w, diagonal.wy, diagonal.wcr), (4092, 4092 * 500, 4092 * 700))

    vertical = mbe.make_streak(5, 20, 5, 5)
    check("vertical shape", (vertical.major_y, vertical.negative, vertical.step, vertical.count), (True, True, 0, 16))
    check("vertical samples", vertical.samples(), [(5, 20 - i) for i in range(16)])

    slope = mbe.make_streak(0, 0, 16, 12)
    check("3/4 step", (slope.step, slope.count), (192, 17))
    check("3/4 samples", [slope.samples()[i] for i in (0, 4, 8, 12)], [(0, 0), (4, 3), (8, 6), (12, 9)])

    falling = mbe.make_streak(0, 10, 16, 6)
    check("negative minor", [y for _, y in falling.samples()][:5], [10, 10, 10, 9, 9])

    long = mbe.make_streak(0, 0, 100, 10)
    check("long streak", (long.count, long.step), (64, 26))

    check("single sample", mbe.make_streak(4, 4, 4, 4, key=1000).w, 64000)
    check("weight n=3", mbe.weight(1023, 3), 21823)
    check("rc table", (mbe.RC_TABLE[1], mbe.RC_TABLE[16], mbe.RC_TABLE[64]), (65536, 4096, 1024))


def test_slots_and_cycles():
    check("slot 5,3", mbe.slot(5, 3), (1, 0, 12))
    check("slot 63,31", mbe.slot(63, 31), (3, 2, 127))

    expected = {
        "horizontal": 1, "1/2": 1, "45 degrees": 1, "2": 2, "4": 2, "vertical": 4,
    }
    table = dict(mbe.slope_table())
    for name, cycles in expected.items():
        for low, high in table[name].values():
            check(f"slope {name}", (low, high), (cycles, cycles))
    check("slope 3/4 rising", table["3/4"][(False, False)], (4, 4))
    check("slope 3/4 falling", table["3/4"][(False, True)], (2, 2))

    # streaks made by the mapper with L = 15 and dmin = round(15 s)
    for name, dx, dy, rising, falling in (("1/4", 15, 4, 2, 4), ("3/4", 15, 11, 4, 2), ("4/3", 11, 15, 2, 3),
                                          ("2", 8, 15, 2, 2), ("4", 4, 15, 2, 2)):
        check(f"mapper {name} rising", mbe.streak_cycles(mbe.make_streak(24, 0, 24 + dx, dy)), rising)
        check(f"mapper {name} falling", mbe.streak_cycles(mbe.make_streak(24, 16, 24 + dx, 16 - dy)), falling)

    check("horizontal streak", mbe.streak_cycles(mbe.make_streak(0, 5, 15, 5)), 1)
    check("vertical streak", mbe.streak_cycles(mbe.make_streak(7, 0, 7, 15)), 4)
    check("outside streak", mbe.streak_cycles(mbe.make_streak(100, 5, 163, 5)), 4)
    check("long vertical", mbe.streak_cycles(mbe.make_streak(7, 0, 7, 63)), 4 + 4 + 1 + 1)

    # a slice that owns no x of a short streak spends no cycle on it
    check("point per slice", mbe.slice_streak_cycles(mbe.make_streak(5, 3, 5, 3)), [0, 1, 0, 0])
    check("short falling per slice", mbe.slice_streak_cycles(mbe.make_streak(5, 3, 3, 3)), [1, 1, 0, 1])
    check("short steep per slice", mbe.slice_streak_cycles(mbe.make_streak(4, 3, 3, 5)), [1, 0, 0, 1])
    check("outside per slice", mbe.slice_streak_cycles(mbe.make_streak(-9, 5, -9, 5)), [0, 0, 0, 1])
    check("vertical per slice", mbe.slice_streak_cycles(mbe.make_streak(7, 0, 7, 15)), [1, 1, 1, 4])
    for streak in (mbe.make_streak(x0, 8, x0 + dx, 8 + dy) for x0 in range(-2, 3)
                   for dx in range(-5, 6) for dy in range(-40, 41, 3)):
        owners = {x % mbe.SLICES for x, _ in streak.samples()}
        if streak.count >= mbe.SLICES:
            owners = set(range(mbe.SLICES))
        check(f"slices of {streak}", mbe.streak_slices(streak), owners)


def test_accumulate_and_readout():
    value, carry = mbe.accumulate(0xFFFF_FFF0, 0x20)
    check("wrap saturates", (value, carry), (0xFFFF_FFFF, True))
    check("stays saturated", mbe.accumulate(value, 0x05), (0xFFFF_FFFF, True))
    check("exact fit", mbe.accumulate(0xFFFF_FFF0, 0x0F), (0xFFFF_FFFF, False))

    check("half rounds up", mbe.readout((2, 3, 1, 5)), (0, 3, 1, 2))
    check("full key", mbe.readout((65472, 65472 * 700, 65472 * 3, 65472 * 1000)), (1023, 1000, 3, 700))
    check("quotient cap", mbe.readout((64, 64 * 1100, 0, 0)), (1, 0, 0, 1023))
    check("key cap", mbe.readout((70000, 0, 0, 0))[0], 1023)
    check("zero weight", mbe.readout((0, 500, 500, 500)), (0, 0, 0, 0))


def test_engine():
    tile = (1 << 16) | 2
    run = (1 << 38) | (3 << 12) | (5 + 128)
    pixel = mbe.pack_pixel(1023, 300, 200, 100)
    beats = [(0, 0, pixel), (1, 0, tile), (1, 0, run), (0, 1, pixel), (0, 0, pixel)]
    result = mbe.run_case(beats, [])
    check("one tile", len(result.tiles), 1)
    check("splat place", result.tiles[0].index(pixel), 3 * 64 + 5)
    check("one splat", result.tiles[0].count(0), 2047)
    check("stream flag", result.errors, mbe.ERR_STREAM)

    quiet = mbe.run_case(beats[:4], [])
    check("no error after reset", quiet.errors, 0)
    check("updates", quiet.updates, 1)

    shifted = list(mbe.IDENTITY)
    shifted[2] = 10 << 12
    writes = [(0, mbe.REG_P_A0 + 8, shifted[2]), (0, mbe.REG_COMMIT, 1)]
    moved = mbe.run_case(beats[1:4], writes)
    check("commit", moved.tiles[0].index(pixel), 3 * 64 + 15)

    empty = mbe.run_case([(1, 1, 0), (1, 0, 2 << 38)], [])
    check("empty tile", (len(empty.tiles), empty.tiles[0].count(0), empty.errors), (1, 2048, mbe.ERR_STREAM))


def test_registers():
    engine = mbe.Engine()
    check("id", engine.read(mbe.REG_ID), 0x4D42_0104)
    engine.write(mbe.REG_IRQ_EN, 0xFFFF_FFFF)
    check("irq enable bits", engine.read(mbe.REG_IRQ_EN), 0xF)
    engine.write(mbe.REG_IRQ_EN, mbe.IRQ_EN_DONE)
    check("done after reset", (engine.read(mbe.REG_DONE), engine.irq()), (0, False))

    # the tile sets DONE once it closes, not at its header
    engine.beat(1, 0, 0)
    check("done with the tile open", engine.read(mbe.REG_DONE), 0)
    engine.beat(1, 1, 1 << 38)
    check("no error", engine.read(mbe.REG_ERR), 0)
    check("done after the tile", (engine.read(mbe.REG_DONE), engine.irq()), (mbe.DONE_TILE, True))
    engine.write(mbe.REG_DONE, 0xFFFF_FFFE)
    check("write one to clear, other bits", engine.read(mbe.REG_DONE), mbe.DONE_TILE)
    engine.write(mbe.REG_IRQ_EN, 7)
    check("done not enabled", engine.irq(), False)

    # an invalid header outside a tile sets STREAM, under its own enable only
    engine.beat(1, 1, 2 << 38)
    check("stream flag", engine.read(mbe.REG_ERR), mbe.ERR_STREAM)
    for enable in range(16):
        engine.write(mbe.REG_IRQ_EN, enable)
        check(f"irq with enable {enable:x}", engine.irq(), bool(enable & 0xC))
    engine.write(mbe.REG_DONE, mbe.DONE_TILE)
    check("done cleared", engine.read(mbe.REG_DONE), 0)
    for enable in range(16):
        engine.write(mbe.REG_IRQ_EN, enable)
        check(f"irq with enable {enable:x} and DONE clear", engine.irq(), bool(enable & 4))


def test_check_fails():
    try:
        check("deliberate", mbe.reciprocal(1 << 28), (28, 262144))
    except AssertionError:
        return
    raise AssertionError("a wrong expectation passed")


if __name__ == "__main__":
    for test in (test_reciprocal, test_coordinates, test_streaks, test_slots_and_cycles,
                 test_accumulate_and_readout, test_engine, test_registers, test_check_fails):
        test()
    print(f"model self-test passed, {checks} checks")
