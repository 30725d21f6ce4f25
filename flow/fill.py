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
# step keeps the rules' least space of 0.42 um, to the wires and between fill shapes. Squares on a grid
# find little of the narrow room between Metal2 wires: on run 16's GDS three Metal2 windows in the dense
# north-west logic stayed at 23.8 to 24.0%. On Metal2 to Metal4 that room is filled by itself, every part of
# it at least 1 um wide, cut into pieces of at most 5 um (the rules' widest fill) with the least space between
# them; in a trial on one of those windows, 29.1% against 24.8%. Room that takes a 4 um square keeps
# squares and strips, whose coverage stays within the 75% that a window may have. Metal2, the lowest
# routing layer, gets 4 um strips along its wires before the squares, since the room between them runs
# that way. Strips on every layer took Metal5 to 60.7% of the chip against the global limit of 60%, so
# the other layers get squares alone. With squares alone on one grid, a Metal4 window of run 16's GDS
# stood at 24.9%, so Metal3 and Metal4 get the narrow room too. Each entry: layer, strip direction,
# narrow room filled.
METALS = ((8, None, False), (10, "vertical", True), (30, None, True), (50, None, True), (67, None, False))
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METAL_FILL_UM = 1.0
METAL_STRIP_UM = 4.0
METAL_SPACE_UM = 0.42
METAL_PIECE_UM = 5.0
# room that takes a 4 um square counts as open
METAL_OPEN_UM = 4.0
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

    def um(value):
        return int(round(value / chip.dbu))

    inside = shapes(*EDGE_SEAL).holes()
    space = um(METAL_SPACE_UM)
    square = um(METAL_FILL_UM)
    strip = um(METAL_STRIP_UM)
    half = square // 2
    blocked = shapes(*TRANS).sized(um(TRANS_SPACE_UM)) + shapes(*NO_METAL_FILL)
    die = top.bbox()
    cuts = pya.Region()
    for x in range(die.left, die.right, um(METAL_PIECE_UM)):
        cuts.insert(pya.Box(x, die.bottom, x + space, die.top))
    for y in range(die.bottom, die.top, um(METAL_PIECE_UM)):
        cuts.insert(pya.Box(die.left, y, die.right, y + space))
    for metal, direction, narrow in METALS:
        wires = shapes(metal, 0)
        free = inside - (wires.sized(space) + shapes(metal, 22).sized(space) + shapes(metal, 23).sized(space)
                         + shapes(metal, 24).sized(space) + blocked)
        pieces = pya.Region()
        if narrow:
            # narrow room: parts at least 1 um wide that take no 4 um square, cut into pieces
            room = free.sized(-half).sized(half)
            open_room = room.sized(-um(METAL_OPEN_UM) // 2).sized(um(METAL_OPEN_UM) // 2)
            pieces = ((room - open_room) - cuts).sized(-half).sized(half)
            pieces -= pieces.interacting(pieces.space_check(space).polygons(1)
                                         + pieces.width_check(square).polygons(1))
            left_over = (pieces.space_check(space).count(), pieces.width_check(square).count(),
                         wires.separation_check(pieces, space).count())
            if any(left_over):
                raise RuntimeError(f"fill {metal}/22 pieces break the rules: space, width, to metal {left_over}")
            top.shapes(chip.layer(metal, 22)).insert(pieces)
        # open room: strips and squares, each on one grid from the die's corner, so that no two of a
        # kind stand closer than the least space (with an origin chosen for each part of the room, six
        # pairs did in one window of run 16's GDS)
        rest = free - pieces.sized(space)
        tiles = [(square, square)]
        if direction == "vertical":
            tiles.insert(0, (square, strip))
        elif direction == "horizontal":
            tiles.insert(0, (strip, square))
        for width, height in tiles:
            cell = chip.create_cell(f"metal_fill_{metal}_{width}x{height}")
            cell.shapes(chip.layer(metal, 22)).insert(pya.Box(0, 0, width, height))
            left = pya.Region()
            unfilled = pya.Region()
            top.fill_region(rest, cell.cell_index(), pya.Box(0, 0, width, height), pya.Vector(width + space, 0),
                            pya.Vector(0, height + space), die.p1, left, pya.Vector(space, space), unfilled)
            # polygons that took no tile at all come back apart from the remains of the others
            rest = left + unfilled
        filled = pya.Region(top.begin_shapes_rec(chip.layer(metal, 22)))
        print(f"fill {metal}/22: {filled.area() * chip.dbu ** 2 / 1e6:.3f} mm2, "
              f"{pieces.area() * chip.dbu ** 2 / 1e6:.3f} mm2 of it in narrow room")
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
