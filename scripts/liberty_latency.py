import re
import sys
from pathlib import Path


def main(path, latency_ps):
    text = Path(path).read_text()
    if "stream_port_latency" in text:
        sys.exit(f"{path}: already holds stream_port_latency")
    value = float(latency_ps)
    if not re.search(r'time_unit : "1ps";', text):
        sys.exit(f"{path}: the time unit is not 1 ps")

    # the attribute is declared beside the library's own definitions, and set in the one cell
    define = re.search(r"^  define \(.*\);\n", text, re.M)
    cell = re.search(r'^  cell \("?lovat_mbe"?\) \{\n', text, re.M)
    if not define or not cell:
        sys.exit(f"{path}: no define statement or no cell lovat_mbe to annotate")
    text = (text[:define.end()] + "  define (stream_port_latency, cell, float);\n" + text[define.end():cell.end()]
            + f"    stream_port_latency : {value:g};\n" + text[cell.end():])
    Path(path).write_text(text)
    print(f"{path}: stream port registers published at {value:g} ps")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_latency.py LIBERTY LATENCY_PS")
    main(*sys.argv[1:])
