#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("FAIL equivalence netlist: usage: equiv_netlist.py TOP NETLIST OUTPUT")
        return 1
    top, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # the scan outputs leave the port list and become wires, as they leave the reference
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"FAIL equivalence netlist: no module {top} in {source}")
        return 1
    ports = [port for port in header.group(1).split(",") if port.strip() != "scan_out"]
    if len(ports) == len(header.group(1).split(",")):
        print(f"FAIL equivalence netlist: {top} has no scan_out port")
        return 1
    text = text[:header.start(1)] + ",".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:0\]\s+scan_out;)", r"wire \1", text, count=1)
    if count != 1:
        print(f"FAIL equivalence netlist: the declaration of scan_out was not found")
        return 1

    # fill, tap and decap cells hold no logic
    text, removed = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"equivalence netlist: {target}, scan_out made internal, {removed} fill and tap cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
