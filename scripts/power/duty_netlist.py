"""Register groups, load conditions and SRAM read consumers of the elaborated design, with probe nets for the simulation."""
import argparse
import json
import re
import sys
from collections import defaultdict

FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
NOT_COMB = FF_TYPES | {"$dlatch", "$adlatch", "$dlatchsr", "$meminit", "$meminit_v2", "$scopeinfo", "$print", "$check"}
FUNCTIONAL_CLOCKS = ("sym_clk", "rx_clk", "pclk")
UNIT_CLOCKS = "sym_clk,sym_clk_tree,rx_clk,rx_clk_tree,pclk,pclk_tree"
LIBRARY_CELLS = "kit_cells.sv"


def fail(message):
    sys.exit(f"duty_netlist: {message}")


def param(cell, name, default=None):
    value = cell["parameters"].get(name)
    return default if value is None else int(value, 2)


def scope_of(cell_name):
    # $flatten\u_tf.\g_unit[0].u_butterfly.$driver$s1_c -> ("u_tf.g_unit[0].u_butterfly", "s1_c")
    flat = cell_name.replace("$flatten\\", "").replace("\\", "")
    match = re.match(r"^(.*?)\.?\$driver\$(.+)$", flat)
    if match:
        return match.group(1), match.group(2)
    return flat.split(".$")[0] if ".$" in flat else "", None


def assigned_names(source):
    # Targets of non-blocking assignments in the always block that a source location opens
    match = re.match(r"^(.*):(\d+)\.", source)
    if not match:
        return set()
    try:
        lines = open(match.group(1)).read().splitlines()
    except OSError:
        return set()
    first = int(match.group(2)) - 1
    block = []
    for line in lines[first:first + 200]:
        if block and re.match(r"^\s*always", line):
            break
        block.append(line)
    return set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", "\n".join(block)))


def merge_generate(name):
    # Bits of one variable declared in a generate loop form one group
    return re.sub(r"\.g_\w+\[\d+\](?=\.[^.]+$)", "", name)


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        self.design = design
        self.module = design["modules"]["dragonera_ec"]
        self.cells = self.module["cells"]
        self.netnames = self.module["netnames"]
        self.ports = self.module["ports"]
        self.next_bit = 1 + max(bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int))
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port, "input")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.readers[bit].append((name, port))
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name)
        self.aliases = defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            for offset, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, offset, len(net["bits"])))

    def comb(self, name):
        cell_type = self.cells[name]["type"]
        return cell_type.startswith("$") and cell_type not in NOT_COMB

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_net(self, name, bits):
        if name in self.netnames:
            fail(f"net {name} exists already")
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {"keep": "1"}}

    def fanin_ports(self, bit, seen=None):
        # Input ports behind a bit through logic, stopping at registers and latches
        seen = set() if seen is None else seen
        if not isinstance(bit, int) or bit in seen:
            return set()
        seen.add(bit)
        source = self.driver.get(bit)
        if source is None:
            return set()
        if source[0] == "port":
            return {source[1]}
        if not self.comb(source[0]):
            return set()
        found = set()
        cell = self.cells[source[0]]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for other in bits:
                    found |= self.fanin_ports(other, seen)
        return found

    def forward_cells(self, start_bits):
        # Logic cells reached from the bits before the next register
        reached = set()
        stack = [bit for bit in start_bits if isinstance(bit, int)]
        seen_bits = set(stack)
        while stack:
            bit = stack.pop()
            for name, _ in self.readers.get(bit, []):
                if name in reached or not self.comb(name):
                    continue
                reached.add(name)
                cell = self.cells[name]
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        for other in bits:
                            if isinstance(other, int) and other not in seen_bits:
                                seen_bits.add(other)
                                stack.append(other)
        return reached

    def backward_cells(self, bits, within):
        cone = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set(stack)
        while stack:
            bit = stack.pop()
            source = self.driver.get(bit)
            if source is None or source[0] not in within or source[0] in cone:
                continue
            cone.add(source[0])
            cell = self.cells[source[0]]
            for port, others in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for other in others:
                        if isinstance(other, int) and other not in seen:
                            seen.add(other)
                            stack.append(other)
        return cone

    def clone_cone(self, cone, replaced, tag):
        # Copies the cone with some bits replaced, and returns the copy's bit map
        mapping = dict(replaced)
        for name in cone:
            cell = self.cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit, new in zip(bits, self.new_bits(len(bits))):
                        if isinstance(bit, int):
                            mapping[bit] = new
        for index, name in enumerate(sorted(cone)):
            cell = self.cells[name]
            connections = {}
            for port, bits in cell["connections"].items():
                connections[port] = [mapping.get(bit, bit) for bit in bits]
            self.cells[f"$duty${tag}${index}"] = {
                "hide_name": 1, "type": cell["type"], "parameters": dict(cell["parameters"]),
                "attributes": {}, "port_directions": dict(cell["port_directions"]), "connections": connections}
        return mapping


