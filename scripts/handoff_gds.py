import filecmp
import os
import re
import sys

import klayout.db as db

SEAL_RING = (39, 0)
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22


def verdict(ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  gds: {detail}")
    return 0 if ok else 1


def holds_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not top.begin_shapes_rec(index).at_end()


def main():
    gds = os.path.join(os.environ["HANDOFF_DIR"], "natore_chip.gds")
    lef = os.path.join(os.environ["HANDOFF_DIR"], "natore_chip.lef")
    for path in (gds, lef, os.environ["FINAL_GDS"]):
        if not os.path.isfile(path):
            return verdict(False, f"{path} does not exist")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(lef).read(), re.M)
    if not size:
        return verdict(False, f"{lef} gives no SIZE")

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["natore_chip"]:
        return verdict(False, f"top cells {tops}, not natore_chip alone")
    top = layout.top_cell()
    box = top.bbox()
    width, height = box.width() * layout.dbu, box.height() * layout.dbu
    errors = []
    if (round(width, 3), round(height, 3)) != (float(size.group(1)), float(size.group(2))):
        errors.append(f"outline {width:g} x {height:g} um against the abstract's {size.group(1)} x {size.group(2)} um")
    if not holds_shapes(layout, top, *SEAL_RING):
        errors.append("no seal ring (EdgeSeal 39/0)")
    unfilled = [name for name, layer in FILL_LAYERS.items() if not holds_shapes(layout, top, layer, FILL_DATATYPE)]
    if unfilled:
        errors.append(f"no fill on {', '.join(unfilled)}")
    if not filecmp.cmp(gds, os.environ["FINAL_GDS"], shallow=False):
        errors.append(f"differs from {os.environ['FINAL_GDS']}, which sign-off reads")
    facts = f"top cell natore_chip, {layout.cells()} cells, {width:g} x {height:g} um"
    if errors:
        return verdict(False, f"{facts}; {'; '.join(errors)}")
    return verdict(True, f"{facts}, seal ring, fill on {len(FILL_LAYERS)} layers, the same bytes as "
        f"{os.environ['FINAL_GDS']}")


if __name__ == "__main__":
    sys.exit(main())
