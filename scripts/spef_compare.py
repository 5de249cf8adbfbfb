"""Compares two SPEF files of one design: one net's total capacitance in each, and whether the files
differ anywhere but in their header's date.

    python3 scripts/spef_compare.py BEFORE.spef AFTER.spef NET
Exits 1 when the net is missing from either file.
"""
import sys


def read(path, net):
    total = None
    body = []
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DATE"):
                continue
            body.append(line)
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and not names.get(words[1]):
                names[words[1]] = words[0]
            if line.startswith("*D_NET") and total is None:
                name = words[1]
                if name == net or name == names.get(net):
                    total = float(words[2])
    return total, body


before_path, after_path, net = sys.argv[1:4]
before, before_body = read(before_path, net)
after, after_body = read(after_path, net)
if before is None or after is None:
    print("spef_compare: net %s not found in %s" % (net, before_path if before is None else after_path))
    sys.exit(1)
print("net %s: %.6g pF before fill, %.6g pF with fill (%+.3f%%)" % (net, before, after, 100.0 * (after - before) / before))
same = before_body == after_body
print("whole design: the two files are %s" % ("the same apart from the date" if same else "different"))
