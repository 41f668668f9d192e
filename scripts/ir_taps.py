"""Hold the top's IR sources in its sign-off configuration to the taps that
the grid stage drew, or rewrite them from those taps with --write."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--taps", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--write", action="store_true")
arguments = parser.parse_args()

# TAPS FROM THE GRID STAGE
taps = {"VDD": [], "VSS": []}
with open(arguments.taps) as channel:
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in taps:
            sys.exit(f"ir_taps: {arguments.taps}:{number} is not 'NET LAYER X Y': {line.strip()}")
        taps[fields[0]].append(f'["{fields[1]}", {float(fields[2]):.2f}, {float(fields[3]):.2f}]')
for net, entries in taps.items():
    if len(entries) != 6:
        sys.exit(f"ir_taps: {arguments.taps} gives {len(entries)} taps for {net}, not six")

# SOURCES IN THE CONFIGURATION
with open(arguments.config) as channel:
    text = channel.read()
faults = []
for net, entries in taps.items():
    expected = f"sources.{net} = [{', '.join(entries)}]"
    pattern = re.compile(rf"^sources\.{net} = .*$", re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"ir_taps: {arguments.config} has {len(found)} lines for sources.{net}")
    if found[0] != expected:
        faults.append(net)
        text = pattern.sub(expected, text)

if arguments.write:
    with open(arguments.config, "w") as channel:
        channel.write(text)
    print(f"ir_taps: {arguments.config} sources rewritten from {arguments.taps}")
else:
    for net in taps:
        verdict = "FAIL" if net in faults else "PASS"
        print(f"{verdict} {net}: sources.{net} of {arguments.config} against the taps of {arguments.taps}")
    if faults:
        sys.exit(1)
