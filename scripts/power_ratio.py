import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import (CheckFailure, cell_models, environment, figure, layout, need_file, run,
                      run_check, simulation, snapshot)

RUNS = ("workload", "idle", "bluroff")
LIMITS = {"idle": ("POWER_IDLE_LIMIT", "15"), "bluroff": ("POWER_BLUROFF_LIMIT", "45")}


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
        if name == "idle":
            start, end = figure(text, "idle_start_ns"), figure(text, "idle_end_ns")
        else:
            start, end = figure(text, "accept_first_ns"), figure(text, "accept_last_ns") + period
        if not 0 < start < end:
            raise CheckFailure(f"the {name} run gives no window ({start} to {end} ns)")
        found[name] = (start, end)
        print(f"power: {name} window {start:.3f} to {end:.3f} ns, {round((end - start) / period)} cycles, "
              f"run in {seconds:.0f} s", flush=True)
    return found


def activities(work, files, found):
    saifs = {}
    for name, (start, end) in found.items():
        saif = work / f"{name}.saif"
        saif.unlink(missing_ok=True)
        fields = {"file": saif, "scope": "power_window.bench.dut",
                  "start_ps": round(start * 1000), "end_ps": round(end * 1000)}
        # The run is cut at the end of the window, so its exit status tells nothing.
        command = simulation("power_window", files, [f"+test={name}", "+seed=1"], netlist=True, activity=fields)
        _, seconds, _ = run(command, work / f"{name}_activity.log", f"the {name} activity run", allowed=range(256))
        text = need_file(saif, f"activity of the {name} run").read_text(errors="replace")
        duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
        if not duration or abs(int(duration.group(1)) - (fields["end_ps"] - fields["start_ps"])) > 1:
            raise CheckFailure(f"{saif} does not cover the window of {fields['end_ps'] - fields['start_ps']} ps")
        saifs[name] = saif
        print(f"power: {name} activity written in {seconds:.0f} s", flush=True)
    return saifs


def level_power(work, level, database, parasitics, scopes, saifs, block_lib=None):
    result = work / f"{level}_power.txt"
    result.unlink(missing_ok=True)
    variables = {
        "POWER_ODB": database,
        "POWER_RESULT": result,
        "POWER_RUNS": " ".join(f"{name} {saifs[name]}" for name in RUNS),
        "POWER_SCOPES": " ".join(f"{label} {scope}" for label, scope in scopes),
    }
    if parasitics:
        variables["POWER_SPEF"] = parasitics
    else:
        variables["POWER_IDEAL_CLOCK_SLEW"] = limit("POWER_CLOCK_SLEW", "60")
        variables["POWER_CLOCK_PORTS"] = environment("POWER_CLOCK_PORTS")
    if block_lib:
        variables["POWER_BLOCK_LIB"] = block_lib
    text, seconds, _ = layout("scripts/power_level.tcl", work / f"{level}_power.log", f"power of {level}", **variables)
    if re.search(r"^FAIL", text, re.M):
        raise CheckFailure(re.search(r"^FAIL (.*)", text, re.M).group(1))
    rows = {}
    for line in need_file(result, f"power of {level}").read_text().splitlines():
        words = line.split()
        if len(words) != 12 or words[0] != "power":
            raise CheckFailure(f"unparsed line in {result}: {line}")
        label, name = words[1], words[2]
        internal, switching, leakage, macros, pin_share, x_share = map(float, words[3:9])
        rows[label, name] = {"cells": internal + switching + leakage, "macros": macros,
                             "pins": pin_share, "x": x_share, "missing": int(words[10])}
    for label, _ in scopes:
        for name in RUNS:
            if (label, name) not in rows:
                raise CheckFailure(f"no power of {label} in the {name} run")
    print(f"power: {level} measured in {seconds:.0f} s", flush=True)
    return rows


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
    saifs = activities(work, files, found)

    top = level_power(work, "lovat_mbe", top_files[0], top_files[1] if len(top_files) > 1 else None,
                      [("lovat_mbe", "power_window/bench/dut")], saifs, block_lib)
    slices = level_power(work, "mbe_slice", slice_files[0], slice_files[1] if len(slice_files) > 1 else None,
                         [(copy, f"power_window/bench/dut/{copy}") for copy in copies], saifs)
    rows = {**top, **slices}

    # Nearly every pin must carry simulated activity. A few nets are renamed where the
    # netlist is written (the nets of some ports), and only those may be missing.
    for (label, name), row in rows.items():
        if row["pins"] < 0.95 or row["missing"] > 10:
            raise CheckFailure(f"{label} in the {name} run: {100 * row['pins']:.1f}% of pins annotated, "
                               f"{row['missing']} nets of the simulation not in the database")

    power = {}
    for name in RUNS:
        top_mw = 1e3 * rows["lovat_mbe", name]["cells"]
        slices_mw = 1e3 * sum(rows[copy, name]["cells"] for copy in copies)
        power[name] = {"lovat_mbe": top_mw, "mbe_slice": slices_mw, "engine": top_mw + slices_mw}
    if min(power["workload"].values()) <= 0:
        raise CheckFailure("a level draws no power at full load")

    print("power: method: gate-level simulation of the netlists written from the databases, with the kit's cell "
          "models and the project's macro models, then report_power at the typical corner, standard cells only")
    print("power: the figures are estimates, since the macros' views are the kit's placeholders")
    for level, files in (("lovat_mbe", top_files), ("mbe_slice", slice_files)):
        if len(files) > 1:
            print(f"power: {level} from {files[0].name} with the parasitics of {files[1].name}")
        else:
            print(f"power: {level} from {files[0].name}, wires estimated from placement; its clock tree is not "
                  f"built, so its clock pins take {limit('POWER_CLOCK_SLEW', '60'):g} ps and no tree buffer counts")
    print(f"power: {len(copies)} slices, each with its own activity; X time is the largest share of net time "
          "in X at any level, taken as steady")
    print(f"{'run':<10}{'window ns':>11}{'top mW':>10}{'slices mW':>11}{'engine mW':>11}"
          f"{'top %':>8}{'slices %':>10}{'engine %':>10}{'X time %':>10}")
    for name in RUNS:
        start, end = found[name]
        shares = [100 * power[name][key] / power["workload"][key] for key in ("lovat_mbe", "mbe_slice", "engine")]
        x_share = 100 * max(row["x"] for (label, run_name), row in rows.items() if run_name == name)
        print(f"{name:<10}{end - start:>11.1f}{power[name]['lovat_mbe']:>10.3f}{power[name]['mbe_slice']:>11.3f}"
              f"{power[name]['engine']:>11.3f}{shares[0]:>8.1f}{shares[1]:>10.1f}{shares[2]:>10.1f}{x_share:>10.2f}")

    failed = False
    for name, (variable, default) in LIMITS.items():
        bound = limit(variable, default)
        share = 100 * power[name]["engine"] / power["workload"]["engine"]
        verdict = "pass" if share <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power {name}: {share:.2f}% of full-load standard-cell power, limit {bound:g}%")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    run_check("power", main)
