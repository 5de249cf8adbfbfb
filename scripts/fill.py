# The block's fill, drawn from the routed GDS with the rules of flow/fill_rules.py.
# KLayout batch script, run by the fill stage (flow/fill.tcl):
#   klayout -b -r scripts/fill.py -rd gds=ROUTED.gds -rd context=context.txt -rd rules=flow/fill_rules.py
#     -rd metal=metal.txt -rd obstructions=obstructions.txt -rd front=front.gds -rd summary=summary.csv
# Writes the metal fill and the fill obstructions as boxes for the database (layer x0 y0 x1 y1, in the
# database's units), the Activ and GatPoly fill as a GDS of the top cell's fill shapes alone, and a
# summary of shapes and area per layer.
import sys
import pya

FILL_DATATYPE = 22
PIN_DATATYPE = 2

# Paths given with -rd
paths = {key: globals()[key] for key in ("gds", "context", "rules", "metal", "obstructions", "front", "summary")}

rules = {}
exec(open(paths["rules"]).read(), rules)

layout = pya.Layout()
layout.read(paths["gds"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# CONTEXT
context = {"clock": {}}
with open(paths["context"]) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "dbu":
            db_per_um = int(words[1])
        elif key in ("die", "keepout"):
            context[key] = [int(v) for v in words[1:5]]
        elif key == "rows":
            context["rows"] = (int(words[1]), int(words[2]), int(words[3]))
        elif key == "clock":
            context["clock"].setdefault(words[1], []).append([int(v) for v in words[2:6]])
        else:
            sys.exit("fill: unread context line: %s" % line.strip())
for key in ("die", "keepout", "rows"):
    if key not in context:
        sys.exit("fill: the context has no %s" % key)
if abs(db_per_um * dbu - 1.0) > 1e-9:
    sys.exit("fill: the database has %d units per um and the GDS %g um per unit" % (db_per_um, dbu))


def box(values):
    return pya.Box(values[0], values[1], values[2], values[3])


die = box(context["die"])
keepout = box(context["keepout"])
row_y0, row_pitch, row_count = context["rows"]


# The SRAMs' own shapes are left out: no fill lies over an SRAM on Metal1 to Metal4 or on Activ and
# GatPoly, and there its outline, kept away by each layer's space, stands in for its shapes.
def shapes_of(index, near=None):
    iterator = (pya.RecursiveShapeIterator(layout, top, index, near, False) if near is not None
                else pya.RecursiveShapeIterator(layout, top, index))
    iterator.unselect_cells("RM_IHPSG13_*")
    return pya.Region(iterator)


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = shapes_of(index)
    region.merge()
    return region


def flat_near(layer, datatype, near):
    """The layer's shapes that touch the region near, flattened and merged."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = shapes_of(index, near)
    region.merge()
    return region


def own(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index))


def tiles(area, size, pitch, origin):
    """Boxes of the given size on a grid of the given pitch from origin, over area's bounding box."""
    result = pya.Region()
    bounds = area.bbox()
    if bounds.empty():
        return result
    w, h = um(size[0]), um(size[1])
    px, py = um(pitch[0]), um(pitch[1])
    ox, oy = origin
    x_first = ox + ((bounds.left - ox) // px) * px
    y_first = oy + ((bounds.bottom - oy) // py) * py
    boxes = []
    y = y_first
    while y < bounds.top:
        x = x_first
        while x < bounds.right:
            boxes.append(pya.Box(x, y, x + w, y + h))
            x += px
        y += py
    result.insert(boxes)
    return result


def rectangles(region, min_width, gap):
    """Fill boxes from the region's pieces. The region is opened by min_width, and a piece that is not a box
    is cut into boxes. Of all boxes at least min_width wide, the largest are kept first, each at least gap
    from every box kept before it: opening can split a piece at a neck into parts closer than gap."""
    half = um(min_width / 2.0) - 1
    opened = region.sized(-half).sized(half)
    opened.merge()
    candidates = []
    for polygon in opened.each():
        parts = [polygon.bbox()] if polygon.is_box() else \
            [p.bbox() for p in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids) if p.is_box()]
        candidates.extend(b for b in parts if min(b.width(), b.height()) >= um(min_width))
    candidates.sort(key=lambda b: (-b.area(), b.left, b.bottom))
    cell = um(10.0)
    grid = {}
    kept = []
    space = um(gap)
    for b in candidates:
        grown = b.enlarged(space - 1, space - 1)
        keys = [(i, j) for i in range(grown.left // cell, grown.right // cell + 1)
                for j in range(grown.bottom // cell, grown.top // cell + 1)]
        if any(grown.touches(other) for key in keys for other in grid.get(key, ())):
            continue
        kept.append(b)
        for i in range(b.left // cell, b.right // cell + 1):
            for j in range(b.bottom // cell, b.top // cell + 1):
                grid.setdefault((i, j), []).append(b)
    return kept


# CELLS
# Filler cells by their boundary (layer 189/4 of each cell), every instance by its bounding box.
boundary_index = layout.find_layer(189, 4)
fillers = pya.Region()
cells = pya.Region()
srams = pya.Region()
kit_cells = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sg13g2_") or instance.cell.name.startswith("RM_IHPSG13_")]
for instance in kit_cells:
    cell = instance.cell
    name = cell.name
    if name.startswith("sg13g2_fill_"):
        if boundary_index is None:
            sys.exit("fill: the filler cells have no boundary layer")
        for shape in cell.shapes(boundary_index).each():
            fillers.insert(shape.polygon.transformed(instance.trans))
    else:
        cells.insert(instance.bbox())
        if name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox())
fillers.merge()
cells.merge()
srams.merge()
if fillers.is_empty():
    sys.exit("fill: no filler cell in the GDS")
if srams.is_empty():
    sys.exit("fill: no SRAM in the GDS")
# Every instance, filler cells too, by its bounding box: no device layer over a cell
all_cells = cells + pya.Region([instance.bbox() for instance in kit_cells
                                if instance.cell.name.startswith("sg13g2_fill_")])
all_cells.merge()
no_cell = pya.Region(die) - all_cells

summary = []
metal_lines = []
obstruction_lines = []

# FILL OBSTRUCTIONS
# The keep-out on every filled layer, and the clock keep-away on every layer: around the layer's own clock
# wires, and over or under the clock wires of the layers that the rule's "across" names. The router's
# checker reads a fill obstruction as a routing obstruction, so the keep-away's obstructions leave out the
# layer's drawn shapes, kept the layer's fill space away; they cover only room where fill could lie.
for name in rules["METAL"]:
    obstruction_lines.append("%s %d %d %d %d" % (name, keepout.left, keepout.bottom, keepout.right, keepout.top))


def clock_shapes(name):
    shapes = pya.Region([box(v) for v in context["clock"].get(name, [])])
    shapes.merge()
    return shapes


clock_away = {}
for name, rule in rules["METAL"].items():
    away = clock_shapes(name).sized(um(rule["clock"]))
    for other, distance in rule.get("across", {}).items():
        away += clock_shapes(other).sized(um(distance))
    away.merge()
    away &= pya.Region(die)
    clock_away[name] = away

# METAL FILL
for name, rule in rules["METAL"].items():
    layer = rule["gds"]
    drawn = flat(layer, 0) + flat(layer, PIN_DATATYPE)
    drawn.merge()
    pins = own(layer, PIN_DATATYPE)
    inside = pya.Region(die.enlarged(-um(rule["edge"]), -um(rule["edge"])))
    if rule["rows"]:
        allowed = (fillers + no_cell) & inside
    else:
        allowed = inside
    allowed.merge()
    obstruction = clock_away[name] - drawn.sized(um(rule["space"]))
    obstruction.merge()
    for polygon in obstruction.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            sys.exit("fill: a clock keep-away piece on %s is not a box" % name)
        b = polygon.bbox()
        obstruction_lines.append("%s %d %d %d %d" % (name, b.left, b.bottom, b.right, b.top))
    blocked = drawn.sized(um(rule["space"])) + clock_away[name] + pins.sized(um(rule["pin"]))
    blocked += pya.Region(keepout.enlarged(um(rule["edge"]), um(rule["edge"])))
    if rule["sram"]:
        blocked += srams.sized(um(rule["space"]))
    blocked.merge()
    free = allowed - blocked
    gap_x, gap_y = rule["gap"] if isinstance(rule["gap"], tuple) else (rule["gap"], rule["gap"])
    if rule["rows"]:
        # One tile row a cell row, centred between the rails
        height = row_pitch * dbu - gap_y
        grid = tiles(free, (rule["tile"][0], height), (rule["tile"][0] + gap_x, row_pitch * dbu),
                     (die.left, row_y0 + um(gap_y / 2.0)))
    else:
        grid = tiles(free, rule["tile"], (rule["tile"][0] + gap_x, rule["tile"][1] + gap_y), (die.left, die.bottom))
    pieces = rectangles(free & grid, rule["min_width"], min(gap_x, gap_y))
    area = 0
    for b in pieces:
        metal_lines.append("%s %d %d %d %d" % (name, b.left, b.bottom, b.right, b.top))
        area += b.area()
    drawn_area = (drawn & pya.Region(die)).area() * dbu * dbu
    summary.append((name, len(pieces), area * dbu * dbu, drawn_area))
    print("fill: %-9s %7d shapes %10.0f um2 of fill, %10.0f um2 drawn outside the SRAMs" % (
        name, len(pieces), area * dbu * dbu, drawn_area))
    sys.stdout.flush()

# ACTIV AND GATPOLY FILL (GDS alone)
# Only shapes within reach of the cell-free area matter.
inside = pya.Region(die.enlarged(-um(rules["FRONT_EDGE"]), -um(rules["FRONT_EDGE"])))
front_area = (no_cell & inside) - pya.Region(keepout.enlarged(um(rules["FRONT_EDGE"]), um(rules["FRONT_EDGE"])))
near = front_area.sized(um(2.0))
exclusion = pya.Region()
for name, (spec, activ_space, poly_space) in rules["FRONT_AWAY"].items():
    space = max(s for s in (activ_space, poly_space) if s is not None)
    exclusion += flat_near(*spec, near).sized(um(space))
for name, (spec, activ_space, poly_space) in rules["FRONT_EDGE_OF"].items():
    space = max(s for s in (activ_space, poly_space) if s is not None)
    shapes = flat_near(*spec, near)
    exclusion += shapes.sized(um(space)) - shapes.sized(-um(space))
exclusion += srams.sized(um(1.5))
exclusion.merge()
front_free = front_area - exclusion

front = pya.Layout()
front.dbu = dbu
front_top = front.create_cell(top.name)
activ = rules["FRONT"]["Activ"]
activ_grid = tiles(front_free, activ["tile"], activ["pitch"],
                   (die.left + um(activ["offset"][0]), die.bottom + um(activ["offset"][1])))
activ_fill = activ_grid.dup().select_inside(front_free)
poly = rules["FRONT"]["GatPoly"]
poly_free = front_free - activ_fill.sized(um(1.1))
poly_grid = tiles(poly_free, poly["tile"], poly["pitch"],
                  (die.left + um(poly["offset"][0]), die.bottom + um(poly["offset"][1])))
poly_fill = poly_grid.dup().select_inside(poly_free)
for name, fill in (("Activ", activ_fill), ("GatPoly", poly_fill)):
    index = front.layer(rules["FRONT"][name]["gds"], FILL_DATATYPE)
    front_top.shapes(index).insert(fill)
    summary.append((name, fill.count(), fill.area() * dbu * dbu, 0.0))
    print("fill: %-9s %7d shapes %10.0f um2 of fill (GDS only)" % (name, fill.count(), fill.area() * dbu * dbu))
front.write(paths["front"])

with open(paths["metal"], "w") as handle:
    handle.write("# Metal fill of the block, written by scripts/fill.py: layer x0 y0 x1 y1 in database units\n")
    handle.write("\n".join(metal_lines) + "\n")
with open(paths["obstructions"], "w") as handle:
    handle.write("# Fill obstructions, written by scripts/fill.py: layer x0 y0 x1 y1 in database units\n")
    handle.write("\n".join(obstruction_lines) + "\n")
with open(paths["summary"], "w") as handle:
    handle.write("layer,shapes,fill_um2,drawn_outside_srams_um2\n")
    for name, count, area, drawn_area in summary:
        handle.write("%s,%d,%.0f,%.0f\n" % (name, count, area, drawn_area))
print("fill: %d metal fill shapes, %d fill obstructions" % (len(metal_lines), len(obstruction_lines)))
