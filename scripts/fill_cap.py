"""Capacitance that the fill adds, on the clock nets and on the others, from SPEF files of the fill
capacitance runs (flow/fill_cap.tcl): the first is the run without fill, each other one is compared with it.

    python3 scripts/fill_cap.py CLOCK_NETS NONE.spef OTHER.spef [...]
Exits 1 on a file without nets.
"""
import os
import sys


def net_totals(path):
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            words = line.split()
            if in_map:
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if not words:
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if not totals:
        print("fill_cap: no nets in %s" % path)
        sys.exit(1)
    return totals


def split(totals, clocks):
    clock = sum(value for name, value in totals.items() if name in clocks)
    return clock, sum(totals.values()) - clock


with open(sys.argv[1]) as handle:
    clocks = {line.strip().replace("\\", "") for line in handle if line.strip()}
base_clock, base_other = split(net_totals(sys.argv[2]), clocks)
print("without fill: clock nets %.2f pF, other nets %.2f pF" % (base_clock, base_other))
for path in sys.argv[3:]:
    clock, other = split(net_totals(path), clocks)
    print("%-24s clock nets %+6.2f pF (%+5.2f%%), other nets %+7.2f pF (%+5.2f%%)" % (
        os.path.basename(path)[:-5], clock - base_clock, 100.0 * (clock - base_clock) / base_clock,
        other - base_other, 100.0 * (other - base_other) / base_other))
