import csv
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailure, environment, layout, need_file, run_check

RAILS = ("VDD", "VSS")
PIXELS_PER_UM = 1.5


def number(name):
    value = environment(name)
    try:
        return float(value)
    except ValueError:
        raise CheckFailure(f"{name} is '{value}', not a number")


# rows of report_power -instances: internal, switching, leakage, total, name
def instance_powers(report):
    powers = {}
    for line in need_file(report, "power report").read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            continue
        try:
            powers[words[4]] = float(words[3])
        except ValueError:
            continue
    if not powers:
        raise CheckFailure(f"no instance power in {report}")
    return powers


def write_powers(path, powers, scale):
    with open(path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{{{name}}} {scale * watts:.6e}\n")
    return path


def solve(level, database, out, cases, variables):
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.csv"):
        stale.unlink()
    text, seconds, _ = layout("scripts/ir_level.tcl", out / "solve.log", f"the drop of {level}", IR_ODB=database,
                              IR_OUT=out, IR_CASES=" ".join(f"{label} {path}" for label, path in cases), **variables)
    for line in text.splitlines():
        if line.startswith("FAIL"):
            raise CheckFailure(line.split(":", 1)[-1].strip())
    totals = {}
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["ir", "power"] and len(words) == 4:
            totals[words[2]] = float(words[3])
    for label, _ in cases:
        if label not in totals:
            raise CheckFailure(f"the drop of {level} set no power for {label} (see {out / 'solve.log'})")
    print(f"ir: {level} solved in {seconds:.0f} s", flush=True)
    return totals


def drops(path, level):
    rows = []
    with open(need_file(path, "voltage file")) as handle:
        for row in csv.DictReader(handle):
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         abs(float(row["Voltage"]) - level)))
    if not rows:
        raise CheckFailure(f"no voltage in {path}")
    return rows


def placements(path):
    die = None
    blocks = {}
    for line in need_file(path, "placements").read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            die = tuple(map(float, words[1:5]))
        elif words[0] == "block":
            blocks[words[1].replace("\\", "")] = {"master": words[2], "orient": words[3],
                                                  "origin": tuple(map(float, words[4:6])),
                                                  "box": tuple(map(float, words[6:10]))}
    if die is None:
        raise CheckFailure(f"no outline in {path}")
    return die, blocks


# a block's own coordinates into its parent's, for the orientations that a floorplan flips by
FLIPS = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}


def mapper(block):
    if block["orient"] not in FLIPS:
        raise CheckFailure(f"a block is placed in {block['orient']}, which the map does not handle")
    sign_x, sign_y = FLIPS[block["orient"]]
    origin_x, origin_y = block["origin"]
    return lambda x, y: (origin_x + sign_x * x, origin_y + sign_y * y)


# drawing

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "x": "00000 00000 10001 01010 00100 01010 10001", " ": "00000 00000 00000 00000 00000 00000 00000",
    "d": "00001 00001 01101 10011 10001 10011 01101", "r": "00000 00000 10110 11001 10000 10000 10000",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 10001 11110 10000",
    "a": "00000 00000 01110 00001 01111 10001 01111", "t": "01000 01000 11100 01000 01000 01001 00110",
    "f": "00110 01001 01000 11100 01000 01000 01000", "u": "00000 00000 10001 10001 10001 10011 01101",
    "l": "01100 00100 00100 00100 00100 00100 01110", ">": "10000 01000 00100 00010 00100 01000 10000",
}

COLOURS = [(0.0, (40, 20, 90)), (0.25, (40, 110, 230)), (0.5, (30, 190, 120)), (0.75, (245, 200, 40)),
           (1.0, (215, 35, 35))]
