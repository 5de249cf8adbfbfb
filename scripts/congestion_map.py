"""Draws global routing's congestion reports of two layouts side by side, as tiles shaded by the tracks over capacity."""

import argparse
import re
import subprocess
import tempfile

ENTRY = re.compile(r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_report(path):
    """Tracks over capacity at each gcell edge's centre, in um."""
    text = open(path).read()
    edges = []
    for capacity, usage, x0, y0, x1, y1 in ENTRY.findall(text):
        edges.append(((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, max(0, int(usage) - int(capacity))))
    if not edges:
        raise SystemExit(f"congestion map: no entry read from {path}")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tile", type=float, default=25.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.tile) + 1
    rows = int(args.die[1] / args.tile) + 1
    panels = []
    for label, path in args.report:
        edges = read_report(path)
        grid = [[0] * columns for _ in range(rows)]
        for x, y, over in edges:
            grid[min(rows - 1, int(y / args.tile))][min(columns - 1, int(x / args.tile))] += 1 + over
        panels.append((label, grid, len(edges), sum(over for _, _, over in edges)))

    # Each tile's shade follows the square root of its congested edges, each track over capacity counted once
    # more, so that single edges show beside the worst tile.
    # Both panels share one scale.
    peak = max(max(max(row) for row in grid) for _, grid, _, _ in panels)
    gap = 6
    width = columns * len(panels) + gap * (len(panels) - 1)
    pixels = bytearray()
    for row in range(rows - 1, -1, -1):
        for index, (_, grid, _, _) in enumerate(panels):
            for column in range(columns):
                level = (grid[row][column] / peak) ** 0.5
                pixels += bytes((255, int(255 * (1 - level)), int(255 * (1 - level))))
            if index < len(panels) - 1:
                pixels += bytes((128, 128, 128)) * gap
    with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
        image.write(f"P6 {width} {rows} 255\n".encode() + bytes(pixels))
        image.flush()
        command = ["convert", image.name, "-scale", "400%", "-gravity", "North", "-background", "white",
                   "-splice", "0x40"]
        for index, (label, _, count, over) in enumerate(panels):
            offset = int(4 * index * (columns + gap) + 8)
            command += ["-gravity", "NorthWest", "-font", "DejaVu-Sans", "-pointsize", "16", "-annotate", f"+{offset}+10",
                        f"{label}: {count} edges, {over} tracks over"]
        subprocess.run(command + ["-strip", args.output], check=True)
    for label, _, count, over in panels:
        print(f"congestion map: {label} {count} congested gcell edges, {over} tracks over capacity")


if __name__ == "__main__":
    main()
