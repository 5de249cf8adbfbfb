# Bad inputs of check-fill: copies of the filled GDS, each with one more fill shape where fill may not lie.
#   klayout -b -r scripts/fill_bad.py -rd gds=FILLED.gds -rd out=DIR -rd keepout=SIDE_UM
# keepout: Metal3 in the keep-out; topmetal2: TopMetal2 in the core; edge: Metal2 at the die edge; pin:
# Metal2 0.5 um from the first Metal2 pin; sram: Metal1 over the first SRAM; cell: Activ over the first
# logic cell.
import os
import sys
import pya

FILL = 22
layout = pya.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
side = int(round(float(keepout) / dbu))  # noqa: F821


def um(value):
    return int(round(value / dbu))


def square(x, y, size=2.0):
    return pya.Box(x, y, x + um(size), y + um(size))


pin_index = layout.find_layer(10, 2)
pins = [shape.bbox() for shape in top.shapes(pin_index).each()] if pin_index is not None else []
srams = [inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_")]
logic = [inst.bbox() for inst in top.each_inst()
         if inst.cell.name.startswith("sg13g2_") and not inst.cell.name.startswith("sg13g2_fill_")]
if not pins or not srams or not logic:
    sys.exit("fill_bad: no Metal2 pin, SRAM or logic cell in the GDS")
pin = pins[0]
cases = {
    "keepout": (30, square(die.right - side // 2, die.top - side // 2)),
    "topmetal2": (134, square(die.center().x, die.center().y, 5.0)),
    "edge": (10, square(die.left, die.center().y)),
    "pin": (10, pya.Box(pin.right + um(0.5), pin.bottom, pin.right + um(1.5), pin.top)
            if pin.left > die.left else pya.Box(pin.left - um(1.5), pin.bottom, pin.left - um(0.5), pin.top)),
    "sram": (8, square(srams[0].center().x, srams[0].center().y)),
    "cell": (1, square(logic[0].left, logic[0].bottom + um(1.0), 1.0)),
}
for name, (layer, shape) in cases.items():
    copy = pya.Layout()
    copy.assign(layout)
    copy.top_cell().shapes(copy.layer(layer, FILL)).insert(shape)
    path = os.path.join(out, name + ".gds")  # noqa: F821
    copy.write(path)
    print("fill_bad: %s: %d/%d %s" % (path, layer, FILL, shape))
