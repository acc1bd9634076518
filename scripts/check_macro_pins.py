import argparse
import math
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailure, need_file, run_check
from macro_pin_gds import DRAWN, LAYERS

MACRO = "fakeregfile_128x64"
# rules that the flow's own layouts break all over the die, in the power grid's via arrays and
# straps and in the router's short parallel runs; their markers are counted but pass, except
# on M4 at a signal pin
STOCK_RULES = {
    "V4.M5.AUX.2": "grid and router vias narrower than the M5 above them",
    "V5.M6.AUX.2": "grid and router vias narrower than the M6 above them",
    "M5.W.2": "the grid's 504 nm M5 straps against a 480 nm limit",
    "M4.S.5": "router wires on adjacent M4 tracks that run side by side for less than 44 nm",
    "M5.S.5": "router wires on adjacent M5 tracks that run side by side for less than 44 nm",
}
DEF_ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-view", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--side", type=float, default=1.5, help="um of wiring kept each side of the pin column")
    parser.add_argument("--piece", type=float, default=10.0, help="longest window, um")
    parser.add_argument("--margin", type=float, default=1.0, help="um of context around each window")
    parser.add_argument("--instances", default="", help="regular expression on the DEF instance names")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def read_lef(path):
    size = None
    pins = {}
    pin = use = layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif key == "USE" and pin:
            use = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and pin and not in_obs:
            box = db.DBox(*map(float, words[1:5]))
            pins.setdefault(pin, {"use": use, "boxes": []})["boxes"].append((layer, box))
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None or not pins:
        raise CheckFailure(f"{path}: no SIZE or no pins")
    return size, pins


def read_def_placements(path):
    units = None
    placements = {}
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+" + MACRO + r"\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 statement, re.S)
                if match:
                    name = match.group(1).replace("\\", "")
                    placements[name] = (int(match.group(2)), int(match.group(3)), match.group(4))
                statement = ""
    if units is None:
        raise CheckFailure(f"{path}: no UNITS line")
    return units, placements


# pin view in place of the empty cell
def merge_pin_view(slice_gds, pin_view, merged_path):
    layout = db.Layout()
    layout.read(slice_gds)
    target = layout.cell(MACRO)
    if target is None:
        raise CheckFailure(f"{slice_gds} holds no cell {MACRO}")
    if not target.is_empty():
        raise CheckFailure(f"the cell {MACRO} in {slice_gds} is not empty, so a pin view would overlay drawn shapes")
    view = db.Layout()
    view.read(pin_view)
    source = view.cell(MACRO)
    if source is None or source.is_empty():
        raise CheckFailure(f"{pin_view} holds no shapes of {MACRO}")
    if abs(view.dbu - layout.dbu) > 1e-12:
        raise CheckFailure(f"database units differ: {pin_view} {view.dbu}, {slice_gds} {layout.dbu}")
    target.copy_shapes(source)
    layout.write(str(merged_path))
    return layout


def find_instances(layout, def_file, size):
    top = layout.top_cell()
    macro = layout.cell(MACRO)
    found = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [macro.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == macro.cell_index():
            transform = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
            if not transform.is_ortho() or transform.is_mag():
                raise CheckFailure(f"an instance of {MACRO} is placed at {transform}, not orthogonal at scale 1")
            found.append(transform.s_trans())
        iterator.next()

    # the DEF names each instance and must agree with the GDS
    units, placements = read_def_placements(def_file)
    scale = 1 / (units * layout.dbu)
    outline = db.DBox(0, 0, *size).to_itype(layout.dbu)
    remaining = list(found)
    instances = []
    for name, (x, y, orientation) in sorted(placements.items()):
        if orientation not in DEF_ORIENTATIONS:
            raise CheckFailure(f"{name} has the orientation {orientation}, which DEF does not define")
        corner = DEF_ORIENTATIONS[orientation] * outline
        transform = db.Trans(DEF_ORIENTATIONS[orientation], round(x * scale) - corner.left, round(y * scale) - corner.bottom)
        if transform not in remaining:
            raise CheckFailure(f"{name} ({orientation} at {x / units:g}, {y / units:g}) of the DEF is not "
                               f"in the GDS, so the two are from different runs")
        remaining.remove(transform)
        instances.append((name, f"{orientation} at ({x / units:g}, {y / units:g})", transform))
    instances = [(f"rf{index:02d}", *entry) for index, entry in enumerate(instances)]
    if remaining:
        raise CheckFailure(f"{len(remaining)} instances of {MACRO} in the GDS are not in the DEF, for example at "
                           f"{remaining[0].to_dtype(layout.dbu)}")
    if not instances:
        raise CheckFailure(f"no instance of {MACRO} found in {def_file}")
    return instances


# windows along the pin column of each instance
def pin_windows(instances, size, pins, options, dbu):
    signal = db.DBox()
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            for _, box in pin["boxes"]:
                signal += box
    column = db.DBox(signal.left - options.side, 0, signal.right + options.side, size[1])
    windows = []
    for label, name, _, transform in instances:
        area = transform * column.to_itype(dbu)
        long_side = max(area.width(), area.height())
        count = math.ceil(long_side * dbu / options.piece - 1e-9)
        for piece in range(count):
            if area.height() >= area.width():
                low = area.bottom + piece * area.height() // count
                high = area.bottom + (piece + 1) * area.height() // count
                box = db.Box(area.left, low, area.right, high)
            else:
                low = area.left + piece * area.width() // count
                high = area.left + (piece + 1) * area.width() // count
                box = db.Box(low, area.bottom, high, area.top)
            windows.append({"name": f"{label}_{piece}", "instance": name, "box": box})
    return windows


def write_window(layout, box, margin, path):
    top = layout.top_cell()
    context = box.enlarged(round(margin / layout.dbu), round(margin / layout.dbu))
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(top.name)

    # shapes that touch the context are taken whole, never clipped
    for index in layout.layer_indexes():
        iterator = top.begin_shapes_rec_touching(index, context)
        cell.shapes(window.layer(layout.get_info(index))).insert(iterator)
    window.write(str(path))


def run_deck(deck, gds, report, log, timeout):
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"timeout after {timeout} s"
    return status, time.monotonic() - start


def canonical(value, dbu):
    if value.is_edge():
        edge = value.edge().to_itype(dbu)
        points = sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])
        return "edge", tuple(points), db.Box(*points[0], *points[1])
    if value.is_edge_pair():
        pair = value.edge_pair().to_itype(dbu)
        edges = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
        return "edge pair", tuple(edges), pair.bbox()
    if value.is_polygon():
        polygon = value.polygon().to_itype(dbu)
        return "polygon", str(polygon), polygon.bbox()
    if value.is_box():
        box = value.box().to_itype(dbu)
        return "box", str(box), box
    if value.is_path():
        polygon = value.path().to_itype(dbu).polygon()
        return "polygon", str(polygon), polygon.bbox()
    return None


