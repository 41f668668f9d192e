#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

SUPPLY_VOLTS = 1.2
CLOCK_PERIOD = 8.695e-9
VACUUM_PERMITTIVITY = 8.8541878128e-12
DECAP_CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
FILL_CELLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
LEVELS = ("ste_lane", "ste_top")
DECK = Path(__file__).resolve().parent / "decap_cells.spice"
NGSPICE_TIMEOUT = 300

# Small-signal capacitance between VDD and VSS at 1.2 V and 100 MHz, from
# scripts/decap_cells.spice on the kit's cell netlists and PSP models at the
# typical corner and 25 C (ngspice 45). The deck's 1e8 V/s ramp gives the
# same figures within 0.01%. --measure runs the deck again.
MEASURED_FARADS = {"sg13g2_decap_4": 17.9209e-15, "sg13g2_decap_8": 35.4748e-15}

# The kit's netlists name the device subcircuits, and the typical models
# hold the oxide in these cards.
MODEL_CARDS = {"sg13_lv_nmos": "sg13g2_lv_nmos_psp", "sg13_lv_pmos": "sg13g2_lv_pmos_psp"}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as problem:
        raise CannotRun(f"cannot read {path}: {problem.strerror}")


def spice_number(text):
    scales = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?", text.strip().lower())
    if not match:
        raise CannotRun(f"unreadable number {text!r}")
    return float(match.group(1)) * scales.get(match.group(2), 1.0)


# KIT DATA
def cell_sizes(lef, cells):
    text = read_text(lef)
    sizes = {}
    for cell in cells:
        match = re.search(rf"^MACRO {cell}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise CannotRun(f"{lef}: no SIZE for {cell}")
        sizes[cell] = (float(match.group(1)), float(match.group(2)))
    return sizes


def cell_leakage(liberty, cells):
    text = read_text(liberty)
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scales = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}
    if not unit or unit.group(1) not in scales:
        raise CannotRun(f"{liberty}: no leakage power unit")
    leakage = {}
    for cell in cells:
        match = re.search(rf"cell \({cell}\) \{{[^{{}}]*?cell_leakage_power\s*:\s*(\S+);", text)
        if not match:
            raise CannotRun(f"{liberty}: no leakage for {cell}")
        leakage[cell] = float(match.group(1)) * scales[unit.group(1)]
    return leakage


def cell_devices(netlist, cell):
    text = read_text(netlist)
    match = re.search(rf"^\.subckt {cell} .*?$(.*?)^\.ends", text, re.MULTILINE | re.DOTALL | re.IGNORECASE)
    if not match:
        raise CannotRun(f"{netlist}: no subcircuit {cell}")
    devices = []
    for line in match.group(1).splitlines():
        if not line.strip() or line.startswith("*"):
            continue
        fields = line.split()
        values = dict(field.lower().split("=", 1) for field in fields[1:] if "=" in field)
        model = fields[5] if len(fields) > 5 else ""
        if model not in MODEL_CARDS or not {"w", "l"} <= values.keys():
            raise CannotRun(f"{netlist}: unreadable device of {cell}: {line.strip()}")
        devices.append((model, spice_number(values["w"]), spice_number(values["l"]), int(values.get("m", "1"))))
    if not devices:
        raise CannotRun(f"{netlist}: {cell} has no devices")
    return devices


# Cox in F/m2 at the typical corner
def oxide_capacitance(models, card):
    parameters = read_text(models / "sg13g2_moslv_parm.lib")
    match = re.search(rf"^\.model {card} \S+(.*?)^(?!\+)", parameters, re.MULTILINE | re.DOTALL)
    if not match:
        raise CannotRun(f"no model card {card}")
    body = match.group(1)
    thickness = re.search(r"\btoxo\s*=\s*'?([\d.e+-]+)(?:\*(\w+))?'?", body)
    permittivity = re.search(r"\bepsroxo\s*=\s*([\d.e+-]+)", body)
    if not thickness or not permittivity:
        raise CannotRun(f"{card}: no toxo or epsroxo")
    scale = 1.0
    if thickness.group(2):
        corners = read_text(models / "cornerMOSlv.lib")
        typical = re.search(r"^\.LIB mos_tt\s*$(.*?)^\.ENDL mos_tt", corners, re.MULTILINE | re.DOTALL)
        factor = typical and re.search(rf"\.param {thickness.group(2)}\s*=\s*([\d.e+-]+)", typical.group(1))
        if not factor:
            raise CannotRun(f"no typical value of {thickness.group(2)}")
        scale = float(factor.group(1))
    return float(permittivity.group(1)) * VACUUM_PERMITTIVITY / (float(thickness.group(1)) * scale)


