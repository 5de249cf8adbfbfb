import argparse
import hashlib
import json
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"
STRIPE_LAYER = "TopMetal2"

# ASSUMED CHIP GRID
STRIPE_WIDTH = 12.0                        # um
NET_PITCH = 80.0                           # um between stripes of one net
STRIPE_OFFSETS = {"VSS": 30.0, "VDD": 70.0}   # um, first stripe centre above the die's south edge

# The straps stop about 11 um inside the die edge and 1.6 um short of the keep-out.
EDGE_REACH = 20.0                          # um from an edge or the keep-out that still counts as at it

RULES_FILE = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
RULE_NAMES = ("TV2_a", "TV2_b", "TV2_c", "TV2_d", "TM2_a", "TM2_b", "TM2_bR", "TM2_bR_w", "TM2_c", "TM2_d",
              "Slt_i_w")


class FeedError(Exception):
    pass


def read_rules(path):
    with open(path) as file:
        table = json.load(file).get("drc_rules", {})
    missing = [name for name in RULE_NAMES if name not in table]
    if missing:
        raise FeedError(f"{path}: no rule {', '.join(missing)}")
    return {name: float(table[name]) for name in RULE_NAMES}


# DEF READING
def sections(path):
    """UNITS, DIEAREA, the BLOCKAGES and the SPECIALNETS sections of a DEF, as text."""
    units, die, blockages, special = None, None, [], []
    current = None
    with open(path) as file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word == "UNITS":
                    units = int(re.search(r"MICRONS\s+(\d+)", line).group(1))
                elif word == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif word == "BLOCKAGES":
                    current = blockages
                elif word == "SPECIALNETS":
                    current = special
                continue
            if word == "END":
                current = None
                continue
            current.append(line)
    if units is None or die is None or len(die) != 4:
        raise FeedError(f"{path}: no UNITS or no rectangular DIEAREA")
    if not special:
        raise FeedError(f"{path}: no SPECIALNETS")
    return units, die, "".join(blockages), "".join(special)