def transformed(kind, key, transform):
    if kind == "edge":
        points = [transform * db.Point(*point) for point in key]
        return tuple(sorted((point.x, point.y) for point in points))
    if kind == "edge pair":
        return tuple(sorted(transformed("edge", edge, transform) for edge in key))
    return str(transform * db.Polygon.from_s(key))


def read_markers(report, dbu, rule_names):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except Exception as error:
        raise CheckFailure(f"the report {report} can't be read: {error}")
    categories = {category.rdb_id(): category.path().strip("'") for category in database.each_category()}
    if not rule_names <= set(categories.values()):
        raise CheckFailure(f"the report {report} lacks the rules {', '.join(sorted(rule_names))}, so the deck stopped early")
    markers = []
    for item in database.each_item():
        rule = categories.get(item.category_id(), "?")
        for value in item.each_value():
            shape = canonical(value, dbu)
            if shape is None:
                raise CheckFailure(f"{report}: a {rule} marker has no shape ({value})")
            markers.append((rule, *shape))
    return markers


def place(kind, key, bbox, dbu):
    if kind == "edge":
        return "edge ({:.3f},{:.3f};{:.3f},{:.3f})".format(*(c * dbu for point in key for c in point))
    box = bbox.to_dtype(dbu)
    return f"{kind} in ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


# the LEF's pins and supply straps alone, drawn as metal
def write_abstract(pins, dbu, path):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell(MACRO)
    for pin in pins.values():
        for layer, box in pin["boxes"]:
            if layer not in LAYERS:
                raise CheckFailure(f"no GDS layer for the LEF layer {layer}")
            cell.shapes(layout.layer(LAYERS[layer], DRAWN)).insert(box)
    layout.write(str(path))


def strap_gaps(pins):
    gaps = set()
    signal = [box for pin in pins.values() if pin["use"] == "SIGNAL" for layer, box in pin["boxes"] if layer == "M4"]
    supply = [box for pin in pins.values() if pin["use"] != "SIGNAL" for layer, box in pin["boxes"] if layer == "M4"]
    for pin in signal:
        for strap in supply:
            if pin.top > strap.bottom and strap.top > pin.bottom:
                gap = max(strap.left - pin.right, pin.left - strap.right)
                if gap > 0:
                    gaps.add(round(gap * 1000))
    return sorted(gaps)


def signal_pin_boxes(instances, pins, dbu):
    boxes = []
    for *_, transform in instances:
        for pin in pins.values():
            if pin["use"] == "SIGNAL":
                boxes += [transform * box.to_itype(dbu) for layer, box in pin["boxes"] if layer == "M4"]
    return boxes


