import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailure, cell_models, environment, need_file, run, run_check, simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("top")
    parser.add_argument("--netlist", action="store_true", help="gate-level run with the kit's cell models")
    parser.add_argument("items", nargs="+", help="source files, then plusargs")
    arguments = parser.parse_args()

    work = Path(environment("CHECK_DIR")) / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    files = [need_file(item, "source") for item in arguments.items if not item.startswith("+")]
    plusargs = [item for item in arguments.items if item.startswith("+")]
    if arguments.netlist:
        files = cell_models(environment("CELL_MODELS"), work / "cells") + files

    log = work / "sim.log"
    text, seconds, status = run(simulation(arguments.top, files, plusargs, netlist=arguments.netlist),
                                log, f"the {arguments.name} run", allowed=range(256))
    verdicts = re.findall(r"^(?:PASS|FAIL) .*", text, re.M)
    for line in verdicts:
        print(line)
    if any(line.startswith("FAIL") for line in verdicts):
        sys.exit(1)
    if not verdicts:
        raise CheckFailure(f"the run ended without a verdict (see {log})")
    if status != 0:
        raise CheckFailure(f"the simulator exited with {status} after its verdict (see {log})")
    print(f"{arguments.name}: run in {seconds:.0f} s")


if __name__ == "__main__":
    run_check(os.environ.get("CHECK_NAME", "simulation"), main)