def keepout(blockages, units):
    """The keep-out is the only place where the DEF obstructs TopMetal2."""
    boxes = re.findall(rf"LAYER\s+{STRIPE_LAYER}\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       blockages)
    if len(boxes) != 1:
        raise FeedError(f"the DEF has {len(boxes)} {STRIPE_LAYER} blockages, not the one keep-out")
    return tuple(int(value) / units for value in boxes[0])


def strap_shapes(special, units):
    """Each net's TopMetal1 wires as (x0, y0, x1, y1) in um."""
    shapes = {net: [] for net in NETS}
    segment = re.compile(rf"(?:ROUTED|NEW)\s+{STRAP_LAYER}\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?(?:\+\s*MASK\s+\d+\s+)?"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    for statement in special.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in shapes:
            continue
        for width, x0, y0, x1, y1 in segment.findall(statement):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise FeedError(f"{head.group(1)}: a diagonal {STRAP_LAYER} wire at ({x0}, {y0})")
            shapes[head.group(1)].append(tuple(value / units for value in box))
    for net, found in shapes.items():
        if not found:
            raise FeedError(f"{net} has no {STRAP_LAYER} wire in the DEF")
        if any(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in found):
            raise FeedError(f"{net} has a {STRAP_LAYER} wire running east to west, which the stripes would run along")
        found.sort()
    return shapes


# STRIPES AND VIA ARRAYS
def cuts(span, rules):
    """TopVia2 cuts that fit in a span of metal with the enclosure of both layers."""
    enclosure = max(rules["TV2_c"], rules["TV2_d"])
    return max(0, math.floor((span - 2 * enclosure + rules["TV2_b"]) / (rules["TV2_a"] + rules["TV2_b"])))


def array_size(count, rules):
    return count * rules["TV2_a"] + (count - 1) * rules["TV2_b"]


def check_stripes(width, pitch, offsets, rules):
    """The stripes against the kit's TopMetal2 rules. Stripes of the two nets alternate, and they run side by
    side across the whole block, far longer than the parallel run of 50 um from which TM2.bR applies."""
    apart = (offsets["VDD"] - offsets["VSS"]) % pitch
    space = min(apart, pitch - apart) - width
    faults = []
    if width < rules["TM2_a"]:
        faults.append(f"TM2.a: stripe width {width:g} um is under {rules['TM2_a']:g} um")
    if space < rules["TM2_b"]:
        faults.append(f"TM2.b: stripe space {space:g} um is under {rules['TM2_b']:g} um")
    if width > rules["TM2_bR_w"] and space < rules["TM2_bR"]:
        faults.append(f"TM2.bR: stripes wider than {rules['TM2_bR_w']:g} um run side by side at {space:g} um, "
                      f"under {rules['TM2_bR']:g} um")
    if width >= rules["Slt_i_w"]:
        faults.append(f"Slt.i: stripes of {width:g} um are plates of over {rules['Slt_i_w']:g} um that need slits")
    density = 2 * width / pitch
    if not rules["TM2_c"] <= density <= rules["TM2_d"]:
        faults.append(f"TM2.c and TM2.d: the stripes cover {100 * density:.1f}% of the block, "
                      f"outside {100 * rules['TM2_c']:g} to {100 * rules['TM2_d']:g}%")
    if faults:
        raise FeedError("the stripes break the kit's rules: " + "; ".join(faults))
    return space, density


def stripe_pieces(keep, clearance, y, width):
    """The x ranges that a stripe at height y covers. A stripe near the keep-out stops short of it."""
    low, high = y - width / 2, y + width / 2
    if high <= keep[1] - clearance or low >= keep[3] + clearance:
        return [(-math.inf, math.inf)]
    return [(-math.inf, keep[0] - clearance), (keep[2] + clearance, math.inf)]


def crossings(shapes, die, keep, width, pitch, offsets, rules):
    """Each net's via arrays, as (x, y) centres, where its stripes cross its straps."""
    clearance = rules["TM2_bR"]
    points, arrays = {}, {}
    for net in NETS:
        found = []
        for x0, y0, x1, y1 in shapes[net]:
            columns = cuts(x1 - x0, rules)
            rows = cuts(width, rules)
            if columns < 1 or rows < 1:
                raise FeedError(f"{net}: no TopVia2 fits on the {x1 - x0:g} um strap at x = {(x0 + x1) / 2:g}")
            arrays[net] = arrays.get(net, set()) | {(columns, rows)}
            reach_x = array_size(columns, rules) / 2 + rules["TV2_d"]
            reach_y = array_size(rows, rules) / 2 + rules["TV2_c"]
            centre = (x0 + x1) / 2
            on_strap = []
            for index in range(math.floor((die[3] - die[1] - offsets[net]) / pitch) + 1):
                y = die[1] + offsets[net] + index * pitch
                covered = any(left <= centre - reach_x and centre + reach_x <= right
                              for left, right in stripe_pieces(keep, clearance, y, width))
                if covered and y0 <= y - reach_y and y + reach_y <= y1:
                    on_strap.append((centre, y))
            if not on_strap:
                raise FeedError(f"{net}: the {STRAP_LAYER} wire at x = {centre:g}, y = {y0:g} to {y1:g} "
                                f"meets no stripe with room for a via array")
            found += on_strap
        points[net] = found
    return points, arrays


# ONE-EDGE BOUND
def edge_points(shapes, die, keep, edge):
    """Each strap fed at its end on one die edge, or at its other end where the keep-out cuts it short."""
    points, straps, pieces = {}, {}, {}
    for net in NETS:
        points[net], straps[net], pieces[net] = [], [], []
        for x0, y0, x1, y1 in shapes[net]:
            centre, half = (x0 + x1) / 2, (x1 - x0) / 2
            under_keepout = x1 > keep[0] and x0 < keep[2]
            at_south = y0 - die[1] <= EDGE_REACH or (under_keepout and abs(y0 - keep[3]) <= EDGE_REACH)
            at_north = die[3] - y1 <= EDGE_REACH or (under_keepout and abs(keep[1] - y1) <= EDGE_REACH)
            if not (at_south and at_north):
                pieces[net].append((centre, y0, y1))
                continue
            reaches_edge = (die[3] - y1 if edge == "north" else y0 - die[1]) <= EDGE_REACH
            north_end = reaches_edge == (edge == "north")
            points[net].append((centre, y1 - half if north_end else y0 + half))
            straps[net].append((centre, "north" if north_end else "south"))
        if not points[net]:
            raise FeedError(f"{net} has no strap from edge to edge")
    return points, straps, pieces


# OUTPUT
def number(value):
    return f"{value:.2f}"


def write(path, header, points):
    lines = [f"# {line}" for line in header] + ["[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{STRAP_LAYER}", {number(x)}, {number(y)}],' for x, y in points[net]]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("--command", required=True, help="the command that writes the file again")
    parser.add_argument("--edge", choices=("north", "south"), help="write the one-edge bound instead")
    parser.add_argument("--width", type=float, default=STRIPE_WIDTH)
    parser.add_argument("--pitch", type=float, default=NET_PITCH)
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", ""), RULES_FILE))
    options = parser.parse_args()

    rules = read_rules(options.rules)
    space, density = check_stripes(options.width, options.pitch, STRIPE_OFFSETS, rules)
    units, die_units, blockages, special = sections(options.def_file)
    die = tuple(value / units for value in die_units)
    keep = keepout(blockages, units)
    shapes = strap_shapes(special, units)
    with open(options.def_file, "rb") as file:
        digest = hashlib.md5(file.read()).hexdigest()

    header = [f"Generated by scripts/feed_sources.py from {options.source} (md5 {digest}), "
              f"with {options.command}"]
    if options.edge is None:
        points, arrays = crossings(shapes, die, keep, options.width, options.pitch, STRIPE_OFFSETS, rules)
        sizes = sorted(set().union(*arrays.values()))
        header += [
            f"The chip's {STRIPE_LAYER} stripes run east to west, {number(options.width)} um wide, "
            f"{number(options.pitch)} um apart per net ({number(space)} um space, {100 * density:.1f}% of the block):",
            "  " + ", ".join(f"{net} at y = {number(STRIPE_OFFSETS[net])} + {options.pitch:g} k um" for net in NETS),
            f"A stripe within {rules['TM2_bR']:g} um of the keep-out stops {rules['TM2_bR']:g} um short of it. "
            f"Each net is fed at the centre of a TopVia2 array",
            "(" + ", ".join(f"{columns} x {rows} cuts" for columns, rows in sizes) +
            ") wherever its stripe crosses one of its straps with room for the array.",
        ]
        header += [f"{net}: {len(points[net])} crossings on {len(shapes[net])} {STRAP_LAYER} shapes" for net in NETS]
    else:
        points, straps, pieces = edge_points(shapes, die, keep, options.edge)
        header.append(f"The bound: each strap fed at its {options.edge} end only, and the straps that the "
                      f"keep-out cuts short at their other end.")
        for net in NETS:
            other = [number(x) for x, end in straps[net] if end != options.edge]
            header.append(f"{net}: {len(straps[net])} straps" +
                          (f", fed at the other end at x = {', '.join(other)}" if other else ""))
            if pieces[net]:
                header.append(f"{net}: not fed, short pieces at " +
                              ", ".join(f"x = {number(x)} (y = {number(y0)} to {number(y1)})"
                                        for x, y0, y1 in pieces[net]))
    write(options.output, header, points)
    print(f"feed: {options.output}: " + ", ".join(f"{net} {len(points[net])} points" for net in NETS))


if __name__ == "__main__":
    try:
        main()
    except (FeedError, OSError) as error:
        print(f"FAIL feed: {error}", file=sys.stderr)
        sys.exit(1)
