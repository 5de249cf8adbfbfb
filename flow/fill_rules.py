# FILL RULES
# The block's own fill rules, read by scripts/fill.py. Each figure comes from the kit's layout rules for
# filler shapes, named by rule, or is a choice of ours that keeps at least the kit's figure, with its reason.
# Lengths in um. Fill shapes are drawn on datatype 22 (filler) of each layer.
#
# tile:      fill shapes are cut from a grid of tiles of this width and height (x, y)
# gap:       space between tiles (x and y, or one figure for both), so also the least space between two
#            fill shapes
# min_width: pieces narrower than this are dropped
# space:     space to any drawn shape of the layer (wires, vias, pins, cell shapes)
# clock:     space to the clock nets' wires and vias of the layer (the clock keep-away)
# across:    the keep-away over or under the clock wires of the layers named
# edge:      keep-back from the die's edge
# pin:       keep-back from the block's pin shapes
# sram:      no fill over an SRAM on this layer

# METAL
# M(n)Fil.c: 0.42 from Metal(n); M(n)Fil.b: 0.42 between fill shapes; M(n)Fil.a1 and a2: 1 to 5 um wide.
# The figures below meet each layer's global minimum (M(n).j, 35%) on both outlines with as little
# capacitance as the compact outline's power allows (run 33). Sign-off's extraction leaves fill out, so the
# fill-aware view (fill drawn as grounded metal) judged each choice; clock wires cost about twelve times
# more power per femtofarad than data wires, so the clock keep-away is the first lever.
# Metal1 fill lies between the rails over filler cells, whose Metal1 is their rails alone, and where no
# cell lies; the tiles follow the rows, so one tile row fits between two rails. It keeps the kit's 0.42 um:
# the only Metal1 beside it is the rails' and the neighbouring cells'. Tiles 2 um long with 1.5 um between
# them take Metal1 to about 40% with the cells' own 26 to 30%; filling all the room took it to 52%.
# Metal2 and Metal3 carry most of the signal wiring, and the room farther than the kit's 0.42 um from their
# wires holds little more than 35%: the compact outline's Metal2 reaches 36.8% with 2 um tiles at 0.42 um
# and 34.6% at 0.6 um. They keep the kit's 0.42 um, with small tiles for the narrow gaps.
# Metal4 keeps 1.2 um and Metal5 1.0 um, which leaves both at 37 to 38% on the compact outline; Metal5 at
# 1.5 um fell to 34.9%.
# The clock keep-away: 1.0 um beside the clock wires on Metal1 to Metal3, 2.0 um on Metal4 and Metal5,
# where the trees run, and over or under the clock wires of the next layer where it has room: Metal3 under
# Metal4's, Metal4 under Metal5's, Metal5 over Metal4's (0.5 um each), and TopMetal1 2.0 um over
# Metal5's. Metal2 has no room for it.
# TopMetal1 carries only the supply straps: TM1Fil.c 3.0 um to TopMetal1, TM1Fil.b 3.0 um between fill
# shapes, TM1Fil.a and a1 5 to 10 um wide. Tiles 8 um wide with 6 um between them give about 32% against
# TM1.c's 25%; 10 um tiles 3 um apart gave 50% and added as much to the clock wires below as Metal4's fill.
# TopMetal2 is the chip's: no fill.
METAL = {
    "Metal1": dict(gds=8, tile=(2.0, 3.0), gap=1.5, rows=True, min_width=1.0, space=0.42, clock=1.0,
                   edge=1.0, pin=1.0, sram=True),
    "Metal2": dict(gds=10, tile=(2.0, 2.0), gap=0.42, rows=False, min_width=1.0, space=0.42, clock=1.0,
                   edge=1.0, pin=1.0, sram=True),
    "Metal3": dict(gds=30, tile=(2.0, 2.0), gap=0.42, rows=False, min_width=1.0, space=0.42, clock=1.0,
                   across={"Metal4": 0.5}, edge=1.0, pin=1.0, sram=True),
    "Metal4": dict(gds=50, tile=(3.0, 3.0), gap=0.42, rows=False, min_width=1.0, space=1.2, clock=2.0,
                   across={"Metal5": 0.5}, edge=1.0, pin=1.0, sram=True),
    "Metal5": dict(gds=67, tile=(4.0, 4.0), gap=1.0, rows=False, min_width=1.0, space=1.0, clock=2.0,
                   across={"Metal4": 0.5}, edge=1.0, pin=1.0, sram=False),
    "TopMetal1": dict(gds=126, tile=(8.0, 10.0), gap=(6.0, 3.0), rows=False, min_width=5.0, space=3.0, clock=3.0,
                      across={"Metal5": 2.0}, edge=3.0, pin=3.0, sram=False),
}

# ACTIV AND GATPOLY
# Only where no cell lies (no device layer over a cell): Activ squares of 4.0 um at a 4.6 um pitch, kept
# whole (AFil.a and a1: 1 to 5 um wide; AFil.b: 0.42 um apart), then GatPoly bars of 5.0 x 1.4 um at
# 10.0 x 2.5 um as in the kit's own fill, 1.1 um from the Activ fill. The cell-free area is about 4% of
# the die, and the kit's 3.4 um squares at a 5.0 um pitch left the released outline at 35.2% of Activ
# against AFil.g's 35%. Keep-outs, by rule:
# AFil.c 1.1 from Cont and GatPoly; AFil.c1 0.42 from Activ; AFil.d 1.0 from NWell's edge (either side);
# AFil.e 1.0 from TRANS; AFil.i 1.5 from PWell:block's edge;
# GFil.c 0.8 from GatPoly:filler; GFil.d 1.1 from Activ, GatPoly, Cont, pSD, nSD:block and SalBlock;
# GFil.e 1.1 from NWell's edge; GFil.f 1.1 from TRANS.
# Both keep 1.1 um from the die's edge, the larger of the two layers' fill spaces.
FRONT = {
    "Activ": dict(gds=1, tile=(4.0, 4.0), pitch=(4.6, 4.6), offset=(0.0, 2.5)),
    "GatPoly": dict(gds=5, tile=(5.0, 1.4), pitch=(10.0, 2.5), offset=(5.0, 0.0)),
}
FRONT_EDGE = 1.1
FRONT_AWAY = {
    # layer: (gds layer, datatype, space for Activ fill, space for GatPoly fill); None: not kept from
    "Cont": ((6, 0), 1.1, 1.1),
    "GatPoly": ((5, 0), 1.1, 1.1),
    "Activ": ((1, 0), 0.42, 1.1),
    "TRANS": ((26, 0), 1.0, 1.1),
    "pSD": ((14, 0), None, 1.1),
    "nSD:block": ((7, 21), None, 1.1),
    "SalBlock": ((28, 0), None, 1.1),
}
FRONT_EDGE_OF = {
    # layers whose edge the fill keeps away from on both sides
    "NWell": ((31, 0), 1.0, 1.1),
    "PWell:block": ((46, 21), 1.5, None),
}
