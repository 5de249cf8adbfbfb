#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

CLASSES = ["registers", "clock_tree", "srams", "logic"]
SIGNOFF_FIGURE = {
    "registers": "sequential_power_mw",
    "clock_tree": "clock_power_mw",
    "srams": "macro_power_mw",
    "logic": "combinational_power_mw",
}
CLOCK_PORTS = {"sym_clk": "sym_clk", "rx_clk": "rx_clk", "pclk": "pclk", "scan_clk": "scan"}
DOMAINS = ["sym_clk", "rx_clk", "pclk", "scan"]
UNIT_ORDER = ["u_dec", "u_tf", "u_bin", "u_seq", "u_ups", "u_ups_rx", "u_apb", "sync",
              "u_occ_sym", "u_occ_rx", "u_pclk_tm",
              "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_coef", "u_xdl", "u_txh", "u_adcq", "u_usq",
              "ports", "unassigned"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
SRAM = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_OR = re.compile(r"^sg13g2_or\d_")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SYNCHRONIZER = re.compile(r"^u_\w*(_sync|_reset_pclk)$")


class TableError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def named_unit(instance):
    if "." not in instance:
        return None
    prefix = instance.split(".", 1)[0]
    if not prefix.startswith("u_"):
        return None
    return "sync" if SYNCHRONIZER.match(prefix) else prefix


# INPUTS

def read_power(path):
    rows = {}
    with open(path, newline="") as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}: {line!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise TableError(f"{path}:{number}: a power field is not a number: {line!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise TableError(f"{path}:{number}: a power field is not finite: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise TableError(f"{path}:{number}: total_w is not the sum of its parts: {line!r}")
        instance = fields[0]
        if instance in rows:
            raise TableError(f"{path}:{number}: instance {instance} listed twice")
        rows[instance] = (fields[1], total * 1e3)
    if not rows:
        raise TableError(f"{path}: no instance rows")
    return rows


def read_figures(path):
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    wanted = ["power_mw"] + list(SIGNOFF_FIGURE.values())
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise TableError(f"{path}: figures lack {', '.join(missing)}")
    return {key: float(figures[key]) for key in wanted}


class Layout:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(list)          # instance -> [(pin, direction, net)]
        self.loads = defaultdict(list)         # net -> [(instance, pin)]
        self.driver = {}                       # net -> (instance, pin), or (None, port)
        self.port_net = {}
        self.output_ports = defaultdict(list)  # net -> [port]
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "I" and len(fields) == 3:
                    name = unescape(fields[1])
                    if name in self.master:
                        raise TableError(f"{path}:{number}: instance {name} twice in the layout")
                    self.master[name] = fields[2]
                elif kind == "P" and len(fields) == 5:
                    name, pin, direction, net = unescape(fields[1]), fields[2], fields[3], unescape(fields[4])
                    self.pins[name].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif kind == "T" and len(fields) == 4:
                    port, direction, net = unescape(fields[1]), fields[2], unescape(fields[3])
                    self.port_net[port] = net
                    if direction == "INPUT":
                        self.driver[net] = (None, port)
                    else:
                        self.output_ports[net].append(port)
                else:
                    raise TableError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
        if not self.master:
            raise TableError(f"{path}: no instances")

    def outputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "OUTPUT"]

    def inputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction != "OUTPUT"]


# CLOCK TREE
# Forward from each clock port through buffers, inverters, gate cells (clock pin only) and OR cells.
# Every register and SRAM clock pin reached is a sink. A clock reaching any other pin is listed.

def trace_clocks(layout):
    domains = defaultdict(set)
    sinks_below = {}
    stray = defaultdict(int)

    def passes(instance, pin):
        master = layout.master[instance]
        if CLOCK_GATE.match(master):
            return pin == "CLK"
        return bool(CLOCK_OR.match(master) or CLOCK_BUFFER.match(master))

    def walk(net, domain, seen):
        sinks = set()
        for instance, pin in layout.loads.get(net, []):
            master = layout.master[instance]
            if REGISTER.match(master) and pin == "CLK" or SRAM.match(master) and pin.endswith("CLK"):
                sinks.add((instance, pin))
            elif passes(instance, pin):
                domains[instance].add(domain)
                if instance not in seen:
                    seen.add(instance)
                    below = set()
                    for out in layout.outputs(instance):
                        below |= walk(out, domain, seen)
                    sinks_below[instance] = sinks_below.get(instance, set()) | below
                sinks |= sinks_below.get(instance, set())
            else:
                stray[(master, pin)] += 1
        return sinks

    sinks = {}
    for port, domain in CLOCK_PORTS.items():
        if port not in layout.port_net:
            raise TableError(f"clock port {port} is not in the layout")
        sinks[domain] = walk(layout.port_net[port], domain, set())
        if not sinks[domain]:
            raise TableError(f"clock port {port} reaches no register or SRAM")

    tree = {}
    for instance, reached in domains.items():
        functional = sorted(reached - {"scan"})
        if len(functional) > 1:
            raise TableError(f"clock cell {instance} is on {' and '.join(functional)}")
        tree[instance] = functional[0] if functional else "scan"
    return tree, sinks_below, sinks, stray


