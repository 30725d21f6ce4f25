import pya

# Activ and GatPoly fill is drawn by the kit's own rules on a light copy of the chip: its seal ring and a
# keep-out over every placed cell, widened past the largest of the fill rules' distances. On the full
# layout the kit's step takes hours, and the cells leave nothing to fill inside their outlines anyway.
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL = (39, 0)
FILL_LAYERS = ((1, 22), (5, 22))
MARGIN_UM = 2.0
# The kit's metal fill steps its 1 um squares 1.5 to 2 um apart, and between the router's wires it found
# little room: 34 windows of 800 um stayed under the 25% coverage of Metal2 to Metal5 (run 16). The own
# step keeps the rules' least space of 0.42 um, to the wires and between squares. Metal2, the lowest
# routing layer, gets 4 um strips along its wires first, since the room between them runs that way. Strips
# on every layer took Metal5 to 60.7% of the chip against the global limit of 60%.
METALS = ((8, None), (10, "vertical"), (30, None), (50, None), (67, None))
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METAL_FILL_UM = 1.0
METAL_STRIP_UM = 4.0
METAL_SPACE_UM = 0.42
TRANS_SPACE_UM = 1.0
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

elif step == "metal":
    chip = pya.Layout()
    chip.read(input)
    top = chip.top_cell()

    def shapes(layer, datatype):
        index = chip.find_layer(layer, datatype)
        return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))

    inside = shapes(*EDGE_SEAL).holes()
    space = int(round(METAL_SPACE_UM / chip.dbu))
    square = int(round(METAL_FILL_UM / chip.dbu))
    blocked = shapes(*TRANS).sized(int(round(TRANS_SPACE_UM / chip.dbu))) + shapes(*NO_METAL_FILL)
    strip = int(round(METAL_STRIP_UM / chip.dbu))
    for metal, direction in METALS:
        free = inside - (shapes(metal, 0).sized(space) + shapes(metal, 22).sized(space) + shapes(metal, 23)
                         + shapes(metal, 24) + blocked)
        pieces = [(square, square)]
        if direction == "vertical":
            pieces.insert(0, (square, strip))
        elif direction == "horizontal":
            pieces.insert(0, (strip, square))
        for width, height in pieces:
            cell = chip.create_cell(f"metal_fill_{metal}_{width}x{height}")
            cell.shapes(chip.layer(metal, 22)).insert(pya.Box(0, 0, width, height))
            left = pya.Region()
            top.fill_region(free, cell.cell_index(), pya.Box(0, 0, width, height), pya.Vector(width + space, 0),
                            pya.Vector(0, height + space), None, left, pya.Vector(space, space), None)
            free = left
        filled = pya.Region(top.begin_shapes_rec(chip.layer(metal, 22)))
        print(f"fill {metal}/22: {filled.area() * chip.dbu ** 2 / 1e6:.3f} mm2")
    chip.write(output)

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
