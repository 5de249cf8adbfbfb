import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r'\s+|\\[ \t]*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
NETLIST_KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
                    "parameter", "localparam", "defparam", "genvar"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def fail(message):
    sys.exit(f"kit_cells: {message}")


# LIBERTY READER
def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_group(words, position):
    # Reads the statements after an opening brace up to its closing brace
    group = {"attributes": {}, "groups": []}
    while True:
        if position >= len(words):
            fail("the Liberty ends inside a group")
        name = words[position]
        if name == "}":
            return group, position + 1
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = position + 2
            while end < len(words) and words[end] != ";":
                end += 1
            group["attributes"][name] = " ".join(unquote(word) for word in words[position + 2:end])
            position = end + 1
        elif following == "(":
            end = words.index(")", position)
            arguments = [unquote(word) for word in words[position + 2:end] if word != ","]
            if words[end + 1] == "{":
                inner, position = read_group(words, end + 2)
                inner.update(kind=name, arguments=arguments)
                group["groups"].append(inner)
            elif words[end + 1] == ";":
                position = end + 2
            else:
                fail(f"unparsed Liberty statement at '{name} ({' '.join(arguments)})'")
        else:
            fail(f"unparsed Liberty statement at '{name} {following}'")


def read_cells(path):
    try:
        words = list(tokens(pathlib.Path(path).read_text()))
    except OSError as error:
        fail(f"cannot read the Liberty: {error}")
    if words[:2] != ["library", "("] or "{" not in words[:8]:
        fail(f"{path} does not open with a library group")
    library, end = read_group(words, words.index("{") + 1)
    if end != len(words):
        fail(f"{path} goes on after its library group")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if not cells:
        fail(f"{path} holds no cell")
    return unquote(words[2]), cells