def kit_cells(kit):
    reference = kit / "libs.ref" / "sg13g2_stdcell"
    models = kit / "libs.tech" / "ngspice" / "models"
    sizes = cell_sizes(reference / "lef" / "sg13g2_stdcell.lef", DECAP_CELLS + FILL_CELLS)
    leakage = cell_leakage(reference / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", DECAP_CELLS)
    oxide = {model: oxide_capacitance(models, card) for model, card in MODEL_CARDS.items()}
    cells = {}
    for cell in DECAP_CELLS:
        devices = cell_devices(reference / "spice" / "sg13g2_stdcell.spice", cell)
        gate_area = sum(width * length * multiplier for model, width, length, multiplier in devices)
        drawn = sum(width * length * multiplier * oxide[model] for model, width, length, multiplier in devices)
        cells[cell] = {"size": sizes[cell], "area": sizes[cell][0] * sizes[cell][1], "gate_area": gate_area * 1e12,
                       "oxide_farads": drawn, "leakage_watts": leakage[cell]}
    fill_areas = {cell: sizes[cell][0] * sizes[cell][1] for cell in FILL_CELLS}
    return cells, fill_areas


# MEASUREMENT
def measure(kit, work):
    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise CannotRun("ngspice is not on PATH")
    spice_init = kit / "libs.tech" / "ngspice" / ".spiceinit"
    if not spice_init.is_file():
        raise CannotRun(f"no {spice_init}")
    work.mkdir(parents=True, exist_ok=True)
    shutil.copy(spice_init, work / ".spiceinit")
    log = work / "decap_cells.log"
    environment = dict(os.environ, PDK_ROOT=str(kit.parent), PDK=kit.name)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([ngspice, "-b", str(DECK)], cwd=work, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=NGSPICE_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"ngspice ran past {NGSPICE_TIMEOUT} s (log {log})")
    if status != 0:
        raise CannotRun(f"ngspice exited with {status} (log {log})")
    figures = {}
    for line in read_text(log).splitlines():
        if not line.startswith("MEASURED "):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CannotRun(f"{log}: unreadable line {line!r}")
        try:
            figures[(fields[1], fields[2])] = float(fields[3])
        except ValueError:
            raise CannotRun(f"{log}: unreadable line {line!r}")
    measured = {}
    for cell in DECAP_CELLS:
        values = [figures.get((cell, name)) for name in ("ac_farads", "ramp_farads", "leakage_amperes")]
        if any(value is None or not value > 0 for value in values):
            raise CannotRun(f"{log}: no positive small-signal, ramp and leakage figures for {cell}")
        small_signal, ramp, current = values
        if abs(ramp - small_signal) > 0.01 * small_signal:
            raise CannotRun(f"{cell}: {small_signal * 1e15:.3f} fF at 100 MHz against {ramp * 1e15:.3f} fF on the ramp")
        measured[cell] = small_signal
        print(f"ngspice {cell}: {small_signal * 1e15:.3f} fF at 100 MHz, {ramp * 1e15:.3f} fF on the ramp, "
              f"{current * SUPPLY_VOLTS * 1e12:.1f} pW at 1.2 V (constant in this script {MEASURED_FARADS[cell] * 1e15:.3f} fF)")
    return measured


# LEVELS
def def_masters(path, level):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not design or design.group(1) != level:
        raise CannotRun(f"{path}: design {design.group(1) if design else 'not named'}, not {level}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    body = "\n".join(line for line in section.group(2).splitlines() if not line.lstrip().startswith("#"))
    masters = Counter()
    for statement in body.split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise CannotRun(f"{path}: unreadable component {' '.join(fields[:4])}")
        masters[fields[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise CannotRun(f"{path}: {sum(masters.values())} components against COMPONENTS {section.group(1)}")
    return masters


def standard_cell_power(report):
    lines = read_text(report).splitlines()
    if not lines or not lines[0].startswith("full run,"):
        raise CannotRun(f"{report}: not a report of the full-load run")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.startswith("Standard cells ")]
    if len(rows) != 1:
        raise CannotRun(f"{report}: {len(rows)} 'Standard cells' lines")
    number, line = rows[0]
    fields = line.split()
    try:
        total = float(fields[-1])
    except ValueError:
        raise CannotRun(f"{report} line {number}: unreadable total {line!r}")
    if len(fields) != 6 or not total > 0:
        raise CannotRun(f"{report} line {number}: no standard-cell total in {line!r}")
    return total * 1e-3, f"{report} line {number}", lines[0].split(":", 1)[-1].strip()


def level_figures(level, masters, power, farads, fill_areas, cells, blocks):
    own = sum(masters[cell] * farads[cell] for cell in DECAP_CELLS)
    block_farads = sum(count * blocks[block]["own_farads"] for block, count in masters.items() if block in blocks)
    decap = own + block_farads
    frequency = 1 / CLOCK_PERIOD
    return {
        "level": level,
        "counts": {cell: masters[cell] for cell in DECAP_CELLS + FILL_CELLS},
        "blocks": {block: count for block, count in masters.items() if block in blocks},
        "fill_area": sum(masters[cell] * fill_areas[cell] for cell in FILL_CELLS),
        "own_farads": own,
        "decap_farads": decap,
        "leakage_watts": sum(masters[cell] * cells[cell]["leakage_watts"] for cell in DECAP_CELLS),
        "power": power,
        "switched_farads": power / (SUPPLY_VOLTS ** 2 * frequency),
        "droop_volts": power / (SUPPLY_VOLTS * frequency * decap),
    }


# TABLES
def cell_table(cells, farads):
    header = ("Cell", "Size (um)", "Area (um2)", "Gate (um2)", "W L Cox (fF)", "ngspice (fF)", "Ratio", "fF/um2",
              "Leakage (pW)")
    rows = [header]
    for cell in DECAP_CELLS:
        data = cells[cell]
        rows.append((cell, "{:.2f} x {:.2f}".format(*data["size"]), f"{data['area']:.4f}", f"{data['gate_area']:.3f}",
                     f"{data['oxide_farads'] * 1e15:.2f}", f"{farads[cell] * 1e15:.2f}",
                     f"{farads[cell] / data['oxide_farads']:.2f}", f"{farads[cell] * 1e15 / data['area']:.3f}",
                     f"{data['leakage_watts'] * 1e12:.2f}"))
    return rows


def level_table(levels):
    header = ("Level", "decap_4", "decap_8", "Fill cells", "Fill (um2)", "Own decap (nF)", "With blocks (nF)",
              "Own leakage (mW)", "Cells (mW)", "Switched (nF)", "Decap/switched", "Droop estimate (mV)")
    rows = [header]
    for figures in levels:
        counts = figures["counts"]
        rows.append((figures["level"], str(counts["sg13g2_decap_4"]), str(counts["sg13g2_decap_8"]),
                     str(sum(counts[cell] for cell in FILL_CELLS)), f"{figures['fill_area']:.0f}",
                     f"{figures['own_farads'] * 1e9:.4g}", f"{figures['decap_farads'] * 1e9:.4g}",
                     f"{figures['leakage_watts'] * 1e3:.4g}", f"{figures['power'] * 1e3:.3f}",
                     f"{figures['switched_farads'] * 1e9:.4f}", f"{figures['decap_farads'] / figures['switched_farads']:.3g}",
                     f"{figures['droop_volts'] * 1e3:.1f}"))
    return rows


def text_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def notes(levels, sources):
    lines = []
    for figures in levels:
        path, scope = sources[figures["level"]]
        lines.append(f"{figures['level']} standard cells at full load: {figures['power'] * 1e3:.3f} mW, {path} ({scope})")
        for block, count in figures["blocks"].items():
            lines.append(f"{figures['level']} holds {count} x {block}, whose decap counts under 'With blocks', "
                         f"since the power above includes their cells")
    lines.append(f"Switched: P / (V^2 f) at {SUPPLY_VOLTS:.2f} V and {1e-6 / CLOCK_PERIOD:.1f} MHz "
                 f"({CLOCK_PERIOD * 1e9:.3f} ns).")
    lines.append("Droop estimate: Q / C with Q = P / (V f), the drop if the decap alone supplied one cycle's charge. "
                 "It is an estimate only, since sign-off analyses static drop only.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-power", required=True, help="the lane's report of the full-load power run")
    parser.add_argument("--top-power", required=True, help="the design's report of the full-load power run")
    parser.add_argument("--kit", type=Path, help="the kit's folder, by default $PDK_ROOT/ihp-sg13g2")
    parser.add_argument("--measure", action="store_true", help="measure the decap cells again with ngspice")
    parser.add_argument("--work", type=Path, default=Path("build/checks/decap"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--rst", type=Path)
    arguments = parser.parse_args()

    try:
        kit = arguments.kit
        if kit is None:
            if not os.environ.get("PDK_ROOT"):
                raise CannotRun("PDK_ROOT is not set")
            kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
        cells, fill_areas = kit_cells(kit)
    except CannotRun as problem:
        print(f"FAIL decap_kit: {problem}")
        return 1

    farads = dict(MEASURED_FARADS)
    if arguments.measure:
        try:
            farads = measure(kit, arguments.work)
        except (CannotRun, OSError) as problem:
            print(f"FAIL decap_measure: {problem}")
            return 1

    inputs = {"ste_lane": (arguments.lane_def, arguments.lane_power),
              "ste_top": (arguments.top_def, arguments.top_power)}
    masters = {}
    sources = {}
    powers = {}
    failed = False
    for level in LEVELS:
        try:
            masters[level] = def_masters(inputs[level][0], level)
        except CannotRun as problem:
            print(f"FAIL decap_inputs: {problem}")
            failed = True
            continue

        # Every level must hold decap of its own, or no droop can be given.
        if not any(masters[level][cell] for cell in DECAP_CELLS):
            print(f"FAIL decap_{level}: no {' or '.join(DECAP_CELLS)} in {inputs[level][0]}, so no decap capacitance")
            failed = True
    for level in LEVELS:
        try:
            powers[level], where, scope = standard_cell_power(inputs[level][1])
            sources[level] = (where, scope)
        except CannotRun as problem:
            print(f"FAIL decap_inputs: {problem}")
            failed = True
    if failed:
        return 1

    levels = []
    blocks = {}
    for level in LEVELS:
        figures = level_figures(level, masters[level], powers[level], farads, fill_areas, cells, blocks)
        blocks[level] = figures
        levels.append(figures)

    source = "ngspice, this run" if arguments.measure else "ngspice, the constants of scripts/decap_table.py"
    title_cells = f"Decap cells, typical corner, {SUPPLY_VOLTS:.2f} V ({source})"
    title_levels = "Decap against the capacitance switched in one cycle at full load"
    text = "\n".join([title_cells, "", text_table(cell_table(cells, farads)), "", title_levels, "",
                      text_table(level_table(levels)), ""] + notes(levels, sources)) + "\n"
    print(text)
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    if arguments.rst:
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text("\n\n".join([rst_table(cell_table(cells, farads)), rst_table(level_table(levels))]) + "\n")
    for figures in levels:
        print(f"PASS decap_{figures['level']}: {figures['decap_farads'] * 1e9:.4g} nF of decap against "
              f"{figures['switched_farads'] * 1e9:.4f} nF switched in one cycle, droop estimate {figures['droop_volts'] * 1e3:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
