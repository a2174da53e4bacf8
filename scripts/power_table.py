#!/usr/bin/env python3
"""Power by SRAM port and register bank of a layout without port gates, from the sign-off's per-instance power.

usage: power_table.py RUN BUILD DOCUMENT.rst

RUN names the run (its commit) and BUILD its build folder, with the sign-off of each grade in signoff and
signoff-90 below it. The share of cycles in which a port is selected comes from the duty of its chip
select in the workload's activity, and that of a register from the duty of its flops' enable pins.
The blocks of DOCUMENT between '.. begin generated NAME' and '.. end generated NAME' are replaced, for
the names ports and banks.
"""
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from integration_tables import replace_blocks, table  # noqa: E402

GRADES = (("75 MHz", "signoff"), ("90 MHz", "signoff-90"))
CELL_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr])")
CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|sdlclkp|dlclkp)")
BANK_BITS = 16
BANK_UNITS = (
    ("Statistics", ("u_statistics.",)),
    ("Pixel path", ("u_pixel_path.",)),
    ("Level streamer and FIFO write side", ("u_level_streamer.", "u_level_fifo.")),
    ("Configuration registers", ("u_register_file.", "u_config_sync.")),
    ("Light-spread engine", ("u_spread_engine.",)),
    ("Other units", ("",)),
)


def cell_areas(names):
    areas = {}
    text = (Path(os.environ["PDK_ROOT"]) / CELL_LIB).read_text()
    for name in names:
        match = re.search(rf'cell \("{name}"\) \{{.*?\n\s*area : ([\d.]+);', text, re.S)
        if not match:
            raise SystemExit(f"power_table: no area for {name}")
        areas[name] = float(match.group(1))
    return areas


