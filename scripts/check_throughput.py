import argparse
import re
import sys

# One point, both directions, every 37,000 / PEs cycles across four lanes.
POINT_CYCLES_PES_MAX = 37000
TABLE_POINTS = 512


def read_log(path):
    figures = {}
    compared = {}
    verdicts = []
    exit_status = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = re.match(r"FIGURE (\w+) (\S+)$", line)
            if match:
                figures[match[1]] = float(match[2])
            match = re.match(r"NOTE (\S+): (\d+) records compared, (\d+) differ$", line)
            if match:
                compared[match[1]] = (int(match[2]), int(match[3]))
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line)
            match = re.match(r"simulator exit status (\d+)$", line)
            if match:
                exit_status = int(match[1])
    return figures, compared, verdicts, exit_status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--records", required=True)
    args = parser.parse_args()

    results = []

    def result(passed, name, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    try:
        figures, compared, verdicts, exit_status = read_log(args.log)
    except OSError as error:
        result(False, "log", str(error))
        return 1

    # RUN
    passed = verdicts == ["BENCH PASS"] and exit_status == 0
    result(passed, "bench", f"{', '.join(verdicts) or 'no verdict'}, simulator exit status {exit_status} ({args.log})")

    # RECORDS
    if args.records in compared:
        records, differ = compared[args.records]
        result(records == TABLE_POINTS and differ == 0, "records",
               f"{records} records compared with {args.records}, {differ} differ, {TABLE_POINTS} expected")
    else:
        result(False, "records", f"no comparison with {args.records} in the log")

    # FIGURES
    pes = figures.get("lane_pes")
    for name, what in (("table_point_cycles", "at steady state"), ("table_pair_point_cycles", "with the fill")):
        cycles = figures.get(name)
        if cycles is None or not pes:
            result(False, name, f"FIGURE {name} or lane_pes missing from the log")
            continue
        product = cycles * pes
        result(product <= POINT_CYCLES_PES_MAX, name,
               f"{cycles:.1f} cycles a point {what} x {pes:.0f} PEs = {product:.0f} against {POINT_CYCLES_PES_MAX}")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
