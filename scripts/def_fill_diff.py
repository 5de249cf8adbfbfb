"""Holds a filled DEF to the routed DEF that it was filled from: every line the same, in order, but for
the fill stage's own (the FILLS section and the blockages marked + FILLS, with the BLOCKAGES count).

    python3 scripts/def_fill_diff.py ROUTED.def FILLED.def
Prints PASS with the counts of fill shapes and fill obstructions, or FAIL with the first differing line;
exits 1 on FAIL.
"""
import sys


def lines(path):
    kept = []
    fills = 0
    fill_blockages = 0
    in_fills = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("FILLS "):
                in_fills = True
                continue
            if in_fills:
                if line.startswith("END FILLS"):
                    in_fills = False
                else:
                    fills += line.count("RECT")
                continue
            if line.startswith("BLOCKAGES "):
                kept.append((number, "BLOCKAGES\n"))
                continue
            if line.startswith("    - LAYER ") and "+ FILLS" in line:
                fill_blockages += 1
                continue
            kept.append((number, line))
    return kept, fills, fill_blockages


routed, routed_fills, routed_blockages = lines(sys.argv[1])
filled, fills, fill_blockages = lines(sys.argv[2])
if routed_fills or routed_blockages:
    print("FAIL def_fill_diff: the routed DEF already has fill (%d shapes, %d fill obstructions)" % (
        routed_fills, routed_blockages))
    sys.exit(1)
for (number_a, a), (number_b, b) in zip(routed, filled):
    if a != b:
        print("FAIL def_fill_diff: line %d of the routed DEF differs from line %d of the filled one:\n  %s  %s"
              % (number_a, number_b, a.rstrip()[:160], b.rstrip()[:160]))
        sys.exit(1)
if len(routed) != len(filled):
    print("FAIL def_fill_diff: %d lines against %d, fill aside" % (len(routed), len(filled)))
    sys.exit(1)
if fills == 0:
    print("FAIL def_fill_diff: the filled DEF has no fill")
    sys.exit(1)
print("PASS def_fill_diff: every cell, net, wire and pin as routed; %d fill shapes and %d fill obstructions added"
      % (fills, fill_blockages))