OVER = (255, 0, 255)
EMPTY = (45, 45, 45)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(0.0, fraction)
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def text(self, x, y, words, rgb=(0, 0, 0), size=2):
        for character in words:
            rows = FONT[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(size):
                            for dx in range(size):
                                self.put(x + column * size + dx, y + row * size + dy, rgb)
            x += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in self.pixels)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, rail, die, points, boxes, outlines, bumps, worst, limit_v, supply, scale):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) * PIXELS_PER_UM) + 1
    rows = int((y1 - y0) * PIXELS_PER_UM) + 1
    grid = [[None] * columns for _ in range(rows)]

    def cell(x, y):
        return int((x - x0) * PIXELS_PER_UM), rows - 1 - int((y - y0) * PIXELS_PER_UM)

    def keep(column, row, value):
        if 0 <= column < columns and 0 <= row < rows and (grid[row][column] is None or value > grid[row][column]):
            grid[row][column] = value

    for (left, bottom, right, top), value in boxes:
        column_low, row_high = cell(left, bottom)
        column_high, row_low = cell(right, top)
        for row in range(row_low, row_high + 1):
            for column in range(column_low, column_high + 1):
                keep(column, row, value)
    for x, y, value in points:
        keep(*cell(x, y), value)

    # close the gaps between cells of a row, two pixels at most
    for _ in range(2):
        filled = [row[:] for row in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                around = [grid[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                          for c in range(max(0, column - 1), min(columns, column + 2)) if grid[r][c] is not None]
                if len(around) >= 3:
                    filled[row][column] = max(around)
        grid = filled

    margin = 10
    title = 30
    legend = 200
    image = Image(columns + legend + 2 * margin, rows + title + 2 * margin)
    image.text(margin, margin, f"{rail} drop at {scale:g}x full load")
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            image.put(margin + column, title + margin + row, EMPTY if value is None else colour(value / limit_v))

    def frame(left, bottom, right, top, rgb):
        column_low, row_high = cell(left, bottom)
        column_high, row_low = cell(right, top)
        for column in range(column_low, column_high + 1):
            image.put(margin + column, title + margin + row_low, rgb)
            image.put(margin + column, title + margin + row_high, rgb)
        for row in range(row_low, row_high + 1):
            image.put(margin + column_low, title + margin + row, rgb)
            image.put(margin + column_high, title + margin + row, rgb)

    for box in outlines:
        frame(*box, (230, 230, 230))
    for x, y in bumps:
        column, row = cell(x, y)
        for step in range(-3, 4):
            image.put(margin + column + step, title + margin + row, (255, 255, 255))
            image.put(margin + column, title + margin + row + step, (255, 255, 255))
    frame(worst[0] - 2, worst[1] - 2, worst[0] + 2, worst[1] + 2, (0, 0, 0))
    frame(worst[0] - 2.7, worst[1] - 2.7, worst[0] + 2.7, worst[1] + 2.7, (255, 255, 255))

    # colour scale from no drop to the limit
    bar_left = margin + columns + 14
    bar_top = title + margin
    bar_height = rows - 40
    for row in range(bar_height):
        rgb = colour(1.0 - row / (bar_height - 1))
        for column in range(18):
            image.put(bar_left + column, bar_top + row, rgb)
    for tick in range(7):
        fraction = tick / 6
        row = bar_top + round((1.0 - fraction) * (bar_height - 1))
        for column in range(22):
            image.put(bar_left + column, row, (0, 0, 0))
        image.text(bar_left + 26, row - 7, f"{1e3 * fraction * limit_v:4.1f} mV {100 * fraction * limit_v / supply:.1f}%")
    for column in range(18):
        for row in range(12):
            image.put(bar_left + column, bar_top + bar_height + 16 + row, OVER)
    image.text(bar_left + 26, bar_top + bar_height + 15, f"> {1e3 * limit_v:.1f} mV")
    image.write(path)


def main():
    power_dir = Path(environment("POWER_DIR"))
    out = Path(environment("IR_DIR"))
    out.mkdir(parents=True, exist_ok=True)
    scale = number("IR_SCALE")
    supply = number("IR_SUPPLY")
    limit_pct = number("IR_LIMIT")
    words = environment("IR_MACRO_MW").split()
    stated = {macro: float(mw) for macro, mw in zip(words[::2], words[1::2])}
    macro_watts = " ".join(f"{macro} {scale * 1e-3 * mw:.6e}" for macro, mw in stated.items())

    # the databases and full-load reports of the last power check
    slice_db = need_file(power_dir / "slice" / "6_final.odb", "routed slice database of the power check")
    top_db = need_file(power_dir / "top" / "6_final.odb", "routed top database of the power check")
    top_report = need_file(power_dir / "lovat_mbe_power_lovat_mbe_workload.txt", "full-load power of the top")
    copies = sorted(path.name.removeprefix("mbe_slice_power_").removesuffix("_workload.txt")
                    for path in power_dir.glob("mbe_slice_power_*_workload.txt"))
    if not copies:
        raise CheckFailure(f"no full-load power of a slice in {power_dir}")
    for report, database in [(top_report, top_db)] + [
            (power_dir / f"mbe_slice_power_{copy}_workload.txt", slice_db) for copy in copies]:
        if report.stat().st_mtime < database.stat().st_mtime:
            raise CheckFailure(f"{report} is older than {database}, so it belongs to another run")

    # each slice copy on its own grid, fed at its pins
    slice_out = out / "mbe_slice"
    slice_out.mkdir(parents=True, exist_ok=True)
    cases = [(copy, write_powers(slice_out / f"{copy}_powers.txt",
                                 instance_powers(power_dir / f"mbe_slice_power_{copy}_workload.txt"), scale))
             for copy in copies]
    slice_totals = solve("mbe_slice", slice_db, slice_out, cases, {"IR_SUPPLY": supply, "IR_MACRO_W": macro_watts})

    # the top fed at its bumps, each slice drawing its copy's total
    top_out = out / "lovat_mbe"
    top_out.mkdir(parents=True, exist_ok=True)
    top_powers = {name: watts * scale for name, watts in instance_powers(top_report).items()}
    top_powers.update(slice_totals)
    top_totals = solve("lovat_mbe", top_db, top_out, [("lovat_mbe", write_powers(top_out / "powers.txt", top_powers, 1.0))],
                       {"IR_SUPPLY": supply, "IR_MACRO_W": macro_watts, "IR_SOURCE_PITCH": number("IR_BUMP_PITCH"),
                        "IR_SOURCE_PAD": number("IR_BUMP_PAD")})

    die, top_blocks = placements(top_out / "blocks.txt")
    _, slice_blocks = placements(slice_out / "blocks.txt")
    for copy in copies:
        if copy not in top_blocks:
            raise CheckFailure(f"no block {copy} in the top database")

    limit_v = limit_pct / 100 * supply
    lines = [f"ir: {scale:g} times full-load power at {supply:.2f} V, "
             f"{1e3 * top_totals['lovat_mbe']:.1f} mW in all, limit {limit_pct:g}% ({1e3 * limit_v:.1f} mV) a rail",
             "ir: macros at " + ", ".join(f"{macro} {mw:g} mW" for macro, mw in stated.items())
             + f" times {scale:g}; figures are estimates"]
    lines += [f"ir: {copy} draws {1e3 * watts:.2f} mW" for copy, watts in slice_totals.items()]
    failed = False
    for rail in RAILS:
        level = supply if rail == "VDD" else 0.0
        top_rows = drops(top_out / f"lovat_mbe_{rail}.csv", level)
        feed = {}
        points = []
        boxes = []
        for name, x, y, drop in top_rows:
            if name in top_blocks and top_blocks[name]["master"] == "mbe_slice":
                feed[name] = max(drop, feed.get(name, 0.0))
            else:
                points.append((x, y, drop, "lovat_mbe", name))
            if name in top_blocks and top_blocks[name]["master"] != "mbe_slice":
                boxes.append((top_blocks[name]["box"], drop))
        local_worst = {}
        for copy in copies:
            if copy not in feed:
                raise CheckFailure(f"the top's {rail} solve gives no voltage at {copy}")
            place = mapper(top_blocks[copy])
            rows = drops(slice_out / f"{copy}_{rail}.csv", level)
            local_worst[copy] = max(rows, key=lambda row: row[3])
            for name, x, y, drop in rows:
                points.append((*place(x, y), feed[copy] + drop, copy, name))
            for name, block in slice_blocks.items():
                corners = [place(block["box"][0], block["box"][1]), place(block["box"][2], block["box"][3])]
                box = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
                block_drop = max((drop for row_name, _, _, drop in rows if row_name == name), default=0.0)
                boxes.append((box, feed[copy] + block_drop))

        points.sort(key=lambda point: -point[2])
        worst = points[0]
        top_cells = max((point for point in points if point[3] == "lovat_mbe"), key=lambda point: point[2])
        share = 100 * worst[2] / supply
        verdict = "pass" if share <= limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{rail}: top cells at most {1e3 * top_cells[2]:.2f} mV ({top_cells[4]} at "
                     f"{top_cells[0]:.1f}, {top_cells[1]:.1f} um)")
        for copy in copies:
            name, x, y, drop = local_worst[copy]
            lines.append(f"{rail}: {copy} fed at {1e3 * feed[copy]:.2f} mV, its own worst {1e3 * drop:.2f} mV "
                         f"({name} at {x:.1f}, {y:.1f} um in the slice)")
        lines.append(f"{rail}: worst points")
        for x, y, drop, where, name in points[:5]:
            lines.append(f"  {1e3 * drop:6.2f} mV {100 * drop / supply:5.2f}%  {where}/{name} at {x:.1f}, {y:.1f} um")
        picture = out / f"lovat_mbe_ir_{rail.lower()}.png"
        draw(picture, rail, die,
             [(x, y, drop) for x, y, drop, _, _ in points], boxes,
             [block["box"] for block in top_blocks.values()],
             [tuple(map(float, line.split(",")[:2])) for line in
              need_file(top_out / f"{rail}.vsrc", "bump file").read_text().splitlines()],
             worst, limit_v, supply, scale)
        lines.append(f"{rail}: map in {picture}, colour scale 0 to {1e3 * limit_v:.1f} mV, magenta over it")
        lines.append(f"{verdict} ir {rail}: worst {1e3 * worst[2]:.2f} mV, {share:.2f}% at {worst[3]}/{worst[4]} "
                     f"({worst[0]:.1f}, {worst[1]:.1f} um), limit {limit_pct:g}%")

    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    run_check("ir", main)
