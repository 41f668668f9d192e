#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

PASSED = 0
FAILED = 1
CANNOT_RUN = 2

LANES = 4
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ste_pkg.sv"


def package_value(name):
    match = re.search(rf"parameter int {name} = (\d+);", PACKAGE.read_text())
    if match is None:
        raise SystemExit(f"ERROR no {name} in {PACKAGE}")
    return int(match.group(1))


LANE_CHAINS = package_value("LANE_SCAN_CHAINS")
TOP_CHAINS = package_value("TOP_SCAN_CHAINS")
CHAIN_TABLE = "6_scan_chains.tsv"
CHAIN_TABLE_HEADER = "chain\tposition\tinstance\tclock"

# Enough bits past the longest chain that a delay which only looks right by
# chance is ruled out.
COMPARED_BITS = 160

TESTS = Path(__file__).resolve().parent.parent / "tests"
LANE_BENCH = TESTS / "scan" / "scan_shift_lane_tb.sv"
TOP_BENCH = TESTS / "scan" / "scan_shift_top_tb.sv"


class CannotRun(Exception):
    pass


# NETLISTS
# The final netlist once the flow has written it, else the latest stage
# netlist from the scan stitch on. A stage counts only while its stamp
# still holds the hashes of the databases and chain table it was built
# from, since the flow redoes a stage by content and leaves dates behind.
# Stages ahead of the first present one are skipped.
FLOW_STAGES = ["6_scan_stitch", "7_detail_place", "9_clock_tree", "10_global_route",
               "11_detail_route", "12_fill", "13_antenna_eco", "final"]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_holds(stamp, level_dir):
    for line in stamp.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (.+)", line)
        if not match:
            continue
        path = Path(match.group(2))
        if path.parent.resolve() != level_dir.resolve():
            continue
        if not path.is_file() or file_hash(path) != match.group(1):
            return False
    return True


def final_netlist(level_dir):
    chains = level_dir / CHAIN_TABLE
    if not chains.is_file():
        raise CannotRun(f"no chain table {chains}")
    chosen = None
    for stage in FLOW_STAGES:
        netlist = level_dir / f"{stage}.v"
        database = level_dir / f"{stage}.odb"
        stamp = level_dir / f"{stage}.stamp"
        if chosen is None and not netlist.is_file():
            continue
        if not (netlist.is_file() and database.is_file() and stamp.is_file() and stamp_holds(stamp, level_dir)):
            break
        chosen = netlist
    if chosen is None:
        raise CannotRun(f"no netlist in {level_dir} that its stamps still match")
    return chosen


