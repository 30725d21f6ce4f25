import os
import sys

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SEARCH = 20.0


def verdict(ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  topmetal2: {detail}")
    return 0 if ok else 1


def main():
    if not os.path.isfile(os.environ["GDS"]):
        return verdict(False, f"{os.environ['GDS']} does not exist")
    layout = db.Layout()
    layout.read(os.environ["GDS"])
    top = layout.top_cell()
    layer = layout.find_layer(134, 0)
    if layer is None:
        return verdict(False, f"no TopMetal2 (134/0) in {os.environ['GDS']}")

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        return verdict(False, "TopMetal2 (134/0) holds no shape")

    # lines wider than 5 um are what survives shrinking by half of that and growing back
    half = int(round(WIDE / 2.0 / layout.dbu))
    wide = metal.sized(-half).sized(half)

    # every run of over 50 um beside a wide line, out to 20 um, so that the nearest shows as the figure.
    # Shielding is off because the wide line's own copy in the first layer shields it, and two rings 5 um
    # apart then show no pair at all.
    pairs = metal.separation_check(
        wide, int(round(SEARCH / layout.dbu)), False, db.Metrics.Projection, None,
        int(round(RUN / layout.dbu)) + 1, None, False)
    # a pair of wide lines shows once from each side
    runs = {}
    for pair in pairs.each():
        runs[pair.bbox().to_s()] = pair
    distances = sorted(pair.distance() * layout.dbu for pair in runs.values())
    close = [distance for distance in distances if distance < SPACE]

    if not distances:
        return verdict(True, f"no run of over {RUN:g} um within {SEARCH:g} um of a wide line, over "
            f"{metal.count()} shapes, {wide.count()} wide")
    worst = min(runs.values(), key=lambda pair: pair.distance())
    box = worst.bbox()
    return verdict(not close,
        f"runs of over {RUN:g} um closer than {SPACE:g} um to a wide line: {len(close)}. The nearest is "
        f"{distances[0]:.2f} um at ({box.left * layout.dbu:.1f}, {box.bottom * layout.dbu:.1f}) um, "
        f"over {metal.count()} shapes, {wide.count()} wide")


if __name__ == "__main__":
    sys.exit(main())
