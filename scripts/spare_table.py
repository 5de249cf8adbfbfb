"""Chooses the spare groups' places from the registers and free places of a placed layout."""

import argparse
import csv
import sys

import numpy

DOMAINS = ["sym", "rx", "pclk"]


def read_rows(path):
    with open(path) as file:
        return list(csv.DictReader(file))


class Places:
    """Candidate places of a group's block, and which of them the groups chosen so far leave free."""

    def __init__(self, rows):
        self.width = float(rows[0]["width_um"])
        self.height = float(rows[0]["height_um"])
        self.corners = numpy.array([[float(row["x_um"]), float(row["y_um"])] for row in rows], dtype=numpy.float32)
        self.centres = self.corners + numpy.array([self.width / 2, self.height / 2], dtype=numpy.float32)
        self.taken = []

    def blocked_by(self, index):
        return ((numpy.abs(self.corners[:, 0] - self.corners[index, 0]) < self.width - 0.01) &
                (numpy.abs(self.corners[:, 1] - self.corners[index, 1]) < self.height - 0.01))

    def free(self, leaving=()):
        result = numpy.ones(len(self.corners), dtype=bool)
        for index in self.taken:
            if index not in leaving:
                result &= ~self.blocked_by(index)
        return result


def cover(places, points, reach, limit):
    """Greedy cover of the points, then pairs of neighbouring groups merged into one while possible."""
    reached = numpy.zeros((len(places.centres), len(points)), dtype=bool)
    for first in range(0, len(points), 2000):
        part = points[first:first + 2000]
        reached[:, first:first + 2000] = ((numpy.abs(places.centres[:, None, 0] - part[None, :, 0]) +
                                           numpy.abs(places.centres[:, None, 1] - part[None, :, 1])) <= reach)

    # Rows in a narrow gap between macros have few places for a block within the aim, and two domains
    # may need them. Such points take the target itself instead.
    count = reached.sum(axis=0)
    for index in numpy.flatnonzero(count <= 10):
        reached[:, index] = (numpy.abs(places.centres - points[index]).sum(axis=1) <= limit)
    chosen = []
    left = numpy.ones(len(points), dtype=bool)

    # Points that few places reach come first, each taking the place among those that reaches most of
    # them. Where other groups have taken those places, the target itself stands in for the aim.
    count = reached.sum(axis=0)
    weight = numpy.where(count <= 40, 1000.0, 1.0)
    for index in numpy.argsort(count, kind="stable"):
        if count[index] > 40:
            break
        if not left[index]:
            continue
        options = numpy.flatnonzero(reached[:, index] & places.free())
        if len(options) == 0:
            reached[:, index] = (numpy.abs(places.centres - points[index]).sum(axis=1) <= limit)
            if reached[chosen, index].any():
                left[index] = False
                continue
            options = numpy.flatnonzero(reached[:, index] & places.free())
        if len(options) == 0:
            x, y = points[index]
            sys.exit(f"spare table: no free place within {limit} um of ({x:.0f}, {y:.0f})")
        best = int(options[(reached[options][:, left] * weight[left]).sum(axis=1).argmax()])
        chosen.append(best)
        places.taken.append(best)
        left &= ~reached[best]

    while left.any():
        gain = reached[:, left].sum(axis=1)
        gain[~places.free()] = 0
        best = int(gain.argmax())
        if gain[best] == 0:
            far = ", ".join(f"({x:.0f}, {y:.0f})" for x, y in points[left][:6])
            sys.exit(f"spare table: {int(left.sum())} points have no free place within {reach} um: {far}")
        chosen.append(best)
        places.taken.append(best)
        left &= ~reached[best]

    # A group whose points all stay in reach of others is dropped, the earliest picks first.
    for index in list(chosen):
        others = [other for other in chosen if other != index]
        if reached[others].any(axis=0).all():
            chosen.remove(index)
            places.taken.remove(index)

    # Two neighbouring groups give way to one place that reaches all that only they reached.
    merged = True
    while merged:
        merged = False
        count = reached[chosen].sum(axis=0)
        for first in chosen:
            for second in chosen:
                if second <= first or numpy.abs(places.centres[first] - places.centres[second]).sum() > 2 * reach:
                    continue
                alone = (reached[first] | reached[second]) & (count == reached[first].astype(int) + reached[second])
                fits = reached[:, alone].all(axis=1) & places.free(leaving=(first, second))
                if fits.any():
                    best = int(numpy.flatnonzero(fits)[0])
                    for index in (first, second):
                        chosen.remove(index)
                        places.taken.remove(index)
                    chosen.append(best)
                    places.taken.append(best)
                    merged = True
                    break
            if merged:
                break
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sites", help="folder with registers.csv and candidates.csv")
    parser.add_argument("--reach", type=float, required=True, help="um from a point to a group's centre")
    parser.add_argument("--limit", type=float, required=True, help="um that no point may exceed")
    parser.add_argument("--everywhere", nargs="*", default=[], help="domains whose registers may stand anywhere")
    parser.add_argument("--margin", nargs="*", default=[], help="DOMAIN=UM, the region round each register")
    parser.add_argument("--box", nargs="*", default=[], help="DOMAIN=X0,Y0,X1,Y1 of a region that draws it")
    parser.add_argument("--region", nargs="*", default=[], help="DOMAIN=NAME of a region of the layout")
    parser.add_argument("--near-unit", default="u_apb:pclk:3", help="UNIT:DOMAIN:COUNT")
    parser.add_argument("--source", required=True, help="what the layout was built from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    registers = read_rows(f"{args.sites}/registers.csv")
    candidates = read_rows(f"{args.sites}/candidates.csv")
    rows = numpy.array([[float(row["x_um"]), float(row["y_um"])] for row in read_rows(f"{args.sites}/rows.csv")],
                       dtype=numpy.float32)
    layout_regions = read_rows(f"{args.sites}/regions.csv")
    if not registers or not candidates or len(rows) == 0:
        sys.exit("spare table: no registers, candidate places or rows")
    places = Places(candidates)

    # GROUP COUNTS
    # A layout that holds the netlist's spare groups fixes each domain's count; one built before the
    # spares has none, and the cover chooses it.
    counts = {}
    try:
        for row in read_rows(f"{args.sites}/groups.csv"):
            counts[row["domain"]] = counts.get(row["domain"], 0) + 1
    except FileNotFoundError:
        pass
    if counts and set(counts) != set(DOMAINS):
        sys.exit(f"spare table: the layout's groups are of domains {sorted(counts)}, not {DOMAINS}")

    # REGIONS
    # Another placement puts a register elsewhere, so each domain's groups reach every row point of the
    # region where its registers can stand: the whole core, the rows within a margin of its registers
    # here, or the boxes of the regions that draw them.
    boxes = {domain: [] for domain in DOMAINS}
    for item in args.box:
        domain, corners = item.split("=")
        boxes[domain].append([float(value) for value in corners.split(",")])
    for item in args.region:
        domain, name = item.split("=")
        found = [row for row in layout_regions if row["region"] == name]
        if not found:
            sys.exit(f"spare table: no region {name} in the layout")
        boxes[domain] += [[float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")] for row in found]
    margins = {domain: float(value) for domain, value in (item.split("=") for item in args.margin)}

    # Domains of small regions choose first, and sym, which can stand anywhere, fills round them.
    groups = []
    unit_name, unit_domain, unit_count = args.near_unit.split(":")
    for domain in sorted(DOMAINS, key=lambda name: name in args.everywhere):
        own = numpy.array([[float(row["x_um"]), float(row["y_um"])]
                           for row in registers if row["domain"] == domain], dtype=numpy.float32)
        if len(own) == 0:
            sys.exit(f"spare table: no {domain} registers")
        if domain in args.everywhere:
            points = numpy.vstack([rows, own])
        elif domain in margins:
            inside = numpy.zeros(len(rows), dtype=bool)
            for first in range(0, len(own), 500):
                part = own[first:first + 500]
                inside |= ((numpy.abs(rows[:, None, 0] - part[None, :, 0]) +
                            numpy.abs(rows[:, None, 1] - part[None, :, 1])) <= margins[domain]).any(axis=1)
            points = numpy.vstack([rows[inside], own])
        elif boxes[domain]:
            inside = numpy.zeros(len(rows), dtype=bool)
            for x0, y0, x1, y1 in boxes[domain]:
                inside |= (rows[:, 0] >= x0) & (rows[:, 0] <= x1) & (rows[:, 1] >= y0) & (rows[:, 1] <= y1)
            points = rows[inside]
        else:
            sys.exit(f"spare table: no region for {domain}")
        picks = cover(places, points, args.reach, args.limit)

        # The unit named by --near-unit gets at least COUNT groups in reach of its registers' middle.
        if domain == unit_domain:
            unit_points = numpy.array([[float(row["x_um"]), float(row["y_um"])] for row in registers
                                       if row["unit"] == unit_name and row["domain"] == domain])
            middle = numpy.median(unit_points, axis=0)
            if boxes[domain]:
                x0, y0, x1, y1 = boxes[domain][0]
                middle = numpy.array([(x0 + x1) / 2, (y0 + y1) / 2])
            distance = numpy.abs(places.centres - middle).sum(axis=1)
            while sum(distance[index] <= args.reach for index in picks) < int(unit_count):
                open_distance = numpy.where(places.free(), distance, numpy.inf)
                best = int(open_distance.argmin())
                if not numpy.isfinite(open_distance[best]):
                    sys.exit(f"spare table: no free place near {unit_name}")
                picks.append(best)
                places.taken.append(best)

        # SURPLUS
        # Groups beyond what reach needs go where the domain's registers are densest, each register
        # counting less for every group already in reach of it.
        if counts:
            if len(picks) > counts[domain]:
                sys.exit(f"spare table: reach needs {len(picks)} {domain} groups, the netlist has {counts[domain]}")
            surplus = counts[domain] - len(picks)
            reached = numpy.zeros((len(places.centres), len(own)), dtype=bool)
            for first in range(0, len(own), 2000):
                part = own[first:first + 2000]
                reached[:, first:first + 2000] = ((numpy.abs(places.centres[:, None, 0] - part[None, :, 0]) +
                                                   numpy.abs(places.centres[:, None, 1] - part[None, :, 1])) <= args.reach)
            for _ in range(surplus):
                weight = 1.0 / (1.0 + reached[picks].sum(axis=0))
                score = numpy.where(places.free(), reached.astype(numpy.float32) @ weight, -1.0)
                best = int(score.argmax())
                if score[best] <= 0:
                    sys.exit(f"spare table: no free place for a surplus {domain} group")
                picks.append(best)
                places.taken.append(best)
            print(f"spare table: {domain}: {len(picks) - surplus} groups for reach, {surplus} where registers are densest")
        groups += [(domain, index) for index in picks]

    # TABLE
    # Groups are numbered per domain from south-west to north-east.
    with open(args.output, "w") as file:
        file.write(f"# Generated by scripts/spare_table.py from {args.source}: reach {args.reach:g} um, "
                   f"regions {' '.join(args.everywhere + args.margin + args.box + args.region)}, block {places.width:g} x {places.height:g} um\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["group", "domain", "x_um", "y_um"])
        for domain in DOMAINS:
            members = sorted((index for group_domain, index in groups if group_domain == domain),
                             key=lambda index: (places.corners[index, 1], places.corners[index, 0]))
            for number, index in enumerate(members):
                writer.writerow([f"u_spare_{domain}_{number:02d}", domain,
                                 f"{places.corners[index, 0]:.2f}", f"{places.corners[index, 1]:.2f}"])
    summary = [f"{sum(1 for group_domain, _ in groups if group_domain == domain)} {domain}" for domain in DOMAINS]
    print(f"spare table: {', '.join(summary)}, {len(groups)} groups")


if __name__ == "__main__":
    main()
