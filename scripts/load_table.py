import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LOG
pattern = re.compile(r"^LOAD (\S+) (\S+) (\d+) (\S+) (\d+) (\d+)$")
lanes = defaultdict(dict)
top = {}
passed = False
for line in open(arguments.log):
    line = line.rstrip("\n")
    if line == "BENCH PASS":
        passed = True
    if not line.startswith("LOAD "):
        continue
    match = pattern.match(line)
    if not match:
        sys.exit(f"unparsed line: {line}")
    scope, group, flops, loads, changes, cycles = match.groups()
    entry = (int(flops), float(loads), int(changes), int(cycles))
    lane = re.search(r"\.(u_lane\d)\.", scope)
    if lane:
        lanes[lane.group(1)][group] = entry
    else:
        top[group] = entry
if not passed:
    sys.exit(f"{arguments.log} has no BENCH PASS")
if len(lanes) != 4 or not top:
    sys.exit(f"{arguments.log} has {len(lanes)} lanes and {len(top)} top groups")

# The lanes run on gated clocks, so fractions are of the top's clk_core cycles.
core_cycles = max(entry[3] for entry in top.values())

lines = [f"clk_core cycles in the window {core_cycles}", ""]
lines.append(f"{'lane group':28} {'flops':>6} " + " ".join(f"{lane + ' load':>11} {'change':>7}" for lane in sorted(lanes)))
for group in lanes["u_lane0"]:
    cells = []
    for lane in sorted(lanes):
        flops, loads, changes, cycles = lanes[lane][group]
        cells.append(f"{100 * loads / core_cycles:10.2f}% {100 * changes / core_cycles:6.2f}%")
    lines.append(f"{group:28} {lanes['u_lane0'][group][0]:6d} " + " ".join(cells))
lines.append("")
lines.append(f"{'lane clock cycles':28} {'':6} " + " ".join(f"{lanes[lane]['u_pe.sad'][3]:11d} {'':7}" for lane in sorted(lanes)))
lines.append("")
lines.append(f"{'top group':28} {'flops':>6} {'change':>7}")
for group, (flops, loads, changes, cycles) in top.items():
    lines.append(f"{group:28} {flops:6d} {100 * changes / core_cycles:6.2f}%")
with open(arguments.out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
