#!/usr/bin/env python3
"""Tables of the integration notes, from the files of one layout and sign-off run.

usage: integration_tables.py RUN BUILD DOCUMENT.rst [HANDOFF_CHECK]

RUN names the run (its commit), BUILD is the build folder of that run (flow/final, flow/results, and the
sign-off of each grade in signoff and signoff-90 below it), and HANDOFF_CHECK the folder of
make check-handoff on the views of that layout.
Every block of DOCUMENT between '.. begin generated NAME' and '.. end generated NAME' is replaced.
"""
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import power_sources  # noqa: E402

CORNERS = (("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95"))
# grade, sign-off folder, view name of the hand-off
GRADES = (("75 MHz", "signoff", "ldim"), ("90 MHz", "signoff-90", "ldim_90"))
MODES = ("func", "shift")
LONG_SEGMENT_UM = 200.0


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def um(value):
    return f"{value:,.2f}"


# outline and pins

def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    die = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for entry in re.findall(r"^\s*- (.*?);\s*$", section, re.M | re.S):
        name = entry.split()[0]
        if "USE SIGNAL" not in entry:
            continue
        layer, x0, y0, x1, y1 = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
        x, y, orient = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
        if orient != "N":
            raise SystemExit(f"integration_tables: pin {name} is placed {orient}, only N is read")
        box = [(int(x) + int(x0)) / dbu, (int(y) + int(y0)) / dbu, (int(x) + int(x1)) / dbu, (int(y) + int(y1)) / dbu]
        pins.append((name, layer, box))
    components = re.findall(r"^\s*- (\S+) (sky130_sram_\S+)", text, re.M)
    return text, dbu, die, pins, components