def read_instances(folder):
    rows = {}
    with open(folder / "power" / "instances.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = (fields["cell"], float(fields["internal_w"]) * 1e3, float(fields["total_w"]) * 1e3)
    if not rows:
        raise SystemExit(f"power_table: no instances in {folder}")
    return rows


def read_activity(folder):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(folder / "activity" / "activity.tcl") as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise SystemExit(f"power_table: unparsed activity line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def frequency(activity, pin):
    return activity[pin][0] / 2.0


def sram_ports(instances, activity):
    ports = []
    for name, (cell, internal, total) in sorted(instances.items()):
        if "sram" not in cell:
            continue
        wrapper = name.removesuffix(".u_sram")
        edges = {port: frequency(activity, f"{name}.clk{port}") for port in (0, 1)}
        for port in (0, 1):
            selected = 1.0 - activity[f"{name}.csb{port}"][1]
            # the view charges every edge of either port alike, so the macro's power splits by edges
            share = edges[port] / sum(edges.values()) if sum(edges.values()) else 0.0
            ports.append((wrapper, port, selected, internal * share, edges[port]))
    return ports


def register_name(instance):
    base = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def registers(instances, activity):
    found = collections.defaultdict(lambda: {"bits": 0, "internal": 0.0, "duty": [], "enable": False})
    for name, (cell, internal, total) in instances.items():
        if not SEQUENTIAL.match(cell) or "clkp" in cell:
            continue
        register = found[register_name(name)]
        register["bits"] += 1
        register["internal"] += internal
        if f"{name}.DE" in activity:
            register["enable"] = True
            register["duty"].append(activity[f"{name}.DE"][1])
    return found


def clock_power_per_sink(instances):
    network = sum(total for cell, _, total in instances.values() if CLOCK_CELL.match(cell))
    sinks = sum(1 for cell, _, _ in instances.values() if SEQUENTIAL.match(cell) and "clkp" not in cell)
    return network / sinks


def unit_of(register):
    for unit, prefixes in BANK_UNITS:
        if any(register.startswith(prefix) for prefix in prefixes):
            return unit
    return BANK_UNITS[-1][0]


def port_rows(grades, areas):
    rows = []
    first = grades[0][1]
    for index, (wrapper, port, selected, _, _) in enumerate(first["ports"]):
        row = [f"``{wrapper}`` port {port}", "``pix_clk``" if first["ports"][index][4] > 6e7 else "``cfg_clk``",
               f"{100.0 * selected:.2f}"]
        for _, data in grades:
            _, _, selected_here, power, _ = data["ports"][index]
            row.append(f"{power:.3f}")
            row.append(f"{power * (1.0 - selected_here):.3f}")
        row += [f"{areas[GATE_CELL]:.2f}", "in place of the pin's own buffer"]
        rows.append(row)
    totals = ["All 16 ports", "", ""]
    for _, data in grades:
        totals.append(f"{sum(entry[3] for entry in data['ports']):.3f}")
        totals.append(f"{sum(entry[3] * (1.0 - entry[2]) for entry in data['ports']):.3f}")
    totals += [f"{16 * areas[GATE_CELL]:.2f}", ""]
    rows.append(totals)
    header = ["Port", "Clock", "Selected (%)"]
    for grade, _ in grades:
        header += [f"Sinks, {grade} (mW)", f"Saving if gated, {grade} (mW)"]
    return table(header + ["Gate area (um2)", "Place in the tree"], rows)


def bank_rows(grades, areas):
    saving_per_bit = areas["sky130_fd_sc_hd__sedfxtp_1"] - areas["sky130_fd_sc_hd__sdfxtp_1"]
    units = collections.OrderedDict((unit, {"registers": 0, "bits": 0, "duty": 0.0, "power": {}, "saving": {}})
                                    for unit, _ in BANK_UNITS)
    for grade, data in grades:
        per_sink = clock_power_per_sink(data["instances"])
        for name, register in data["registers"].items():
            if not register["enable"] or register["bits"] < BANK_BITS:
                continue
            unit = units[unit_of(name)]
            duty = max(register["duty"])
            power = register["internal"] + per_sink * register["bits"]
            unit["power"][grade] = unit["power"].get(grade, 0.0) + power
            unit["saving"][grade] = unit["saving"].get(grade, 0.0) + power * (1.0 - duty)
            if grade == grades[0][0]:
                unit["registers"] += 1
                unit["bits"] += register["bits"]
                unit["duty"] += duty * register["bits"]
    rows = []
    for unit, entry in units.items():
        if not entry["registers"]:
            continue
        # one gate for each register, less the enable multiplexers that a gated register no longer needs
        area = entry["registers"] * areas[GATE_CELL] - entry["bits"] * saving_per_bit
        row = [unit, str(entry["registers"]), str(entry["bits"]), f"{100.0 * entry['duty'] / entry['bits']:.1f}"]
        for grade, _ in grades:
            row += [f"{entry['power'][grade]:.3f}", f"{entry['saving'][grade]:.3f}"]
        row += [f"{area:+.0f}", "a branch of its own, in place of its first buffer"]
        rows.append(row)
    header = ["Registers with an enable, 16 bits or more", "Registers", "Bits", "Enabled (%)"]
    for grade, _ in grades:
        header += [f"Sinks, {grade} (mW)", f"Saving if gated, {grade} (mW)"]
    return table(header + ["Gates, net area (um2)", "Place in the tree"], rows)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    run, build, document = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    grades = []
    for grade, folder in GRADES:
        instances = read_instances(build / folder)
        activity = read_activity(build / folder)
        grades.append((grade, {"instances": instances, "ports": sram_ports(instances, activity),
                               "registers": registers(instances, activity)}))
    areas = cell_areas([GATE_CELL, "sky130_fd_sc_hd__sedfxtp_1", "sky130_fd_sc_hd__sdfxtp_1"])
    if any(".u_clock_gate" in name for name in grades[0][1]["instances"]):
        raise SystemExit("power_table: the layout gates its SRAM ports already; the tables measure one that does not")
    note = f"Generated by ``scripts/power_table.py`` from the sign-off of {run}, workload at tt."
    replace_blocks(document, {"ports": note + "\n\n" + port_rows(grades, areas),
                              "banks": note + "\n\n" + bank_rows(grades, areas)})


if __name__ == "__main__":
    main()
