import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailure, census, environment, run_check


def main():
    work = Path(environment("CHECK_DIR")) / "slvt"
    work.mkdir(parents=True, exist_ok=True)
    lefs = os.environ.get("SLVT_LEFS", "").split()
    try:
        bound = float(os.environ.get("SLVT_LIMIT", "32"))
    except ValueError:
        raise CheckFailure(f"SLVT_LIMIT is '{os.environ['SLVT_LIMIT']}', not a number")

    top = census("lovat_mbe", environment("SLVT_TOP_DB"), work, lefs)
    block = census("mbe_slice", environment("SLVT_SLICE_DB"), work, lefs)
    copies = [entry for entry in top["blocks"] if entry["master"] == "mbe_slice"]
    if not copies:
        raise CheckFailure("the top holds no mbe_slice")
    for level, counts in (("lovat_mbe", top), ("mbe_slice", block)):
        if counts["cells"] == 0:
            raise CheckFailure(f"no placed standard cell in {counts['database']}")
        if counts["unplaced"]:
            raise CheckFailure(f"{counts['unplaced']} standard cells of {level} are not placed")
        if counts["vt_other"]:
            raise CheckFailure(f"{counts['vt_other']} standard cells of {level} have no threshold voltage in their name")

    print(f"slvt: {top['database']}")
    print(f"slvt: {block['database']}")
    print(f"{'level':<12}{'copies':>7}{'cells':>9}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'SLVT %':>9}")
    for level, counts, count in (("lovat_mbe", top, 1), ("mbe_slice", block, len(copies))):
        print(f"{level:<12}{count:>7}{counts['cells']:>9}{counts['vt_R']:>9}{counts['vt_L']:>9}{counts['vt_SL']:>9}"
              f"{100 * counts['vt_SL'] / counts['cells']:>9.2f}")
    cells = top["cells"] + len(copies) * block["cells"]
    slvt = top["vt_SL"] + len(copies) * block["vt_SL"]
    share = 100 * slvt / cells
    print(f"{'engine':<12}{'':>7}{cells:>9}{'':>9}{'':>9}{slvt:>9}{share:>9.2f}")
    if share > bound:
        print(f"FAIL slvt: {share:.2f}% of the engine's placed standard cells are SLVT, limit {bound:g}%")
        sys.exit(1)
    print(f"pass slvt: {share:.2f}% of the engine's placed standard cells are SLVT, limit {bound:g}%")


if __name__ == "__main__":
    run_check("slvt", main)
