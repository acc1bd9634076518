#!/usr/bin/env python3
import re
import sys


def strip_internal_power(text):
    """Remove every internal_power group, braces balanced; return the text and the count."""
    pieces = []
    position = 0
    removed = 0
    pattern = re.compile(r"internal_power\s*\(\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            pieces.append(text[position:])
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError("an internal_power group is not closed")
        line_start = text.rfind("\n", 0, match.start()) + 1
        pieces.append(text[position:line_start])
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    return "".join(pieces), removed


def main():
    if len(sys.argv) != 3:
        print("FAIL macro views: usage: macro_power_views.py KIT_LIB OUTPUT_LIB")
        return 1
    source, target = sys.argv[1], sys.argv[2]
    try:
        with open(source) as handle:
            text = handle.read()
        stripped, removed = strip_internal_power(text)
    except (OSError, ValueError) as error:
        print(f"FAIL macro views: {source}: {error}")
        return 1
    if removed == 0:
        print(f"FAIL macro views: {source} has no internal_power group to remove")
        return 1
    if "internal_power" in stripped:
        print(f"FAIL macro views: {source} still names internal_power after the groups were removed")
        return 1
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"macro views: {target} without its {removed} internal_power groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
