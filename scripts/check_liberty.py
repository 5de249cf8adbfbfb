import argparse
import re
import sys

# A model figure may be optimistic by 20 ps at most, and pessimistic by 50 ps. The model is written by the
# router's timer and the flat figures come from OpenSTA, which sign-off uses, on one layout and one SPEF.
# The two timers' delay calculation differs by a few ps a stage, and by up to 40 ps of hold on the
# widest APB address nets, always on the safe side. A model of the wrong corner, mode or netlist is off
# by 100 ps and more, since the fast corner's figures are about half the slow one's. 20 ps is under half
# of the 50 ps hold uncertainty that the chip keeps against the block's arcs.
OPTIMISTIC_NS = 0.020
PESSIMISTIC_NS = 0.050

# Kinds where a model figure below the flat one is optimistic; above it for the others, and either
# way for the clock trees.
LOW_IS_OPTIMISTIC = {"setup", "hold", "clock_to_output_max"}
HIGH_IS_OPTIMISTIC = {"clock_to_output_min"}

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "min_clock_tree_path": "insertion_min",
    "max_clock_tree_path": "insertion_max",
}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Nested groups as (name, arguments, attributes, children)."""
    words = tokens(text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(words):
            word = words[position]
            if word == ";":
                position += 1
                continue
            if word == "}":
                position += 1
                return (name, arguments, attributes, children)
            position += 1
            if words[position] == ":":
                attributes[word] = words[position + 1].strip('"')
                position += 2
                if position < len(words) and words[position] == ";":
                    position += 1
                continue
            if words[position] == "(":
                position += 1
                values = []
                while words[position] != ")":
                    if words[position] != ",":
                        values.append(words[position].strip('"'))
                    position += 1
                position += 1
                if words[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    attributes.setdefault(word, values)
                    if words[position] == ";":
                        position += 1
                continue
            raise ValueError(f"unexpected '{words[position]}' after '{word}'")
        if name != "root":
            raise ValueError("file ends inside a group")
        return (name, arguments, attributes, children)

    return group("root", [])


def numbers(values):
    return [[float(x) for x in row.split(",")] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, load):
    """The table's value and the first point of its load axis (None without one)."""
    name, arguments, attributes, _ = table
    template = templates.get(arguments[0], {}) if arguments else {}
    rows = numbers(attributes["values"])
    index_1 = [float(x) for x in attributes.get("index_1", template.get("index_1", ["0"]))[0].split(",")]
    variable_1 = template.get("variable_1", "")
    if "index_2" in attributes or "index_2" in template:
        index_2 = [float(x) for x in attributes.get("index_2", template.get("index_2"))[0].split(",")]
        variable_2 = template.get("variable_2", "")
    else:
        index_2, variable_2 = [0.0], ""
    # Transitions are read at zero, loads at the total that the caller gives.
    point_1 = load if "capacitance" in variable_1 else 0.0
    point_2 = load if "capacitance" in variable_2 else 0.0
    start = index_1[0] if "capacitance" in variable_1 else index_2[0] if "capacitance" in variable_2 else None
    if len(rows) == 1 and len(index_1) > 1 and len(index_2) == 1:
        return interpolate(index_1, rows[0], point_1), start
    column = [interpolate(index_2, row, point_2) for row in rows]
    return interpolate(index_1, column, point_1), start


