import gzip
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import (CheckFailure, cell_models, environment, figure, layout, need_file, run,
                      run_check, simulation, snapshot)

RUNS = ("workload", "idle", "idle_layer", "bluroff")
IDLE_RUNS = ("idle", "idle_layer")
LIMITS = {"idle": ("POWER_IDLE_LIMIT", "15"), "bluroff": ("POWER_BLUROFF_LIMIT", "45")}
CLASSES = ("clock", "enable", "register", "other")
CLASS_NAMES = {"clock": "clock nets", "enable": "clock-gate enables", "register": "register outputs",
               "other": "other nets"}


def limit(name, default):
    value = os.environ.get(name, default)
    try:
        return float(value)
    except ValueError:
        raise CheckFailure(f"{name} is '{value}', not a number")


def windows(work, files):
    found = {}
    for name in RUNS:
        text, seconds, _ = run(simulation("power_window", files, [f"+test={name}", "+seed=1"], netlist=True),
                               work / f"{name}_window.log", f"the {name} run")
        if not re.search(r"^BENCH PASS$", text, re.M):
            raise CheckFailure(f"the {name} run does not pass on the netlists (see {work / name}_window.log)")
        period = figure(text, "period_ns")
        if name in IDLE_RUNS:
            start, end = figure(text, "idle_start_ns"), figure(text, "idle_end_ns")
        elif name == "workload":
            # the settled part of the sustained run, which the bench bounds
            start, end = figure(text, "load_start_ns"), figure(text, "load_end_ns")
        else:
            start, end = figure(text, "accept_first_ns"), figure(text, "accept_last_ns") + period
        if not 0 < start < end:
            raise CheckFailure(f"the {name} run gives no window ({start} to {end} ns)")
        # An idle window moved to an earlier start keeps its length. Before the reset
        # has acted the clock gates hold X, which the X rule must catch.
        if name in IDLE_RUNS and os.environ.get("POWER_IDLE_FROM_NS"):
            moved = limit("POWER_IDLE_FROM_NS", "0")
            start, end = moved, moved + end - start
            print(f"power: {name} window moved to start at {start:.3f} ns", flush=True)
        found[name] = (start, end, period)
        print(f"power: {name} window {start:.3f} to {end:.3f} ns, {round((end - start) / period)} cycles, "
              f"run in {seconds:.0f} s", flush=True)
    return found


def activities(work, files, found):
    saifs = {}
    enables = {}
    for name, (start, end, _) in found.items():
        saif = work / f"{name}.saif"
        saif.unlink(missing_ok=True)
        fields = {"file": saif, "scope": "power_window.bench.dut",
                  "start_ps": round(start * 1000), "end_ps": round(end * 1000)}
        plusargs = [f"+test={name}", "+seed=1", f"+enables_from_ps={fields['start_ps']}",
                    f"+enables_to_ps={fields['end_ps']}"]
        # The run is cut at the end of the window, so its exit status tells nothing.
        command = simulation("power_window", files, plusargs, netlist=True, activity=fields)
        log, seconds, _ = run(command, work / f"{name}_activity.log", f"the {name} activity run", allowed=range(256))
        text = need_file(saif, f"activity of the {name} run").read_text(errors="replace")
        duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
        if not duration or abs(int(duration.group(1)) - (fields["end_ps"] - fields["start_ps"])) > 1:
            raise CheckFailure(f"{saif} does not cover the window of {fields['end_ps'] - fields['start_ps']} ps")
        saifs[name] = saif
        enables[name] = [(path.removesuffix(".power_enables"), macro, int(cycles))
                         for path, macro, cycles in re.findall(r"^ENABLES (\S+) (\S+) (\d+)$", log, re.M)]
        if not enables[name]:
            raise CheckFailure(f"the {name} activity run counted no macro enables (see {work / name}_activity.log)")
        print(f"power: {name} activity written in {seconds:.0f} s", flush=True)
    return saifs, enables


def corner_of(library):
    library = need_file(library, "cell library")
    opener = gzip.open if library.suffix == ".gz" else open
    with opener(library, "rt", errors="replace") as handle:
        head = handle.read(20000)
    voltage = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    corner = re.search(r"_(TT|SS|FF)_", library.name)
    if not (voltage and temperature and corner):
        raise CheckFailure(f"no corner in the head of {library}")
    return f"{corner.group(1)}, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"