def width_param(bits):
    return format(len(bits), "032b")


def splice(raw, probe, out):
    # The probe goes inside the top module, so it reads the nets by their own names
    text = open(raw).read()
    cut = text.rfind("endmodule")
    if "module dragonera_ec(" not in text or cut < 0:
        fail(f"{raw} holds no top module")
    open(out, "w").write(text[:cut] + open(probe).read() + text[cut:])


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--splice":
        splice(*sys.argv[2:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("elaborated")
    parser.add_argument("--probed", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--probe-sv", required=True)
    parser.add_argument("--block-start", default="u_seq.u_start.block_start")
    parser.add_argument("--init-done", default="u_seq.init_done")
    parser.add_argument("--enable", default="u_apb.ctrl_enable")
    parser.add_argument("--pass-state", default="u_seq.pass")
    parser.add_argument("--unit-clocks", default=UNIT_CLOCKS)
    parser.add_argument("--gate-module", default="ec_clock_gate")
    args = parser.parse_args()

    netlist = Netlist(args.elaborated)
    cells = netlist.cells

    # UNIT CLOCKS AND CLOCK GATES
    unit_clocks = {}
    for name in args.unit_clocks.split(","):
        if name not in netlist.netnames:
            fail(f"unit clock {name} is not in the design")
        unit_clocks[netlist.netnames[name]["bits"][0]] = name
    gate_of_clock = {}
    for cell in cells.values():
        if cell["type"] != "$scopeinfo" or cell["attributes"].get("module", "").split("$")[0] != args.gate_module:
            continue
        instance = cell["attributes"]["hdlname"].replace(" ", ".")
        pins = {}
        for pin in ("clk", "enable", "gated_clk"):
            if f"{instance}.{pin}" not in netlist.netnames:
                fail(f"clock gate {instance} has no net for its pin {pin}")
            pins[pin] = netlist.netnames[f"{instance}.{pin}"]["bits"]
        gate_of_clock[pins["gated_clk"][0]] = {"name": instance, "clk": pins["clk"][0], "enable": pins["enable"]}
    gates = []

    # REGISTER GROUPS
    groups = {}
    clock_names = {}
    ff_list = []
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] not in FF_TYPES:
            continue
        q_bits = cell["connections"]["Q"]
        scope, variable = scope_of(name)
        source = cell["attributes"].get("src", "")
        library = LIBRARY_CELLS in source
        if library:
            # A library flop is named after the net that it drives in the module around it
            scope = scope.rsplit(".", 1)[0]
            variable = None
        if variable is None:
            assigned = assigned_names(source)
            best = None
            for bit in q_bits:
                for alias, _, width in netlist.aliases.get(bit, []):
                    if not alias.startswith(scope + ".") or "." in alias[len(scope) + 1:]:
                        continue
                    cover = sum(1 for other in q_bits if any(a[0] == alias for a in netlist.aliases.get(other, [])))
                    local = alias[len(scope) + 1:]
                    key = (local.split("[")[0] not in assigned, -cover, width, alias)
                    if best is None or key < best:
                        best = key
            if best is None:
                fail(f"register {name} has no net name in {scope}")
            variable = best[3][len(scope) + 1:]
        group_name = merge_generate(f"{scope}.{variable}" if scope else variable)

        # A gated register counts on its gate's clock and loads only while the gate is open
        clock_bit = cell["connections"]["CLK"][0]
        gate = None
        if clock_bit not in unit_clocks:
            if clock_bit not in gate_of_clock:
                net = next((a[0] for a in netlist.aliases.get(clock_bit, [])), str(clock_bit))
                fail(f"register {group_name} is clocked by {net}, which is neither a unit clock nor a clock gate's output")
            gate = gate_of_clock[clock_bit]
            if "index" not in gate:
                if gate["clk"] not in unit_clocks:
                    fail(f"clock gate {gate['name']} is not on a unit clock")
                enable = gate["enable"]
                if len(enable) != 1 or not isinstance(enable[0], int) or enable[0] not in netlist.driver:
                    fail(f"the enable of clock gate {gate['name']} cannot be traced (net {enable}, no driver)")
                gate["index"] = len(gates)
                netlist.add_net(f"duty_gate_{gate['index']}", enable)
                gates.append(gate)
            clock_bit = gate["clk"]
        domains = netlist.fanin_ports(clock_bit) & set(FUNCTIONAL_CLOCKS)
        if len(domains) != 1:
            fail(f"register {group_name} has clock sources {sorted(domains)}")
        domain = domains.pop()
        if clock_bit not in clock_names:
            clock_names[clock_bit] = {"index": len(clock_names), "domain": domain, "net": unit_clocks[clock_bit]}
        if gate is not None:
            gate.setdefault("clock", clock_names[clock_bit]["index"])

        kind = cell["type"]
        index = len(ff_list)
        enable = None
        clear = None
        if "EN" in cell["connections"]:
            netlist.add_net(f"duty_en_{index}", cell["connections"]["EN"])
            enable = f"duty_en_{index}" if param(cell, "EN_POLARITY", 1) else f"!duty_en_{index}"
        if "SRST" in cell["connections"]:
            netlist.add_net(f"duty_sr_{index}", cell["connections"]["SRST"])
            clear = f"duty_sr_{index}" if param(cell, "SRST_POLARITY", 1) else f"!duty_sr_{index}"
        if kind in ("$sdffe",):
            load = f"({enable} || {clear})"
        elif enable is not None:
            load = enable
        else:
            load = None
        if gate is not None:
            load = f"(duty_gate_{gate['index']} && {load})" if load else f"duty_gate_{gate['index']}"
        ff = {"cell": name, "type": kind, "bits": len(q_bits), "src": source.split("-")[0],
              "load": load, "clock": clock_names[clock_bit]["index"], "library": library,
              "gate": gate["index"] if gate else None,
              "async_reset": "ARST" in cell["connections"], "sync_clear": "SRST" in cell["connections"]}
        ff_list.append(ff)
        key = (group_name, clock_names[clock_bit]["index"])
        group = groups.setdefault(key, {"name": group_name, "unit": group_name.split(".")[0],
                                        "clock": clock_names[clock_bit]["index"], "domain": domain,
                                        "cells": [], "q_bits": []})
        group["cells"].append(index)
        group["q_bits"] += q_bits

    # NEVER GATED KINDS
    # Library flops sit in the synchronizers; those whose module also holds a net of the reset
    # synchronizer are reset synchronizers. Registers whose output reaches a synchronizer's first
    # flop through logic are the source side of a crossing.
    first_stage_inputs = set()
    for ff in ff_list:
        if ff["library"]:
            for bit in cells[ff["cell"]]["connections"]["D"]:
                first_stage_inputs.add(bit)
    for group in groups.values():
        unit = group["unit"]
        names = [ff_list[i] for i in group["cells"]]
        if unit.startswith("u_occ_") or unit == "u_pclk_tm":
            kind = "clock controller"
        elif any(ff["library"] for ff in names):
            module_scope = group["name"].rsplit(".", 2)[0]
            if any(alias.startswith(module_scope + ".") and alias.endswith(".release_n") for alias in netlist.netnames):
                kind = "reset synchronizer"
            else:
                kind = "synchronizer"
        elif group["name"].endswith(".toggle_seen") or group["name"].endswith(".toggle"):
            kind = "event toggle"
        else:
            kind = ""
            reached = netlist.forward_cells(group["q_bits"])
            outputs = set(group["q_bits"])
            for cell_name in reached:
                cell = cells[cell_name]
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        outputs.update(bits)
            if outputs & first_stage_inputs:
                kind = "crossing source"
        group["never_gated"] = kind

    group_list = sorted(groups.values(), key=lambda g: (g["domain"], g["name"]))
    for index, group in enumerate(group_list):
        group["index"] = index
        netlist.add_net(f"duty_q_{index}", group["q_bits"])
    for clock_bit, clock in clock_names.items():
        netlist.add_net(f"duty_clk_{clock['index']}", [clock_bit])

    # WINDOW SIGNALS
    by_name = {group["name"]: group for group in group_list}
    window = {}
    for role, name in (("block_start", args.block_start), ("init_done", args.init_done),
                       ("enable", args.enable), ("pass", args.pass_state)):
        if name not in by_name:
            fail(f"register {name} for the {role.replace('_', ' ')} is not in the design")
        window[role] = by_name[name]["index"]

    # SRAM PORTS
    sram_ports = []
    capture_of = {}
    for name in sorted(cells):
        cell = cells[name]
        if not cell["type"].startswith("RM_IHPSG13_"):
            continue
        instance = name.replace("$flatten\\", "").replace("\\", "").rsplit(".", 1)[0]
        for letter in ("A", "B"):
            if f"{letter}_MEN" not in cell["connections"]:
                continue
            connections = cell["connections"]
            index = len(sram_ports)
            port = {"index": index, "instance": instance, "macro": cell["type"], "port": letter}
            for pin in ("MEN", "WEN", "ADDR", "CLK"):
                netlist.add_net(f"duty_m{index}_{pin.lower()}", connections[f"{letter}_{pin}"])
            mask = connections[f"{letter}_BM"]
            port["mask"] = not all(bit == "1" for bit in mask)
            if port["mask"]:
                netlist.add_net(f"duty_m{index}_bm", mask)
            clock_bit = connections[f"{letter}_CLK"][0]
            domains = netlist.fanin_ports(clock_bit) & set(FUNCTIONAL_CLOCKS)
            if len(domains) != 1:
                fail(f"{instance} port {letter} has clock sources {sorted(domains)}")
            port["domain"] = domains.pop()
            if clock_bit not in clock_names:
                fail(f"{instance} port {letter} is on a clock that no register uses")
            port["clock"] = clock_names[clock_bit]["index"]

            # The register at the pins, and the registers that load from it
            dout = set(bit for bit in connections[f"{letter}_DOUT"] if isinstance(bit, int))
            reached = netlist.forward_cells(dout)
            reached_bits = set(dout)
            for cell_name in reached:
                for pin, bits in cells[cell_name]["connections"].items():
                    if cells[cell_name]["port_directions"].get(pin) == "output":
                        reached_bits.update(b for b in bits if isinstance(b, int))
            captures = [i for i, ff in enumerate(ff_list)
                        if set(cells[ff["cell"]]["connections"]["D"]) & reached_bits]
            port["captures"] = captures
            port["consumers"] = []
            if captures:
                capture_clock = ff_list[captures[0]]["clock"]
                if port["clock"] != capture_clock:
                    fail(f"{instance} port {letter} is captured on another clock")
                q_bits = [bit for i in captures for bit in cells[ff_list[i]["cell"]]["connections"]["Q"]]
                inverted = netlist.new_bits(len(q_bits))
                netlist.cells[f"$duty$flip{index}"] = {
                    "hide_name": 1, "type": "$not", "attributes": {},
                    "parameters": {"A_SIGNED": "0" * 32, "A_WIDTH": width_param(q_bits), "Y_WIDTH": width_param(q_bits)},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": q_bits, "Y": inverted}}
                forward = netlist.forward_cells(q_bits)
                forward_bits = set(q_bits)
                for cell_name in forward:
                    for pin, bits in cells[cell_name]["connections"].items():
                        if cells[cell_name]["port_directions"].get(pin) == "output":
                            forward_bits.update(b for b in bits if isinstance(b, int))
                targets = [(i, cells[ff["cell"]]["connections"]["D"]) for i, ff in enumerate(ff_list)
                           if set(cells[ff["cell"]]["connections"]["D"]) & forward_bits]
                targets += [(name_, p["bits"]) for name_, p in netlist.ports.items()
                            if p["direction"] == "output" and set(p["bits"]) & forward_bits]
                for number, (target, d_bits) in enumerate(targets):
                    cone = netlist.backward_cells(d_bits, forward)
                    mapping = netlist.clone_cone(cone, dict(zip(q_bits, inverted)), f"m{index}c{number}")
                    flipped = [mapping.get(bit, bit) for bit in d_bits]
                    dependence = netlist.new_bits(1)
                    netlist.cells[f"$duty$dep{index}_{number}"] = {
                        "hide_name": 1, "type": "$ne", "attributes": {},
                        "parameters": {"A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32, "A_WIDTH": width_param(d_bits),
                                       "B_WIDTH": width_param(d_bits), "Y_WIDTH": width_param([0])},
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": d_bits, "B": flipped, "Y": dependence}}
                    netlist.add_net(f"duty_dep_{index}_{number}", dependence)
                    if isinstance(target, int):
                        ff = ff_list[target]
                        if ff["clock"] != capture_clock:
                            fail(f"{instance} port {letter}: consumer on another clock")
                        port["consumers"].append({"ff": target, "load": ff["load"], "src": ff["src"]})
                    else:
                        port["consumers"].append({"output": target, "load": None, "src": "port " + target})
            sram_ports.append(port)

    # Where each port's enable comes from: the registers behind MEN
    for port in sram_ports:
        instance_cell = next(n for n in cells if n.replace("$flatten\\", "").replace("\\", "").startswith(port["instance"] + ".u_macro"))
        men = cells[instance_cell]["connections"][f"{port['port']}_MEN"]
        sources = set()
        stack = [bit for bit in men if isinstance(bit, int)]
        seen = set(stack)
        while stack:
            bit = stack.pop()
            source = netlist.driver.get(bit)
            if source is None or source[0] == "port":
                continue
            cell = cells[source[0]]
            if cell["type"] in FF_TYPES:
                sources.add(cell["attributes"].get("src", "").split("-")[0])
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for other in bits:
                        if isinstance(other, int) and other not in seen:
                            seen.add(other)
                            stack.append(other)
        port["issued_by"] = sorted(sources)

    json.dump(netlist.design, open(args.probed, "w"))
    clocks = sorted(clock_names.values(), key=lambda c: c["index"])
    gate_list = [{"index": g["index"], "name": g["name"], "clock": g["clock"]} for g in gates]
    json.dump({"clocks": clocks, "registers": ff_list, "groups": [{k: v for k, v in g.items() if k != "q_bits"} | {"bits": len(g["q_bits"])} for g in group_list],
               "gates": gate_list, "srams": sram_ports, "window": window}, open(args.map, "w"), indent=1)
    write_probe(args.probe_sv, clocks, ff_list, group_list, gate_list, sram_ports, window)


def write_probe(path, clocks, ff_list, group_list, gate_list, sram_ports, window):
    lines = []
    out = lines.append
    count = len(group_list)
    out("  // ACTIVITY PROBE")
    out("  real duty_from_ns;")
    out("  real duty_to_ns;")
    out("  integer duty_log;")
    out(f"  longint duty_change [0:{count - 1}];")
    out(f"  longint duty_load [0:{count - 1}];")
    out(f"  longint duty_cycles [0:{len(clocks) - 1}];")
    out(f"  longint duty_edge [0:{len(clocks) - 1}];")
    if gate_list:
        out(f"  longint duty_open [0:{len(gate_list) - 1}];")
    for group in group_list:
        out(f"  logic [{len(group['q_bits']) - 1}:0] duty_last_{group['index']};")
    out("  string duty_path;")
    out("  initial begin")
    out("    duty_from_ns = -1.0;")
    out("    duty_to_ns = 1.0e30;")
    out("    void'($value$plusargs(\"duty_from_ns=%f\", duty_from_ns));")
    out("    void'($value$plusargs(\"duty_to_ns=%f\", duty_to_ns));")
    out("    if (!$value$plusargs(\"duty_log=%s\", duty_path)) duty_path = \"duty.log\";")
    out("    duty_log = $fopen(duty_path, \"w\");")
    out(f"    for (int i = 0; i < {count}; i++) begin duty_change[i] = 0; duty_load[i] = 0; end")
    out(f"    for (int i = 0; i < {len(clocks)}; i++) begin duty_cycles[i] = 0; duty_edge[i] = 0; end")
    if gate_list:
        out(f"    for (int i = 0; i < {len(gate_list)}; i++) duty_open[i] = 0;")
    out("  end")
    out("")

    # Window events
    for role in ("block_start", "init_done", "enable"):
        if len(group_list[window[role]]["q_bits"]) != 1:
            fail(f"the {role.replace('_', ' ')} register is not a single bit")
    start, init, enable, state = (f"duty_q_{window[k]}" for k in ("block_start", "init_done", "enable", "pass"))
    out(f"  always @(posedge {start}) $fwrite(duty_log, \"E block_start %.3f %0d %0d\\n\", $realtime, {init}, {enable});")
    out(f"  always @({init}) $fwrite(duty_log, \"E init_done %.3f %0d\\n\", $realtime, {init});")
    out(f"  always @({enable}) $fwrite(duty_log, \"E enable %.3f %0d\\n\", $realtime, {enable});")
    out("")

    for clock in clocks:
        index = clock["index"]
        members = [g for g in group_list if g["clock"] == index]
        out(f"  always @(posedge duty_clk_{index}) begin")
        out(f"    duty_edge[{index}] = duty_edge[{index}] + 1;")
        out("    if ($realtime > duty_from_ns && $realtime <= duty_to_ns) begin")
        out(f"      duty_cycles[{index}] = duty_cycles[{index}] + 1;")
        for gate in (g for g in gate_list if g["clock"] == index):
            out(f"      if (duty_gate_{gate['index']}) duty_open[{gate['index']}] = duty_open[{gate['index']}] + 1;")
        for group in members:
            terms = [ff_list[i]["load"] for i in group["cells"]]
            gi = group["index"]
            out(f"      if (duty_q_{gi} != duty_last_{gi}) duty_change[{gi}] = duty_change[{gi}] + 1;")
            if any(term is None for term in terms):
                out(f"      duty_load[{gi}] = duty_load[{gi}] + 1;")
            else:
                out(f"      if ({' || '.join(sorted(set(terms)))}) duty_load[{gi}] = duty_load[{gi}] + 1;")
        out("    end")
        for group in members:
            out(f"    duty_last_{group['index']} = duty_q_{group['index']};")

        # Accesses at the pins and the loads that take a read word
        for port in (p for p in sram_ports if p["clock"] == index):
            number = port["index"]
            mask = f"duty_m{number}_bm" if port["mask"] else "1'b1"
            out(f"    if (duty_m{number}_men) $fwrite(duty_log, \"A {number} %0d %.3f %0d %0d %h %0d\\n\", duty_edge[{index}], "
                f"$realtime, duty_m{number}_wen, duty_m{number}_addr, {mask}, {state});")
            if port["consumers"]:
                takes = [f"(({consumer['load'] or '1'}) && duty_dep_{number}_{k})" for k, consumer in enumerate(port["consumers"])]
                out(f"    if ({' || '.join(takes)}) $fwrite(duty_log, \"T {number} %0d\\n\", duty_edge[{index}]);")
        out("  end")
        out("")

    out("  final begin")
    out("    $fwrite(duty_log, \"F %.3f\\n\", $realtime);")
    for clock in clocks:
        out(f"    $fwrite(duty_log, \"C {clock['index']} %0d %0d\\n\", duty_cycles[{clock['index']}], duty_edge[{clock['index']}]);")
    out(f"    for (int i = 0; i < {count}; i++) $fwrite(duty_log, \"G %0d %0d %0d\\n\", i, duty_change[i], duty_load[i]);")
    if gate_list:
        out(f"    for (int i = 0; i < {len(gate_list)}; i++) $fwrite(duty_log, \"K %0d %0d\\n\", i, duty_open[i]);")
    out("    $fclose(duty_log);")
    out("  end")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
