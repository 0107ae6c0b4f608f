# ----------------------------------------------------------------------------
# seal_fill.py : seal ring and density fill of the chip GDS
# ----------------------------------------------------------------------------
import math
import re
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"seal_fill: ERROR: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"seal_fill: {message}", flush=True)


def um(value):
    return int(round(value * 1000))


def boxes_of(boxes):
    """A region of outlines that stay apart, so that each tile reads only its own."""
    region = pya.Region(boxes)
    region.merged_semantics = False
    return region


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
source_path = globals().get("gds_in")
target_path = globals().get("gds_out")
if not source_path or not target_path:
    fail("give -rd gds_in=FILE -rd gds_out=FILE")
top_name = globals().get("top", "beauly_chip")
lef_paths = globals().get("lef", "").split()
threads = int(globals().get("threads", "2"))

# ----------------------------------------------------------------------------
# Layers and patterns
# ----------------------------------------------------------------------------
# GDS numbers of the kit. Datatype 0 is drawing, 2 pin, 22 filler, 23 nofill
# and 24 slit.
ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK = 1, 5, 6, 14, (7, 21), 28
NWELL, NBULAY, PWELL_BLOCK, TRANS = 31, 32, (46, 21), 26
EDGESEAL, DFPAD, NO_METAL_FILL, DIE_AREA = 39, 41, 160, (189, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}

# Squares and pitches in um, and the distance kept from the layer's wires.
# Top metal squares stand 3.2 um apart, because the kit's own fill found
# exactly 3.0 um (TM1Fil.b) to give stray markers. There a smaller second
# square takes the room that the first leaves.
#              square  pitch  spacing  second  pitch
PATTERN = {
    "Metal1":    (4.0,   5.6,   0.42,    None,   None),
    "Metal2":    (4.0,   5.6,   0.42,    None,   None),
    "Metal3":    (4.0,   5.6,   0.42,    None,   None),
    "Metal4":    (4.0,   5.6,   0.42,    None,   None),
    "Metal5":    (4.0,   5.6,   0.42,    None,   None),
    "TopMetal1": (8.0,   11.2,  3.2,     5.0,    8.2),
    "TopMetal2": (8.0,   11.2,  3.2,     5.0,    8.2),
}

# Gap fill of the thin metals. The room that the squares leave, 0.42 um from
# wires and squares (MFil.c, MFil.b), is cut into cells of these pitches with
# 0.42 um between them, and every piece at least 1.0 um wide (MFil.a1) is
# kept. Pieces stay under the 5 um of MFil.a2, since a cell is 2.38 um. The
# Metal1 cells repeat at the row height, so their gaps fall on the rails and
# the room between the rails of filler cells stays whole. The rows start on
# that grid, since the die margin is a whole number of rows.
# Where two wires reach into a cell at opposite corners, the piece between
# them can keep a neck or a notch that is too narrow corner to corner. Such a
# piece fails its own width or space check and is dropped.
#              pitch x  pitch y
GAP_CELLS = {
    "Metal1":    (2.8,     3.78),
    "Metal2":    (2.8,     2.8),
    "Metal3":    (2.8,     2.8),
    "Metal4":    (2.8,     2.8),
    "Metal5":    (2.8,     2.8),
}
GAP_SPACE, GAP_WIDTH = 0.42, 1.0

# Front-end fill is a GatPoly square over an Activ square 0.2 um smaller on
# every side (GFil.j asks 0.18).
FRONT_POLY, FRONT_ACTIV, FRONT_PITCH = 5.0, 4.6, 5.8
FRONT_SPACING = [
    ((ACTIV, 0), 1.1), ((GATPOLY, 0), 1.1), ((CONT, 0), 1.1), ((PSD, 0), 1.1),
    (NSD_BLOCK, 1.1), ((SALBLOCK, 0), 1.1), ((NWELL, 0), 1.1), ((NBULAY, 0), 1.1),
    ((TRANS, 0), 1.1), (PWELL_BLOCK, 1.5), ((ACTIV, 23), 0.0), ((GATPOLY, 23), 0.0),
]
CELL_CLEARANCE = 0.5       # front-end fill never stands over a cell
PAD_ACTIV_CLEARANCE = 11.2 # Pad.d1R
SEAL_MARGIN = 5.0          # Seal.b keeps drawn Activ 4.9 um off the ring
STRAP_CLEARANCE = 5.0
TILE = 340.0

