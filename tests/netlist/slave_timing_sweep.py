#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PASSED, FAILED, CANNOT_RUN = 0, 1, 2
BENCH = Path(__file__).resolve().parent / "slave_timing_tb.sv"
CORE_MODEL = Path(__file__).resolve().parent / "slave_timing_core.sv"
ACCESSES = {"write": 0, "read": 1}
HCLK_PS = 20000
FIRST_EDGE_PS = 10000

# The sweep runs from 2 ns before the edge that opens the address phase to
# 1 ns after the edge that ends the access. The reference run shows annotated
# delays when the request follows its hclk edge by at least this much.
BEFORE_PS = 2000
AFTER_PS = 1000
MINIMUM_REQUEST_DELAY_PS = 300

REFERENCE = re.compile(r"REFERENCE (write|read) address_edge (\d+) request_edge (\d+) answer_edge (\d+) "
                       r"end_edge (\d+) waits (\d+) request_delay_ps (\d+)")
TRIAL = re.compile(r"TRIAL (\d+) (write|read) reset (\d+) fall (\d+) response (OKAY|ERROR|HANG) waits (\d+) "
                   r"final (OKAY|ERROR|HANG) final_waits (\d+) (PASS|FAIL)((?: [a-z_]+)*)")
DONE = re.compile(r"DONE (\d+)")


class CannotRun(Exception):
    pass


# SIMULATION
def simulate(work_dir, name, sources, plusargs, timeout, refusals):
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
    environment = dict(os.environ, SIM_TOP="slave_timing_tb", SIM_ARGS=str(arguments.resolve()))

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
    for line in lines:
        if any(re.search(refusal, line) for refusal in refusals):
            raise CannotRun(f"{name}: {line}")
    return lines, seconds


# BENCH OUTPUT
# Lines of the bench start with a capital word of its own. Any such line that
# does not parse stops the check, and so does a missing DONE.
def bench_lines(lines, name):
    references = {}
    trials = []
    done = None
    for line in lines:
        word = line.split(" ", 1)[0]
        if word not in ("REFERENCE", "TRIAL", "DONE", "BENCH"):
            continue
        if match := REFERENCE.fullmatch(line):
            access = match.group(1)
            references[access] = tuple(int(value) for value in match.groups()[1:])
        elif match := TRIAL.fullmatch(line):
            index, access, reset, fall, response, waits, final, final_waits, verdict, faults = match.groups()
            trials.append((int(index), access, int(reset), int(fall), response, int(waits), final,
                           int(final_waits), verdict, faults.strip()))
        elif match := DONE.fullmatch(line):
            done = int(match.group(1))
        else:
            raise CannotRun(f"{name}: {line}")
    if done is None:
        raise CannotRun(f"{name}: the bench did not finish")
    if done != len(trials):
        raise CannotRun(f"{name}: the bench ran {done} trials and reported {len(trials)}")
    return references, trials


def check_references(references, name):
    for access in ACCESSES:
        if access not in references:
            raise CannotRun(f"{name}: no reference run of the {access}")
        delay = references[access][-1]
        if delay < MINIMUM_REQUEST_DELAY_PS:
            raise CannotRun(f"{name}: the request follows its hclk edge by {delay} ps in the {access} reference, "
                            "so the cell delays were not annotated")


def edge_ps(edge):
    return FIRST_EDGE_PS + HCLK_PS * edge


# SWEEP
def make_trials(references, resets, step):
    trials = []
    for reset in resets:
        for access, kind in ACCESSES.items():
            address_edge, _, _, end_edge, _, _ = references[access]
            first = edge_ps(address_edge - 1) - BEFORE_PS
            last = edge_ps(end_edge) + AFTER_PS
            for fall in range(first, last + 1, step):
                trials.append((len(trials), kind, reset, fall))
    return trials


def edge_names(reference):
    address_edge, request_edge, answer_edge, end_edge, _, _ = reference
    names = {address_edge - 1: "before address", address_edge: "address", request_edge: "request",
             answer_edge: "answer", end_edge: "end"}
    return names


def place(fall, reference):
    edge = round((fall - FIRST_EDGE_PS) / HCLK_PS)
    offset = fall - edge_ps(edge)
    name = edge_names(reference).get(edge)
    return f"{offset:+d} ps from edge {edge}" + (f" ({name})" if name else "")


