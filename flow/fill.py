import pya

# Activ and GatPoly fill is drawn by the kit's own rules on a light copy of the chip: its seal ring and a
# keep-out over every placed cell, widened past the largest of the fill rules' distances. On the full
# layout the kit's step takes hours, and the cells leave nothing to fill inside their outlines anyway.
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL = (39, 0)
FILL_LAYERS = ((1, 22), (5, 22))
MARGIN_UM = 2.0
# The seal ring is chamfered at the die corners, and the kit's step filled the corner inside it too close
# to the ring (AFil.c1 and GFil.d, run 16), so the corners stay free.
CORNER_UM = 120.0

if step == "light":
    chip = pya.Layout()
    chip.read(input)
    top = chip.top_cell()
    light = pya.Layout()
    light.dbu = chip.dbu
    light_top = light.create_cell(top.name)

    seal = pya.Region(top.begin_shapes_rec(chip.layer(*EDGE_SEAL)))
    light_top.shapes(light.layer(*EDGE_SEAL)).insert(seal)

    margin = int(round(MARGIN_UM / chip.dbu))
    keepout = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or "sealring" in name:
            continue
        keepout.insert(instance.bbox().enlarged(margin, margin))
    die = top.bbox()
    corner = int(round(CORNER_UM / chip.dbu))
    for x, y in ((die.left, die.bottom), (die.right - corner, die.bottom), (die.left, die.top - corner),
                 (die.right - corner, die.top - corner)):
        keepout.insert(pya.Box(x, y, x + corner, y + corner))
    for layer in (ACTIV_NOFILL, GATPOLY_NOFILL):
        light_top.shapes(light.layer(*layer)).insert(keepout)
    light.write(output)
    print(f"keep-out of {keepout.count()} boxes, seal ring of {seal.count()} shapes")

elif step == "merge":
    chip = pya.Layout()
    chip.read(input)
    top = chip.top_cell()
    filled = pya.Layout()
    filled.read(fill)
    for layer in FILL_LAYERS:
        shapes = pya.Region(filled.top_cell().begin_shapes_rec(filled.layer(*layer)))
        top.shapes(chip.layer(*layer)).insert(shapes)
        print(f"fill {layer[0]}/{layer[1]}: {shapes.count()} shapes, {shapes.area() * chip.dbu ** 2 / 1e6:.3f} mm2")
    chip.write(output)
