import sys


def rows(path):
    table = {}
    with open(path) as lines:
        header = next(lines).split()
        for line in lines:
            fields = line.split()
            if len(fields) < 8:
                sys.exit(f"compare_clocks: unreadable line in {path}: {line.strip()}")
            mode, clock, tree, sinks, low, high, skew, result = fields[:8]
            table[(mode, clock, tree)] = (int(sinks), float(low), float(high), float(skew), result)
    if header[:4] != ["mode", "clock", "tree", "sinks"] or not table:
        sys.exit(f"compare_clocks: {path} has no table")
    return table


before = rows(sys.argv[1])
after = rows(sys.argv[2])
failed = False
print(f"{'mode':8} {'clock':9} {'tree':5} {'sinks':>11} {'min_ns':>15} {'max_ns':>15} {'skew_ns':>15}")
for key in sorted(set(before) | set(after)):
    if key not in before or key not in after:
        print(f"FAIL {' '.join(key)}: row on one layout only")
        failed = True
        continue
    old, new = before[key], after[key]
    pairs = [f"{old[0]:>5}>{new[0]:<5}"] + [f"{old[i]:6.3f}>{new[i]:<6.3f}" for i in (1, 2, 3)]
    note = ""
    if key[2] != "pclk" and old[0] != new[0]:
        note = "  FAIL: sinks changed outside the pclk tree"
        failed = True
    if new[4] != "PASS":
        note += "  FAIL: the tree check failed"
        failed = True
    print(f"{key[0]:8} {key[1]:9} {key[2]:5} " + " ".join(pairs) + note)
print("FAIL irq-clocks" if failed else "PASS irq-clocks")
sys.exit(1 if failed else 0)
