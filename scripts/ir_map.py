# -----------------------------------------------------------------------------
# ir_map.py  Drop map and hot spots from a voltage table
# -----------------------------------------------------------------------------
import argparse
import csv
import os
import subprocess
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_drops(path, net, supply):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            fail(f"{path}: not a voltage table")
        for row in rows:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}: cannot read {row}")
            drop = 100.0 * ((supply - volts) if net == "VDD" else volts) / supply
            yield row[0], x, y, drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--tile", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="percent at the top of the colour scale")
    parser.add_argument("--threshold", type=float, required=True, help="percent over which a tile is a hot spot")
    parser.add_argument("--outline", type=float, nargs=4, required=True)
    parser.add_argument("--box", type=float, nargs=4, action="append", default=[])
    args = parser.parse_args()

    # Largest drop in each tile, with the pin that gives it
    x0, y0, x1, y1 = args.outline
    columns = int(-(-(x1 - x0) // args.tile))
    rows = int(-(-(y1 - y0) // args.tile))
    worst = {}
    for instance, x, y, drop in read_drops(args.voltages, args.net, args.supply):
        key = (min(int((x - x0) / args.tile), columns - 1), min(int((y - y0) / args.tile), rows - 1))
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, instance, x, y)
    if not worst:
        fail(f"{args.voltages}: no pins")

    # Grid file for heatmap.py
    grid = os.path.splitext(args.png)[0] + ".grid"
    with open(grid, "w") as handle:
        handle.write(f"title   {args.title}\nunit    %\n")
        handle.write(f"outline {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
        handle.write(f"tile    {args.tile:.3f} {args.tile:.3f}\nrange   0 {args.scale}\n")
        for box in args.box:
            handle.write("box     " + " ".join(f"{value:.3f}" for value in box) + "\n")
        handle.write(f"grid    {columns} {rows}\n")
        for row in range(rows):
            values = [f"{worst[(column, row)][0]:.4f}" if (column, row) in worst else "-" for column in range(columns)]
            handle.write(" ".join(values) + "\n")
    heatmap = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "heatmap.py")
    subprocess.run([sys.executable, heatmap, grid, args.png], check=True)
    os.remove(grid)

    # Hot spots: tiles over the threshold, joined where they touch
    hot = {key for key, value in worst.items() if value[0] > args.threshold}
    spots = []
    while hot:
        stack = [hot.pop()]
        members = []
        while stack:
            column, row = stack.pop()
            members.append((column, row))
            for neighbour in [(column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]:
                if neighbour in hot:
                    hot.remove(neighbour)
                    stack.append(neighbour)
        spots.append(max((worst[key] for key in members), key=lambda value: value[0]) + (len(members),))

    peak = max(worst.values(), key=lambda value: value[0])
    print(f"ir_map: {args.net} peak {peak[0]:.3f}% at {peak[1]} ({peak[2]:.1f}, {peak[3]:.1f}) um, "
          f"{len(spots)} hot spots over {args.threshold}% in {args.tile} um tiles")
    for drop, instance, x, y, size in sorted(spots, reverse=True):
        print(f"ir_map: hot spot {drop:.3f}% at {instance} ({x:.1f}, {y:.1f}) um, {size} tiles")


if __name__ == "__main__":
    main()
