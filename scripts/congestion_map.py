#!/usr/bin/env python3
"""Maps a global-route congestion report into bins of the die.

Reads the router's congestion report (one entry a gcell edge over capacity:
its box, capacity, usage and the tracks it lacks) and prints, for each bin
that holds any, the tracks lacking summed over its entries, the figure that
the global-route stage adds up, as a table with the die's
north at the top. A report without a single parsable entry, or a line of
an entry that does not parse, fails.
"""
import argparse
import re
import sys
from collections import defaultdict

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer")


def read_report(path):
    entries = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            if match := ENTRY.match(line):
                current = {"direction": match.group(1)}
                entries.append(current)
            elif line.startswith("srcs:"):
                continue
            elif match := COMMENT.match(line):
                current["over"] = int(match.group(3))
            elif match := BOX.match(line):
                x0, y0, x1, y1 = map(float, match.groups())
                current["x"] = (x0 + x1) / 2
                current["y"] = (y0 + y1) / 2
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line[:80]}")
    for entry in entries:
        if "over" not in entry or "x" not in entry:
            raise SystemExit(f"{path}: an entry without its capacity or box")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=200.0, help="bin size in um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="map only this part of the die")
    args = parser.parse_args()
    entries = read_report(args.report)
    if args.window:
        x0, y0, x1, y1 = args.window
        entries = [e for e in entries if x0 <= e["x"] < x1 and y0 <= e["y"] < y1]
    if not entries:
        print(f"{args.report}: no gcell edge over capacity")
        return 0
    bins = defaultdict(int)
    for entry in entries:
        bins[(int(entry["x"] // args.bin), int(entry["y"] // args.bin))] += entry["over"]
    columns = sorted({i for i, _ in bins})
    rows = sorted({j for _, j in bins}, reverse=True)
    by_direction = defaultdict(int)
    for entry in entries:
        by_direction[entry["direction"]] += entry["over"]
    print(f"{len(entries)} gcell edges, {sum(bins.values())} tracks over: "
          + ", ".join(f"{k.lower()} {v}" for k, v in sorted(by_direction.items())))
    print("y\\x   " + "".join(f"{int(i * args.bin):>7}" for i in columns))
    for j in rows:
        print(f"{int(j * args.bin):>5} " + "".join(f"{bins.get((i, j), 0) or '.':>7}" for i in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
