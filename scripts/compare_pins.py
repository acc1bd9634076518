#!/usr/bin/env python3
import re
import sys
from pathlib import Path


class CheckFailure(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise CheckFailure(f"{path} is missing")
    return Path(path).read_text(errors="replace")


# die area and every pin of a DEF: name, direction, layer, shape and place
def def_view(path):
    text = read(path)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins:
        raise CheckFailure(f"{path} has no DIEAREA or PINS section")
    entries = {}
    order = []
    for block in re.split(r"\n\s*- ", pins.group(2))[1:]:
        name = block.split()[0]
        fields = " ".join(block.split())
        direction = re.search(r"\+ DIRECTION (\S+)", fields)
        layers = re.findall(r"\+ LAYER (\S+) (\( [^)]*\) \( [^)]*\))", fields)
        place = re.search(r"\+ (PLACED|FIXED|COVER) (\( [^)]*\) \S+)", fields)
        if re.search(r"\+ USE (POWER|GROUND)", fields):
            continue
        if not direction or not layers or not place:
            raise CheckFailure(f"{path}: pin {name} has no direction, layer or place")
        entries[name] = (direction.group(1), tuple(layers), place.group(2))
        order.append(name)
    if len(order) == 0:
        raise CheckFailure(f"{path} has no signal pins")
    return {"outline": " ".join(die.group(1).split()), "pins": entries, "order": order}


# size and every signal pin's ports of a LEF macro
def lef_view(path):
    text = read(path)
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    if not size:
        raise CheckFailure(f"{path} has no SIZE")
    entries = {}
    order = []
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body)
        shapes = tuple(" ".join(line.split()) for line in re.findall(r"^\s*(LAYER \S+|RECT [^;]*);", body, re.M))
        if not direction or not shapes:
            raise CheckFailure(f"{path}: pin {name} has no direction or shapes")
        entries[name] = (direction.group(1), shapes)
        order.append(name)
    if len(order) == 0:
        raise CheckFailure(f"{path} has no signal pins")
    return {"outline": " ".join(size.group(1).split()), "pins": entries, "order": order}


def compare(kind, reference, grade):
    faults = []
    if reference["outline"] != grade["outline"]:
        faults.append(f"outline {grade['outline']} against {reference['outline']}")
    missing = [name for name in reference["order"] if name not in grade["pins"]]
    extra = [name for name in grade["order"] if name not in reference["pins"]]
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins added, first {extra[0]}")
    moved = [name for name in reference["order"] if name in grade["pins"] and grade["pins"][name] != reference["pins"][name]]
    if moved:
        faults.append(f"{len(moved)} pins differ in direction, layer, shape or place, first {moved[0]}")
    if not missing and not extra and grade["order"] != reference["order"]:
        faults.append("the pin order differs")
    return faults


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("def", "lef"):
        raise CheckFailure("usage: compare_pins.py def|lef LEVEL REFERENCE GRADE")
    kind, level, reference_path, grade_path = sys.argv[1:]
    view = def_view if kind == "def" else lef_view
    reference, grade = view(reference_path), view(grade_path)
    faults = compare(kind, reference, grade)
    if faults:
        print(f"FAIL pins {level} {kind}: " + "; ".join(faults))
        sys.exit(1)
    print(f"pass pins {level} {kind}: outline {grade['outline']} and {len(grade['order'])} signal pins "
          f"equal to {reference_path} in name, direction, layer, shape, place and order")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL pins: {failure}")
        sys.exit(1)