# The converter's halo is kept free of cells, but front-end fill stands in it.
# Without it the 800 um window at the converter's north-west corner stays
# under the 25% of AFil.g2 even with 25% Activ inside the converter. Its
# layout is not known here, so the fill keeps well clear of its outline,
# beyond every front-end fill spacing (1.5 um at most).
CONVERTER_CLEARANCE = 5.0

# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(source_path)
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"{source_path} has a database unit of {layout.dbu} um, 0.001 expected")
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    fail(f"{source_path} has top cells {top_cells}, only {top_name} expected")
top = layout.cell(top_name)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


die = pya.Region(top.shapes(layer(*DIE_AREA))).bbox()
if die.empty():
    fail(f"{top_name} holds no die area on layer {DIE_AREA[0]}/{DIE_AREA[1]}")
if not pya.Region(top.begin_shapes_rec(layer(EDGESEAL))).is_empty():
    fail(f"{source_path} already holds a seal ring")
note(f"read {source_path}, die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um, "
     f"at {time.time() - started:.0f} s")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's PCell library SG13_dev is not loaded (klayout -n sg13g2 with PDK and KLAYOUT_PATH)")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))

# The PCell adds edge_box on every side of the given size, so that its
# EdgeSeal boundary is the die. Its shapes are moved into the top cell.
variant = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() / 1000 - 2 * edge_box}u",
    "w": f"{die.height() / 1000 - 2 * edge_box}u",
})
seal_index = layout.convert_cell_to_static(variant)
seal = layout.cell(seal_index)
if seal.bbox().width() != die.width() or seal.bbox().height() != die.height():
    fail(f"seal ring outline {seal.dbbox()} does not match the die {die.to_dtype(0.001)}")
offset = pya.Trans(die.left - seal.bbox().left, die.bottom - seal.bbox().bottom)
top.insert(pya.CellInstArray(seal_index, offset)).flatten()
layout.delete_cell(seal_index)
layout.delete_cell(variant)

seal_inside = pya.Region(top.shapes(layer(EDGESEAL))).holes()
if seal_inside.is_empty():
    fail("the seal ring has no inner edge")
fill_area = seal_inside.sized(-um(SEAL_MARGIN))

# ----------------------------------------------------------------------------
# Keep-outs of the placed cells
# ----------------------------------------------------------------------------
# Macros of the project's own LEF have no layout here, so their outlines come
# from the LEF. They get no fill at all.
lef_sizes = {}
for path in lef_paths:
    text = open(path).read()
    pattern = r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
    for name, width, height in re.findall(pattern, text, re.M | re.S):
        lef_sizes[name] = pya.Box(0, 0, um(float(width)), um(float(height)))


def spacing_rules(metal):
    """Layers that a metal's fill keeps clear of, with their distances."""
    spacing = PATTERN[metal][2]
    number = METALS[metal]
    trans_distance = 4.9 if metal.startswith("Top") else 1.0
    return [((number, 0), spacing), ((number, 2), spacing), ((number, 23), 0.0), ((number, 24), spacing),
            ((TRANS, 0), trans_distance), ((NO_METAL_FILL, 0), 0.0)]


RULES = {"Activ": FRONT_SPACING, **{metal: spacing_rules(metal) for metal in METALS}}


def keepout_boxes(cell, rules, clearance=None):
    """Boxes around everything of a cell that a fill layer keeps clear of.

    A cell is taken as one box, because reading the shapes of every standard
    cell takes far longer than the fill gains inside the rows. On a metal
    that holds no more than two shapes in the cell, as the rails of a filler
    cell do, the shapes are taken one by one.
    """
    box, pieces = pya.Box(), []
    for (number, datatype), distance in rules:
        index = layer(number, datatype)
        shapes = []
        found = cell.begin_shapes_rec(index)
        while not found.at_end() and len(shapes) <= 2:
            shapes.append(found.shape().bbox().transformed(found.trans()))
            found.next()
        if len(shapes) > 2 or clearance is not None:
            box += cell.bbox(index).enlarged(um(distance), um(distance))
        else:
            pieces += [shape.enlarged(um(distance), um(distance)) for shape in shapes]
    if clearance is not None:
        box += cell.bbox().enlarged(um(clearance), um(clearance))
    return ([] if box.empty() else [box]) + pieces


