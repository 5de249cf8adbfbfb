import argparse
import csv
import re
import sys
from collections import defaultdict

# Clock-pin and leaf-buffer power of one register clocked in every cycle, at the clock's frequency
SYM_UW_PER_BIT = 7.5
CLOCK_MHZ = {"sym_clk": 120.0, "rx_clk": 96.0, "pclk": 50.0}
NEEDED = ("group", "unit", "clock", "bits", "load_fraction")


def fail(message):
    sys.exit(f"duty_compare: {message}")


def read_duty(path, release):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read the release {release} table {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no register group")
    missing = [name for name in NEEDED if name not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    table = {}
    for row in rows:
        if row["group"] in table:
            fail(f"{path}: group {row['group']} is listed twice")
        if row["clock"] not in CLOCK_MHZ:
            fail(f"{path}: group {row['group']} is on clock {row['clock']}, which has no frequency here")
        # Release 1.1 has no gates, so every register there is clocked in every cycle
        table[row["group"]] = {
            "group": row["group"], "unit": row["unit"], "clock": row["clock"], "bits": int(row["bits"]),
            "load": float(row["load_fraction"]), "clocked": float(row.get("clock_fraction") or 1.0),
            "gate": row.get("gate", "")}
    return table


def family(name):
    # Generate scopes and indices dropped, so that a variable moved into a loop still matches
    name = re.sub(r"\.g_\w+(\[\d+\])?(?=\.)", "", name)
    return re.sub(r"\[\d+\]", "", name)


def join(old, new, renames):
    # Exact names first, then families of the groups left over, with the renamed families linked
    pairs = [([old[name]], [new[name]]) for name in sorted(set(old) & set(new))]
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            node = parent[node]
        return node

    def link(first, second):
        parent[root(first)] = root(second)

    left_old = sorted(set(old) - set(new))
    left_new = sorted(set(new) - set(old))
    for name in left_old:
        link(("group", "old", name), ("family", family(name)))
    for name in left_new:
        link(("group", "new", name), ("family", family(name)))
    for old_family, new_family in renames:
        link(("family", old_family), ("family", new_family))

    members = defaultdict(lambda: ([], []))
    for name in left_old:
        members[root(("group", "old", name))][0].append(old[name])
    for name in left_new:
        members[root(("group", "new", name))][1].append(new[name])
    pairs += list(members.values())
    return pairs


def merge(old_rows, new_rows):
    rows = old_rows + new_rows
    clocks = set(row["clock"] for row in rows)
    units = set(row["unit"] for row in rows)
    if len(clocks) != 1 or len(units) != 1:
        fail(f"groups {', '.join(sorted(row['group'] for row in rows))} are matched across units or clocks")

    def side(selected):
        bits = sum(row["bits"] for row in selected)
        if not bits:
            return 0, None, None
        load = sum(row["bits"] * row["load"] for row in selected) / bits
        clocked = sum(row["bits"] * row["clocked"] for row in selected) / bits
        return bits, load, clocked

    old_bits, old_load, old_clocked = side(old_rows)
    new_bits, new_load, new_clocked = side(new_rows)
    names_new = sorted(set(row["group"] if len(new_rows) == 1 else family(row["group"]) for row in new_rows))
    names_old = sorted(set(row["group"] if len(old_rows) == 1 else family(row["group"]) for row in old_rows))
    gates = sorted(set(gate for row in new_rows for gate in row["gate"].split(";") if gate))
    clock = clocks.pop()
    uw_per_bit = SYM_UW_PER_BIT * CLOCK_MHZ[clock] / CLOCK_MHZ["sym_clk"]
    saving = (old_bits * (old_load or 0.0) - new_bits * (new_load or 0.0)) * uw_per_bit
    clock_saving = (old_bits * (old_clocked or 0.0) - new_bits * (new_clocked or 0.0)) * uw_per_bit
    if old_rows and new_rows:
        match = "name" if len(old_rows) == len(new_rows) == 1 and old_rows[0]["group"] == new_rows[0]["group"] else "family"
    else:
        match = "release 1.1 only" if old_rows else "release 2.0 only"
    return {
        "group": "+".join(names_new or names_old), "group_1_1": "+".join(names_old), "unit": units.pop(), "clock": clock,
        "bits_1_1": old_bits, "bits_2_0": new_bits,
        "load_1_1": "" if old_load is None else round(old_load, 5), "load_2_0": "" if new_load is None else round(new_load, 5),
        "clock_1_1": "" if old_clocked is None else round(old_clocked, 5),
        "clock_2_0": "" if new_clocked is None else round(new_clocked, 5),
        "gate": ";".join(gates), "uw_per_bit": round(uw_per_bit, 4),
        "saving_uw": round(saving, 2), "clock_saving_uw": round(clock_saving, 2), "match": match}


def gate_label(gate):
    gates = gate.split(";") if gate else []
    if len(gates) > 1:
        return f"{gates[0]} (+{len(gates) - 1})"
    return gates[0] if gates else "-"


def table_lines(rows):
    lines = [f"{'group':<46}{'unit':<10}{'clock':>8}{'bits':>6}{'load 1.1':>10}{'load 2.0':>10}{'clk 2.0':>9}"
             f"{'saving uW':>11}{'clk uW':>9}  gate"]
    for row in rows:
        load_old = "-" if row["load_1_1"] == "" else f"{row['load_1_1']:.4f}"
        load_new = "-" if row["load_2_0"] == "" else f"{row['load_2_0']:.4f}"
        clocked = "-" if row["clock_2_0"] == "" else f"{row['clock_2_0']:.4f}"
        lines.append(f"{row['group'][:45]:<46}{row['unit']:<10}{row['clock']:>8}{max(row['bits_1_1'], row['bits_2_0']):>6}"
                     f"{load_old:>10}{load_new:>10}{clocked:>9}{row['saving_uw']:>11.1f}{row['clock_saving_uw']:>9.1f}"
                     f"  {gate_label(row['gate'])}")
    return lines


def total_lines(rows):
    lines = [f"{'unit':<20}{'groups':>8}{'bits 1.1':>10}{'bits 2.0':>10}{'saving uW':>12}{'clk uW':>10}{'unmatched':>11}"]
    units = sorted(set(row["unit"] for row in rows))
    for unit in units + ["all"]:
        selected = [row for row in rows if unit in ("all", row["unit"])]
        unmatched = sum(1 for row in selected if row["match"].endswith("only"))
        lines.append(f"{unit:<20}{len(selected):>8}{sum(r['bits_1_1'] for r in selected):>10}"
                     f"{sum(r['bits_2_0'] for r in selected):>10}{sum(r['saving_uw'] for r in selected):>12.1f}"
                     f"{sum(r['clock_saving_uw'] for r in selected):>10.1f}{unmatched:>11}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_1_1")
    parser.add_argument("release_2_0")
    parser.add_argument("--renames", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    old = read_duty(args.release_1_1, "1.1")
    new = read_duty(args.release_2_0, "2.0")
    if not any(row["gate"] for row in new.values()):
        fail(f"{args.release_2_0} has no gated group, so it is not a table of the gated RTL")
    if any(row["gate"] for row in old.values()):
        fail(f"{args.release_1_1} has gated groups, so it is not a table of release 1.1")
    try:
        renames = [(row["release_1_1"], row["release_2_0"]) for row in csv.DictReader(open(args.renames))]
    except (OSError, KeyError):
        fail(f"{args.renames} is not a table of release_1_1 and release_2_0 names")
    families = set(family(name) for name in old) | set(family(name) for name in new)
    for pair in renames:
        for name in pair:
            if name not in families:
                fail(f"{args.renames}: {name} names no register group")

    rows = [merge(old_rows, new_rows) for old_rows, new_rows in join(old, new, renames)]
    rows.sort(key=lambda row: (-row["saving_uw"], row["group"]))
    if sum(r["bits_1_1"] for r in rows) != sum(r["bits"] for r in old.values()) or \
       sum(r["bits_2_0"] for r in rows) != sum(r["bits"] for r in new.values()):
        fail("the joined table lost or repeated register bits")
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    totals = total_lines(rows)
    note = [f"saving = (bits x load fraction in release 1.1 - bits x load fraction in release 2.0) x {SYM_UW_PER_BIT} uW "
            f"x f / 120 MHz; clk uW uses the fraction of cycles in which the register is clocked instead",
            f"{sum(1 for r in rows if r['match'] == 'family')} rows join renamed or regrouped variables, "
            f"{sum(1 for r in rows if r['match'].endswith('only'))} groups exist in one release only"]
    text = note + [""] + totals + [""] + table_lines(rows)
    open(args.text, "w").write("\n".join(text) + "\n")
    print("\n".join(note + [""] + totals + ["", f"Largest {args.top} savings"] + table_lines(rows[:args.top])))


if __name__ == "__main__":
    main()