def outline(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    inner = [(x, y) for x, y in die if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    rows = [["Die bounding box", f"({um(xs[0])}, {um(ys[0])}) to ({um(xs[-1])}, {um(ys[-1])})",
             f"{um(xs[-1] - xs[0])} x {um(ys[-1] - ys[0])}"]]
    for x, y in inner:
        rows.append(["Notch", f"({um(x)}, {um(y)}) to ({um(xs[-1])}, {um(ys[-1])})",
                     f"{um(xs[-1] - x)} x {um(ys[-1] - y)}"])
    rows.append(["Outline vertices", ", ".join(f"({um(x)}, {um(y)})" for x, y in die), ""])
    return table(["Item", "Coordinates (um)", "Size (um)"], rows, [20, 60, 20])


def edge_of(box, die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    x0, y0, x1, y1 = box
    if x0 <= min(xs):
        return "west", (y0 + y1) / 2
    if x1 >= max(xs):
        return "east", (y0 + y1) / 2
    if y0 <= min(ys):
        return "south", (x0 + x1) / 2
    if y1 >= max(ys):
        return "north", (x0 + x1) / 2
    for x, y in inner:
        if abs(x1 - x) <= 1.0 and y0 >= y:
            return "notch, west face", (y0 + y1) / 2
        if abs(y1 - y) <= 1.0 and x0 >= x:
            return "notch, south face", (x0 + x1) / 2
    raise SystemExit(f"integration_tables: a pin at {box} lies on no edge")


def pin_table(die, pins):
    groups = {}
    for name, layer, box in pins:
        edge, position = edge_of(box, die)
        base = re.sub(r"\[\d+\]$", "", name)
        entry = groups.setdefault((edge, layer, base), [0, position, position, box])
        entry[0] += 1
        entry[1] = min(entry[1], position)
        entry[2] = max(entry[2], position)
    order = {"west": 0, "south": 1, "east": 2, "notch, south face": 3, "notch, west face": 4, "north": 5}
    rows = []
    for (edge, layer, base), (count, low, high, box) in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[1][1])):
        axis = "y" if edge in ("west", "east", "notch, west face") else "x"
        span = f"{axis} = {um(low)}" if count == 1 else f"{axis} = {um(low)} to {um(high)}"
        name = f"``{base}``" if count == 1 else f"``{base}[{count - 1}:0]``"
        rows.append([edge, layer, name, str(count), span])
    return table(["Edge", "Layer", "Ports", "Pins", "Centre (um)"], rows, [18, 8, 30, 8, 36])


# supply

def supply(def_text, dbu):
    segments = []
    for name, body in power_sources.special_nets(def_text):
        if name in power_sources.NETS:
            segments += [(name, x, y0, y1) for x, y0, y1 in power_sources.met4_segments(body, dbu)
                         if y1 - y0 >= power_sources.MIN_SEGMENT_UM]
    short = sorted((y0, y1) for _, _, y0, y1 in segments if y1 - y0 < LONG_SEGMENT_UM)
    channels = []
    for y0, y1 in short:
        if channels and y0 <= channels[-1][1]:
            channels[-1][1] = max(channels[-1][1], y1)
        else:
            channels.append([y0, y1])
    names = ["S", "A", "B", "N"] if len(channels) == 4 else [f"C{index}" for index in range(len(channels))]
    rows = []
    for name, (low, high) in zip(names, channels):
        crossed = [segment for segment in segments if segment[2] < high and segment[3] > low]
        land_low = max(segment[2] for segment in crossed)
        land_high = min(segment[3] for segment in crossed)
        xs = [segment[1] for segment in crossed]
        counts = {net: sum(1 for segment in crossed if segment[0] == net) for net in power_sources.NETS}
        rows.append([name, f"{um(low)} to {um(high)}", f"{um(land_low)} to {um(land_high)}",
                     f"{um(min(xs) - 0.8)} to {um(max(xs) + 0.8)}", str(counts["VDD"]), str(counts["VSS"])])
    long_rows = []
    for net, x, y0, y1 in sorted(segments, key=lambda segment: (segment[1], segment[0])):
        if y1 - y0 >= LONG_SEGMENT_UM:
            long_rows.append([net, um(x), f"{um(y0)} to {um(y1)}"])
    counts = {net: sum(1 for segment in segments if segment[0] == net) for net in power_sources.NETS}
    text = table(["Channel", "Strap segments (y, um)", "Via4 landing (y, um)", "Extent (x, um)",
                  "VDD segments", "VSS segments"], rows, [10, 22, 22, 22, 12, 12])
    text += "\n\n" + table(["Net", "Strap centre (x, um)", "Length (y, um)"], long_rows, [20, 30, 50])
    text += (f"\n\nIn all {counts['VDD']} VDD and {counts['VSS']} VSS strap segments, each 1.60 um wide on met4 "
             f"and centred on the x given, are fed.")
    return text


# clocks, scan and hold cells

def clock_table(final):
    rows = []
    apart = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            path = final / f"clocks_{mode}_{corner}.log"
            text = path.read_text()
            if "clock report: all passed" not in text:
                raise SystemExit(f"integration_tables: {path} did not pass")
            for match in re.finditer(r"^PASS\s+\S+\s+\S+\s+(\w+)\s+sinks\s+(\d+)\s+insertion ([\d.]+) to ([\d.]+) ns "
                                     r"\(mean ([\d.]+)\)\s+skew ([\d.]+) ns", text, re.M):
                tree, sinks, first, last, mean, skew = match.groups()
                rows.append([mode, corner, f"``{tree}_clk``", sinks, first, last, mean, skew])
            spread = re.search(r"trees apart ([\d.]+) ns", text)
            if spread:
                apart[corner] = spread.group(1)
    text = table(["Mode", "Corner", "Tree", "Sinks", "Earliest (ns)", "Latest (ns)", "Mean (ns)", "Skew (ns)"], rows)
    if apart:
        text += "\n\nIn shift the three trees' means lie " + ", ".join(
            f"{value} ns apart at {corner}" for corner, value in apart.items()) + "."
    return text


UNIT_GATES = {"u_level_clock_gate": ("level unit", "``level_start``, ``level_busy`` or the pixel reset"),
              "u_engine_clock_gate": ("light-spread engine", "``row_start``, ``row_busy`` or the pixel reset")}


def gate_table(final):
    text = (final / "clocks_func_ss.log").read_text()
    rows = []
    for match in re.finditer(r"^\s+gate (\S+)\s+clock pin ([\d.]+) ns\s+enable setup slack (-?[\d.]+) ns\s+"
                             r"hold slack (-?[\d.]+) ns", text, re.M):
        name, arrival, setup, hold = match.groups()
        port = re.match(r"(u_\w+_ram\d?)\.u_clock_gate(\d)\.u_gate$", name)
        if port:
            gated = f"``{port.group(1)}`` port {port.group(2)}"
            enable = f"the port's select (``en{port.group(2)}``)"
        else:
            gated, enable = UNIT_GATES[name.split(".")[0]]
        rows.append([f"``{name}``", gated, enable, arrival, setup, hold])
    if len(rows) != 18:
        raise SystemExit(f"integration_tables: {len(rows)} clock gates in {final}/clocks_func_ss.log, not 18")
    return table(["Gate", "Clocks", "Enable", "Clock pin (ns)", "Enable setup slack (ns)", "Enable hold slack (ns)"],
                 rows, [30, 18, 22, 10, 10, 10])


def scan_table(final):
    text = (final / "check_scan.log").read_text()
    if "scan check: all passed" not in text:
        raise SystemExit("integration_tables: the scan check of the run did not pass")
    rows = []
    for chain, flops, lockups in re.findall(r"^PASS\s+chain (\d+): (\d+) flops, (\d+) lockup latches", text, re.M):
        rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", flops, lockups])
    return table(["Chain", "Input", "Output", "Flip-flops", "Lockup latches"], rows)


def hold_share(final):
    text = (final / "hold_buffers.log").read_text()
    match = re.search(r"^hold cells: (\d+), (\d+) um2, ([\d.]+)% of standard-cell area", text, re.M)
    if not match:
        raise SystemExit("integration_tables: no hold-cell line in hold_buffers.log")
    return match.groups()


# timing, power and IR drop

def total_negative(path, side):
    total = 0.0
    for line in open(path):
        if line.startswith("slack\t"):
            fields = line.split("\t")
            if fields[1] == side and float(fields[4]) < 0:
                total += float(fields[4])
    return total


def timing_table(build, reports, hold):
    rows = []
    for grade, folder, _ in GRADES:
        figures = reports[grade]["figures"]
        for mode in MODES:
            for corner, name in CORNERS:
                tsv = build / folder / "timing" / mode / name / "sta.tsv"
                rows.append([grade, mode, name, f"{figures[f'setup_slack_{mode}_{name}_ns']:+.3f}",
                             f"{total_negative(tsv, 'max'):.3f}", f"{figures[f'hold_slack_{mode}_{name}_ns']:+.3f}",
                             f"{total_negative(tsv, 'min'):.3f}"])
    count, area, share = hold
    return (table(["Grade", "Mode", "Corner", "Worst setup (ns)", "Setup TNS (ns)", "Worst hold (ns)", "Hold TNS (ns)"],
                  rows)
            + f"\n\nHold repair left {count} delay cells of {area} um2, {share}% of the standard-cell area.")


def model_table(check):
    rows = []
    gaps = []
    for grade, _, view in GRADES:
        for corner, _ in CORNERS:
            result = subprocess.run([sys.executable, str(Path(__file__).parent / "check_handoff.py"), "ports",
                                     str(check / f"layout_{view}_{corner}.log"), str(check / f"model_{view}_{corner}.log"),
                                     f"{view}/{corner}"], capture_output=True, text=True)
            match = re.search(rf"^PASS\s+{view}/{corner}: (\d+) port slacks within (\d+) ps, worst setup ([\d.]+) ps "
                              rf"\((\S+)\), hold ([\d.]+) ps \((\S+)\)", result.stdout, re.M)
            if result.returncode or not match:
                raise SystemExit(f"integration_tables: the port comparison of {view} at {corner} in {check} did not pass")
            rows.append([grade, f"``{view}_{corner}.lib``", match.group(1), f"{match.group(3)} ({match.group(4)})",
                         f"{match.group(5)} ({match.group(6)})"])
            gaps += [float(model) - float(layout) for layout, model in
                     re.findall(r"^NOTE\s+\S+ \S+ setup slack layout (\S+), model (\S+)", result.stdout, re.M)]
    if not gaps:
        raise SystemExit("integration_tables: no reset ports in the port comparison")
    return (table(["Grade", "Model", "Port slacks compared", "Largest setup gap (ps)", "Largest hold gap (ps)"], rows)
            + f"\n\nThe reset ports' model slack exceeded the layout's by {min(gaps):.2f} to {max(gaps):.2f} ns.")


def budget_table(constraints):
    rows = []
    for mode in MODES:
        budgets = {}
        text = (constraints / f"ldim_{mode}.sdc").read_text()
        for command, clock, side, value, ports in re.findall(
                r"^set_(input|output)_delay \{\*\}\[at_mean_arrival (\w+)\] -(max|min) ([\d.]+) \[get_ports (\{[^}]*\}|[^\]\s]+)\]",
                text, re.M):
            entry = budgets.setdefault((command, clock, ports), {})
            entry[side] = value
        for (command, clock, ports), sides in budgets.items():
            names = ", ".join(f"``{name}``" for name in ports.strip("{}").split())
            rows.append([mode, command, f"``{clock}``", names, sides.get("max", ""), sides.get("min", "")])
    if not rows:
        raise SystemExit("integration_tables: no port budget in the constraints")
    return table(["Mode", "Port", "Clock", "Ports", "Max (ns)", "Min (ns)"], rows, [8, 8, 12, 48, 12, 12])


def sram_power(folder):
    """Liberty power of each SRAM instance on the workload, in mW, from the sign-off's power report."""
    powers = {}
    with open(folder / "power" / "instances.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields["cell"].startswith("sky130_sram_"):
                powers[fields["instance"].removesuffix(".u_sram")] = 1000.0 * float(fields["total_w"])
    if len(powers) != 8:
        raise SystemExit(f"integration_tables: {len(powers)} SRAM instances in {folder}/power/instances.tsv, not 8")
    return powers


# release 1.2 (run 21_release_1_2, commit cf1d7c6), the figures that this release is held against
RELEASE_1_2 = {
    "75 MHz": {"power_mw": 60.800, "liberty": 3.378, "counted": 32.0, "sequential_power_mw": 12.117,
               "clock_power_mw": 8.747, "combinational_power_mw": 4.559, "leakage_power_mw": 0.134,
               "groups": {"Coefficient reads": 2.209, "Level banks": 0.540, "Statistics": 0.147, "Grid": 0.285,
                          "Curve read": 0.018, "Table writes": 0.001, "Gate cells": 0.038}},
    "90 MHz": {"power_mw": 66.244, "liberty": 4.026, "counted": 32.0, "sequential_power_mw": 14.417,
               "clock_power_mw": 10.338, "combinational_power_mw": 5.462, "leakage_power_mw": 0.134,
               "groups": {"Coefficient reads": 2.651, "Level banks": 0.648, "Statistics": 0.176, "Grid": 0.342,
                          "Curve read": 0.022, "Table writes": 0.001, "Gate cells": 0.045}},
}


def gate_group(wrapper, port):
    if wrapper == "u_stats_ram":
        return "Statistics"
    if wrapper == "u_grid_ram":
        return "Grid"
    if wrapper.startswith("u_level_ram"):
        return "Level banks"
    if port == 0:
        return "Table writes"
    return "Coefficient reads" if wrapper.startswith("u_coef_ram") else "Curve read"


def gate_groups(folder):
    """Internal power of the SRAM ports by gate group, and that of the port gates, in mW."""
    import power_table
    instances = power_table.read_instances(folder)
    activity = power_table.read_activity(folder)
    groups = dict.fromkeys(RELEASE_1_2["75 MHz"]["groups"], 0.0)
    selected = {}
    for wrapper, port, share, power, _ in power_table.sram_ports(instances, activity):
        group = gate_group(wrapper, port)
        groups[group] += power
        selected.setdefault(group, []).append(share)
    groups["Gate cells"] = sum(total for name, (cell, _, total) in instances.items()
                               if "sdlclkp" in cell and ".u_clock_gate" in name)
    return groups, selected


def power_table(build, reports):
    columns = []
    for grade, folder, _ in GRADES:
        figures = reports[grade]["figures"]
        srams = sram_power(build / folder)
        liberty = sum(srams.values())
        columns.append((grade, figures, srams, liberty, figures["macro_power_mw"] - liberty))
    header = ["Part (mW)"]
    for grade, _, _ in GRADES:
        header += [grade, f"{grade}, release 1.2"]
    parts = [("Total, tt, workload test", lambda f, liberty, counted: f["power_mw"], "power_mw"),
             ("Counted for IR drop, 4 mW for each SRAM", lambda f, liberty, counted: counted, "counted"),
             ("The block's own power (total less the 32.0 mW)", lambda f, liberty, counted: f["power_mw"] - counted,
              None),
             ("SRAM macros, Liberty power on the workload", lambda f, liberty, counted: liberty, "liberty"),
             ("Sequential cells", lambda f, liberty, counted: f["sequential_power_mw"], "sequential_power_mw"),
             ("Clock network", lambda f, liberty, counted: f["clock_power_mw"], "clock_power_mw"),
             ("Combinational cells", lambda f, liberty, counted: f["combinational_power_mw"], "combinational_power_mw"),
             ("of which leakage", lambda f, liberty, counted: f["leakage_power_mw"], "leakage_power_mw")]
    rows = []
    for label, value, key in parts:
        row = [label]
        for grade, figures, _, liberty, counted in columns:
            before = RELEASE_1_2[grade]
            row.append(f"{value(figures, liberty, counted):.1f}")
            row.append(f"{before[key] if key else before['power_mw'] - before['counted']:.1f}")
        rows.append(row)
    text = table(header, rows)

    groups = {grade: gate_groups(build / folder) for grade, folder, _ in GRADES}
    rows = []
    for group in RELEASE_1_2["75 MHz"]["groups"]:
        shares = groups["75 MHz"][1].get(group)
        row = [group, f"{100.0 * max(shares):.2f}" if shares else ""]
        for grade, _, _ in GRADES:
            row += [f"{groups[grade][0][group]:.2f}", f"{RELEASE_1_2[grade]['groups'][group]:.2f}"]
        rows.append(row)
    header = ["Gate group (mW)", "Most selected port (%)"]
    for grade, _, _ in GRADES:
        header += [grade, f"{grade}, release 1.2"]
    text += "\n\n" + table(header, rows)

    rows = [[f"``{name}``"] + [f"{srams[name]:.2f}" for _, _, srams, _, _ in columns] for name in sorted(columns[0][2])]
    text += "\n\n" + table(["SRAM, Liberty power (mW)"] + [grade for grade, _, _ in GRADES], rows)

    drops = []
    for grade, _, _ in GRADES:
        for item in reports[grade]["checks"]["ir"]["items"]:
            match = re.match(r"drop/(\S+)", item["name"])
            value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
            if match and value:
                drops.append([grade, match.group(1), f"{float(value.group(1)):.3f}", value.group(3), value.group(2),
                              f"``{value.group(4)}`` ({value.group(5)}, {value.group(6)})"])
    if len(drops) != 2 * len(GRADES):
        raise SystemExit("integration_tables: the IR drop items of a grade are missing")
    text += "\n\n" + table(["Grade", "Rail", "Worst drop (%)", "Worst drop (mV)", "Limit (%)", "Where (um)"], drops)
    return text


def spare_table(final):
    """The spare-cell groups of the final DEF: each group's box, in um."""
    text = (final / "ldim.def").read_text()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = {"inv_2": 1.38, "nand2_2": 2.30, "nor2_2": 2.30, "and2_2": 2.76, "mux2_2": 4.14, "xor2_2": 5.98,
              "a21oi_2": 3.22, "o21ai_2": 3.22, "buf_4": 2.76, "diode_2": 0.92, "sdfrtp_1": 11.50,
              "sdfxtp_1": 9.66, "conb_1": 1.38}
    groups = {}
    for number, cell, x, y in re.findall(r"^\s*- spare_g(\d+)_\S+ sky130_fd_sc_hd__(\S+) \+ \S+ \( (-?\d+) (-?\d+) \)",
                                         text, re.M):
        if cell not in widths:
            raise SystemExit(f"integration_tables: spare cell {cell} has no width here")
        x0, y0 = int(x) / dbu, int(y) / dbu
        box = groups.setdefault(number, [x0, y0, x0, y0, 0])
        box[0], box[1] = min(box[0], x0), min(box[1], y0)
        box[2], box[3] = max(box[2], x0 + widths[cell]), max(box[3], y0 + 2.72)
        box[4] += 1
    if not groups:
        raise SystemExit("integration_tables: no spare group in the final DEF")
    rows = [[f"``spare_g{number}_``", um(box[0]), um(box[1]), um(box[2]), um(box[3]), str(box[4])]
            for number, box in sorted(groups.items())]
    return table(["Group", "West (um)", "South (um)", "East (um)", "North (um)", "Cells"], rows)


def replace_blocks(document, blocks):
    text = document.read_text()
    for name, body in blocks.items():
        pattern = re.compile(rf"(^\.\. begin generated {name}\n)(.*?)(^\.\. end generated {name}\n)", re.M | re.S)
        if not pattern.search(text):
            raise SystemExit(f"integration_tables: no block '{name}' in {document}")
        text = pattern.sub(lambda match: match.group(1) + "\n" + body + "\n\n" + match.group(3), text)
    document.write_text(text)


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    run, build, document = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    final = build / "flow" / "final"
    reports = {grade: json.loads((build / folder / "report.json").read_text()) for grade, folder, _ in GRADES}
    for grade, report in reports.items():
        if report["verdict"] != "PASS":
            print(f"integration_tables: the sign-off verdict of {run} at {grade} is {report['verdict']}")
    def_text, dbu, die, pins, _ = read_def(final / "ldim.def")
    verdicts = " and ".join(f"{report['verdict']} at {grade}" for grade, report in reports.items())

    blocks = {
        "run": f"The figures in the tables of this document come from the whole sign-off of each grade on the "
               f"layout of commit {run} ({verdicts}) and, for the timing models, from ``make check-handoff`` on the "
               f"views of that layout. They were written by ``scripts/integration_tables.py``.",
        "outline": outline(die),
        "pins": pin_table(die, pins),
        "supply": supply(def_text, dbu),
        "clocks": clock_table(final),
        "gates": gate_table(final),
        "scan": scan_table(final),
        "timing": timing_table(build, reports, hold_share(final)),
        "budgets": budget_table(Path(__file__).parent.parent / "constraints"),
        "power": power_table(build, reports),
        "spares": spare_table(final),
    }
    if len(sys.argv) == 5:
        blocks["model"] = model_table(Path(sys.argv[4]))
    replace_blocks(document, blocks)
    print(f"integration tables: {len(blocks)} blocks of {document} written from {run}")


if __name__ == "__main__":
    main()