kinds = {}
keepouts = {name: [] for name in RULES}
analog_boxes = []
cells = set()
placed = 0
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    cells.add(cell.cell_index())
    if cell.name in lef_sizes:
        analog_boxes += [lef_sizes[cell.name].transformed(trans) for trans in instance.cell_inst.each_cplx_trans()]
        continue
    if cell.bbox().empty():
        fail(f"{cell.name} has no layout and no LEF size, so fill could cover it")
    if cell.cell_index() not in kinds:
        kinds[cell.cell_index()] = {name: keepout_boxes(cell, rules, CELL_CLEARANCE if name == "Activ" else None)
                                    for name, rules in RULES.items()}
    for trans in instance.cell_inst.each_cplx_trans():
        placed += 1
        for name, boxes in kinds[cell.cell_index()].items():
            keepouts[name] += [box.transformed(trans) for box in boxes]
if lef_sizes and not analog_boxes:
    fail(f"no instance of {' '.join(lef_sizes)} in {top_name}")
note(f"{len(cells)} kinds of cell, {placed} placed, {len(analog_boxes)} converter, "
     f"at {time.time() - started:.0f} s")

# Analog straps are the TopMetal1 wires of the top cell that join a bond pad
# to the converter. Nothing is filled under or beside them.
analog = boxes_of(analog_boxes)
pads = pya.Region(top.begin_shapes_rec(layer(DFPAD))).merged()
straps = pya.Region(top.shapes(layer(METALS["TopMetal1"]))).merged().interacting(analog).interacting(pads)
note(f"{straps.count()} analog straps")
analog_keepout = straps.sized(um(STRAP_CLEARANCE)) + analog

# ----------------------------------------------------------------------------
# Tiled fill
# ----------------------------------------------------------------------------
# Candidate squares stand on a grid from the die's lower left corner, and the
# tiles are whole multiples of every pitch on the layer, so each square falls
# in exactly one tile.
grid_layout = pya.Layout()
grid_layout.dbu = layout.dbu
grid_layer = grid_layout.layer(1, 0)


def candidates(name, width, height, pitch_x, pitch_y):
    """A cell holding one box per pitch over the whole die."""
    unit = grid_layout.create_cell(f"{name}_{width}x{height}")
    border_x = um((pitch_x - width) / 2)
    border_y = um((pitch_y - height) / 2)
    unit.shapes(grid_layer).insert(pya.Box(border_x, border_y, border_x + um(width), border_y + um(height)))
    grid = grid_layout.create_cell(f"{name}_{width}x{height}_grid")
    columns = math.ceil(die.width() / um(pitch_x))
    rows = math.ceil(die.height() / um(pitch_y))
    grid.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(die.left, die.bottom),
                                  pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)), columns, rows))
    return grid.begin_shapes_rec(grid_layer)


