#!/usr/bin/env python3
"""Worst cumulative antenna ratio of a merged GDS under the kit's stricter reading.

Writes a run-time copy of the kit's antenna deck in which a gate is counted
as protected on a layer only by a diode joined to it at that layer or below,
so that a driver joined only by a higher metal protects nothing, and which
prints the largest cumulative metal ratios (Metal1 to TopMetal2) of all
gates. The copy is run on the GDS, and the check fails when any marker is
written, when the worst ratio exceeds the limit, or when the log holds no
ratio. With --log it reads an earlier run's log instead.
"""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SUBSTITUTIONS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("    { var => eval(layer.to_s) },", '    { "d" => diode, var => eval(layer.to_s) },'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
RATIO_REPORT = """
gate_floor = ($gate_floor || "1e9").to_f
report_floor = [gate_floor, 100.0].min
layer_ratios = %w[m1_ratio m2_ratio m3_ratio m4_ratio m5_ratio tm1_ratio tm2_ratio]
high = ar_all_layers.selected_if("value('sum_m1_tm2') >= #{report_floor}")
high = ar_all_layers if high.count == 0
ratios = []
high.data.each do |shape|
  props = shape.respond_to?(:properties) ? shape.properties : {}
  value = props['sum_m1_tm2'] || props[:sum_m1_tm2]
  next unless value
  by_layer = layer_ratios.map { |name| [(props[name] || props[name.to_sym]).to_f, name] }.max
  ratios << [value.to_f, shape.bbox.to_s, by_layer]
end
ratios.sort_by! { |entry| -entry[0] }
logger.info("WORST RATIO count #{ar_all_layers.count}")
ratios.first(20).each { |entry| logger.info("WORST RATIO #{'%.1f' % entry[0]} at #{entry[1]}") }
ratios.each do |entry|
  next if entry[0] < gate_floor
  logger.info("GATE RATIO #{'%.1f' % entry[0]} layer #{entry[2][1]} #{'%.1f' % entry[2][0]} at #{entry[1]}")
end
"""
COUNT_LINE = re.compile(r"WORST RATIO count (\d+)")
RATIO_LINE = re.compile(r"WORST RATIO (\d+\.\d) at \((-?\d+),(-?\d+);(-?\d+),(-?\d+)\)")
GATE_LINE = re.compile(r"GATE RATIO (\d+\.\d) layer (\w+) (\d+\.\d) at \((-?\d+),(-?\d+);(-?\d+),(-?\d+)\)")


class CannotRun(Exception):
    pass


def write_deck(kit_deck, out):
    text = Path(kit_deck).read_text()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            raise CannotRun(f"{kit_deck}: expected one line with {old!r}")
        text = text.replace(old, new)
    script_dir = re.compile(r"^( *)script_dir = .*$", re.MULTILINE)
    if len(script_dir.findall(text)) != 1:
        raise CannotRun(f"{kit_deck}: expected one script_dir line")
    text = script_dir.sub(lambda match: f"{match.group(1)}script_dir = '{Path(kit_deck).parent}'", text)
    anchor = "\nar_all_layers.forget\n"
    if text.count(anchor) != 1:
        raise CannotRun(f"{kit_deck}: expected one 'ar_all_layers.forget' line")
    text = text.replace(anchor, "\n" + RATIO_REPORT + anchor)
    out.write_text(text)


def run_deck(deck, gds, top, report, log, threads, timeout, gate_floor):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    if gate_floor is not None:
        command += ["-rd", f"gate_floor={gate_floor}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the deck ran past {timeout} s (log {log})")
    if status != 0:
        raise CannotRun(f"the deck exited with {status} (log {log})")
    return time.time() - start


def markers(report):
    if not Path(report).is_file():
        raise CannotRun(f"no report {report}")
    return Path(report).read_text().count("<item>")


def write_gates(log, gate_floor, out):
    """Writes every gate at or over the floor as a table in um, worst first."""
    lines = Path(log).read_text(errors="replace").splitlines()
    gates = []
    for line in lines:
        if "GATE RATIO" not in line:
            continue
        match = GATE_LINE.search(line)
        if not match:
            raise CannotRun(f"unreadable gate line: {line.strip()}")
        ratio, layer, layer_ratio = float(match.group(1)), match.group(2), float(match.group(3))
        box = [int(match.group(index)) / 1000.0 for index in range(4, 8)]
        gates.append((ratio, layer, layer_ratio, box))
    gates.sort(key=lambda gate: -gate[0])
    with open(out, "w") as handle:
        handle.write(f"# gates at or over a cumulative ratio of {gate_floor}, from {log}\n")
        handle.write("ratio\tlayer\tlayer_ratio\tx1\ty1\tx2\ty2\n")
        for ratio, layer, layer_ratio, box in gates:
            handle.write(f"{ratio:.1f}\t{layer}\t{layer_ratio:.1f}\t" + "\t".join(f"{v:.3f}" for v in box) + "\n")
    print(f"gates at or over {gate_floor}: {len(gates)}, written to {out}")


def judge(log, limit, marker_count):
    lines = Path(log).read_text(errors="replace").splitlines()
    counts = [int(match.group(1)) for line in lines if (match := COUNT_LINE.search(line))]
    ratios = [match for line in lines if (match := RATIO_LINE.search(line))]
    unread = [line for line in lines if "WORST RATIO" in line and not COUNT_LINE.search(line)
              and not RATIO_LINE.search(line)]
    if unread:
        raise CannotRun(f"unreadable ratio line: {unread[0].strip()}")
    if len(counts) != 1 or counts[0] == 0 or not ratios:
        raise CannotRun(f"{log}: no gate count or no ratio")
    worst = max(ratios, key=lambda match: float(match.group(1)))
    value = float(worst.group(1))
    x = (int(worst.group(2)) + int(worst.group(4))) / 2000.0
    y = (int(worst.group(3)) + int(worst.group(5))) / 2000.0
    failed = 0
    where = f"gate at ({x:.2f}, {y:.2f}) um of {counts[0]} gates"
    if value > limit:
        print(f"FAIL antenna_ratio: worst cumulative metal ratio {value:.1f} over {limit:.0f}, {where}")
        failed = 1
    else:
        print(f"PASS antenna_ratio: worst cumulative metal ratio {value:.1f} within {limit:.0f}, {where}")
    if marker_count is None:
        print("note: markers not counted, the log was read alone")
    elif marker_count:
        print(f"FAIL antenna_markers: {marker_count} markers")
        failed = 1
    else:
        print("PASS antenna_markers: 0 markers")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--log", help="read this log of an earlier run instead of running the deck")
    parser.add_argument("--kit-deck")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out-dir", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--gates", type=Path, help="write every gate at or over --gate-floor to this table")
    parser.add_argument("--gate-floor", type=float, default=150.0)
    args = parser.parse_args()
    try:
        if args.log:
            if args.gates:
                write_gates(args.log, args.gate_floor, args.gates)
            return judge(args.log, args.limit, None)
        if not (args.kit_deck and args.gds and args.top and args.out_dir):
            raise CannotRun("--kit-deck, --gds, --top and --out-dir are needed to run the deck")
        if not Path(args.gds).is_file():
            raise CannotRun(f"no GDS {args.gds}")
        args.out_dir.mkdir(parents=True, exist_ok=True)
        deck = args.out_dir / "strict.drc"
        write_deck(args.kit_deck, deck)
        report = (args.out_dir / "antenna.lyrdb").resolve()
        log = args.out_dir / "antenna.log"
        floor = args.gate_floor if args.gates else None
        seconds = run_deck(deck, Path(args.gds).resolve(), args.top, report, log, args.threads, args.timeout, floor)
        print(f"deck run on {args.gds}: {seconds:.0f} s, log {log}")
        if args.gates:
            write_gates(log, args.gate_floor, args.gates)
        return judge(log, args.limit, markers(report))
    except (OSError, CannotRun) as problem:
        print(f"FAIL antenna_ratio: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
