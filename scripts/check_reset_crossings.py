#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
DATA_PINS = ("D", "EN", "SRST", "AD")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_BUF_"}

# A structure is verified for the first two schemes; the others rest on the entry's reason.
SCHEMES = {
    "synchroniser": "first stage of a two-flop synchronizer",
    "single": "one-bit destination for which either value is right",
    "staged": "copy used only once a later sample shows that the source's reset did not assert",
    "masked": "destination loads only on an event that the source's reset masks",
    "reloaded": "destination without reset that is loaded again after the reset before it is read",
}
MIN_REASON_WORDS = 3


class CheckError(Exception):
    pass


# ELABORATION
def elaborate(args, work):
    netlist = work / "reset_crossings.json"
    netlist.unlink(missing_ok=True)
    hold = " ".join(f"w:{port}" for port in args.hold)
    ties = "; ".join(f"connect -set {port} 1'b0" for port in args.hold)
    script = (
        f"read_liberty -lib {' '.join(args.libs)}; "
        f"read_slang --keep-hierarchy --ignore-assertions --no-implicit-memories {args.cells} "
        f"{' '.join(args.files)} --top {args.top}; "
        f"hierarchy -top {args.top}; proc; flatten; opt_clean; "
        f"cd {args.top}; delete -port {hold}; {ties}; cd; "
        "setattr -set keep 1 t:$*dff* t:$*latch*; opt_expr; opt_clean; "
        f"write_json {netlist}"
    )
    log = work / "reset_crossings_yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the elaboration ran past {args.timeout} s")
    if result.returncode != 0 or not netlist.is_file():
        lines = (result.stdout + result.stderr).strip().splitlines()
        if log.is_file():
            lines = log.read_text(errors="replace").splitlines() + lines
        errors = [line for line in lines if "error" in line.lower()][:10] or lines[-10:]
        raise CheckError(f"the elaboration failed (log {log}):\n  " + "\n  ".join(errors))
    with open(netlist) as file:
        return json.load(file)["modules"][args.top]


# NETLIST
# "$flatten\u_apb.\u_sync.\g_bit[0].u_first.$driver$Q" names the kit flop u_apb.u_sync.g_bit[*].u_first, and
# "$flatten\u_apb.$driver$event_count[2]" the array u_apb.event_count. Generate loops count as arrays.
def register_name(cell_name):
    name = cell_name.replace("$flatten", "").replace("\\", "")
    if "$driver$" in name:
        scope, variable = name.split("$driver$", 1)
        scope = scope.rstrip(".")
        variable = variable.split("[")[0]
        if variable == "Q" and scope:
            name = scope
        else:
            name = f"{scope}.{variable}" if scope else variable
    elif "." in name and name.rsplit(".", 1)[1].startswith("$"):
        name = name.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", name)


