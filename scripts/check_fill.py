# Where the block's fill may not lie, judged on the filled GDS: the fill shapes of the top cell (datatype 22
# on any layer), which hold the database's metal fill and the GDS-only Activ and GatPoly fill.
#   klayout -b -r scripts/check_fill.py -rd gds=FILLED.gds -rd rules=flow/fill_rules.py -rd keepout=160
# Fill in a cell of its own under the top cell counts as no fill. Fails on fill on TopMetal2, in the
# keep-out (the die's north-east corner) or within the layer's edge keep-back of it, within the rules'
# keep-back of the die edge or of a pin shape of its layer, over an SRAM on Metal1 to Metal4, or on Activ or
# GatPoly over any cell; and on a GDS with no fill at all.
import sys
import pya

FILL = 22
PIN = 2
SRAM_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}
TOPMETAL2 = 134

rules_path = globals()["rules"]
rules = {}
exec(open(rules_path).read(), rules)
side = float(keepout)  # noqa: F821 (set by -rd)

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def fill_on(layer):
    index = layout.find_layer(layer, FILL)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index))


failures = []
passes = []


def judge(name, bad, what):
    count = bad.count()
    if count:
        b = bad.bbox()
        failures.append("%s: %d %s, first within (%.2f, %.2f) - (%.2f, %.2f) um" % (
            name, count, what, b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu))
    else:
        passes.append(name)


fill_layers = sorted({layout.get_info(i).layer for i in layout.layer_indexes()
                      if layout.get_info(i).datatype == FILL and not top.shapes(i).is_empty()})
total = sum(fill_on(layer).count() for layer in fill_layers)
if total == 0:
    print("FAIL check-fill: the GDS's top cell has no fill shape")
    sys.exit(1)

keepout_box = pya.Box(die.right - um(side), die.top - um(side), die.right, die.top)
srams = pya.Region([inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_")])
cells = pya.Region([inst.bbox() for inst in top.each_inst()
                    if inst.cell.name.startswith("sg13g2_") or inst.cell.name.startswith("RM_IHPSG13_")])
if srams.is_empty():
    print("FAIL check-fill: no SRAM instance in the top cell")
    sys.exit(1)

judge("no fill on TopMetal2", fill_on(TOPMETAL2), "TopMetal2 fill shapes")
keep_back = {rule["gds"]: rule["edge"] for rule in rules["METAL"].values()}
keep_back.update({rule["gds"]: rules["FRONT_EDGE"] for rule in rules["FRONT"].values()})
for layer in fill_layers:
    shapes = fill_on(layer)
    back = keep_back.get(layer, 0.0)
    judge("no fill in the keep-out or within %.2f um of it on layer %d" % (back, layer),
          shapes.interacting(pya.Region(keepout_box.enlarged(um(back) - 1, um(back) - 1))), "fill shapes in the keep-out")

for name, rule in rules["METAL"].items():
    layer = rule["gds"]
    shapes = fill_on(layer)
    inner = die.enlarged(-um(rule["edge"]), -um(rule["edge"]))
    judge("%s fill %.2f um from the die edge" % (name, rule["edge"]), shapes.not_inside(pya.Region(inner)),
          "fill shapes nearer the die edge")
    index = layout.find_layer(layer, PIN)
    pins = pya.Region(top.shapes(index)) if index is not None else pya.Region()
    judge("%s fill %.2f um from the pins" % (name, rule["pin"]), shapes.interacting(pins.sized(um(rule["pin"]) - 1)),
          "fill shapes nearer a pin")
    if name in SRAM_LAYERS:
        judge("no %s fill over an SRAM" % name, shapes.interacting(srams), "fill shapes over an SRAM")

front_edge = die.enlarged(-um(rules["FRONT_EDGE"]), -um(rules["FRONT_EDGE"]))
for name, rule in rules["FRONT"].items():
    shapes = fill_on(rule["gds"])
    judge("no %s fill over a cell" % name, shapes.overlapping(cells), "fill shapes over a cell")
    judge("%s fill %.2f um from the die edge" % (name, rules["FRONT_EDGE"]),
          shapes.not_inside(pya.Region(front_edge)), "fill shapes nearer the die edge")

for line in passes:
    print("PASS check-fill: %s" % line)
for line in failures:
    print("FAIL check-fill: %s" % line)
print("check-fill: %d fill shapes on layers %s" % (total, ", ".join(str(layer) for layer in fill_layers)))
sys.exit(1 if failures else 0)