def read_chains(path):
    if not path.is_file():
        raise CannotRun(f"no chain table {path}")
    chains = {}
    clocks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != CHAIN_TABLE_HEADER:
            raise CannotRun(f"{path}: unparsed header {header!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                raise CannotRun(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            chain = int(fields[0])
            members = chains.setdefault(chain, [])
            if int(fields[1]) != len(members):
                raise CannotRun(f"{path}:{number}: position {fields[1]} out of order in chain {chain}")
            members.append(fields[2])
            clocks[chain] = fields[3]
    return chains, clocks


# Finds an instance by its name as the chain table gives it (without the
# escape) and connects one of its pins to another net. Returns the new text
# and the net the pin had.
def rewire_pin(text, instance, pin, new_net):
    header = re.compile(r"^ *\w+ +\\?" + re.escape(instance) + r" +\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        raise CannotRun(f"{len(found)} instances named {instance} in the netlist")
    end = text.find(");", found[0].end())
    if end < 0:
        raise CannotRun(f"instance {instance} has no end")
    connection = re.compile(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)")
    pins = list(connection.finditer(text, found[0].end(), end))
    if len(pins) != 1:
        raise CannotRun(f"instance {instance} has {len(pins)} pins {pin}")
    old_net = pins[0].group(1)
    start, stop = pins[0].span(1)
    return text[:start] + new_net + text[stop:], old_net


# A fault description holds a key and its values on each line. A key that
# takes any number of values has a count of 0.
def read_fault(path, keys):
    if not path.is_file():
        raise CannotRun(f"no fault description {path}")
    fault = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        count = keys.get(fields[0])
        if count is None or len(fields) < 2 or (count and len(fields) != count + 1):
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
        fault[fields[0]] = fields[1:]
    missing = [key for key in keys if key not in fault]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    return fault


# SIMULATION
# SIM_COMMAND comes from the make include of the simulator and reads the
# bench's top and a file of sources and plusargs from the environment. The
# run has a process group of its own, so that a time-out ends all of it.
def run_simulation(work_dir, name, top, sources, plusargs, timeout):
    command = os.environ.get("SIM_COMMAND", "").strip()
    if not command:
        raise CannotRun("SIM_COMMAND is not set")
    sources = [Path(source).resolve() for source in sources]
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"missing source {source}")

    work_dir.mkdir(parents=True, exist_ok=True)
    arguments = work_dir / f"{name}.args"
    arguments.write_text("".join(f"{item}\n" for item in [*map(str, sources), *plusargs]))
    log_path = work_dir / f"{name}.log"
    environment = dict(os.environ, SIM_TOP=top, SIM_ARGS=str(arguments.resolve()))

    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, cwd=work_dir, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{name}: the simulation ran past {timeout} s (log {log_path})")
    seconds = time.monotonic() - start

    lines = log_path.read_text(errors="replace").splitlines()
    if status != 0:
        last = lines[-1] if lines else "no output"
        raise CannotRun(f"{name}: the simulator exited with {status} (log {log_path}): {last}")
    return lines, seconds


# The file gets every line, the terminal all but the passes.
def write_results(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{line}\n" for line in lines))
    for line in lines:
        if not line.startswith("PASS "):
            print(line)
    print(f"results in {path}")


def kit_sources(arguments):
    sources = arguments.cell_models.split() + arguments.sram_models.split()
    if not sources:
        raise CannotRun("no cell or SRAM models given")
    return sources


# SHIFT STREAMS
def read_streams(lines, width, cycles, name):
    inputs = []
    outputs = []
    done = None
    for line in lines:
        fields = line.split()
        if (len(fields) == 4 and fields[0] == "SHIFT" and fields[1] == str(len(inputs))
                and re.fullmatch(f"[01]{{{width}}}", fields[2]) and re.fullmatch(f"[01xz]{{{width}}}", fields[3])):
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
        elif len(fields) == 2 and fields[0] == "DONE" and fields[1].isdigit() and done is None:
            done = int(fields[1])
        else:
            raise CannotRun(f"{name}: unparsed line {line!r}")
    if done != cycles or len(inputs) != cycles:
        raise CannotRun(f"{name}: {len(inputs)} shift cycles of {cycles} printed")
    return inputs, outputs


# A chain of n flops puts out after the rising edge of cycle t the bit that
# went in at cycle t - n + 1. Every delay that fits the whole stream is
# returned, as a chain length.
def fitting_lengths(inputs, outputs, bit):
    stream_in = [row[bit] for row in inputs]
    stream_out = [row[bit] for row in outputs]
    lengths = []
    for delay in range(len(stream_in) - COMPARED_BITS + 1):
        if all(stream_out[cycle] == stream_in[cycle - delay] for cycle in range(delay, len(stream_in))):
            lengths.append(delay + 1)
    return lengths


def judge_chain(label, expected, lengths, outputs, bit):
    if lengths == [expected]:
        return True, f"PASS {label}: {expected} flops, the pattern came out after {expected} shifts"
    if len(lengths) == 1:
        return False, f"FAIL {label}: {expected} flops, the pattern came out after {lengths[0]} shifts"
    if lengths:
        return False, f"FAIL {label}: {expected} flops, the pattern fits {len(lengths)} chain lengths"
    unknown = sum(1 for row in outputs[expected - 1:] if row[bit] in "xz")
    return False, (f"FAIL {label}: {expected} flops, the pattern never came out "
                   f"({unknown} unknown bits after shift {expected})")


# LEVELS
def check_chain_table(chains, count, level):
    if sorted(chains) != list(range(count)):
        raise CannotRun(f"{level} chain table holds chains {sorted(chains)}, not 0 to {count - 1}")


def lane_run(arguments, work_dir, lane_netlist, lane_chains, lane_clocks):
    cycles = max(len(members) for members in lane_chains.values()) + COMPARED_BITS
    lines, seconds = run_simulation(work_dir, "lane", "scan_shift_lane_tb",
                                    [LANE_BENCH, PACKAGE, lane_netlist, *kit_sources(arguments)],
                                    [f"+cycles={cycles}"], arguments.timeout)
    inputs, outputs = read_streams(lines, LANE_CHAINS, cycles, "lane")
    results = []
    for chain in range(LANE_CHAINS):
        expected = len(lane_chains[chain])
        label = f"lane chain {chain} ({lane_clocks[chain]})"
        results.append((("lane", chain),) + judge_chain(label, expected, fitting_lengths(inputs, outputs, chain),
                                                        outputs, chain))
    return results, cycles, seconds


def top_run(arguments, work_dir, top_netlist, lane_netlist, top_chains, top_clocks, lane_chains, lane_clocks):
    expected = {}
    for chain in range(TOP_CHAINS):
        expected[chain] = (len(top_chains[chain]), f"top chain {chain} ({top_clocks[chain]})")
    for lane in range(LANES):
        for chain in range(LANE_CHAINS):
            number = TOP_CHAINS + LANE_CHAINS * lane + chain
            expected[number] = (len(lane_chains[chain]),
                                f"top chain {number} (u_lane{lane} chain {chain}, {lane_clocks[chain]})")

    width = TOP_CHAINS + LANES * LANE_CHAINS
    cycles = max(length for length, _ in expected.values()) + COMPARED_BITS
    lines, seconds = run_simulation(work_dir, "top", "scan_shift_top_tb",
                                    [TOP_BENCH, PACKAGE, top_netlist, lane_netlist, *kit_sources(arguments)],
                                    [f"+cycles={cycles}"], arguments.timeout)
    inputs, outputs = read_streams(lines, width, cycles, "top")
    results = []
    for chain in range(width):
        length, label = expected[chain]
        results.append((("top", chain),) + judge_chain(label, length, fitting_lengths(inputs, outputs, chain),
                                                       outputs, chain))
    return results, cycles, seconds


# BROKEN CHAIN
# The fault swaps the scan inputs of two flops of one chain. The flops from
# the first to just before the second then shift in a loop of their own,
# and the chain comes out that many shifts early.
def break_chain(fault_path, work_dir, netlists, tables):
    fault = read_fault(fault_path, {"level": 1, "chain": 1, "swap": 2})
    level = fault["level"][0]
    if level not in netlists:
        raise CannotRun(f"{fault_path}: no level {level}")
    if not all(value.isdigit() for value in fault["chain"] + fault["swap"]):
        raise CannotRun(f"{fault_path}: chain and swap take flop numbers")
    chain = int(fault["chain"][0])
    first, second = sorted(int(position) for position in fault["swap"])
    members = tables[level][0].get(chain)
    if members is None or not 0 <= first < second < len(members):
        raise CannotRun(f"{fault_path}: chain {chain} of the {level} has no flops {first} and {second}")

    text = netlists[level].read_text()
    text, first_net = rewire_pin(text, members[first], "SCD", "SWAPPED_SCAN_INPUT ")
    text, second_net = rewire_pin(text, members[second], "SCD", first_net)
    text = text.replace("SWAPPED_SCAN_INPUT ", second_net, 1)
    work_dir.mkdir(parents=True, exist_ok=True)
    broken = work_dir / f"ste_{level}_broken_chain.v"
    broken.write_text(text)

    if level == "lane":
        failing = {("lane", chain)} | {("top", TOP_CHAINS + LANE_CHAINS * lane + chain) for lane in range(LANES)}
    else:
        failing = {("top", chain)}
    description = (f"{level} chain {chain}: scan inputs of flops {first} and {second} swapped "
                   f"({members[first]}, {members[second]}), so it should come out after "
                   f"{len(members) - (second - first)} shifts")
    return level, broken, failing, description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-dir", type=Path, required=True)
    parser.add_argument("--top-dir", type=Path, required=True)
    parser.add_argument("--out-dir", type=Path, required=True)
    parser.add_argument("--cell-models", default="")
    parser.add_argument("--sram-models", default="")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--fault", type=Path, help="breaks a chain as the file says and passes only if the check fails there")
    arguments = parser.parse_args()

    name = "scan_sim_bad" if arguments.fault else "scan_sim"
    work_dir = arguments.out_dir / name
    report = ["scan shift at 40 ns, test_mode 1, scan_en 1"]
    try:
        netlists = {"lane": final_netlist(arguments.lane_dir), "top": final_netlist(arguments.top_dir)}
        tables = {"lane": read_chains(arguments.lane_dir / CHAIN_TABLE), "top": read_chains(arguments.top_dir / CHAIN_TABLE)}
        check_chain_table(tables["lane"][0], LANE_CHAINS, "lane")
        check_chain_table(tables["top"][0], TOP_CHAINS, "top")
        for level, path in netlists.items():
            report.append(f"{level} netlist {path}")

        failing = None
        if arguments.fault:
            level, broken, failing, description = break_chain(arguments.fault, work_dir, netlists, tables)
            netlists[level] = broken
            report.append(f"fault {description}")
            report.append(f"{level} netlist with the fault {broken}")

        lane_results, lane_cycles, lane_seconds = lane_run(arguments, work_dir, netlists["lane"], *tables["lane"])
        top_results, top_cycles, top_seconds = top_run(arguments, work_dir, netlists["top"], netlists["lane"],
                                                       *tables["top"], *tables["lane"])
    except CannotRun as error:
        write_results(arguments.out_dir / f"{name}.txt", report + [f"ERROR {error}"])
        return CANNOT_RUN

    results = lane_results + top_results
    report.append(f"lane: {lane_cycles} shift cycles in {lane_seconds:.1f} s")
    report.append(f"top with lanes: {top_cycles} shift cycles in {top_seconds:.1f} s")
    report += [line for _, _, line in results]
    passed = sum(1 for _, good, _ in results if good)
    if not arguments.fault:
        report.append(f"{passed} passed, {len(results) - passed} failed")
        write_results(arguments.out_dir / f"{name}.txt", report)
        return PASSED if passed == len(results) else FAILED

    caught = {key for key, good, _ in results if not good}
    if caught == failing:
        report.append(f"CAUGHT the check fails on exactly the {len(failing)} broken chains")
        status = PASSED
    else:
        report.append(f"MISSED the check failed on {len(caught)} chains where {len(failing)} are broken")
        status = FAILED
    write_results(arguments.out_dir / f"{name}.txt", report)
    return status


if __name__ == "__main__":
    sys.exit(main())
