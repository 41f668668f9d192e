#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The netlist and simulator helpers live with the scan check.
from scan_shift_sim import (CANNOT_RUN, FAILED, PASSED, CannotRun, final_netlist, kit_sources, read_fault,
                            run_simulation, write_results)

BENCH = Path(__file__).resolve().parent.parent / "tests" / "netlist" / "bist_top_tb.sv"
BENCH_TOP = "bist_top_tb"
BEHAVIOURAL_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
LANES = 4
MACROS = 17
ID_VALUE = 0x53544501
ADDRESS_ID = 0x000
ADDRESS_COMMAND = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_BIST_RESULT = 0x024
STATUS_BIST_BUSY = 2
STATUS_BIST_DONE = 3
STATUS_BIST_FAIL = 4
STATUS_BIST_REFUSED = 5


def macro_name(bit):
    if bit < 8:
        return f"frame store bank {bit}"
    if bit == 8:
        return "point table"
    lane, buffer = divmod(bit - 9, 2)
    return f"u_lane{lane} buffer {buffer}"


# STUCK DATA BIT
# A copy of the kit's behavioural SRAM model whose read data has one bit
# stuck, in the one instance that the plusargs name. Every other instance
# reads as the kit's model does.
STUCK_DECLARATIONS = """
string stuck_path;
string stuck_raw_name;
string stuck_name;
integer stuck_last;
integer stuck_bit;
integer stuck_value;
reg [P_DATA_WIDTH-1:0] stuck_mask;
reg [P_DATA_WIDTH-1:0] stuck_ones;

initial begin
   stuck_mask = '0;
   stuck_ones = '0;
   stuck_raw_name = $sformatf("%m");
   stuck_name = "";
   for (int index = 0; index < stuck_raw_name.len(); index++) begin
      if (stuck_raw_name[index] != "\\\\" && stuck_raw_name[index] != " ") begin
         stuck_name = {stuck_name, stuck_raw_name.substr(index, index)};
      end
   end
   stuck_last = stuck_name.len() - 1;
   while (stuck_last > 0 && stuck_name[stuck_last] != ".") begin
      stuck_last = stuck_last - 1;
   end
   if ($value$plusargs("stuck_macro=%s", stuck_path) && $value$plusargs("stuck_bit=%d", stuck_bit)
       && $value$plusargs("stuck_value=%d", stuck_value) && stuck_name.substr(0, stuck_last - 1) == stuck_path) begin
      stuck_mask[stuck_bit] = 1'b1;
      stuck_ones[stuck_bit] = stuck_value[0];
      $display("STUCK %s %0d %0d", stuck_path, stuck_bit, stuck_value);
   end
end

assign A_DOUT = (dr_r & ~stuck_mask) | stuck_ones;
"""


def stuck_model(kit_model, work_dir):
    text = kit_model.read_text()
    output = re.compile(r"^\s*assign\s+A_DOUT\s*=\s*dr_r\s*;\s*$", re.M)
    if len(output.findall(text)) != 1:
        raise CannotRun(f"{kit_model}: no single read data assignment to put the fault on")
    work_dir.mkdir(parents=True, exist_ok=True)
    faulty = work_dir / "sram_behavioural_stuck_bit.v"
    faulty.write_text(output.sub(lambda _: STUCK_DECLARATIONS, text))
    return faulty


def stuck_fault(fault_path):
    fault = read_fault(fault_path, {"macro": 1, "bit": 1, "value": 1, "result": 1})
    try:
        bit = int(fault["bit"][0])
        value = int(fault["value"][0])
        result = int(fault["result"][0])
    except ValueError:
        raise CannotRun(f"{fault_path}: bit, value and result are numbers")
    if not 0 <= bit < 64 or value not in (0, 1) or not 0 <= result < MACROS:
        raise CannotRun(f"{fault_path}: bit, value or result out of range")
    return fault["macro"][0], bit, value, result


# RUN OUTPUT
def read_run(lines):
    accesses = []
    stuck = []
    bist = None
    hung = None
    done = None
    for line in lines:
        fields = line.split()
        if (len(fields) == 6 and fields[0] == "ACCESS" and fields[1] in ("read", "write")
                and re.fullmatch("[0-9a-f]{3}", fields[2]) and re.fullmatch("[0-9a-fxz]{8}", fields[3])
                and fields[4] in ("0", "1") and fields[5].isdigit()):
            data = int(fields[3], 16) if re.fullmatch("[0-9a-f]{8}", fields[3]) else None
            accesses.append((fields[1], int(fields[2], 16), data, fields[4] == "1", int(fields[5])))
        elif len(fields) == 3 and fields[0] == "BIST" and fields[1] in ("done", "timeout") and fields[2].isdigit():
            bist = (fields[1], int(fields[2]))
        elif len(fields) == 3 and fields[0] == "HUNG" and fields[2].isdigit():
            hung = (fields[1], int(fields[2]))
        elif len(fields) == 4 and fields[0] == "STUCK" and fields[2].isdigit() and fields[3].isdigit():
            stuck.append(fields[1])
        elif len(fields) == 2 and fields[0] == "DONE" and re.fullmatch(r"\d+\.\d+", fields[1]):
            done = fields[1]
        else:
            raise CannotRun(f"unparsed line {line!r}")
    if done is None and bist is None and hung is None:
        raise CannotRun("the run ended before its summary")
    return accesses, bist, hung, stuck


