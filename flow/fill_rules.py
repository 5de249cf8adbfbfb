# FILL RULES
# The block's own fill rules, read by scripts/fill.py. Each figure comes from the kit's layout rules for
# filler shapes, named by rule, or is a choice of ours that keeps at least the kit's figure, with its reason.
# Lengths in um. Fill shapes are drawn on datatype 22 (filler) of each layer.
#
# tile:      fill shapes are cut from a grid of tiles of this width and height (x, y)
# gap:       space between tiles, so also the least space between two fill shapes
# min_width: pieces narrower than this are dropped
# space:     space to any drawn shape of the layer (wires, vias, pins, cell shapes)
# clock:     space to the clock nets' wires and vias (the clock keep-away)
# edge:      keep-back from the die's edge
# pin:       keep-back from the block's pin shapes
# sram:      no fill over an SRAM on this layer

# METAL
# M(n)Fil.c: 0.42 from Metal(n); M(n)Fil.b: 0.42 between fill shapes; M(n)Fil.a1 and a2: 1 to 5 um wide.
# Metal1 fill lies between the rails over filler cells, whose Metal1 is their rails alone, and where no
# cell lies; the tiles follow the rows, so one tile row fits between two rails. Its space is the kit's
# 0.42 um: the only Metal1 beside it is the rails' and the neighbouring cells'. Tiles 2 um long with 1 um
# between them fill two thirds of that room, which with the cells' own 26 to 30% clears M1.j's 35% by
# some points; filling all of it took Metal1 to 52% and added capacitance under the Metal2 wires, and
# 2 um between tiles left the released outline at 36%.
# Metal2 to Metal4 carry most of the signal wiring, and the space between wires that is more than the
# kit's 0.42 um from them holds little more than the 35% of the layer's global minimum (M(n).j): on the
# compact outline Metal2 reaches 36.8% with 2 um tiles at 0.42 um and 34.6% at 0.6 um. They keep the
# kit's 0.42 um. Metal4, with more room, keeps 1.0 um: at 0.6 um it came to 49% on the released outline.
# Small tiles fill the narrow gaps between wires.
# Metal5 has room to spare and keeps 1.0 um. The clock nets, whose switching costs most per femtofarad,
# keep fill 1.0 um away on Metal1 to Metal4 and 2.0 um on Metal5.
# TopMetal1 carries only the supply straps: TM1Fil.c 3.0 um to TopMetal1, TM1Fil.b 3.0 um between fill
# shapes, TM1Fil.a and a1 5 to 10 um wide.
# TopMetal2 is the chip's: no fill.
METAL = {
    "Metal1": dict(gds=8, tile=(2.0, 3.0), gap=1.0, rows=True, min_width=1.0, space=0.42, clock=1.0,
                   edge=1.0, pin=1.0, sram=True),
    "Metal2": dict(gds=10, tile=(2.0, 2.0), gap=0.42, rows=False, min_width=1.0, space=0.42, clock=1.0,
                   edge=1.0, pin=1.0, sram=True),
    "Metal3": dict(gds=30, tile=(2.0, 2.0), gap=0.42, rows=False, min_width=1.0, space=0.42, clock=1.0,
                   edge=1.0, pin=1.0, sram=True),
    "Metal4": dict(gds=50, tile=(3.0, 3.0), gap=0.42, rows=False, min_width=1.0, space=1.0, clock=1.0,
                   edge=1.0, pin=1.0, sram=True),
    "Metal5": dict(gds=67, tile=(4.0, 4.0), gap=1.0, rows=False, min_width=1.0, space=1.0, clock=2.0,
                   edge=1.0, pin=1.0, sram=False),
    "TopMetal1": dict(gds=126, tile=(10.0, 10.0), gap=3.0, rows=False, min_width=5.0, space=3.0, clock=3.0,
                      edge=3.0, pin=3.0, sram=False),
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
