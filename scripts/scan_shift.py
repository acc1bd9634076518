import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import (CheckFailure, cell_models, environment, layout, need_file, run, run_check, simulation,
                      snapshot)


def trace(work, level, database, block_table=None):
    table = work / f"{level}_chains.txt"
    table.unlink(missing_ok=True)
    variables = {"TRACE_ODB": database, "TRACE_RESULT": table}
    if block_table:
        variables.update(TRACE_BLOCK_TABLE=block_table, TRACE_BLOCK_MASTER="mbe_slice")
    text, _, _ = layout("scripts/scan_trace.tcl", work / f"{level}_trace.log", f"the chain trace of {level}",
                        **variables)
    chains = []
    for line in need_file(table, f"chains of {level}").read_text().splitlines():
        words = line.split()
        if len(words) != 7 or words[0] != "chain" or not all(word.isdigit() for word in words[1:6]):
            raise CheckFailure(f"unparsed line in {table}: {line}")
        bit, out, length, inversions, own = map(int, words[1:6])
        chains.append({"bit": bit, "out": out, "length": length, "inversions": inversions, "own": own,
                       "route": words[6]})
    summary = re.search(r"^scan trace: .*", text, re.M)
    print(f"scan: {level}: {summary.group(0)[len('scan trace: '):] if summary else 'no summary'}")
    return table, chains


def main():
    work = Path(environment("CHECK_DIR")) / "scan"
    work.mkdir(parents=True, exist_ok=True)
    slice_db = snapshot(environment("SCAN_SLICE_ODB"), work / "slice")[0]
    top_db = snapshot(environment("SCAN_TOP_ODB"), work / "top")[0]

    netlists = []
    for level, database in (("mbe_slice", slice_db), ("lovat_mbe", top_db)):
        netlist = work / f"{level}.v"
        netlist.unlink(missing_ok=True)
        layout("scripts/write_netlist.tcl", work / f"{level}_netlist.log", f"the netlist of {level}",
               NETLIST_ODB=database, NETLIST_FILE=netlist)
        netlists.append(need_file(netlist, f"netlist of {level}"))

    slice_table, slice_chains = trace(work, "mbe_slice", slice_db)
    _, chains = trace(work, "lovat_mbe", top_db, slice_table)
    for chain in slice_chains + chains:
        if chain["out"] != chain["bit"]:
            raise CheckFailure(f"chain {chain['bit']} ends at scan_out[{chain['out']}]")
        if chain["length"] == 0:
            raise CheckFailure(f"chain {chain['bit']} holds no flop")
    width = max(chain["bit"] for chain in chains) + 1
    if sorted(chain["bit"] for chain in chains) != list(range(width)):
        raise CheckFailure("the chains of the top do not cover every scan_in bit")

    print(f"{'chain':>6}{'flops':>8}{'inversions':>12}  route")
    for chain in chains:
        print(f"{chain['bit']:>6}{chain['length']:>8}{chain['inversions']:>12}  {chain['route']}")

    package = work / "scan_chains_pkg.sv"
    lengths = [chain["length"] for chain in chains]
    package.write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int WIDTH = {width};\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int IN_BIT[CHAINS] = '{{{', '.join(str(chain['bit']) for chain in chains)}}};\n"
        f"  localparam int LENGTH[CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTS[CHAINS] = '{{{', '.join(str(chain['inversions'] % 2) for chain in chains)}}};\n"
        f"  localparam int SHORTEST = {min(lengths)};\n"
        f"  localparam int LONGEST = {max(lengths)};\n"
        "endpackage\n")

    files = (cell_models(environment("CELL_MODELS"), work / "cells")
             + [need_file(path, "model") for path in environment("SCAN_MACROS").split()]
             + netlists + [package, need_file("tests/scan_tb.sv", "bench")])
    plusargs = sys.argv[1:]
    log = work / "sim.log"
    text, seconds, status = run(simulation("scan_tb", files, plusargs, netlist=True), log, "the shift run",
                                allowed=range(256))
    verdicts = re.findall(r"^(?:PASS|FAIL) .*", text, re.M)
    for line in verdicts:
        print(line)
    print(f"scan: shift run in {seconds:.0f} s")
    if any(line.startswith("FAIL") for line in verdicts):
        sys.exit(1)
    if not verdicts or status != 0:
        raise CheckFailure(f"the shift run ended with exit {status} and no verdict (see {log})")


if __name__ == "__main__":
    run_check("scan", main)