def fill(name, squares, fixed, gap_cells=None):
    """Squares that keep clear of the wires and of the fixed keep-outs.

    squares holds (square, pitch x, pitch y), largest first. Wires are the
    shapes of the top cell and its vias, kept at the distances of RULES.
    fixed is a region that is already sized. gap_cells, a pair of pitches,
    adds the gap fill of the thin metals as the last region.
    """
    pitches_x = [um(pitch_x) for _, pitch_x, _ in squares]
    pitches_y = [um(pitch_y) for _, _, pitch_y in squares]
    if gap_cells:
        pitches_x.append(um(gap_cells[0]))
        pitches_y.append(um(gap_cells[1]))
    step_x, step_y = math.lcm(*pitches_x), math.lcm(*pitches_y)
    reach = max(distance for _, distance in RULES[name]) + 1.0
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.frame = die.to_dtype(layout.dbu)
    tiles.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    tiles.tile_size(step_x * max(1, round(um(TILE) / step_x)) * layout.dbu,
                    step_y * max(1, round(um(TILE) / step_y)) * layout.dbu)
    tiles.tile_border(reach, reach)
    tiles.input("area", fill_area)
    tiles.input("fixed", fixed)
    script = ["var room = _tile & area", "var wall = fixed"]
    for at, ((number, datatype), distance) in enumerate(RULES[name]):
        wires = top.begin_shapes_rec(layer(number, datatype))
        wires.unselect_cells(list(cells))
        tiles.input(f"s{at}", wires)
        script.append(f"wall = wall + s{at}.sized({um(distance)})" if distance > 0 else f"wall = wall + s{at}")
    script += ["var keep = wall", "var taken = room - room"]
    gap = min(um(pitch - square) for square, *pitches in squares for pitch in pitches)
    results = []
    for at, (square, pitch_x, pitch_y) in enumerate(squares):
        tiles.input(f"c{at}", candidates(name, square, square, pitch_x, pitch_y))
        script.append(f"var f{at} = c{at}.inside(room).not_interacting(keep)")
        script.append(f"keep = keep + f{at}.sized({gap})")
        script.append(f"taken = taken + f{at}")
        results.append(pya.Region())
        tiles.output(f"o{at}", results[-1])
    script += [f"_output(o{at}, f{at})" for at in range(len(squares))]
    if gap_cells:
        half = um(GAP_WIDTH / 2)
        pitch_x, pitch_y = gap_cells
        tiles.input("cells", candidates(name, pitch_x - GAP_SPACE, pitch_y - GAP_SPACE, pitch_x, pitch_y))
        script.append(f"var spare = room - wall - taken.sized({um(GAP_SPACE)})")
        script.append(f"var pieces = (spare & cells).sized(-{half}).sized({half})")
        script.append(f"var narrow = pieces.width_check({um(GAP_WIDTH)}).polygons(1)")
        script.append(f"narrow = narrow + pieces.space_check({um(GAP_SPACE)}).polygons(1)")
        script.append("_output(gaps, pieces.not_interacting(narrow))")
        results.append(pya.Region())
        tiles.output("gaps", results[-1])
    tiles.queue("; ".join(script))
    tiles.execute(f"fill {name}")
    return results


coverage = {}


def report(name, regions, shrink=0):
    count = sum(region.count() for region in regions)
    area = sum(region.sized(-shrink).area() for region in regions)
    coverage[name] = area / die.area() * 100
    if count == 0:
        fail(f"no {name} fill fits, so a keep-out is wrong")
    note(f"{name:<10} {count:>8} shapes, {coverage[name]:5.1f} % of the die, at {time.time() - started:4.0f} s")


# Activ and GatPoly
fixed = boxes_of(keepouts["Activ"]) + pads.sized(um(PAD_ACTIV_CLEARANCE))
fixed += analog.sized(um(CONVERTER_CLEARANCE)) + analog_keepout
(poly,) = fill("Activ", [(FRONT_POLY, FRONT_PITCH, FRONT_PITCH)], fixed)
top.shapes(layer(GATPOLY, 22)).insert(poly)
top.shapes(layer(ACTIV, 22)).insert(poly.sized(-um((FRONT_POLY - FRONT_ACTIV) / 2)))
report("Activ", [poly], um((FRONT_POLY - FRONT_ACTIV) / 2))
coverage["GatPoly"] = coverage["Activ"] * (FRONT_POLY / FRONT_ACTIV) ** 2

# Metals
for metal, number in METALS.items():
    square, pitch, spacing, second, second_pitch = PATTERN[metal]
    fixed = boxes_of(keepouts[metal]) + pads.sized(um(spacing))
    fixed += analog.sized(um(spacing)) + analog_keepout
    squares = [(square, pitch, pitch)] + ([(second, second_pitch, second_pitch)] if second else [])
    shapes = fill(metal, squares, fixed, GAP_CELLS.get(metal))
    for region in shapes:
        top.shapes(layer(number, 22)).insert(region)
    report(metal, shapes)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    fail(f"the result has top cells {top_cells}")
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target_path, options)
note("fill per layer, % of the die: " + ", ".join(f"{name} {value:.1f}" for name, value in coverage.items()))
note(f"wrote the result in {time.time() - started:.0f} s")
