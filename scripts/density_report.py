# Each layer's coverage of the block: global over the die, and the lowest and highest 800 x 800 um window.
# KLayout batch script: klayout -b -r scripts/density_report.py -rd gds=FILE -rd out=FILE.csv
# Layers are taken as the kit's density rules take them: drawing and filler (and Activ's mask), without
# slits; pin shapes (datatype 2) do not count. Windows step by 400 um from the die's lower left, with a
# last row and column flush with the top and right edges. This is a figure for the record; the kit's
# density deck, run by sign-off, is the check.
import sys
import pya

LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)]),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)]),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)]),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)]),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)]),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)]),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)]),
]
WINDOW = 800.0
STEP = 400.0

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.width() * die.height() * dbu * dbu


def region(specs):
    result = pya.Region()
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += pya.Region(top.begin_shapes_rec(index))
    return result


def starts(low, high):
    span = (high - low) * dbu
    if span <= WINDOW:
        return [low]
    points = []
    x = 0.0
    while x + WINDOW <= span + 1e-6:
        points.append(low + int(round(x / dbu)))
        x += STEP
    last = high - int(round(WINDOW / dbu))
    if points[-1] != last:
        points.append(last)
    return points


windows = []
for x in starts(die.left, die.right):
    for y in starts(die.bottom, die.top):
        box = pya.Box(x, y, min(x + int(round(WINDOW / dbu)), die.right), min(y + int(round(WINDOW / dbu)), die.top))
        windows.append(box)

rows = []
for name, specs, slits in LAYERS:
    shapes = region(specs)
    if slits:
        shapes -= region(slits)
    shapes.merge()
    total = shapes.area() * dbu * dbu
    cover = []
    for box in windows:
        area = shapes.area(box) * dbu * dbu
        cover.append((100.0 * area / (box.width() * box.height() * dbu * dbu), box))
    low = min(cover, key=lambda c: c[0])
    high = max(cover, key=lambda c: c[0])
    rows.append((name, 100.0 * total / die_area, low, high))
    print("%-10s global %6.2f%%  window min %6.2f%% at (%.0f,%.0f)  max %6.2f%% at (%.0f,%.0f)" % (
        name, 100.0 * total / die_area, low[0], low[1].left * dbu, low[1].bottom * dbu,
        high[0], high[1].left * dbu, high[1].bottom * dbu))
    sys.stdout.flush()

with open(out, "w") as handle:  # noqa: F821 (set by -rd)
    handle.write("layer,global_pct,window_min_pct,window_min_x_um,window_min_y_um,window_max_pct,"
                 "window_max_x_um,window_max_y_um\n")
    for name, total, low, high in rows:
        handle.write("%s,%.2f,%.2f,%.1f,%.1f,%.2f,%.1f,%.1f\n" % (
            name, total, low[0], low[1].left * dbu, low[1].bottom * dbu,
            high[0], high[1].left * dbu, high[1].bottom * dbu))
print("die %.1f x %.1f um, %d windows" % (die.width() * dbu, die.height() * dbu, len(windows)))