def main():
    options = arguments()
    for path, what in ((options.gds, "slice GDS"), (options.def_file, "slice DEF"), (options.pin_view, "pin view"),
                       (options.macro_lef, "macro LEF"), (options.deck, "deck")):
        need_file(path, what)
    out = Path(options.out).resolve()
    windows_dir = out / "windows"
    windows_dir.mkdir(parents=True, exist_ok=True)
    size, pins = read_lef(options.macro_lef)

    layout = merge_pin_view(options.gds, options.pin_view, out / "mbe_slice_pins.gds")
    dbu = layout.dbu
    placed = find_instances(layout, options.def_file, size)
    instances = [entry for entry in placed if re.search(options.instances, entry[1])]
    if not instances:
        raise CheckFailure(f"no instance of {MACRO} matches '{options.instances}'")
    windows = pin_windows(instances, size, pins, options, dbu)
    for window in windows:
        window["gds"] = windows_dir / f"{window['name']}.gds"
        write_window(layout, window["box"], options.margin, window["gds"])
    abstract = {"name": "abstract", "gds": windows_dir / "abstract.gds"}
    write_abstract(pins, dbu, abstract["gds"])

    # deck runs
    jobs = [abstract] + windows
    for job in jobs:
        job["report"] = windows_dir / f"{job['name']}.lyrdb"
        job["log"] = windows_dir / f"{job['name']}.log"
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = pool.map(lambda job: run_deck(options.deck, job["gds"], job["report"], job["log"], options.timeout), jobs)
        for job, (status, seconds) in zip(jobs, results):
            job["status"], job["seconds"] = status, seconds
    deck_seconds = time.monotonic() - start

    failed = [job for job in jobs if job["status"] != 0 or not job["report"].is_file()]
    for job in failed:
        print(f"FAIL macro pins: the deck on {job['name']} ended with {job['status']}, "
              f"report {'written' if job['report'].is_file() else 'missing'} (see {job['log']})")
    if failed:
        raise CheckFailure(f"{len(failed)} of {len(jobs)} deck runs did not finish")

    # the abstract's own markers, placed at every instance, since windows reach into the neighbours
    m4_rules = {"M4.S.2", "M4.W.3"}
    own_shapes = set()
    abstract_rules = Counter()
    for rule, kind, key, _ in read_markers(abstract["report"], dbu, m4_rules):
        abstract_rules[rule] += 1
        for *_, transform in placed:
            own_shapes.add((rule, kind, transformed(kind, key, db.ICplxTrans(transform))))

    # window markers, each counted once
    seen = {}
    outside = 0
    for window in windows:
        for rule, kind, key, bbox in read_markers(window["report"], dbu, m4_rules):
            if not window["box"].touches(bbox):
                outside += 1
                continue
            seen.setdefault((rule, kind, key), (bbox, window))

    pin_boxes = signal_pin_boxes(placed, pins, dbu)
    by_rule = Counter()
    own = Counter()
    stock = Counter()
    others = []
    listing = []
    for (rule, kind, key), (bbox, window) in sorted(seen.items(), key=lambda entry: (entry[0][0], entry[1][0].left, entry[1][0].bottom)):
        by_rule[rule] += 1
        where = f"{place(kind, key, bbox, dbu)} in {window['name']} ({window['instance']})"
        if (rule, kind, key) in own_shapes:
            own[rule] += 1
            listing.append(f"own {rule} {where}")
            continue
        at_pin = rule.startswith("M4.") and any(box.touches(bbox) for box in pin_boxes)
        if rule in STOCK_RULES and not at_pin:
            stock[rule] += 1
            listing.append(f"stock {rule} {where}")
        else:
            others.append(f"{rule} {where}" + (" at a signal pin" if at_pin else ""))
            listing.append(f"fault {others[-1]}")
    (out / "markers.txt").write_text("".join(line + "\n" for line in listing))

    def counts(counter):
        return ", ".join(f"{rule} {count}" for rule, count in sorted(counter.items())) or "none"

    slowest = max(windows, key=lambda window: window["seconds"])
    print(f"macro pins: {len(instances)} of {len(placed)} instances of {MACRO}, {len(windows)} windows of at most "
          f"{options.piece:g} um over the pin column and {options.side:g} um each side")
    for label, name, placement, _ in instances:
        print(f"macro pins: {label} {name} {placement}")
    print(f"macro pins: deck runs {deck_seconds:.0f} s at {options.jobs} jobs, slowest {slowest['name']} {slowest['seconds']:.0f} s")
    gaps = ", ".join(f"{gap} nm" for gap in strap_gaps(pins)) or "none"
    print(f"macro pins: the LEF's pins alone give {counts(abstract_rules)} (signal pin to supply strap on M4: {gaps})")
    print(f"macro pins: markers by rule: {counts(by_rule)}")
    print(f"macro pins: abstract's own: {counts(own)}")
    for rule, count in sorted(stock.items()):
        print(f"macro pins: not counted: {rule} {count} ({STOCK_RULES[rule]})")
    print(f"macro pins: {outside} markers in the context around the windows not counted")
    for line in others:
        print(f"FAIL macro pins: {line}")
    if others:
        raise CheckFailure(f"{len(others)} markers besides the abstract's own at the register files' pin edges "
                           f"(list in {out / 'markers.txt'})")
    print(f"pass macro pins: no marker besides the abstract's own and the flow's common ones in {len(windows)} windows")


if __name__ == "__main__":
    run_check("macro pins", main)
