"""Steady-state window, register duty and SRAM access tables from the probed workload run."""
import argparse
import bisect
import csv
import json
import re
import sys
from collections import Counter, defaultdict

BLOCK_CYCLES = 1280
BANDS = [(0.0, 0.01, "<1%"), (0.01, 0.10, "1-10%"), (0.10, 0.25, "10-25%"), (0.25, 0.50, "25-50%"), (0.50, 1.01, ">=50%")]


def fail(message):
    sys.exit(f"duty_report: {message}")


def read_log(path):
    events, accesses, takes, cycles, groups = [], defaultdict(list), defaultdict(set), {}, {}
    edges = {}
    opens = {}
    finish = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "E":
                events.append((float(fields[2]), fields[1], [int(v) for v in fields[3:]]))
            elif fields[0] == "A":
                port, edge, time, write, address, mask, state = fields[1:8]
                accesses[int(port)].append((int(edge), float(time), write == "1", int(address), int(mask, 16), int(state)))
            elif fields[0] == "T":
                takes[int(fields[1])].add(int(fields[2]))
            elif fields[0] == "C":
                cycles[int(fields[1])] = int(fields[2])
                edges[int(fields[1])] = int(fields[3])
            elif fields[0] == "G":
                groups[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "K":
                opens[int(fields[1])] = int(fields[2])
            elif fields[0] == "F":
                finish = float(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: line not understood: {line.strip()}")
    if finish is None:
        fail(f"{path}: the run did not reach its end (no final line)")
    return events, accesses, takes, cycles, groups, finish, edges, opens


def find_window(events, finish):
    # First block start once initialisation is done and the filter is enabled
    init_rise = None
    start = None
    for time, kind, values in sorted(events):
        if kind == "init_done":
            if values[0] == 1:
                init_rise = time
            elif start is not None:
                fail(f"initialisation runs again at {time:.3f} ns, inside the window from {start[0]:.3f} ns")
        elif kind == "block_start" and start is None and init_rise is not None and values == [1, 1]:
            start = (time, init_rise)
    if init_rise is None:
        fail("the run has no end of memory initialisation (u_seq.init_done never rises)")
    if start is None:
        fail("no block starts after initialisation with the filter enabled")
    enable_rise = max((t for t, k, v in events if k == "enable" and v[0] == 1 and t <= start[0]), default=None)
    return start[0], finish, start[1], enable_rise


def liberty_energy(path, letter):
    # Rise energy of the clock pin for a read and for a write, in pJ
    text = open(path).read()
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"([\d.]+)(m?V)"', text)
    if not cap or not volt:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    scale = float(cap.group(1)) * {"pf": 1.0, "ff": 1e-3}[cap.group(2).lower()]
    scale *= (float(volt.group(1)) * (1e-3 if volt.group(2) == "mV" else 1.0)) ** 2
    pin = re.search(r"pin\(\s*%s_CLK\s*\)\s*\{(.*?)\n\s*pin\(" % letter, text, re.S)
    if not pin:
        fail(f"{path}: no pin {letter}_CLK")
    energy = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)', pin.group(1)):
        energy[re.sub(r"\s+", "", when)] = float(value) * scale
    read = energy.get(f"{letter}_MEN&!{letter}_WEN&{letter}_REN")
    write = energy.get(f"{letter}_MEN&{letter}_WEN&!{letter}_REN")
    if read is None or write is None:
        fail(f"{path}: no read or write energy on {letter}_CLK")
    return read, write


def pass_names(path):
    if not path:
        return {}
    match = re.search(r"typedef enum logic \[\d+:0\] \{([^}]*)\}\s*pass_t;", open(path).read())
    if not match:
        fail(f"{path}: no pass_t enumeration")
    return {i: name.strip() for i, name in enumerate(match.group(1).split(","))}


def window_command(args):
    events, _, _, _, _, finish, _, _ = read_log(args.log)
    start, end, init_rise, enable_rise = find_window(events, finish)
    with open(args.out, "w") as out:
        out.write(f"from_ns {start:.3f}\n")
        out.write(f"to_ns {end:.3f}\n")
        out.write(f"found as the sym_clk_tree rising edge at which u_seq.u_start.block_start first rises with u_seq.init_done "
                  f"(rose {init_rise:.3f} ns) and u_apb.ctrl_enable (rose {enable_rise:.3f} ns) high, to the bench's $finish\n")
    print(open(args.out).read(), end="")


def tables_command(args):
    design = json.load(open(args.map))
    events, accesses, takes, cycles, counts, finish, edges, opens = read_log(args.log)
    window = dict(line.split()[:2] for line in open(args.window) if line.startswith(("from_ns", "to_ns")))
    start, end = float(window["from_ns"]), float(window["to_ns"])
    if abs(end - finish) > 0.001:
        fail(f"the run ended at {finish:.3f} ns, not at the window's end {end:.3f} ns")
    clocks = design["clocks"]
    for clock in clocks:
        if cycles.get(clock["index"], 0) == 0:
            fail(f"clock {clock['net']} has no cycles in the window")
    sym_clock = next(c["index"] for c in clocks if c["net"] == "sym_clk_tree")
    blocks = cycles[sym_clock] / BLOCK_CYCLES
    sym_hz = 1.0e9 / args.period_ns

    # CLOCK GATES
    gates = design.get("gates", [])
    open_fraction = {}
    for gate in gates:
        if gate["index"] not in opens:
            fail(f"clock gate {gate['name']} has no count in the run")
        open_fraction[gate["index"]] = opens[gate["index"]] / cycles[gate["clock"]]

    # REGISTERS
    registers = design["registers"]
    rows = []
    for group in design["groups"]:
        if group["index"] not in counts:
            fail(f"register group {group['name']} has no count in the run")
        changes, loads = counts[group["index"]]
        total = cycles[group["clock"]]
        members = [registers[i] for i in group["cells"]]
        enables = [ff["load"] is not None for ff in members]
        gated = [ff.get("gate") for ff in members]
        clock_fraction = sum(ff["bits"] * (1.0 if ff.get("gate") is None else open_fraction[ff["gate"]])
                             for ff in members) / group["bits"]
        rows.append({
            "group": group["name"], "unit": group["unit"], "clock": group["domain"],
            "clock_net": clocks[group["clock"]]["net"], "bits": group["bits"], "cycles": total,
            "change_fraction": round(changes / total, 5), "load_fraction": round(loads / total, 5),
            "clock_fraction": round(clock_fraction, 5),
            "enable": "yes" if all(enables) else "no" if not any(enables) else "partial",
            "gate": ";".join(sorted(set(gates[g]["name"] for g in gated if g is not None))
                             + (["ungated"] if None in gated and any(g is not None for g in gated) else [])),
            "reset": "async" if all(ff["async_reset"] for ff in members) else "none" if not any(ff["async_reset"] for ff in members) else "partial",
            "sync_clear": "yes" if any(ff["sync_clear"] for ff in members) else "no",
            "never_gated": group["never_gated"],
            "rtl": ";".join(sorted(set(ff["src"] for ff in members)))})
    with open(args.duty, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # SRAM PORTS
    names = pass_names(args.pass_enum)
    sram_rows = []
    by_instance = defaultdict(list)
    read_use = {}
    for port in design["srams"]:
        index = port["index"]
        listed = accesses.get(index, [])
        read_edges = [a[0] for a in listed if not a[2]]
        taken = takes.get(index, set())
        for position, access in enumerate(listed):
            edge, time, write, address, mask, state = access
            by_instance[port["instance"]].append((time, index, access))
            if write:
                continue
            if edge + 2 > edges[port["clock"]]:
                read_use[(index, edge)] = "cut"
                continue
            following = bisect.bisect_right(read_edges, edge)
            next_read = read_edges[following] if following < len(read_edges) else edge + 10**9
            if edge + 2 in taken:
                use = "used"
            elif any(e in taken for e in range(edge + 3, min(next_read, edge + 4096) + 2)):
                use = "late"
            else:
                use = "unused"
            read_use[(index, edge)] = use

    dead = Counter()
    dead_states = defaultdict(Counter)
    unread = Counter()
    for instance, listed in by_instance.items():
        pending = defaultdict(list)
        for time, index, (edge, _, write, address, mask, state) in sorted(listed, key=lambda item: (item[0], item[2][2])):
            if write:
                for earlier in pending[address]:
                    earlier[1] &= ~mask
                    if earlier[1] == 0 and not earlier[2]:
                        earlier[2] = True
                        if start < earlier[0] <= end:
                            dead[earlier[3]] += 1
                            dead_states[earlier[3]][earlier[4]] += 1
                pending[address] = [e for e in pending[address] if not e[2]]
                pending[address].append([time, mask, False, index, state])
            elif read_use[(index, edge)] not in ("unused",):
                pending[address] = []
        for address, left in pending.items():
            for earlier in left:
                if start < earlier[0] <= end:
                    unread[earlier[3]] += 1

    for port in design["srams"]:
        index = port["index"]
        inside = [a for a in accesses.get(index, []) if start < a[1] <= end]
        reads = [a for a in inside if not a[2]]
        writes = [a for a in inside if a[2]]
        uses = Counter(read_use[(index, a[0])] for a in reads)
        unused_states = Counter(names.get(a[5], str(a[5])) for a in reads if read_use[(index, a[0])] == "unused")
        macro = port["macro"]
        read_pj, write_pj = liberty_energy(f"{args.liberty}/{macro}_typ_1p20V_25C.lib", port["port"])
        unused_per_block = uses["unused"] / blocks
        dead_per_block = dead[index] / blocks
        waste_mw = (unused_per_block * read_pj + dead_per_block * write_pj) * 1e-12 * sym_hz / BLOCK_CYCLES * 1e3
        sram_rows.append({
            "instance": port["instance"], "port": port["port"], "clock": port["domain"],
            "reads_per_block": round(len(reads) / blocks, 1), "writes_per_block": round(len(writes) / blocks, 1),
            "unused_reads_per_block": round(unused_per_block, 1), "late_reads_per_block": round(uses["late"] / blocks, 1),
            "dead_writes_per_block": round(dead_per_block, 1), "writes_unread_at_end": unread[index],
            "read_pj": round(read_pj, 2), "write_pj": round(write_pj, 2), "unused_mw": round(waste_mw, 4),
            "unused_reads_by_pass": " ".join(f"{k}:{round(v / blocks, 1)}" for k, v in unused_states.most_common()),
            "dead_writes_by_pass": " ".join(f"{names.get(k, str(k))}:{round(v / blocks, 1)}" for k, v in dead_states[index].most_common()),
            "reads_cut_by_end": uses["cut"],
            "issued_by": ";".join(port["issued_by"]),
            "consumers": ";".join(sorted(set(c["src"] for c in port["consumers"])))})
    with open(args.sram, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(sram_rows[0]))
        writer.writeheader()
        writer.writerows(sram_rows)

    # SUMMARY
    lines = [f"window {start:.3f} to {end:.3f} ns, {blocks:.2f} blocks of {BLOCK_CYCLES} sym_clk cycles"]
    lines += [f"clock {c['net']} ({c['domain']}): {cycles[c['index']]} cycles" for c in clocks]
    lines.append("")
    lines.append("Register bits by the fraction of cycles in which the value changes")
    header = f"{'unit':<20}" + "".join(f"{label:>9}" for _, _, label in BANDS) + f"{'bits':>8}{'no enable':>11}{'gated':>8}"
    lines.append(header)
    units = sorted(set(r["unit"] for r in rows))
    totals = Counter()
    for unit in units + ["all"]:
        selected = [r for r in rows if unit in ("all", r["unit"])]
        band_bits = [sum(r["bits"] for r in selected if low <= r["change_fraction"] < high) for low, high, _ in BANDS]
        plain = sum(r["bits"] for r in selected if r["enable"] == "no")
        gated = sum(r["bits"] for r in selected if r["gate"])
        lines.append(f"{unit:<20}" + "".join(f"{b:>9}" for b in band_bits)
                     + f"{sum(r['bits'] for r in selected):>8}{plain:>11}{gated:>8}")
    lines.append("")
    lines.append("Gating candidates: bits x (clock fraction - change fraction), never-gated kinds left out")
    lines.append(f"{'group':<48}{'clock':>8}{'bits':>6}{'change':>9}{'load':>9}{'clocked':>9}{'score':>8}")
    candidates = sorted((r for r in rows if not r["never_gated"]),
                        key=lambda r: -r["bits"] * (r["clock_fraction"] - r["change_fraction"]))
    for r in candidates[:30]:
        lines.append(f"{r['group']:<48}{r['clock']:>8}{r['bits']:>6}{r['change_fraction']:>9.4f}{r['load_fraction']:>9.4f}"
                     f"{r['clock_fraction']:>9.4f}{r['bits'] * (r['clock_fraction'] - r['change_fraction']):>8.1f}")
    lines.append("")
    lines.append("SRAM accesses per block, and the power of reads nobody takes and of writes overwritten unread")
    lines.append(f"{'port':<12}{'reads':>8}{'writes':>8}{'unused':>8}{'late':>7}{'dead wr':>9}{'rd pJ':>8}{'wr pJ':>8}{'mW':>8}")
    for r in sram_rows:
        lines.append(f"{r['instance'] + ' ' + r['port']:<12}{r['reads_per_block']:>8}{r['writes_per_block']:>8}"
                     f"{r['unused_reads_per_block']:>8}{r['late_reads_per_block']:>7}{r['dead_writes_per_block']:>9}"
                     f"{r['read_pj']:>8}{r['write_pj']:>8}{r['unused_mw']:>8}")
    lines.append(f"{'all':<12}{'':>64}{sum(r['unused_mw'] for r in sram_rows):>8.3f}")
    open(args.summary, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("log")
    window.add_argument("--out", required=True)
    tables = commands.add_parser("tables")
    tables.add_argument("log")
    tables.add_argument("--map", required=True)
    tables.add_argument("--window", required=True)
    tables.add_argument("--liberty", required=True)
    tables.add_argument("--pass-enum")
    tables.add_argument("--period-ns", type=float, default=8.333, help="sym_clk period of the run")
    tables.add_argument("--duty", required=True)
    tables.add_argument("--sram", required=True)
    tables.add_argument("--summary", required=True)
    args = parser.parse_args()
    {"window": window_command, "tables": tables_command}[args.command](args)


if __name__ == "__main__":
    main()