# Consecutive failing falls with the same faults become one range.
def summarize(results, references, resets, step):
    lines = []
    failures = 0
    for reset in resets:
        for access in ACCESSES:
            rows = sorted((fall, verdict, faults, response, final) for index, kind, row_reset, fall, response, _,
                          final, _, verdict, faults in results if kind == access and row_reset == reset)
            failed = [row for row in rows if row[1] == "FAIL"]
            failures += len(failed)
            responses = {name: sum(1 for row in rows if row[3] == name) for name in ("OKAY", "ERROR", "HANG")}
            okay_range = [row[0] for row in rows if row[3] == "OKAY"]
            lines.append(f"{'FAIL' if failed else 'PASS'} {access}_reset_{reset}ns: {len(rows)} falls, "
                         f"{len(failed)} failed; responses OKAY {responses['OKAY']}, ERROR {responses['ERROR']}, "
                         f"HANG {responses['HANG']}"
                         + (f"; first OKAY at {place(min(okay_range), references[access])}" if okay_range else ""))
            run = []
            for row in rows + [(None, "PASS", "", "", "")]:
                if run and (row[1:] != run[-1][1:] or row[0] - run[-1][0] != step):
                    first, last = run[0][0], run[-1][0]
                    lines.append(f"  falls {place(first, references[access])} to {place(last, references[access])}, "
                                 f"{len(run)} trials, response {run[0][3]}, final read {run[0][4]}: {run[0][2]}")
                    run = []
                if row[1] == "FAIL":
                    run.append(row)
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, nargs="+")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--resets", type=int, nargs="+", required=True)
    parser.add_argument("--step", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--refuse", nargs="*", default=[],
                        help="patterns of simulator lines that make a run unusable, such as delays left out")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out_dir).resolve()
    result_path = out_dir / "slave_timing.txt"
    sources = [*arguments.cell_models, arguments.netlist, CORE_MODEL, BENCH]
    sdf = f"+sdf={Path(arguments.sdf).resolve()}"
    report = []
    try:
        if not Path(arguments.sdf).is_file():
            raise CannotRun(f"no SDF {arguments.sdf}")
        lines, seconds = simulate(out_dir, "reference", sources, [sdf], arguments.timeout, arguments.refuse)
        references, _ = bench_lines(lines, "reference")
        check_references(references, "reference")
        for access in ACCESSES:
            address_edge, request_edge, answer_edge, end_edge, waits, delay = references[access]
            report.append(f"reference {access}: address edge {address_edge}, request edge {request_edge}, "
                          f"answer edge {answer_edge}, end edge {end_edge}, {waits} wait states, "
                          f"request {delay} ps after its edge")

        trials = make_trials(references, arguments.resets, arguments.step)
        jobs = max(1, arguments.jobs)
        chunks = [trials[job::jobs] for job in range(jobs)]
        plusargs = []
        for job, chunk in enumerate(chunks):
            path = out_dir / f"trials_{job}.txt"
            path.write_text("".join(f"{index} {kind} {reset} {fall}\n" for index, kind, reset, fall in chunk))
            plusargs.append([sdf, f"+trials={path}"])

        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            runs = list(pool.map(lambda job: simulate(out_dir, f"sweep_{job}", sources, plusargs[job],
                                                      arguments.timeout, arguments.refuse), range(jobs)))
        seconds = time.monotonic() - start

        results = []
        for job, (lines, _) in enumerate(runs):
            job_references, job_trials = bench_lines(lines, f"sweep_{job}")
            if job_references != references:
                raise CannotRun(f"sweep_{job}: its reference runs differ from the first")
            results.extend(job_trials)
        expected = {(index, reset, fall) for index, _, reset, fall in trials}
        reported = {(row[0], row[2], row[3]) for row in results}
        if len(results) != len(trials) or reported != expected:
            raise CannotRun(f"{len(trials)} trials sent and {len(results)} reported, or not the same ones")

        summary, failures = summarize(results, references, arguments.resets, arguments.step)
        report.append(f"{len(trials)} falls in steps of {arguments.step} ps, rst_core_n low for "
                      f"{', '.join(str(reset) for reset in arguments.resets)} ns, {jobs} runs, {seconds:.1f} s")
        report.extend(summary)
        (out_dir / "failures.txt").write_text("".join(
            f"{' '.join(map(str, row[:9]))} {row[9]}\n" for row in sorted(results) if row[8] == "FAIL"))
    except CannotRun as error:
        report.append(f"CANNOT RUN {error}")
        result_path.parent.mkdir(parents=True, exist_ok=True)
        result_path.write_text("".join(f"{line}\n" for line in report))
        print("\n".join(report))
        return CANNOT_RUN

    result_path.write_text("".join(f"{line}\n" for line in report))
    print("\n".join(report))
    return FAILED if failures else PASSED


if __name__ == "__main__":
    sys.exit(main())
