import os
import subprocess
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as lay
from openroad import Design, Tech

# UNITS
UNITS = [
    ("u_tf", 0x1f5fbf, "transform engine"),
    ("u_bin", 0xf08c1e, "bin processor"),
    ("u_dec", 0x2ca02c, "decimator"),
    ("u_ups", 0xd62728, "upstream path, sym_clk"),
    ("u_ups_rx", 0x9c5fd0, "upstream path, rx_clk"),
    ("u_seq", 0x8c564b, "block sequencer"),
    ("u_apb", 0xe060c0, "APB registers"),
]
CONTROLLERS = [
    ("u_occ_sym", 0x00a0b0, "sym_clk controller"),
    ("u_occ_rx", 0x7a7a00, "rx_clk controller"),
    ("u_pclk_tm", 0x202020, "pclk test switch"),
]
WRAPPER_COLOUR = 0x6a8a9a
SPARE_COLOUR = 0x000000
OTHER_COLOUR = 0xb4b4b4
MACRO_FILL = 0xf2ecd8
PIN_COLOUR = 0xb00000

# READ THE LAYOUT
tech = Tech()
for lef in os.environ["KIT_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["PICTURE_DEF"])
block = design.getBlock()
die = block.getDieArea()

macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
if not macros:
    raise SystemExit("picture: no RM_IHPSG13 macro in the layout")
wrappers = {inst.getName().split(".")[0] for inst in macros}

physical_types = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in physical_types]

# SEED CELLS BY NAME
# Registers keep their hierarchical name in the flat netlist, but synthesis names the combinational
# cells by number. Those take the group of the nearest named cells through the netlist, and where
# groups are equally near, the group joined to them by the most and smallest nets.
group_names = [name for name, _, _ in UNITS + CONTROLLERS]
label = {}
numbered = set()
for inst in cells:
    name = inst.getName()
    prefix = name.split(".")[0] if "." in name else None
    if prefix in group_names:
        label[inst.getId()] = prefix
    elif prefix in wrappers:
        label[inst.getId()] = "wrapper"
    elif prefix is not None and prefix.startswith("u_spare_"):
        label[inst.getId()] = "spare"
    elif prefix is not None:
        label[inst.getId()] = "other"
    elif name.startswith("_"):
        numbered.add(inst.getId())

missing = [name for name in group_names if name not in label.values()]
if missing:
    raise SystemExit(f"picture: no cell named under {' '.join(missing)}")

# SPREAD THROUGH THE NETLIST
# Clock, supply and high-fanout nets (resets, scan enable, select lines) are left out, because they
# would carry one unit's label across the block.
cell_ids = {inst.getId() for inst in cells}
members = defaultdict(list)
for net in block.getNets():
    terms = net.getITerms()
    if net.getSigType() != "SIGNAL" or len(terms) > 24:
        continue
    ids = [term.getInst().getId() for term in terms if term.getInst().getId() in cell_ids]
    for inst_id in ids:
        members[inst_id].append(ids)

frontier = {inst_id for inst_id, name in label.items() if name != "spare"}
while frontier:
    votes = defaultdict(Counter)
    for inst_id in frontier:
        for ids in members[inst_id]:
            for other in ids:
                if other not in label:
                    votes[other][label[inst_id]] += 1.0 / len(ids)
    for other, count in votes.items():
        label[other] = count.most_common(1)[0][0]
    frontier = set(votes)

# Repair and clock buffers carry labels through the spread but are drawn as cells of no unit.
group_of = {}
for inst in cells:
    inst_id = inst.getId()
    named = inst_id in numbered or "." in inst.getName()
    group_of[inst_id] = label.get(inst_id, "other") if named else "other"

counts = Counter(group_of.values())
for name in group_names + ["wrapper", "spare", "other"]:
    print(f"picture: {name:10s} {counts[name]:6d} cells")

# PICTURE LAYOUT
# The picture is 1200 pixels wide by default, with a fixed margin beside the die for the pin names, so
# the scale is known before anything is placed. PICTURE_SCALE (pixels per um) draws layouts of two
# outlines at one scale.
um = block.getDefUnits()
margin = 170 * um
if os.environ.get("PICTURE_SCALE"):
    scale = float(os.environ["PICTURE_SCALE"]) / um
    width = int(round(scale * (die.dx() + 2 * margin)))
else:
    width = int(os.environ.get("PICTURE_WIDTH", "1200"))
    scale = width / (die.dx() + 2 * margin)

layout = kdb.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell("picture")
styles = []


def new_layer(fill, frame=None, pattern=0, line_width=1):
    number = len(styles) + 1
    styles.append((number, fill, fill if frame is None else frame, pattern, line_width))
    return layout.layer(number, 0)


# Layers are drawn in the order that they are made, so cells of no unit go first.
group_layer = {"other": new_layer(OTHER_COLOUR), "wrapper": new_layer(WRAPPER_COLOUR)}
for name, colour, _ in UNITS + CONTROLLERS:
    group_layer[name] = new_layer(colour)