class Netlist:
    def __init__(self, module, reset_ports):
        self.cells = module["cells"]
        self.reset_ports = set(reset_ports)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name, None)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {name} ({kind}) gives no direction for pin {pin}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            if kind.startswith("$mem") and kind not in ("$memrd", "$memrd_v2"):
                raise CheckError(f"memory cell {name} ({kind}) is not supported: only read-only tables are")
        self.flops = [name for name, cell in self.cells.items() if cell["type"] in FLOPS]
        self.latches = [name for name, cell in self.cells.items() if cell["type"] in LATCHES]
        self.macros = [name for name, cell in self.cells.items() if not cell["type"].startswith("$")]
        self.name = {cell: register_name(cell) for cell in self.flops + self.latches}
        self.origin_memo = {}
        self.source_memo = {}

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell["port_directions"]
        if cell["type"] in ("$memrd", "$memrd_v2") and int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
            raise CheckError(f"memory read port {cell_name} is clocked, which the check does not trace")
        return [bit for pin, bits in cell["connections"].items() if directions[pin] == "input" for bit in bits]

    # Bitwise cells and multiplexers are traced bit by bit, so that one field of a register is judged apart
    # from the others. Every other cell depends on all its inputs.
    def bit_inputs(self, cell_name, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in BITWISE:
            found = []
            for pin in ("A", "B"):
                if pin not in pins:
                    continue
                bits = pins[pin]
                if index < len(bits):
                    found.append(bits[index])
                elif int(cell["parameters"].get(f"{pin}_SIGNED", "0"), 2) and bits:
                    found.append(bits[-1])
            return found
        if kind in ("$mux", "$pmux", "$bmux"):
            width = len(pins["Y"])
            words = [pins["A"][index]] if kind != "$bmux" else []
            data = pins["B"] if kind == "$pmux" else pins.get("B", []) if kind == "$mux" else pins["A"]
            words += data[index::width]
            return words + list(pins["S"])
        return self.inputs(cell_name)

    # Reset origins: the reset ports whose assertion clears a register, traced through gates and through
    # the flops of reset synchronizers to the ports that clear those.
    def origins(self, cell_name, path=()):
        if cell_name in self.origin_memo:
            return self.origin_memo[cell_name]
        if cell_name in path:
            raise CheckError(f"reset loop through {self.name.get(cell_name, cell_name)}")
        cell = self.cells[cell_name]
        found = set()
        for pin in ASYNC_PINS:
            if pin not in cell["connections"]:
                continue
            active = self.active_level(cell, pin)
            for bit in cell["connections"][pin]:
                if isinstance(bit, str):
                    if bit == active:
                        raise CheckError(f"{self.name[cell_name]} is held in reset by a constant {pin}")
                    continue
                found |= self.reset_cone(bit, path + (cell_name,))
        self.origin_memo[cell_name] = frozenset(found)
        return self.origin_memo[cell_name]

    @staticmethod
    def active_level(cell, pin):
        polarity = cell["parameters"].get(f"{pin}_POLARITY", cell["parameters"].get("ARST_POLARITY", "1"))
        return "1" if int(polarity, 2) else "0"

    def reset_cone(self, start, path):
        found = set()
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            kind, name, _ = self.driver.get(bit, (None, None, None))
            if kind is None:
                raise CheckError(f"undriven net bit {bit} on a reset path")
            if kind == "port":
                found.add(name)
            elif self.cells[name]["type"] in FLOPS:
                found |= self.origins(name, path)
            elif self.cells[name]["type"] in LATCHES or not self.cells[name]["type"].startswith("$"):
                raise CheckError(f"a reset path runs through {name}")
            else:
                stack.extend(self.inputs(name))
        return found

    # Sources: the registers and reset ports that reach a bit through gates alone
    def sources(self, start):
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if isinstance(bit, str) or bit in self.source_memo:
                stack.pop()
                continue
            kind, name, pin = self.driver.get(bit, (None, None, None))
            if kind is None or kind == "port":
                self.source_memo[bit] = frozenset([("port", name)]) if name in self.reset_ports else frozenset()
                stack.pop()
                continue
            kind_of_cell = self.cells[name]["type"]
            if kind_of_cell in FLOPS or kind_of_cell in LATCHES:
                self.source_memo[bit] = frozenset([("cell", name)])
                stack.pop()
                continue
            if not kind_of_cell.startswith("$"):
                self.source_memo[bit] = frozenset()
                stack.pop()
                continue
            index = self.cells[name]["connections"][pin].index(bit)
            feeding = [each for each in self.bit_inputs(name, index) if isinstance(each, int)]
            pending = [each for each in feeding if each not in self.source_memo]
            if pending:
                if bit in open_bits:
                    raise CheckError(f"combinational loop through {name}")
                open_bits.add(bit)
                stack.extend(pending)
                continue
            found = set()
            for each in feeding:
                found |= self.source_memo[each]
            self.source_memo[bit] = frozenset(found)
            open_bits.discard(bit)
            stack.pop()
        return self.source_memo.get(start, frozenset())

    # A clock gate's latch is judged against the registers on its gated clock.
    def gated_origins(self, latch):
        flops = set()
        stack = list(self.cells[latch]["connections"]["Q"])
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            for name, pin in self.loads.get(bit, []):
                kind = self.cells[name]["type"]
                if kind in FLOPS:
                    if pin == "CLK":
                        flops.add(name)
                elif kind.startswith("$") and kind not in LATCHES:
                    for out_pin, bits in self.cells[name]["connections"].items():
                        if self.cells[name]["port_directions"][out_pin] == "output":
                            stack.extend(bits)
        if not flops:
            return None
        return frozenset.intersection(*(self.origins(flop) for flop in flops))

    def feeds_one_flop(self, bits):
        for cell, index in bits:
            loads = self.loads.get(self.cells[cell]["connections"]["Q"][index], [])
            if len(loads) != 1 or self.cells[loads[0][0]]["type"] not in FLOPS or loads[0][1] != "D":
                return False
        return True


# CROSSINGS
def label(origins):
    return ",".join(sorted(origins)) if origins else "none"


def find_crossings(netlist):
    groups = defaultdict(lambda: {"sources": set(), "bits": set()})
    unjudged = []
    for cell in netlist.flops + netlist.latches:
        kind = netlist.cells[cell]["type"]
        if kind in FLOPS:
            own = netlist.origins(cell)
        else:
            own = netlist.gated_origins(cell)
            if own is None:
                unjudged.append(netlist.name[cell])
                continue
        connections = netlist.cells[cell]["connections"]
        shared = set()
        for pin in DATA_PINS:
            bits = connections.get(pin, [])
            if len(bits) == 1 and len(connections["Q"]) > 1:
                shared |= netlist.sources(bits[0])
        for index in range(len(connections["Q"])):
            found = set(shared)
            for pin in DATA_PINS:
                bits = connections.get(pin, [])
                if len(bits) == len(connections["Q"]):
                    found |= netlist.sources(bits[index])
            for kind_of_source, source in found:
                if kind_of_source == "port":
                    source_name, source_origins = source, frozenset([source])
                else:
                    source_name = netlist.name[source]
                    in_flop = netlist.cells[source]["type"] in FLOPS
                    source_origins = netlist.origins(source) if in_flop else frozenset()
                for origin in source_origins - own:
                    group = groups[(netlist.name[cell], origin, label(own))]
                    group["sources"].add(source_name)
                    group["bits"].add((cell, index))
    return groups, unjudged


# LIST
# Names are matched as sign-off matches them: '*' is the only wildcard, and brackets are literal.
def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def load_list(path):
    try:
        with open(path, "rb") as file:
            data = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    unknown = set(data) - {"crossing"}
    if unknown:
        raise CheckError(f"{path}: unknown keys {sorted(unknown)}")
    entries = data.get("crossing", [])
    if not entries:
        raise CheckError(f"{path} lists no crossing")
    keys = {"to", "from", "from_reset", "to_reset", "scheme", "reason"}
    for number, entry in enumerate(entries, 1):
        missing = keys - set(entry) - {"reason"}
        extra = set(entry) - keys
        if missing or extra:
            raise CheckError(f"{path}: entry {number} lacks {sorted(missing)} or has unknown {sorted(extra)}")
        for key in ("to", "from"):
            if isinstance(entry[key], str):
                entry[key] = [entry[key]]
    return entries


def covers(entry, group, sources):
    destination, origin, own = group
    return (any(matches(pattern, destination) for pattern in entry["to"])
            and entry["from_reset"] == origin and entry["to_reset"] == own
            and all(any(matches(pattern, source) for pattern in entry["from"]) for source in sources))


def judge(netlist, groups, entries):
    faults = []
    lines = []
    used = defaultdict(set)
    for number, entry in enumerate(entries, 1):
        words = len(str(entry.get("reason", "")).split())
        if words < MIN_REASON_WORDS:
            faults.append(f"entry {number} ({entry['to'][0]}) has no written reason")
        if entry["scheme"] not in SCHEMES:
            faults.append(f"entry {number} ({entry['to'][0]}) has the unknown scheme '{entry['scheme']}'")
    for group in sorted(groups):
        sources = sorted(groups[group]["sources"])
        bits = groups[group]["bits"]
        destination, origin, own = group
        text = f"{destination} <- {', '.join(sources)} [{origin} -> {own}]"
        match = next((number for number, entry in enumerate(entries, 1) if covers(entry, group, sources)), None)
        if match is None:
            lines.append(f"UNLISTED  {text}")
            faults.append(f"no entry covers {text}")
            continue
        entry = entries[match - 1]
        used[match] |= set(sources)
        problem = ""
        if entry["scheme"] == "single" and len(bits) != 1:
            problem = f"a single-bit scheme on {len(bits)} bits"
        if entry["scheme"] == "synchroniser" and not netlist.feeds_one_flop(bits):
            problem = "a synchroniser stage that feeds more than the next flop"
        if problem:
            faults.append(f"entry {match} gives {text} {problem}")
            lines.append(f"WRONG     {text}  entry {match} ({entry['scheme']}): {problem}")
            continue
        lines.append(f"covered   {text}  entry {match} ({entry['scheme']}): {entry.get('reason', '')}")
    for number, entry in enumerate(entries, 1):
        if number not in used:
            faults.append(f"entry {number} ({', '.join(entry['to'])} from {entry['from_reset']}) matches no crossing")
            continue
        for pattern in entry["from"]:
            if not any(matches(pattern, source) for source in used[number]):
                faults.append(f"entry {number}: source '{pattern}' matches no crossing that the entry covers")
    return lines, faults


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--hold", nargs="+", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.cells, args.list] + args.libs + args.files:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        entries = load_list(args.list)
        module = elaborate(args, work)
        missing = set(args.resets) - set(module["ports"])
        if missing:
            raise CheckError(f"reset ports {sorted(missing)} are not ports of {args.top}")
        netlist = Netlist(module, args.resets)
        groups, unjudged = find_crossings(netlist)
        lines, faults = judge(netlist, groups, entries)
    except CheckError as error:
        print(f"FAIL check-reset-crossings: {error}")
        return 1

    out = [f"reset crossings of {args.top} with {', '.join(args.hold) or 'no port'} held at 0: "
           f"{len(netlist.flops)} flop cells, {len(groups)} crossing groups, {len(entries)} entries"]
    used_schemes = sorted({entry["scheme"] for entry in entries if entry["scheme"] in SCHEMES})
    out += [f"scheme {scheme}: {SCHEMES[scheme]}" for scheme in used_schemes]
    out += lines
    out.append(f"not judged: the inputs of {len(netlist.macros)} SRAM macros, whose outputs count as registers "
               f"without a reset; {len(unjudged)} clock-gate latches that clock no register")
    out += [f"fault: {fault}" for fault in faults]
    if faults:
        out.append(f"FAIL check-reset-crossings: {len(faults)} faults in {len(groups)} crossing groups")
    else:
        out.append(f"PASS check-reset-crossings: {len(groups)} crossing groups, each covered by a reasoned entry")
    text = "\n".join(out)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