def level_power(work, level, database, parasitics, scopes, saifs, block_lib=None):
    result = work / f"{level}_power.txt"
    result.unlink(missing_ok=True)
    variables = {
        "POWER_ODB": database,
        "POWER_RESULT": result,
        "POWER_RUNS": " ".join(f"{name} {saifs[name]}" for name in RUNS),
        "POWER_SCOPES": " ".join(f"{label} {scope}" for label, scope in scopes),
        "POWER_CLOCK_PORTS": environment("POWER_CLOCK_PORTS"),
    }
    if parasitics:
        variables["POWER_SPEF"] = parasitics
    else:
        variables["POWER_IDEAL_CLOCK_SLEW"] = limit("POWER_CLOCK_SLEW", "60")
    if block_lib:
        variables["POWER_BLOCK_LIB"] = block_lib
    text, seconds, _ = layout("scripts/power_level.tcl", work / f"{level}_power.log", f"power of {level}", **variables)
    if re.search(r"^FAIL", text, re.M):
        raise CheckFailure(re.search(r"^FAIL (.*)", text, re.M).group(1))
    rows = {}
    classes = {}
    for line in need_file(result, f"power of {level}").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "corner":
            rows["corner"] = corner_of(words[1])
            continue
        if len(words) >= 8 and words[0] == "class" and words[3] in CLASSES:
            classes[words[1], words[2], words[3]] = {
                "nets": int(words[4]), "x": float(words[5]), "x_nets": int(words[6]), "absent": int(words[7]),
                "names": words[8:]}
            continue
        if len(words) != 12 or words[0] != "power":
            raise CheckFailure(f"unparsed line in {result}: {line}")
        label, name = words[1], words[2]
        internal, switching, leakage, macros, pin_share, x_share = map(float, words[3:9])
        rows[label, name] = {"cells": internal + switching + leakage, "macros": macros,
                             "pins": pin_share, "x": x_share, "missing": int(words[10])}
    if "corner" not in rows:
        raise CheckFailure(f"{result} names no library")
    for label, _ in scopes:
        for name in RUNS:
            if (label, name) not in rows:
                raise CheckFailure(f"no power of {label} in the {name} run")
            for kind in CLASSES:
                if (label, name, kind) not in classes:
                    raise CheckFailure(f"no {CLASS_NAMES[kind]} of {label} in the {name} run")
    if not all(classes[key]["nets"] for key in classes if key[2] == "clock"):
        raise CheckFailure(f"{level} has no clock net in the simulation")
    print(f"power: {level} measured in {seconds:.0f} s", flush=True)
    return rows, classes