def model_figures(path, load):
    library = parse(open(path).read())
    library = library[3][0]
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1][0]] = {key: value for key, value in child[2].items()}
            templates[child[1][0]].update({key: [value[0]] if isinstance(value, list) else [value]
                                           for key, value in child[2].items() if key.startswith("index")})
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    figures = {}

    def pins(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins(child)

    # Arcs to an output are read at the SDC's load plus the pin's own capacitance, which is the load of
    # its net inside the block and the first point of the table's load axis. The chip's timer counts a
    # driving pin's capacitance into its net in the same way, and flat timing's driver sees the same
    # sum. A load axis that starts elsewhere would need another rule, so it stops the check.
    for pin in pins(cells[0]):
        port = pin[1][0]
        own = {edge: float(pin[2].get(f"{edge}_capacitance", pin[2].get("capacitance", "0")))
               for edge in ("rise", "fall")}
        for timing in (child for child in pin[3] if child[0] == "timing"):
            attributes = timing[2]
            timing_type = attributes.get("timing_type", "combinational")
            clock = attributes.get("related_pin", port)
            if timing_type in KINDS:
                kind = KINDS[timing_type]
            elif timing_type == "rising_edge":
                # The model's early arcs are the groups with an sdf_cond.
                kind = "clock_to_output_min" if "sdf_cond" in attributes else "clock_to_output_max"
            else:
                continue
            for table in timing[3]:
                if table[0] in ("rise_constraint", "cell_rise"):
                    edge = "rise"
                elif table[0] in ("fall_constraint", "cell_fall"):
                    edge = "fall"
                else:
                    continue
                if kind.startswith("insertion"):
                    clock = port
                value, start = table_value(table, templates, load + own[edge])
                if start is not None and abs(start - own[edge]) > 1e-6:
                    raise ValueError(f"{path}: {port} {table[0]} starts its load axis at {start} pF, "
                                     f"not at the pin's {own[edge]} pF")
                figures[(kind, port, clock, edge)] = value
    return figures


def flat_figures(path):
    figures = {}
    where = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        kind, port, clock, edge, value = fields[:5]
        if kind.startswith("insertion"):
            clock = port
        figures[(kind, port, clock, edge)] = float(value)
        where[(kind, port, clock, edge)] = fields[5] if len(fields) > 5 else ""
    return figures, where


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load in pF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    model = model_figures(arguments.model, arguments.load)
    flat, where = flat_figures(arguments.flat)
    faults = []
    rows = []
    worst = {}
    for key in sorted(set(model) | set(flat)):
        kind, port, clock, edge = key
        if key not in flat:
            faults.append(f"{kind} {port} {clock} {edge}: in the model, no flat path")
            continue
        if key not in model:
            faults.append(f"{kind} {port} {clock} {edge}: flat path to {where[key]}, no arc in the model")
            continue
        difference = model[key] - flat[key]
        if kind in LOW_IS_OPTIMISTIC:
            low, high = -OPTIMISTIC_NS, PESSIMISTIC_NS
        elif kind in HIGH_IS_OPTIMISTIC:
            low, high = -PESSIMISTIC_NS, OPTIMISTIC_NS
        else:
            low, high = -OPTIMISTIC_NS, OPTIMISTIC_NS
        rows.append((kind, port, clock, edge, model[key], flat[key], difference))
        if not low <= difference <= high:
            faults.append(f"{kind} {port} {clock} {edge}: model {model[key]:.3f} ns, flat {flat[key]:.3f} ns")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{port} {clock} {edge}")

    with open(arguments.report, "w") as report:
        report.write("# written by scripts/check_liberty.py\n")
        report.write(f"{'kind':<20} {'port':<16} {'clock':<9} {'edge':<5} {'model_ns':>9} {'flat_ns':>9} {'diff_ns':>8}\n")
        for kind, port, clock, edge, value, figure, difference in rows:
            report.write(f"{kind:<20} {port:<16} {clock:<9} {edge:<5} {value:9.4f} {figure:9.4f} {difference:8.4f}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")

    name = arguments.model.rsplit("/", 1)[-1]
    for kind in sorted(worst):
        difference, arc = worst[kind]
        print(f"{name}: {kind:<20} worst difference {difference * 1000:7.1f} ps ({arc})")
    for fault in faults[:10]:
        print(f"{name}: FAIL {fault}")
    if len(faults) > 10:
        print(f"{name}: and {len(faults) - 10} more faults in {arguments.report}")
    if not rows or faults:
        print(f"CHECK FAIL: {name}, {len(rows)} arcs compared, {len(faults)} faults")
        return 1
    print(f"CHECK PASS: {name}, {len(rows)} arcs, none optimistic by over {OPTIMISTIC_NS * 1000:.0f} ps "
          f"or pessimistic by over {PESSIMISTIC_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