# UNIT SHARES
# A register, SRAM or named cell belongs to the unit in its name. An unnamed clock cell is shared out
# by the sinks below it. An unnamed logic cell takes the mean share of the loads on its outputs,
# followed forward through logic to the first cell of known unit, so each fanout branch weighs the
# same. An output port takes the share of the logic behind it, traced back the same way.

def unit_shares(layout, tree, sinks_below):
    shares = {}
    for instance in layout.master:
        unit = named_unit(instance)
        if unit is not None:
            shares[instance] = {unit: 1.0}
    for instance in tree:
        if instance in shares:
            continue
        counts = defaultdict(float)
        for sink, pin in sinks_below.get(instance, ()):
            counts[named_unit(sink) or "unassigned"] += 1.0
        shares[instance] = normalise(counts) or {"unassigned": 1.0}

    backward = {}

    def back(net):
        if net in backward:
            return backward[net]
        backward[net] = {}
        instance, pin = layout.driver.get(net, (None, None))
        if instance is None:
            result = {"ports": 1.0} if pin is not None else {}
        elif instance in shares:
            result = shares[instance]
        else:
            result = mean([back(source) for source in layout.inputs(instance)])
        backward[net] = result
        return result

    forward = {}

    def load_share(instance):
        if instance in shares:
            return shares[instance]
        if instance in forward:
            return forward[instance]
        forward[instance] = {}
        parts = []
        for net in layout.outputs(instance):
            parts.append(net_share(net))
        forward[instance] = mean(parts)
        return forward[instance]

    def net_share(net):
        parts = [load_share(load) for load, pin in layout.loads.get(net, [])
                 if load in shares or layout.outputs(load)]
        parts += [back(net) for port in layout.output_ports.get(net, [])]
        return mean(parts)

    sys.setrecursionlimit(100000)
    for instance in layout.master:
        if instance in shares:
            continue
        if layout.outputs(instance):
            shares[instance] = load_share(instance) or {"unassigned": 1.0}
        else:
            nets = layout.inputs(instance)
            shares[instance] = mean([net_share(net) for net in nets]) or {"unassigned": 1.0}
    return shares


def normalise(counts):
    total = sum(counts.values())
    return {key: value / total for key, value in counts.items()} if total else {}


def mean(parts):
    counts = defaultdict(float)
    for part in parts:
        if part:
            for key, value in part.items():
                counts[key] += value
    return normalise(counts)


# TABLE

def classify(master, instance, tree):
    if SRAM.match(master):
        return "srams"
    if REGISTER.match(master):
        return "registers"
    if instance in tree:
        return "clock_tree"
    return "logic"


def build(power, layout, tree, shares):
    table = defaultdict(lambda: defaultdict(float))
    domains = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    unloaded = [0, 0.0]
    missing = [name for name in power if name not in layout.master]
    if missing:
        raise TableError(f"{len(missing)} instances of the power report are not in the layout, "
                         f"first {missing[0]}")
    unreported = [name for name in layout.master if name not in power]
    if unreported:
        raise TableError(f"{len(unreported)} layout instances have no power row, first {unreported[0]}")

    for instance, (cell, milliwatts) in power.items():
        master = layout.master[instance]
        if cell != master:
            raise TableError(f"{instance} is {cell} in the power report and {master} in the layout")
        if not layout.pins[instance]:
            unloaded[0] += 1
            unloaded[1] += milliwatts
            continue
        kind = classify(master, instance, tree)
        cells[kind] += 1
        for unit, share in shares[instance].items():
            table[unit][kind] += milliwatts * share
            if kind == "clock_tree":
                table[unit][tree[instance]] += milliwatts * share
        if kind == "clock_tree":
            domain = domains[tree[instance]]
            domain["cells"] += 1
            domain["power"] += milliwatts
            if CLOCK_GATE.match(master):
                domain["gates"] += milliwatts

    reported = sum(milliwatts for cell, milliwatts in power.values())
    summed = sum(table[unit][kind] for unit in table for kind in CLASSES) + unloaded[1]
    if abs(summed - reported) > 1e-6 * abs(reported) + 1e-9:
        raise TableError(f"the table sums to {summed:.6f} mW against {reported:.6f} mW in the report")
    return table, domains, cells, unloaded