def main():
    work = Path(environment("CHECK_DIR")) / "power"
    work.mkdir(parents=True, exist_ok=True)

    # the databases, and the netlists written from them
    slice_files = snapshot(environment("SLICE_ODB"), work / "slice",
                           [os.environ["SLICE_SPEF"]] if os.environ.get("SLICE_SPEF") else [])
    top_files = snapshot(environment("TOP_ODB"), work / "top",
                         [os.environ["TOP_SPEF"]] if os.environ.get("TOP_SPEF") else [])
    block_lib = need_file(environment("SLICE_LIB"), "timing view of the slice")
    netlists = []
    for level, files in (("mbe_slice", slice_files), ("lovat_mbe", top_files)):
        netlist = work / f"{level}.v"
        netlist.unlink(missing_ok=True)
        layout("scripts/write_netlist.tcl", work / f"{level}_netlist.log", f"the netlist of {level}",
               NETLIST_ODB=files[0], NETLIST_FILE=netlist)
        netlists.append(need_file(netlist, f"netlist of {level}"))
    copies = re.findall(r"^\s*mbe_slice\s+(\S+)\s*\(", netlists[1].read_text(), re.M)
    if not copies:
        raise CheckFailure("the top netlist holds no mbe_slice")

    models = cell_models(environment("CELL_MODELS"), work / "cells")
    files = (models + [need_file(path, "model") for path in environment("MACRO_MODELS").split()] + netlists
             + [need_file(path, "bench file") for path in environment("BENCH_FILES").split()])

    found = windows(work, files)
    saifs, enables = activities(work, files, found)

    top, top_classes = level_power(work, "lovat_mbe", top_files[0], top_files[1] if len(top_files) > 1 else None,
                                   [("lovat_mbe", "power_window/bench/dut")], saifs, block_lib)
    slices, slice_classes = level_power(work, "mbe_slice", slice_files[0],
                                        slice_files[1] if len(slice_files) > 1 else None,
                                        [(copy, f"power_window/bench/dut/{copy}") for copy in copies], saifs)
    corner = top.pop("corner")
    if slices.pop("corner") != corner:
        raise CheckFailure("the two levels were measured at different corners")
    rows = {**top, **slices}

    # Nearly every pin must carry simulated activity. A few nets are renamed where the
    # netlist is written (the nets of some ports), and only those may be missing.
    for (label, name), row in rows.items():
        if row["pins"] < 0.95 or row["missing"] > 10:
            raise CheckFailure(f"{label} in the {name} run: {100 * row['pins']:.1f}% of pins annotated, "
                               f"{row['missing']} nets of the simulation not in the database")

    # macros at their stated power in each enabled cycle
    words = environment("POWER_MACRO_MW").split()
    stated = {macro: float(mw) for macro, mw in zip(words[::2], words[1::2])}
    texts = [netlist.read_text() for netlist in netlists]
    expected = {}
    for label, text in (("lovat_mbe", texts[1]), *((copy, texts[0]) for copy in copies)):
        expected[label] = {}
        for macro in stated:
            instances = len(re.findall(rf"^\s*{macro}\s", text, re.M))
            if instances:
                expected[label][macro] = instances
    macros = {}
    for name, (start, end, period) in found.items():
        cycles = round((end - start) / period)
        counted = {label: {} for label in expected}
        for path, macro, enabled in enables[name]:
            parts = path.split(".")
            if parts[:3] != ["power_window", "bench", "dut"] or macro not in stated:
                raise CheckFailure(f"macro {path} ({macro}) in the {name} run lies outside the design")
            label = parts[3] if parts[3] in copies else "lovat_mbe"
            if enabled > cycles:
                raise CheckFailure(f"{path} enabled in {enabled} of {cycles} cycles in the {name} run")
            counted[label].setdefault(macro, []).append(enabled)
        for label, macros_of_label in expected.items():
            for macro, count in macros_of_label.items():
                if len(counted[label].get(macro, [])) != count:
                    raise CheckFailure(f"{len(counted[label].get(macro, []))} of the {count} {macro} in {label} "
                                       f"counted their enables in the {name} run")
        for label, by_macro in counted.items():
            enabled = sum(sum(values) for values in by_macro.values())
            slots = sum(len(values) for values in by_macro.values()) * cycles
            mw = sum(stated[macro] * sum(values) / cycles for macro, values in by_macro.items())
            macros[label, name] = {"mw": mw, "enabled": enabled, "slots": slots}

    power = {}
    for name in RUNS:
        cells = {"lovat_mbe": 1e3 * rows["lovat_mbe", name]["cells"],
                 "mbe_slice": 1e3 * sum(rows[copy, name]["cells"] for copy in copies)}
        memories = {"lovat_mbe": macros["lovat_mbe", name]["mw"],
                    "mbe_slice": sum(macros[copy, name]["mw"] for copy in copies)}
        cells["engine"] = cells["lovat_mbe"] + cells["mbe_slice"]
        memories["engine"] = memories["lovat_mbe"] + memories["mbe_slice"]
        power[name] = {"cells": cells, "macros": memories}
    if min(power["workload"]["cells"].values()) <= 0:
        raise CheckFailure("a level draws no power at full load")

    print(f"power: method: gate-level simulation of the netlists written from the databases, with the kit's cell "
          f"models and the project's macro models, then report_power at the typical corner ({corner}) for the "
          f"standard cells")
    print("power: macros count at their stated power (" + ", ".join(f"{macro} {mw:g} mW" for macro, mw in stated.items())
          + ") in each cycle in which any of their ports is enabled at the rising edge, counted in the simulation, "
          "so each takes its stated power times its enabled share of the window's cycles")
    print("power: every figure is an estimate, since the macros' views are the kit's placeholders; those marked * "
          "also rest on the stated macro power")
    for level, files in (("lovat_mbe", top_files), ("mbe_slice", slice_files)):
        if len(files) > 1:
            print(f"power: {level} from {files[0].name} with the parasitics of {files[1].name}")
        else:
            print(f"power: {level} from {files[0].name}, wires estimated from placement; its clock tree is not "
                  f"built, so its clock pins take {limit('POWER_CLOCK_SLEW', '60'):g} ps and no tree buffer counts")
    print(f"power: {len(copies)} slices, each with its own activity; X time is the largest share of net time "
          "in X at any level, taken as steady")

    for name in RUNS:
        start, end, period = found[name]
        x_share = 100 * max(row["x"] for (label, run_name), row in rows.items() if run_name == name)
        print(f"power: {name} run, {round((end - start) / period)} cycles, {end - start:.3f} ns "
              f"({start:.3f} to {end:.3f} ns), corner {corner}, {x_share:.2f}% of net time in X")
        print(f"  {'level':<12}{'cells mW':>10}{'macros mW*':>12}{'total mW*':>11}{'pins annotated':>16}"
              f"{'macros enabled':>16}")
        for level, labels in (("lovat_mbe", ["lovat_mbe"]), ("mbe_slice", copies), ("engine", ["lovat_mbe"] + copies)):
            pins = 100 * min(rows[label, name]["pins"] for label in labels)
            enabled = sum(macros[label, name]["enabled"] for label in labels)
            slots = sum(macros[label, name]["slots"] for label in labels)
            cells = power[name]["cells"][level]
            memories = power[name]["macros"][level]
            print(f"  {level:<12}{cells:>10.3f}{memories:>12.3f}{cells + memories:>11.3f}{pins:>15.2f}%"
                  f"{100 * enabled / max(1, slots):>15.2f}%")

    for name in IDLE_RUNS:
        print(f"power: macro enables in the {name} window: "
              f"{sum(macros[label, name]['enabled'] for label in expected)} cycles of "
              f"{sum(macros[label, name]['slots'] for label in expected)}")

    # net classes of each level, the slices taken together
    levels = {"lovat_mbe": ["lovat_mbe"], "mbe_slice": copies}
    merged = {}
    for name in RUNS:
        for level, labels in levels.items():
            found_classes = top_classes if level == "lovat_mbe" else slice_classes
            for kind in CLASSES:
                parts = [(label, found_classes[label, name, kind]) for label in labels]
                nets = sum(part["nets"] for _, part in parts)
                names = [f"{label}/{net}" if level == "mbe_slice" else net for label, part in parts
                         for net in part["names"]]
                merged[level, name, kind] = {
                    "nets": nets, "x": sum(part["x"] * part["nets"] for _, part in parts) / max(1, nets),
                    "x_nets": sum(part["x_nets"] for _, part in parts),
                    "absent": sum(part["absent"] for _, part in parts), "names": names[:3]}
    print("power: nets classed from the databases: clock nets from the clock ports through buffers and clock "
          "gates to every clock pin, clock-gate enables on the enable and test-enable pins of every clock gate, "
          "register outputs, and the rest; no clock net or clock-gate enable may have X time in an idle window")
    for name in RUNS:
        print(f"power: net classes in the {name} window")
        print(f"  {'level':<12}{'class':<20}{'nets':>8}{'X time':>9}{'nets in X':>11}  first nets in X")
        for level in levels:
            for kind in CLASSES:
                row = merged[level, name, kind]
                absent = f" ({row['absent']} without activity)" if row["absent"] else ""
                print(f"  {level:<12}{CLASS_NAMES[kind]:<20}{row['nets']:>8}{100 * row['x']:>8.2f}%"
                      f"{row['x_nets']:>11}  {' '.join(row['names']) or '-'}{absent}")

    shares = {name: 100 * power[name]["cells"]["engine"] / power["workload"]["cells"]["engine"] for name in RUNS}
    judged = {"idle": max(IDLE_RUNS, key=lambda name: shares[name]), "bluroff": "bluroff"}
    print(f"  {'share of full load':<20}{'cells':>8}{'cells and macros*':>19}{'limit (cells)':>15}")
    for name in RUNS[1:]:
        total_share = 100 * ((power[name]["cells"]["engine"] + power[name]["macros"]["engine"])
                             / (power["workload"]["cells"]["engine"] + power["workload"]["macros"]["engine"]))
        bound = limit(*LIMITS["idle" if name in IDLE_RUNS else name])
        mark = " judged" if name == judged["idle"] else ""
        print(f"  {name:<20}{shares[name]:>7.2f}%{total_share:>18.2f}%{bound:>14g}%{mark}")

    failed = False
    for name in IDLE_RUNS:
        faults = []
        for kind in ("clock", "enable"):
            for level in levels:
                row = merged[level, name, kind]
                if row["x_nets"]:
                    faults.append(f"{row['x_nets']} {CLASS_NAMES[kind]} of {level} with X time "
                                  f"({', '.join(row['names'])})")
                if row["absent"]:
                    faults.append(f"{row['absent']} {CLASS_NAMES[kind]} of {level} without activity")
        checked = sum(merged[level, name, kind]["nets"] for level in levels for kind in ("clock", "enable"))
        if faults:
            failed = True
            print(f"FAIL power clock X {name}: " + "; ".join(faults))
        else:
            print(f"pass power clock X {name}: none of {checked} clock nets and clock-gate enables has X time")

    for limit_name, (variable, default) in LIMITS.items():
        bound = limit(variable, default)
        name = judged[limit_name]
        verdict = "pass" if shares[name] <= bound else "FAIL"
        failed |= verdict == "FAIL"
        if limit_name == "idle":
            others = " and ".join(f"{other} {shares[other]:.2f}%" for other in IDLE_RUNS)
            print(f"{verdict} power idle: {shares[name]:.2f}% of full-load standard-cell power in the {name} window, "
                  f"the higher of {others}, limit {bound:g}%")
        else:
            print(f"{verdict} power {name}: {shares[name]:.2f}% of full-load standard-cell power, limit {bound:g}%")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    run_check("power", main)