group_layer["spare"] = new_layer(SPARE_COLOUR)
macro_layer = new_layer(MACRO_FILL, frame=0x605030, line_width=2)
macro_pin_layer = new_layer(0x605030)
keepout_layer = new_layer(0xa02020, pattern=5, line_width=2)
die_layer = new_layer(0x000000)
pin_layer = new_layer(PIN_COLOUR)
ring_layer = {name: new_layer(colour) for name, colour, _ in CONTROLLERS}


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def ring(x, y, radius, thickness):
    outer = kdb.Box(x - radius, y - radius, x + radius, y + radius)
    inner = outer.enlarged(-thickness)
    return kdb.Region(kdb.Polygon.ellipse(outer, 64)) - kdb.Region(kdb.Polygon.ellipse(inner, 64))


def pixels(count):
    return int(count / scale)


# Text is written onto the picture afterwards by ImageMagick, because KLayout's stick fonts drop
# underscores at some sizes. Sizes are in pixels, and a character of DejaVu Sans is about 0.6 of the
# size wide, which sets the space that each text takes.
texts = []


def put_text(string, size, x, y, align="left", bold=False):
    texts.append((string, size, x, y, align, bold))
    extent = pixels(0.62 * size * len(string))
    left = {"left": x, "centre": x - extent // 2, "right": x - extent}[align]
    return kdb.Box(left, y - pixels(0.6 * size), left + extent, y + pixels(0.6 * size))


# CELLS
for inst in cells:
    top.shapes(group_layer[group_of[inst.getId()]]).insert(box(inst.getBBox()))

# MACROS
for inst in macros:
    rect = box(inst.getBBox())
    top.shapes(macro_layer).insert(rect)
    for term in inst.getITerms():
        if term.getSigType() == "SIGNAL":
            top.shapes(macro_pin_layer).insert(box(term.getBBox()))
    put_text(inst.getName().split(".")[0], 20, rect.center().x, rect.center().y + pixels(7), "centre", True)
    put_text(inst.getMaster().getName(), 10, rect.center().x, rect.center().y - pixels(10), "centre")

# KEEP-OUT AND DIE
# The keep-out is the blockage in the die's corner; the others keep the bank corridors free of cells.
for blockage in block.getBlockages():
    rect = box(blockage.getBBox())
    top.shapes(keepout_layer).insert(rect)
    if rect.right >= box(die).right and rect.top >= box(die).top:
        put_text("keep-out", 13, rect.center().x, rect.center().y, "centre", True)
top.shapes(die_layer).insert(kdb.Region(box(die)) - kdb.Region(box(die).enlarged(-3 * um)))

# CONTROLLERS
# Each controller holds a few cells, so a ring and its name mark where it is placed.
for name, _, _ in CONTROLLERS:
    boxes = [box(inst.getBBox()) for inst in cells if inst.getName().startswith(name + ".")]
    centre = kdb.Point(sum(b.center().x for b in boxes) // len(boxes), sum(b.center().y for b in boxes) // len(boxes))
    radius = int(max(max(b.center().distance(centre) for b in boxes) + 10 * um, 32 * um))
    top.shapes(ring_layer[name]).insert(ring(centre.x, centre.y, radius, 7 * um))
    if centre.x + radius + pixels(0.62 * 14 * len(name)) < die.xMax() - 20 * um:
        put_text(name, 14, centre.x + radius + 8 * um, centre.y, "left", True)
    else:
        put_text(name, 14, centre.x - radius - 8 * um, centre.y, "right", True)

# PINS
# Each signal pin is a tick out of its edge, and each group of pins on an edge is named beside it.
tick = 24 * um
sides = defaultdict(list)
for term in block.getBTerms():
    if term.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    centre = box(term.getBBox()).center()
    if centre.x <= die.xMin() + um:
        side, position = "west", centre.y
        top.shapes(pin_layer).insert(kdb.Box(die.xMin() - tick, centre.y - 2 * um, die.xMin(), centre.y + 2 * um))
    elif centre.x >= die.xMax() - um:
        side, position = "east", centre.y
        top.shapes(pin_layer).insert(kdb.Box(die.xMax(), centre.y - 2 * um, die.xMax() + tick, centre.y + 2 * um))
    elif centre.y >= die.yMax() - um:
        side, position = "north", centre.x
        top.shapes(pin_layer).insert(kdb.Box(centre.x - 2 * um, die.yMax(), centre.x + 2 * um, die.yMax() + tick))
    else:
        side, position = "south", centre.x
        top.shapes(pin_layer).insert(kdb.Box(centre.x - 2 * um, die.yMin() - tick, centre.x + 2 * um, die.yMin()))
    sides[side].append((position, term.getName().split("[")[0]))


def pin_groups(pins):
    # Pins closer than 60 um form one group, and a prefix shared by three buses or more is written once.
    groups = []
    for position, name in sorted(pins):
        if not groups or position - groups[-1][-1][0] > 60 * um:
            groups.append([])
        groups[-1].append((position, name))
    for group in groups:
        buses = defaultdict(list)
        for position, name in group:
            buses[name].append(position)
        prefixes = Counter(name.split("_")[0] for name in buses if "_" in name)
        labels = defaultdict(list)
        for name, positions in buses.items():
            prefix = name.split("_")[0]
            labels[f"{prefix}_*" if "_" in name and prefixes[prefix] >= 3 else name] += positions
        yield (sum(position for position, _ in group) // len(group),
               sorted((sum(positions) // len(positions), label) for label, positions in labels.items()))


pin_size = 12
line = pixels(1.4 * pin_size)
extents = [box(die).enlarged(tick)]
for side in ("north", "south"):
    rows = []
    for centre, labels in pin_groups(sides[side]):
        string = " ".join(label for _, label in labels)
        half = pixels(0.62 * pin_size * len(string)) // 2
        clear = [row for row, spans in enumerate(rows)
                 if all(centre + half + 20 * um < left or right + 20 * um < centre - half for left, right in spans)]
        if not clear:
            rows.append([])
            clear = [len(rows) - 1]
        rows[clear[0]].append((centre - half, centre + half))
        step = line * clear[0] + line // 2 + 6 * um
        y = die.yMax() + tick + step if side == "north" else die.yMin() - tick - step
        extents.append(put_text(string, pin_size, centre, y, "centre"))

for side in ("west", "east"):
    previous = None
    for _, labels in pin_groups(sides[side]):
        for position, label in labels:
            y = position if previous is None else max(position, previous + line)
            previous = y
            if side == "west":
                extents.append(put_text(label, pin_size, die.xMin() - tick - 8 * um, y, "right"))
            else:
                extents.append(put_text(label, pin_size, die.xMax() + tick + 8 * um, y))

# LEGEND
entries = [(name, text, group_layer[name], None) for name, _, text in UNITS] + \
          [(name, text, None, ring_layer[name]) for name, _, text in CONTROLLERS] + \
          [("SRAM wrappers", "", group_layer["wrapper"], None),
           ("spare groups", "spare cells for metal-only changes", group_layer["spare"], None),
           ("no unit", "clock tree, buffers, top level", group_layer["other"], None)]
column = (die.dx() + 2 * margin) // 3
legend_top = min(extent.bottom for extent in extents) - 30 * um
swatch = pixels(18)
indent = pixels(0.75 * 13 * max(len(name) for name, text, _, _ in entries if text) + 14)
for index, (name, text, swatch_layer, swatch_ring) in enumerate(entries):
    x = die.xMin() - margin + 30 * um + (index % 3) * column
    y = legend_top - (index // 3) * pixels(26) - swatch // 2
    if swatch_layer is not None:
        top.shapes(swatch_layer).insert(kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    else:
        top.shapes(swatch_ring).insert(ring(x + swatch // 2, y, swatch // 2, pixels(4)))
    put_text(name, 13, x + swatch + pixels(8), y, "left", True)
    extents.append(put_text(text, 13, x + swatch + pixels(8) + indent, y))

caption = (f"{block.getName()} ({os.path.basename(os.environ['PICTURE_DEF'])}), die {die.dx() / um:,.1f} x "
           f"{die.dy() / um:,.1f} um, hatched: keep-out and cell-free bank corridors, routing and supply grid not drawn")
extents.append(put_text(caption, 12, die.xMin() - margin + 30 * um, min(extent.bottom for extent in extents) - pixels(16)))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for number, fill, frame, pattern, line_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

picture = os.environ["PICTURE"]
bottom = min(extent.bottom for extent in extents) - 15 * um
upper = max(extent.top for extent in extents) + 15 * um
frame = kdb.Box(die.xMin() - margin, bottom, die.xMax() + margin, upper)
height = round(frame.height() * scale)
view.save_image_with_options(picture, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)

# TEXT
# ImageMagick places a text by its gravity point, West, Center or East, with offsets in pixels.
command = ["convert", picture, "-fill", "black", "-undercolor", "white"]
for string, size, x, y, align, bold in texts:
    across = (x - frame.left) * scale
    row = (frame.top - y) * scale - height / 2
    gravity, offset = {"left": ("West", across), "centre": ("Center", across - width / 2),
                       "right": ("East", width - across)}[align]
    command += ["-font", "DejaVu-Sans-Bold" if bold else "DejaVu-Sans", "-pointsize", str(size),
                "-gravity", gravity, "-annotate", f"{round(offset):+d}{round(row):+d}", string]
subprocess.run(command + ["-strip", picture], check=True)
print(f"picture: {picture} {width} x {height}")
