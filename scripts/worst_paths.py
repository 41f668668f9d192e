#!/usr/bin/env python3
"""Worst setup path at the slow corner and worst hold path at the fast one,
in each mode, from the path reports of a sign-off run's timing folder."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"setup": "slow_*", "hold": "fast_*"}


def paths(report):
    blocks = report.read_text().split("Startpoint: ")[1:]
    if not blocks:
        raise SystemExit(f"worst_paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            raise SystemExit(f"worst_paths: unreadable path in {report}: {block[:80]!r}")
        yield float(slack.group(1)), start, end.group(1), group.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", type=Path, required=True, help="the run's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    args = parser.parse_args()
    for mode in args.modes:
        for check, corner in CORNERS.items():
            folders = sorted((args.timing / mode).glob(corner))
            if len(folders) != 1:
                raise SystemExit(f"worst_paths: {len(folders)} {corner} folders for {mode} in {args.timing}")
            slack, start, end, group = min(paths(folders[0] / f"{check}.rpt"))
            print(f"{args.level:8s} {mode:5s} {check:5s} {corner[:4]:4s} {slack:+.3f}  {start} -> {end}  [{group}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
