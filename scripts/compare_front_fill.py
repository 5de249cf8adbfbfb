# Compares the Activ and GatPoly fill (datatype 22 of layers 1 and 5, in the top cell) of two GDS files.
#   klayout -b -r scripts/compare_front_fill.py -rd start=START.gds -rd trial=TRIAL.gds [-rd drop_one=1]
# drop_one=1 leaves out the trial's first Activ fill shape, the bad input that the comparison must fail on.
# Prints PASS when both hold the same shapes, else FAIL with the count of differing shapes; exits 1 on FAIL.
import sys
import pya

LAYERS = [(1, 22), (5, 22)]


def fill(path, drop):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        region = pya.Region(top.shapes(index)) if index is not None else pya.Region()
        if drop and layer == 1 and not region.is_empty():
            first = next(iter(region.each()))
            region -= pya.Region(first)
        regions[(layer, datatype)] = region
    return regions, layout.dbu


drop = globals().get("drop_one", "0") == "1"
start_fill, start_dbu = fill(start, False)  # noqa: F821 (set by -rd)
trial_fill, trial_dbu = fill(trial, drop)  # noqa: F821
if abs(start_dbu - trial_dbu) > 1e-12:
    print("FAIL front-end fill: the two GDS files have different database units")
    sys.exit(1)
status = 0
for key in LAYERS:
    a, b = start_fill[key], trial_fill[key]
    if a.is_empty():
        print("FAIL front-end fill: the start has no fill on %d/%d" % key)
        status = 1
        continue
    differing = (a ^ b).count()
    if differing:
        print("FAIL front-end fill: %d/%d differs from the start in %d shapes (%d at the start, %d in the trial)" % (
            key[0], key[1], differing, a.count(), b.count()))
        status = 1
    else:
        print("PASS front-end fill: %d/%d equals the start, %d shapes" % (key[0], key[1], a.count()))
sys.exit(status)
