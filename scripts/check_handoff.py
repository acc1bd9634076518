#!/usr/bin/env python3
import mmap
import os
import re
import statistics
import sys

CORNERS = (("slow", 0.63), ("typical", 0.70), ("fast", 0.77))


def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef",
             f"{level}_func.sdc", f"{level}_shift.sdc"]
    return names + [f"{level}_{corner}.lib" for corner, _ in CORNERS]


def contains(path, needle):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(needle.encode()) >= 0


def clock_to_output(path):
    """{(pin, clock, early or late): smallest table delay in ps} of the edge arcs, and the header."""
    header = {}
    arcs = {}
    stack = []
    pin = None
    timing = None
    table = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if match:
                group, argument = match.groups()
                stack.append(group)
                if group == "pin":
                    pin = argument
                elif group == "timing":
                    timing = {"early": False, "values": []}
                elif group in ("cell_rise", "cell_fall") and timing is not None:
                    table = group
            else:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute:
                    key, value = attribute.groups()
                    if not stack[1:] and key in ("nom_voltage", "time_unit"):
                        header[key] = value
                    elif timing is not None and key in ("related_pin", "timing_type"):
                        timing[key] = value
                    elif timing is not None and key == "sdf_cond":
                        timing["early"] = True
                elif table and text.startswith("values("):
                    timing["values"].append(float(text[len("values(\""):].split(",")[0].rstrip("\")\\;")))
                    table = None
            if text.endswith("}") and not match and stack:
                group = stack.pop()
                if group == "timing":
                    if timing.get("timing_type") in ("rising_edge", "falling_edge") and timing["values"]:
                        kind = "early" if timing["early"] else "late"
                        arcs[(pin, timing["related_pin"], kind)] = max(timing["values"])
                    timing = None
                elif group == "pin":
                    pin = None
    return header, arcs


def check_level(folder, level):
    failures = []
    for name in view_files(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
    if failures:
        return failures

    # each view names the level
    markers = {f"{level}.gds": level, f"{level}.lef": f"MACRO {level}", f"{level}.v": f"module {level}",
               f"{level}.spef": f'*DESIGN "{level}"', f"{level}_func.sdc": "core_clk",
               f"{level}_shift.sdc": "scan_clk"}
    for name, marker in markers.items():
        if not contains(os.path.join(folder, name), marker):
            failures.append(f"{name} does not hold '{marker}'")

    # corner of each timing view, and its clock-to-output delays
    delays = {}
    for corner, voltage in CORNERS:
        name = f"{level}_{corner}.lib"
        header, arcs = clock_to_output(os.path.join(folder, name))
        if abs(float(header.get("nom_voltage", "nan")) - voltage) > 1e-6:
            failures.append(f"{name} is at {header.get('nom_voltage')} V, not {voltage} V")
        if header.get("time_unit") != "1ps":
            failures.append(f"{name} has time unit {header.get('time_unit')}, not 1ps")
        if not arcs:
            failures.append(f"{name} holds no clock-to-output arc")
        delays[corner] = arcs
    if failures:
        return failures
    keys = set(delays["slow"])
    if any(set(arcs) != keys for arcs in delays.values()):
        return [f"{level}: the corners hold different clock-to-output arcs"]

    # every arc must be slower at SS than at TT, and slower at TT than at FF
    for low, high in (("typical", "slow"), ("fast", "typical")):
        reversed_arcs = sorted(key for key in keys if delays[low][key] >= delays[high][key])
        for pin, clock, kind in reversed_arcs[:5]:
            failures.append(f"{level}: clock-to-output {clock}->{pin} ({kind}) is "
                            f"{delays[low][(pin, clock, kind)]:.1f} ps at {low}, not below "
                            f"{delays[high][(pin, clock, kind)]:.1f} ps at {high}")
        if len(reversed_arcs) > 5:
            failures.append(f"{level}: {len(reversed_arcs) - 5} more arcs are no faster at {low} than at {high}")

    for kind in ("late", "early"):
        chosen = sorted(key for key in keys if key[2] == kind)
        if not chosen:
            continue
        summary = ", ".join(
            f"{corner} {min(delays[corner][key] for key in chosen):.1f} to "
            f"{max(delays[corner][key] for key in chosen):.1f} "
            f"(median {statistics.median(delays[corner][key] for key in chosen):.1f})"
            for corner, _ in CORNERS)
        ratio = max(delays["fast"][key] / delays["slow"][key] for key in chosen)
        print(f"handoff {level}: {len(chosen)} {kind} clock-to-output arcs, ps: {summary}; "
              f"fast/slow at most {ratio:.2f}")
    return failures


def main():
    if len(sys.argv) < 3:
        print("usage: check_handoff.py FOLDER LEVEL...", file=sys.stderr)
        return 1
    folder = sys.argv[1]
    failures = []
    for level in sys.argv[2:]:
        failures += check_level(folder, level)
        for name in view_files(level):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                print(f"handoff view {name}: {os.path.getsize(path)} bytes")
    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if not failures:
        print("handoff: every view is present and each corner's timing is ordered")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