def difference(table, figure):
    return round(table - figure, 4) + 0.0


def ordered_units(table):
    known = [unit for unit in UNIT_ORDER if unit in table]
    return known + sorted(unit for unit in table if unit not in UNIT_ORDER)


def write_outputs(table, domains, sinks, cells, unloaded, figures, stray, name, csv_path, text_path):
    units = ordered_units(table)
    columns = CLASSES + DOMAINS
    total = {column: sum(table[unit][column] for unit in units) for column in columns}
    grand = sum(total[kind] for kind in CLASSES)

    # CSV
    with open(csv_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["unit"] + [f"{kind}_mw" for kind in CLASSES] + ["total_mw"]
                        + [f"clock_{domain}_mw" for domain in DOMAINS])
        for unit in units + ["total"]:
            row = total if unit == "total" else table[unit]
            writer.writerow([unit] + [f"{row[kind]:.6f}" for kind in CLASSES]
                            + [f"{sum(row[kind] for kind in CLASSES):.6f}"]
                            + [f"{row[domain]:.6f}" for domain in DOMAINS])

    # UNITS BY CLASS
    lines = [f"Power by unit and class, {name}, in mW", ""]
    lines.append(f"{'unit':<11}" + "".join(f"{kind:>12}" for kind in CLASSES) + f"{'total':>12}{'share':>8}")
    for unit in units + ["total"]:
        row = total if unit == "total" else table[unit]
        unit_total = sum(row[kind] for kind in CLASSES)
        lines.append(f"{unit:<11}" + "".join(f"{row[kind]:12.4f}" for kind in CLASSES)
                     + f"{unit_total:12.4f}{100 * unit_total / grand:7.1f}%")
    lines.append(f"{'cells':<11}" + "".join(f"{cells[kind]:12d}" for kind in CLASSES)
                 + f"{sum(cells.values()):12d}")
    lines.append(f"Cells without signal pins (fill, tap, decap): {unloaded[0]}, {unloaded[1]:.4f} mW, left out.")

    # AGAINST SIGN-OFF
    lines.append("")
    lines.append(f"{'class':<11}{'table':>12}{'signoff':>12}{'difference':>12}  figure")
    for kind in CLASSES:
        figure = figures[SIGNOFF_FIGURE[kind]]
        lines.append(f"{kind:<11}{total[kind]:12.4f}{figure:12.4f}{difference(total[kind], figure):12.4f}"
                     f"  {SIGNOFF_FIGURE[kind]}")
    lines.append(f"{'total':<11}{grand:12.4f}{figures['power_mw']:12.4f}"
                 f"{difference(grand, figures['power_mw']):12.4f}  power_mw")

    # CLOCK DOMAINS
    lines.append("")
    lines.append(f"{'domain':<11}{'cells':>8}{'sinks':>8}{'gates_mw':>12}{'clock_tree':>12}")
    for domain in DOMAINS + ["total"]:
        if domain == "total":
            row = {key: sum(domains[each][key] for each in DOMAINS) for key in ("cells", "gates", "power")}
            reached = len(set().union(*sinks.values()))
        else:
            row = domains[domain]
            reached = len(sinks[domain])
        lines.append(f"{domain:<11}{int(row['cells']):8d}{reached:8d}{row['gates']:12.4f}{row['power']:12.4f}")
    lines.append("")
    lines.append(f"{'unit':<11}" + "".join(f"{domain:>12}" for domain in DOMAINS))
    for unit in units + ["total"]:
        row = total if unit == "total" else table[unit]
        lines.append(f"{unit:<11}" + "".join(f"{row[domain]:12.4f}" for domain in DOMAINS))

    if stray:
        lines.append("")
        lines.append("Clock loads that are neither sinks nor tree cells:")
        for (master, pin), count in sorted(stray.items()):
            lines.append(f"  {master}/{pin}: {count}")
    text = "\n".join(lines) + "\n"
    with open(text_path, "w") as file:
        file.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by cell class from sign-off.")
    parser.add_argument("--report", required=True, help="sign-off output folder")
    parser.add_argument("--nets", required=True, help="connectivity of the layout")
    parser.add_argument("--name", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    try:
        power = read_power(f"{arguments.report}/power/instances.tsv")
        figures = read_figures(f"{arguments.report}/report.json")
        layout = Layout(arguments.nets)
        tree, sinks_below, sinks, stray = trace_clocks(layout)
        shares = unit_shares(layout, tree, sinks_below)
        table, domains, cells, unloaded = build(power, layout, tree, shares)
        text = write_outputs(table, domains, sinks, cells, unloaded, figures, stray, arguments.name,
                             arguments.csv, arguments.text)
    except (TableError, OSError, json.JSONDecodeError) as error:
        print(f"power-table: error: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
