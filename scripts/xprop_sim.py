#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The netlist and simulator helpers live with the scan check.
from scan_shift_sim import (CANNOT_RUN, CHAIN_TABLE, FAILED, LANE_CHAINS, PASSED, TOP_CHAINS, CannotRun,
                            final_netlist, kit_sources, read_chains, read_fault, rewire_pin, run_simulation,
                            write_results)

TESTS = Path(__file__).resolve().parent.parent / "tests"
BENCHES = {"lane": TESTS / "netlist" / "xprop_lane_tb.sv", "top": TESTS / "netlist" / "xprop_top_tb.sv"}
OUTPUTS = {
    "lane": ["win_ready", "win_work", "res_valid", "res_idle_engines", "bist_done", "bist_fail", "scan_out"],
    "top": ["s_axis_frame_tready", "m_axis_disp_tvalid", "m_axis_disp_tlast", "m_axis_disp_tuser",
            "scan_out[6:0,39:8]", "hreadyout", "hresp", "scan_out[7]", "RESIDUAL_LIMIT", "RESIDUAL_COUNT"],
}
RESETS = {"lane": ["rst_core_n"], "top": ["rst_core_n", "hresetn"]}
NUMBER = r"\d+\.\d+"


# RUN OUTPUT
def read_run(lines, level):
    start = None
    resets = []
    outputs = {}
    unknown_chains = None
    done = None
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "START" and fields[1].isdigit() and fields[2].isdigit():
            start = int(fields[1])
        elif (len(fields) == 5 and fields[0] == "RESET" and fields[1] in RESETS[level]
              and all(re.fullmatch(NUMBER, field) for field in fields[2:])):
            resets.append((fields[1], *fields[2:]))
        elif (len(fields) == 5 and fields[0] == "OUTPUT" and fields[1] in OUTPUTS[level] and fields[2].isdigit()
              and fields[3].isdigit() and (fields[4] == "-" or re.fullmatch(NUMBER, fields[4]))):
            outputs[fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
        elif len(fields) == 3 and fields[:2] == ["UNKNOWN", "scan_out"] and re.fullmatch("[01]+", fields[2]):
            unknown_chains = [chain for chain, bit in enumerate(reversed(fields[2])) if bit == "1"]
        elif len(fields) == 2 and fields[0] == "DONE" and re.fullmatch(NUMBER, fields[1]):
            done = fields[1]
        else:
            raise CannotRun(f"{level}: unparsed line {line!r}")

    if done is None or start is None or unknown_chains is None or sorted(outputs) != sorted(OUTPUTS[level]):
        raise CannotRun(f"{level}: the run ended before its summary")
    if start == 0:
        raise CannotRun(f"{level}: no output was unknown at the start, so the flops did not start at X")
    return start, resets, outputs, unknown_chains, done


# The flops that the unknown scan outputs show.
def last_flops(chains, level, arguments):
    tables = {"lane": read_chains(arguments.lane_dir / CHAIN_TABLE)[0]}
    if level == "top":
        tables["top"] = read_chains(arguments.top_dir / CHAIN_TABLE)[0]
    names = []
    for chain in chains:
        if level == "top" and chain >= TOP_CHAINS:
            flop = tables["lane"][(chain - TOP_CHAINS) % LANE_CHAINS][-1]
        else:
            flop = tables[level][chain][-1]
        if flop not in names:
            names.append(flop)
    return f", which end on {', '.join(names)}"


def level_run(arguments, work_dir, name, level, netlists):
    sources = [BENCHES[level], netlists[level]]
    if level == "top":
        sources.append(netlists["lane"])
    lines, seconds = run_simulation(work_dir, name, f"xprop_{level}_tb", [*sources, *kit_sources(arguments)], [],
                                    arguments.timeout)
    start, resets, outputs, unknown_chains, done = read_run(lines, level)

    report = [f"{name}: {start} of {len(OUTPUTS[level])} outputs unknown at the start, {done} ns simulated in {seconds:.1f} s"]
    for reset, low, high, end in resets:
        report.append(f"{name}: {reset} low from {low} to {high} ns, reset ends at {end} ns")
    verdicts = {}
    for output in OUTPUTS[level]:
        samples, unknown, first = outputs[output]
        label = f"{name} {output}"
        if samples == 0:
            verdicts[output] = False
            report.append(f"FAIL {label}: never sampled after its reset")
        elif unknown == 0:
            verdicts[output] = True
            report.append(f"PASS {label}: known in all {samples} samples after its reset ended")
        else:
            verdicts[output] = False
            chains = ""
            if output.startswith("scan_out"):
                chains = f" (chains {' '.join(str(chain) for chain in unknown_chains)}{last_flops(unknown_chains, level, arguments)})"
            report.append(f"FAIL {label}: unknown in {unknown} of {samples} samples after its reset ended, "
                          f"first at {first} ns{chains}")
    return verdicts, report


# TIED RESET
def tie_reset(fault_path, work_dir, netlists):
    fault = read_fault(fault_path, {"level": 1, "instance": 1, "outputs": 0})
    level = fault["level"][0]
    if level not in netlists:
        raise CannotRun(f"{fault_path}: no level {level}")
    instance = fault["instance"][0]
    expected = fault["outputs"]
    unknown_outputs = [output for output in expected if output not in OUTPUTS["top"] + OUTPUTS["lane"]]
    if unknown_outputs:
        raise CannotRun(f"{fault_path}: no outputs {' '.join(unknown_outputs)}")

    text, old_net = rewire_pin(netlists[level].read_text(), instance, "RESET_B", "1'b1")
    work_dir.mkdir(parents=True, exist_ok=True)
    tied = work_dir / f"ste_{level}_reset_tied.v"
    tied.write_text(text)
    description = f"{level} flop {instance}: RESET_B tied high in place of {old_net.strip()}"
    return level, tied, expected, description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-dir", type=Path, required=True)
    parser.add_argument("--top-dir", type=Path, required=True)
    parser.add_argument("--out-dir", type=Path, required=True)
    parser.add_argument("--cell-models", default="")
    parser.add_argument("--sram-models", default="")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--fault", type=Path, help="ties a reset off as the file says and passes only if the check fails there")
    arguments = parser.parse_args()

    name = "xprop_sim_bad" if arguments.fault else "xprop_sim"
    work_dir = arguments.out_dir / name
    report = ["X after reset: flops start at X, clk_core 8.695 ns, hclk 20 ns, test_mode 0, AHB and streams idle"]
    try:
        netlists = {"lane": final_netlist(arguments.lane_dir), "top": final_netlist(arguments.top_dir)}
        for level, path in netlists.items():
            report.append(f"{level} netlist {path}")
        if arguments.fault:
            level, tied, expected, description = tie_reset(arguments.fault, work_dir, netlists)
            report.append(f"fault {description}")

        lane_verdicts, lane_report = level_run(arguments, work_dir, "lane", "lane", netlists)
        top_verdicts, top_report = level_run(arguments, work_dir, "top", "top", netlists)
        report += lane_report + top_report

        if arguments.fault:
            faulty = dict(netlists, **{level: tied})
            bad_verdicts, bad_report = level_run(arguments, work_dir, f"{level}_fault", level, faulty)
            report += bad_report
    except CannotRun as error:
        write_results(arguments.out_dir / f"{name}.txt", report + [f"ERROR {error}"])
        return CANNOT_RUN

    verdicts = list(lane_verdicts.values()) + list(top_verdicts.values())
    if not arguments.fault:
        report.append(f"{sum(verdicts)} passed, {len(verdicts) - sum(verdicts)} failed")
        write_results(arguments.out_dir / f"{name}.txt", report)
        return PASSED if all(verdicts) else FAILED

    # The fault counts as caught only on outputs that pass without it.
    good = lane_verdicts if level == "lane" else top_verdicts
    caught = [output for output in expected if good.get(output) and not bad_verdicts.get(output, True)]
    if caught == expected:
        report.append(f"CAUGHT {' '.join(expected)} known without the fault and unknown with it")
        status = PASSED
    else:
        missed = [output for output in expected if output not in caught]
        report.append(f"MISSED {' '.join(missed)} not known without the fault and unknown with it")
        status = FAILED
    write_results(arguments.out_dir / f"{name}.txt", report)
    return status


if __name__ == "__main__":
    sys.exit(main())
