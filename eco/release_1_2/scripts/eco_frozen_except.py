#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the ECO's sign-off configuration.

The ECO stage's report lists every cell that it removed and every cell that
it added. The removed cells, the new flops and the new clock leaf buffers
are the exceptions to the frozen placement and clock tree, and stand in the
configuration between two marker lines, which this rewrites.
"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# BEGIN FROZEN EXCEPTIONS (scripts/eco_frozen_except.py)"
END = "# END FROZEN EXCEPTIONS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--check", action="store_true", help="fail when the configuration differs")
    args = parser.parse_args()

    removed, flops, clock = [], [], []
    for line in Path(args.report).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "removed" and len(fields) == 3:
            removed.append(fields[1])
        elif fields[0] == "added" and len(fields) == 5:
            if fields[2].startswith("sg13g2_sdf"):
                flops.append(fields[1])
            elif "clkbuf" in fields[1]:
                clock.append(fields[1])
    if not removed or not flops or not clock:
        sys.exit(f"eco_frozen_except: {args.report} lists no removed cell, new flop or clock buffer")

    # The antenna stage numbers its diodes from the first free name, so a
    # diode that the sweep removed can come back under its name and place.
    present = set(re.findall(r"^\s*- (\S+) \S+ \+ ", Path(args.def_file).read_text(), re.M))
    if not present:
        sys.exit(f"eco_frozen_except: no components read from {args.def_file}")
    removed = [name for name in removed if name not in present]
    names = sorted(set(removed)) + sorted(flops) + sorted(clock)
    block = [BEGIN, "except = ["]
    block += [f"  '{name}'," for name in names]
    block += ["]", END]
    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco_frozen_except: {args.config} has no marker lines")
    updated = pattern.sub(lambda match: "\n".join(block), text)
    if args.check:
        if updated != text:
            sys.exit(f"eco_frozen_except: {args.config} does not list the exceptions of {args.report}")
        print(f"{args.config}: {len(removed)} removed cells, {len(flops)} flops, {len(clock)} clock buffers listed")
        return
    Path(args.config).write_text(updated)


if __name__ == "__main__":
    main()