# LIBERTY FUNCTIONS
# Precedence from the top: postfix ', prefix !, ^, AND (*, & or a space), OR (+ or |).
def parse_function(text):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[()!'^*&+|]|\S", text)
    with_and = []
    for item in items:
        if with_and and (re.match(r"\w", item) or item in "(!") and (re.match(r"\w", with_and[-1]) or with_and[-1] in ")'"):
            with_and.append("*")
        with_and.append(item)
    tree, position = parse_binary(with_and, 0, 0)
    if position != len(with_and):
        fail(f"unparsed function '{text}'")
    return tree


LEVELS = (("or", "+|"), ("and", "*&"), ("xor", "^"))


def parse_binary(items, position, level):
    if level == len(LEVELS):
        return parse_unary(items, position)
    kind, symbols = LEVELS[level]
    operands = []
    while True:
        operand, position = parse_binary(items, position, level + 1)
        operands.append(operand)
        if position < len(items) and items[position] in symbols:
            position += 1
            continue
        break
    return (operands[0] if len(operands) == 1 else (kind, operands)), position


def parse_unary(items, position):
    if position >= len(items):
        fail("a function ends early")
    item = items[position]
    if item == "!":
        operand, position = parse_unary(items, position + 1)
        tree = ("not", operand)
    elif item == "(":
        tree, position = parse_binary(items, position + 1, 0)
        if position >= len(items) or items[position] != ")":
            fail("a function has an unclosed parenthesis")
        position += 1
    elif re.match(r"\w", item):
        tree = ("const", item) if item in "01" else ("pin", item)
        position += 1
    else:
        fail(f"unexpected '{item}' in a function")
    while position < len(items) and items[position] == "'":
        tree = ("not", tree)
        position += 1
    return tree, position


def render(tree, names, inner=False):
    kind = tree[0]
    if kind == "pin":
        return names.get(tree[1], tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        operand = tree[1]
        if operand[0] == "not":
            return render(operand[1], names, inner)
        return "!" + render(operand, names, True)
    text = {"or": " | ", "and": " & ", "xor": " ^ "}[kind].join(render(operand, names, True) for operand in tree[1])
    return f"({text})" if inner else text


def active_edge(text, role, cell):
    # An asynchronous control is one pin, active low or high
    tree = parse_function(text)
    if tree[0] == "pin":
        return "posedge", tree[1], tree[1]
    if tree[0] == "not" and tree[1][0] == "pin":
        return "negedge", tree[1][1], "!" + tree[1][1]
    fail(f"{cell}: the {role} '{text}' is not a single pin")


# MODELS
def model(cell):
    name = cell["arguments"][0]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    if any(group["kind"] in ("bus", "bundle") for group in cell["groups"]):
        fail(f"{name}: buses are not modelled")
    ports = [pin for pin in pins if pin["attributes"].get("direction") != "internal"]
    internal = {pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "internal"}
    storage = [group for group in cell["groups"] if group["kind"] in ("ff", "latch")]
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if len(storage) > 1:
        fail(f"{name}: more than one ff or latch group")

    # Output functions
    functions = {}
    for pin in ports:
        attributes = pin["attributes"]
        text = attributes.get("function") or attributes.get("state_function")
        if attributes["direction"] == "output":
            if text is None:
                fail(f"{name}: output {pin['arguments'][0]} has no function")
            functions[pin["arguments"][0]] = parse_function(text)

    lines = []
    names = {}
    driven = set()
    if storage:
        group = storage[0]
        state, state_inverted = group["arguments"]
        direct = [port for port, tree in functions.items() if tree == ("pin", state)]
        if len(functions) == 1 and direct:
            variable = direct[0]
            driven.add(variable)
        else:
            variable = "state"
            lines.append("  logic state;")
            lines.append("")
        names = {state: variable, state_inverted: f"!{variable}"}
        lines += storage_block(name, group, variable)
    elif gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol") or len(internal) != 1:
            fail(f"{name}: clock gate '{gating}' is not modelled")
        clock = [pin["arguments"][0] for pin in ports if pin["attributes"].get("clock_gate_clock_pin") == "true"]
        enables = [pin["arguments"][0] for pin in ports
                   if "true" in (pin["attributes"].get("clock_gate_enable_pin"), pin["attributes"].get("clock_gate_test_pin"))]
        if len(clock) != 1 or not enables:
            fail(f"{name}: clock gate pins not found")
        names = {internal.pop(): "enable_latch"}
        lines += ["  // The latch is open while the clock is low, so an enable that changes in the high phase",
                  "  // waits for the next pulse.",
                  "  logic enable_latch;", "",
                  "  always_latch begin",
                  f"    if (!{clock[0]})",
                  f"      enable_latch = {' | '.join(enables)};",
                  "  end", ""]
    elif internal:
        fail(f"{name}: internal pins without a state group")

    for pin in ports:
        port = pin["arguments"][0]
        if port not in functions or port in driven:
            continue
        three_state = pin["attributes"].get("three_state")
        if three_state:
            value = f"{render(parse_function(three_state), names, True)} ? 1'bz : {render(functions[port], names, True)}"
        else:
            value = render(functions[port], names)
        lines.append(f"  assign {port} = {value};")

    # Header and ports in the Liberty's order
    if not ports:
        return [f"module {name};", "", "endmodule"]
    declarations = []
    for pin in ports:
        port = pin["arguments"][0]
        direction = pin["attributes"]["direction"]
        net = "wire " if direction == "inout" or "three_state" in pin["attributes"] else "logic"
        declarations.append(f"  {direction:<6} {net} {port}")
    while lines and lines[-1] == "":
        lines.pop()
    text = [f"module {name} (", ",\n".join(declarations), ");", ""]
    if lines:
        text += lines + [""]
    return text + ["endmodule"]


def storage_block(name, group, variable):
    attributes = group["attributes"]
    controls = []
    for role, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if role in attributes:
            edge, pin, condition = active_edge(attributes[role], role, name)
            controls.append((edge, pin, condition, value))
    if len(controls) == 2:
        both = attributes.get("clear_preset_var1")
        if both == "H":
            controls.reverse()
        elif both != "L":
            fail(f"{name}: clear and preset together give '{both}'")

    if group["kind"] == "ff":
        clock = parse_function(attributes["clocked_on"])
        if clock[0] == "pin":
            edges = [f"posedge {clock[1]}"]
        elif clock[0] == "not" and clock[1][0] == "pin":
            edges = [f"negedge {clock[1][1]}"]
        else:
            fail(f"{name}: clock '{attributes['clocked_on']}' is not a single pin")
        edges += [f"{edge} {pin}" for edge, pin, _, _ in controls]
        data = render(parse_function(attributes["next_state"]), {})
        lines = [f"  always_ff @({' or '.join(edges)}) begin"]
        assign = "<="
        load = None
    else:
        lines = ["  always_latch begin"]
        assign = "="
        load = render(parse_function(attributes["enable"]), {})
        data = render(parse_function(attributes["data_in"]), {})

    if len(controls) == 2:
        first, second = controls[0][1], controls[1][1]
        lines[:0] = [f"  // With both asserted, a release of {first} alone keeps the state until the next clock edge,",
                     f"  // while the cell follows {second} at once."]
    branch = "if"
    for _, _, condition, value in controls:
        lines += [f"    {branch} ({condition})", f"      {variable} {assign} {value};"]
        branch = "else if"
    if load is not None:
        lines += [f"    {branch} ({load})", f"      {variable} {assign} {data};"]
    elif controls:
        lines += ["    else", f"      {variable} {assign} {data};"]
    else:
        lines.append(f"    {variable} {assign} {data};")
    return lines + ["  end", ""]


def write_models(liberty):
    library, cells = read_cells(liberty)
    text = [f"// Generated by scripts/kit_cells.py (make kit-cells) from the kit's Liberty {library}.",
            "// Zero-delay models of every cell, read by the RTL lockstep run and the duty elaboration.",
            "`timescale 1ns/1ps"]
    for cell in cells:
        text += [""] + model(cell)
    return "\n".join(text) + "\n"


# NETLIST CHECK
def declared_modules(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the models in {path}: {error}")
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))


def instantiated_types(path):
    # Returns each cell type's instance count and the modules that the netlist defines itself
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    bodies = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
    if not bodies:
        fail(f"{path} holds no module")
    counts = {}
    for _, body in bodies:
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0].split("[", 1)[0]
            if first in NETLIST_KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts, {name for name, _ in bodies}