def judge(accesses, bist, hung):
    lines = []
    errors = [access for access in accesses if access[3]]
    if hung:
        lines.append(f"FAIL AHB: the transfer to 0x{hung[0]} waited {hung[1]} hclk cycles without hreadyout")
    if errors:
        lines.append(f"FAIL AHB: {len(errors)} transfers ended in ERROR, the first to 0x{errors[0][1]:03x}")

    reads = {address: [] for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BIST_RESULT)}
    for kind, address, data, _, _ in accesses:
        if kind == "read" and address in reads:
            reads[address].append(data)
    if reads[ADDRESS_ID][:1] == [ID_VALUE]:
        lines.append(f"PASS ID reads 0x{ID_VALUE:08x}")
    else:
        lines.append(f"FAIL ID reads {reads[ADDRESS_ID][:1]}, not 0x{ID_VALUE:08x}")

    if bist is None or bist[0] == "timeout":
        figure = f" after {bist[1]} clk_core cycles" if bist else ""
        lines.append(f"FAIL BIST_DONE never set{figure}")
        return lines, None
    lines.append(f"PASS BIST_DONE set within {bist[1]} clk_core cycles of BIST_START")

    status = reads[ADDRESS_STATUS][-1]
    result = reads[ADDRESS_BIST_RESULT][-1] if reads[ADDRESS_BIST_RESULT] else None
    if status is None:
        lines.append("FAIL STATUS read unknown bits")
        return lines, None
    for bit, name in ((STATUS_BIST_BUSY, "BIST_BUSY"), (STATUS_BIST_REFUSED, "BIST_REFUSED")):
        verdict = "FAIL" if status >> bit & 1 else "PASS"
        lines.append(f"{verdict} STATUS.{name} {status >> bit & 1} at the end")
    fail_flag = status >> STATUS_BIST_FAIL & 1
    if result is None:
        lines.append("FAIL BIST_RESULT not read or unknown bits")
        return lines, None
    failing = [bit for bit in range(MACROS) if result >> bit & 1]
    lines.append(f"{'PASS' if fail_flag == 0 else 'FAIL'} STATUS.BIST_FAIL {fail_flag}")
    if result == 0:
        lines.append(f"PASS BIST_RESULT 0x{result:05x}: all {MACROS} macros pass")
    else:
        names = ", ".join(f"bit {bit} {macro_name(bit)}" for bit in failing)
        lines.append(f"FAIL BIST_RESULT 0x{result:05x}: {names}")
    return lines, (result, fail_flag)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-dir", type=Path, required=True)
    parser.add_argument("--top-dir", type=Path, required=True)
    parser.add_argument("--out-dir", type=Path, required=True)
    parser.add_argument("--cell-models", default="")
    parser.add_argument("--sram-models", default="")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--fault", type=Path, help="sticks a data bit of one macro as the file says and passes only if BIST finds that macro alone")
    arguments = parser.parse_args()

    name = "bist_sim_bad" if arguments.fault else "bist_sim"
    work_dir = arguments.out_dir / name
    report = ["memory BIST over the AHB: clk_core 8.695 ns, hclk 20 ns, behavioural SRAM models"]
    try:
        netlists = {"lane": final_netlist(arguments.lane_dir), "top": final_netlist(arguments.top_dir)}
        for level, path in netlists.items():
            report.append(f"{level} netlist {path}")
        sources = kit_sources(arguments)
        plusargs = []
        if arguments.fault:
            macro, bit, value, expected_bit = stuck_fault(arguments.fault)
            kit_model = [source for source in sources if Path(source).name == BEHAVIOURAL_MODEL]
            if len(kit_model) != 1:
                raise CannotRun(f"no {BEHAVIOURAL_MODEL} among the SRAM models")
            faulty = stuck_model(Path(kit_model[0]), work_dir)
            sources = [faulty if source == kit_model[0] else source for source in sources]
            plusargs = [f"+stuck_macro={BENCH_TOP}.dut.{macro}", f"+stuck_bit={bit}", f"+stuck_value={value}"]
            report.append(f"fault data bit {bit} of {macro} reads {value} ({faulty})")

        lines, seconds = run_simulation(work_dir, "top", BENCH_TOP, [BENCH, netlists["top"], netlists["lane"], *sources],
                                        plusargs, arguments.timeout)
        accesses, bist, hung, stuck = read_run(lines)
        if arguments.fault and stuck != [f"{BENCH_TOP}.dut.{macro}"]:
            raise CannotRun(f"the fault took hold in {len(stuck)} macros, not in {macro} alone")
    except CannotRun as error:
        write_results(arguments.out_dir / f"{name}.txt", report + [f"ERROR {error}"])
        return CANNOT_RUN

    report.append(f"top with lanes: {len(accesses)} AHB transfers in {seconds:.1f} s")
    verdicts, outcome = judge(accesses, bist, hung)
    report += verdicts
    passed = sum(1 for line in verdicts if line.startswith("PASS"))
    if not arguments.fault:
        report.append(f"{passed} passed, {len(verdicts) - passed} failed")
        write_results(arguments.out_dir / f"{name}.txt", report)
        return PASSED if passed == len(verdicts) else FAILED

    if outcome == (1 << expected_bit, 1):
        report.append(f"CAUGHT BIST_RESULT has bit {expected_bit} ({macro_name(expected_bit)}) alone, and BIST_FAIL is set")
        status = PASSED
    else:
        report.append(f"MISSED BIST_RESULT was not bit {expected_bit} ({macro_name(expected_bit)}) alone with BIST_FAIL set")
        status = FAILED
    write_results(arguments.out_dir / f"{name}.txt", report)
    return status


if __name__ == "__main__":
    sys.exit(main())
