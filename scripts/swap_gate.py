#!/usr/bin/env python3
"""Writes a copy of a netlist with the buffer of one output port made an inverter.

The fault file names the module and the output port bit. The buffer that
drives the port keeps its drive strength and its input, so the copy differs
from the netlist in that one gate alone. Exits 2 when the fault can't be
applied exactly once.
"""
import argparse
import re
import sys
from pathlib import Path


def read_fault(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        key, _, value = line.partition(" ")
        if key not in ("module", "output") or not value.strip():
            raise ValueError(f"{path}: unreadable line '{line}'")
        fields[key] = value.strip()
    missing = {"module", "output"} - set(fields)
    if missing:
        raise ValueError(f"{path}: no {' or '.join(sorted(missing))} line")
    return fields["module"], fields["output"]


def swap(text, module, port):
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {module}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise ValueError(f"module {module} has no end")
    body = text[start.end():end]
    driver = re.compile(rf"(sg13g2_)buf(_\d+)(\s+\S+\s*\(\s*)\.X\({re.escape(port)}\)")
    found = list(driver.finditer(body))
    if len(found) != 1:
        raise ValueError(f"{len(found)} buffers drive {port} in {module}, expected one")
    match = found[0]
    changed = f"{match.group(1)}inv{match.group(2)}{match.group(3)}.Y({port})"
    body = body[:match.start()] + changed + body[match.end():]
    return text[:start.end()] + body + text[end:], match.group(0), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        module, port = read_fault(args.fault)
        text, before, after = swap(Path(args.netlist).read_text(), module, port)
    except (OSError, ValueError) as problem:
        print(f"FAIL gate swap: {problem}")
        return 2
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"gate swap in {args.out}: '{' '.join(before.split())}' became '{' '.join(after.split())}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
