# Adds the Activ and GatPoly fill (a GDS whose top cell holds the fill shapes alone, from scripts/fill.py)
# to the top cell of the streamed, metal-filled GDS, and moves the database's metal fill, which the DEF
# streaming puts into a cell of its own (DESIGN_DEF_FILL), into the top cell as well.
#   klayout -b -r scripts/fill_merge.py -rd gds=STREAMED.gds -rd front=FRONT.gds -rd out=FILLED.gds
import sys
import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
fill_cells = [inst for inst in top.each_inst() if inst.cell.name == top.name + "_DEF_FILL"]
if len(fill_cells) != 1:
    sys.exit("fill_merge: %d instances of %s_DEF_FILL in the streamed GDS, not one" % (len(fill_cells), top.name))
fill_cell = fill_cells[0].cell_index
fill_cells[0].flatten()
layout.delete_cell(fill_cell)

extra = pya.Layout()
extra.read(front)  # noqa: F821
extra_top = extra.top_cell()
if extra_top.name != top.name:
    sys.exit("fill_merge: the fill's top cell is %s, the layout's %s" % (extra_top.name, top.name))
if abs(extra.dbu - layout.dbu) > 1e-12:
    sys.exit("fill_merge: the fill's database unit differs from the layout's")
count = 0
for index in extra.layer_indexes():
    info = extra.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    for shape in extra_top.shapes(index).each():
        top.shapes(target).insert(shape)
        count += 1
if count == 0:
    sys.exit("fill_merge: the front-end fill is empty")
layout.write(out)  # noqa: F821
print("fill_merge: %d front-end fill shapes added to %s" % (count, top.name))
