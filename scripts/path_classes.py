#!/usr/bin/env python3
"""Worst slack and near-failing endpoints of each path class, from the timer's reports.

usage: path_classes.py DIR [SIGNOFF_REPORT.json]

DIR holds one report a mode and corner (MODE_CORNER.log). A report that is missing, stops early, carries
an error or holds a line that does not parse fails the summary.
"""
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
SIGNOFF_CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MARGIN_NS = 0.5

TITLES = {
    "sram_read": "SRAM read data to capture register (estimate)",
    "lane": "lane accumulator",
    "pixel": "pixel path",
    "crossing": "crossings (max delay)",
    "port": "ports",
    "lockup": "scan through lockup latches",
    "scan_chain": "scan chain within a tree (SCD)",
    "reset_release": "reset release (recovery, removal)",
    "reset_input": "reset inputs (max delay)",
    "sram_input": "SRAM address, data and mask (estimate)",
    "clock_gate": "clock gate enables",
    "other": "other logic",
}

CLASS_LINE = re.compile(
    r"^class (func|shift) (ss|tt|ff) (max|min) ([a-z_]+(?::\S+)?) (-?\d+\.\d+) (\d+) (\S+) (\S+)$"
)
ERROR_LINE = re.compile(r"^(\[ERROR|Error)")


def read_report(path, mode, corner):
    """Class lines of one report as {(delay, class): (slack, near, start, end)}."""
    if not path.is_file():
        raise SystemExit(f"path classes: no report {path}")
    lines = path.read_text().splitlines()
    if f"path classes {mode} {corner}: done" not in lines:
        raise SystemExit(f"path classes: {path} stops before its end")
    classes = {}
    for line in lines:
        if ERROR_LINE.match(line):
            raise SystemExit(f"path classes: {path}: {line}")
        if not line.startswith("class "):
            continue
        match = CLASS_LINE.match(line)
        if not match or match.group(1) != mode or match.group(2) != corner:
            raise SystemExit(f"path classes: {path}: line not understood: {line}")
        delay, name = match.group(3), match.group(4)
        if name.split(":")[0] not in TITLES:
            raise SystemExit(f"path classes: {path}: unknown class {name}")
        classes[delay, name] = (float(match.group(5)), int(match.group(6)), match.group(7), match.group(8))
    for delay in ("max", "min"):
        if not any(key[0] == delay for key in classes):
            raise SystemExit(f"path classes: {path} has no {delay} paths")
    return classes


def merge_other(classes):
    """Units outside the named classes, folded into one row that names its worst unit."""
    merged = {}
    for (delay, name), (slack, near, _, _) in classes.items():
        group, _, unit = name.partition(":")
        worst, count, worst_unit = merged.get((delay, group), (slack, 0, unit))
        if slack < worst:
            worst, worst_unit = slack, unit
        merged[delay, group] = (worst, count + near, worst_unit)
    return merged


def cell(merged, delay, name):
    if (delay, name) not in merged:
        return "-", "-"
    slack, near, unit = merged[delay, name]
    text = f"{slack:+.3f}"
    if unit:
        text += f" ({unit})"
    return text, str(near)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    reports = {(mode, corner): read_report(folder / f"{mode}_{corner}.log", mode, corner)
               for mode in MODES for corner in CORNERS}

    out = []
    for mode in MODES:
        merged = {corner: merge_other(reports[mode, corner]) for corner in CORNERS}
        out.append(f"{mode}: worst slack in ns, and endpoints within {MARGIN_NS} ns of failing")
        header = ("class", "setup ss", "near", "hold ss", "hold tt", "hold ff", "near ss/tt/ff")
        rows = [header]
        for name, title in TITLES.items():
            if not any((delay, name) in merged[corner] for corner in CORNERS for delay in ("max", "min")):
                continue
            setup, setup_near = cell(merged["ss"], "max", name)
            holds = [cell(merged[corner], "min", name) for corner in CORNERS]
            rows.append((title, setup, setup_near, *(hold for hold, _ in holds), "/".join(near for _, near in holds)))
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        for row in rows:
            out.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        out.append("")

    # worst of every class against the sign-off's own figures
    figures = {}
    if len(sys.argv) == 3:
        figures = json.loads(Path(sys.argv[2]).read_text()).get("figures", {})
    out.append("worst of all classes (sign-off figure)")
    for mode in MODES:
        for corner in CORNERS:
            texts = []
            for delay, kind in (("max", "setup"), ("min", "hold")):
                worst = min(slack for (path_delay, _), (slack, *_) in reports[mode, corner].items() if path_delay == delay)
                text = f"{kind} {worst:+.4f}"
                figure = figures.get(f"{kind}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns")
                if figure is not None:
                    text += f" ({figure:+.4f}, {1000 * (worst - figure):+.1f} ps)"
                texts.append(text)
            out.append(f"  {mode:5} {corner}  " + "  ".join(texts))

    text = "\n".join(out) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
