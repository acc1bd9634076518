import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailure, census, environment, run_check


def main():
    work = Path(environment("CHECK_DIR")) / "gating"
    work.mkdir(parents=True, exist_ok=True)
    sync = os.environ.get("GATING_SYNC", "*_sync.*")
    try:
        bound = float(os.environ.get("GATING_LIMIT", "90"))
    except ValueError:
        raise CheckFailure(f"GATING_LIMIT is '{os.environ['GATING_LIMIT']}', not a number")

    top = census("lovat_mbe", environment("GATING_TOP_DB"), work, sync=sync)
    block = census("mbe_slice", environment("GATING_SLICE_DB"), work, sync=sync)
    copies = [entry for entry in top["blocks"] if entry["master"] == "mbe_slice"]
    if not copies:
        raise CheckFailure("the top holds no mbe_slice")
    for level, counts in (("lovat_mbe", top), ("mbe_slice", block)):
        if counts["flops"] == 0:
            raise CheckFailure(f"no flop in {counts['database']}")
        if counts["undriven"]:
            raise CheckFailure(f"{counts['undriven']} flops of {level} have no clock: " + "; ".join(counts["notes"][:5]))
    for entry in copies:
        if entry["clock"] == "undriven":
            raise CheckFailure(f"the clock pin of {entry['name']} is not driven")
    if top["sync"] == 0:
        raise CheckFailure(f"no reset synchronizer flop matches {sync}")

    # a slice flop is gated inside the slice, or by a gate of the top ahead of its clock pin
    print(f"gating: {top['database']}")
    print(f"gating: {block['database']}")
    print(f"{'level':<22}{'flops':>8}{'gated':>8}{'ungated':>9}{'through logic':>15}{'synchronizer':>14}{'share %':>9}")
    rows = [("lovat_mbe", top, top["gated"])]
    for entry in copies:
        gated = block["flops"] - block["sync"] if entry["clock"] == "gate" else block["gated"]
        rows.append((f"mbe_slice {entry['name']}", block, gated))
    flops = gated_total = 0
    for label, counts, gated in rows:
        flops += counts["flops"]
        gated_total += gated
        ungated = counts["flops"] - gated - counts["sync"]
        print(f"{label:<22}{counts['flops']:>8}{gated:>8}{ungated:>9}{counts['logic']:>15}{counts['sync']:>14}"
              f"{100 * gated / counts['flops']:>9.2f}")
    print(f"{'mbe_slice alone':<22}{block['flops']:>8}{block['gated']:>8}{block['port'] + block['logic']:>9}"
          f"{block['logic']:>15}{block['sync']:>14}{100 * block['gated'] / block['flops']:>9.2f}")
    share = 100 * gated_total / flops
    print(f"{'engine':<22}{flops:>8}{gated_total:>8}{'':>9}{'':>15}{'':>14}{share:>9.2f}")
    if share < bound:
        print(f"FAIL gating: {share:.2f}% of the engine's flops are behind a clock gate, limit {bound:g}%")
        sys.exit(1)
    print(f"pass gating: {share:.2f}% of the engine's flops are behind a clock gate, limit {bound:g}%")


if __name__ == "__main__":
    run_check("gating", main)
