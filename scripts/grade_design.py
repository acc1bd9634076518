#!/usr/bin/env python3
import json
import sys
from pathlib import Path

source_dir, description, out_path = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
design = json.loads((source_dir / description).read_text())


# the copy's files for everything that the build reads, the documents as they are
def moved(path):
    copy = source_dir / path
    if path.startswith("doc/"):
        return path
    if not copy.exists():
        sys.exit(f"grade design: {path} is missing from {source_dir}")
    return str(copy)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
out_path.parent.mkdir(parents=True, exist_ok=True)
out_path.write_text(json.dumps(design, indent=2) + "\n")
