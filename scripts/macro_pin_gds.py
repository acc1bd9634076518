import argparse
import sys
from pathlib import Path

import klayout.db as db

# gds layer numbers of the routing layers and cuts
LAYERS = {"M1": 19, "M2": 20, "V1": 21, "V2": 25, "Pad": 96}
LAYERS.update({f"M{n}": 10 * n for n in range(3, 10)})
LAYERS.update({f"V{n}": 10 * n + 5 for n in range(3, 10)})
DRAWN, PIN, BLOCKAGE = 0, 251, 4
DBU = 0.00025


def shift_pin(layout, cell, name, distance):
    labels = [shape for index in layout.layer_indexes() for shape in cell.shapes(index).each()
              if shape.is_text() and shape.text_string == name]
    if not labels:
        sys.exit(f"no pin {name} to move")
    moved = 0
    move = db.DTrans(distance, 0)
    for label in labels:
        position = label.dtext.trans.disp
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != layout.get_info(label.layer).layer:
                continue
            for shape in list(cell.shapes(index).each()):
                if shape.is_box() and shape.dbox.contains(db.DPoint(position.x, position.y)):
                    shape.transform(move)
                    moved += 1
        label.transform(move)
    if moved == 0:
        sys.exit(f"no pin shape under the label {name}")
    return moved


def main(technology_lef, macro_lef, output, shift=None):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [technology_lef]
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.produce_cell_outlines = False
    source = db.Layout()
    source.read(macro_lef, options)

    cells = list(source.each_cell())
    if len(cells) != 1:
        sys.exit(f"{macro_lef}: expected one macro, found {len(cells)}")
    macro = cells[0]

    layout = db.Layout()
    layout.dbu = DBU
    target = layout.create_cell(macro.name)
    counts = {"pin": 0, "label": 0, "blockage": 0}
    for index in source.layer_indexes():
        name = source.get_info(index).name
        layer, _, kind = name.partition(".")
        if layer not in LAYERS:
            sys.exit(f"{macro_lef}: no GDS layer for {name}")
        shapes = macro.shapes(index)

        # pins are metal that the top's wires land on, so they go on the drawn layer too
        if kind == "PIN":
            for datatype in (DRAWN, PIN):
                out = target.shapes(layout.layer(LAYERS[layer], datatype))
                for shape in shapes.each():
                    out.insert(shape.dbox)
            counts["pin"] += shapes.size()
        elif kind == "LABEL":
            out = target.shapes(layout.layer(LAYERS[layer], PIN))
            for shape in shapes.each():
                if shape.is_text():
                    out.insert(shape.dtext)
                    counts["label"] += 1

        # obstructions cover the supply straps, so drawn as metal they would short them
        elif kind == "OBS":
            out = target.shapes(layout.layer(LAYERS[layer], BLOCKAGE))
            for shape in shapes.each():
                out.insert(shape.dbox)
            counts["blockage"] += shapes.size()
        else:
            sys.exit(f"{macro_lef}: unexpected layer {name}")

    if counts["pin"] == 0:
        sys.exit(f"{macro_lef}: no pin shapes")
    if shift:
        moved = shift_pin(layout, target, shift[0], float(shift[1]))
        print(f"{shift[0]}: {moved} shapes moved by {shift[1]} um")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(output)
    print(f"{macro.name}: {counts['pin']} pin shapes, {counts['label']} labels, "
          f"{counts['blockage']} blockages, written to {output}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("technology_lef")
    parser.add_argument("macro_lef")
    parser.add_argument("output")
    parser.add_argument("--shift", nargs=2, metavar=("PIN", "UM"),
                        help="move one pin along x, to give the pin check a bad view")
    options = parser.parse_args()
    main(options.technology_lef, options.macro_lef, options.output, options.shift)