def check(arguments):
    status = 0

    # Models against the Liberty
    expected = write_models(arguments.liberty)
    try:
        present = pathlib.Path(arguments.models).read_text()
    except OSError as error:
        fail(f"cannot read the models: {error}")
    if present != expected:
        for number, (old, new) in enumerate(zip(present.splitlines() + [""], expected.splitlines() + [""]), 1):
            if old != new:
                print(f"FAIL {arguments.models} line {number} is '{old}', the Liberty gives '{new}' (make kit-cells)")
                break
        status = 1
    modelled = declared_modules(arguments.models)
    macros = set()
    for path in arguments.macros.split():
        macros |= declared_modules(path)

    # Every cell type of each netlist
    for netlist in arguments.netlists:
        if not pathlib.Path(netlist).is_file() or pathlib.Path(netlist).stat().st_size == 0:
            print(f"FAIL {netlist}: no netlist")
            status = 1
            continue
        counts, own = instantiated_types(netlist)
        missing = {cell: count for cell, count in counts.items() if cell not in modelled | macros | own}
        kit = sum(count for cell, count in counts.items() if cell in modelled)
        if missing:
            for cell, count in sorted(missing.items()):
                print(f"FAIL {netlist}: cell type {cell} ({count} instances) has no model")
            status = 1
        else:
            kit_types = len([cell for cell in counts if cell in modelled])
            print(f"{netlist}: {kit} kit cell instances of {kit_types} types, all modelled")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("liberty")
    write.add_argument("models")
    checking = commands.add_parser("check")
    checking.add_argument("--liberty", required=True)
    checking.add_argument("--models", required=True)
    checking.add_argument("--macros", default="", help="model files of the SRAM macros, separated by spaces")
    checking.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "write":
        pathlib.Path(arguments.models).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.models).write_text(write_models(arguments.liberty))
        return
    sys.exit(check(arguments))


if __name__ == "__main__":
    main()
