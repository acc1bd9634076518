#!/usr/bin/env python3
import json
import sys
from pathlib import Path

source_dir, out_path = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((source_dir / "design.json").read_text())


# the copy's own files where the patches changed the sources, the documents as they are
def moved(path):
    copy = source_dir / path
    return str(copy) if copy.exists() and not path.startswith("doc/") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
out_path.write_text(json.dumps(design, indent=2) + "\n")
