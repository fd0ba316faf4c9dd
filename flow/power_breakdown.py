#!/usr/bin/env python3
"""Cells, area and power of a final database by class and by threshold flavor.

Reads the classes that flow/report_classes.tcl writes for every instance
and the per-instance power that the sign-off power check writes
(power/instances.tsv in its folder), and prints two tables in
reStructuredText. Power by instance is in watts there and in mW here. The
macros' power in the sign-off total also holds the per-macro figure that the
configuration states ([power] macro_mw), which no instance carries; it is
printed as a row of its own from the check's report.

Usage: power_breakdown.py CLASSES.csv INSTANCES.tsv [REPORT.json]
"""
import collections
import csv
import json
import sys

ORDER = ["macro", "clock_buffer", "clock_gate", "flop", "flop_inverter", "hold_buffer", "buffer",
         "logic", "tie", "tap", "fill"]
LABEL = {
    "macro": "register-file macros",
    "clock_buffer": "clock tree buffers",
    "clock_gate": "clock gates",
    "flop": "flops",
    "flop_inverter": "inverters on flop outputs",
    "hold_buffer": "hold buffers",
    "buffer": "other buffers",
    "logic": "combinational logic",
    "tie": "tie cells",
    "tap": "tap cells",
    "fill": "fillers",
}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    classes_file, instances_file = sys.argv[1:3]
    report_file = sys.argv[3] if len(sys.argv) > 3 else None
    classes = {}
    for row in csv.DictReader(open(classes_file)):
        # The database escapes brackets and slashes inside names; the power
        # table does not.
        classes[row["instance"].replace("\\", "")] = row
    power = {}
    with open(instances_file) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            power[row["instance"].replace("\\", "")] = row
    missing = [name for name in power if name not in classes]
    if missing:
        sys.exit(f"breakdown: {len(missing)} instances of the power table are not in the database, "
                 f"for example {missing[0]}")
    unpowered = [name for name in classes if name not in power]
    if unpowered:
        sys.exit(f"breakdown: {len(unpowered)} instances have no power, for example {unpowered[0]}")

    count = collections.Counter()
    area = collections.Counter()
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in classes.items():
        kind = row["class"]
        values = [float(power[name][key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        count[kind] += 1
        area[kind] += float(row["area_um2"])
        for i in range(3):
            parts[kind][i] += values[i]
        if kind not in ("macro", "tap", "fill"):
            entry = by_vt[row["vt"]]
            entry[0] += 1
            for i in range(3):
                entry[i + 1] += values[i]

    total = sum(sum(parts[kind]) for kind in parts)
    stated = 0.0
    if report_file:
        figures = json.load(open(report_file)).get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"breakdown: {report_file} has no power_mw")
        stated = figures["power_mw"] - total
    grand = total + stated

    rows = []
    for kind in ORDER:
        if kind not in count:
            continue
        internal, switching, leakage = parts[kind]
        subtotal = internal + switching + leakage
        rows.append([LABEL[kind], f"{count[kind]:,}", f"{area[kind]:,.1f}", f"{internal:.2f}", f"{switching:.2f}",
                     f"{leakage:.3f}", f"{subtotal:.2f}", f"{100 * subtotal / grand:.1f}%"])
    unknown = set(count) - set(ORDER)
    if unknown:
        sys.exit(f"breakdown: unknown classes {sorted(unknown)}")
    if report_file:
        rows.append(["macro figure stated in the configuration", "", "", "", "", "", f"{stated:.2f}",
                     f"{100 * stated / grand:.1f}%"])
    rows.append(["total", f"{sum(count.values()):,}", f"{sum(area.values()):,.1f}",
                 f"{sum(p[0] for p in parts.values()):.2f}", f"{sum(p[1] for p in parts.values()):.2f}",
                 f"{sum(p[2] for p in parts.values()):.3f}", f"{grand:.2f}", "100.0%"])
    print(table(["class", "cells", "area (um2)", "internal (mW)", "switching (mW)", "leakage (mW)",
                 "total (mW)", "share"], rows))
    print()
    vt_rows = []
    for vt in sorted(by_vt):
        cells, internal, switching, leakage = by_vt[vt]
        vt_rows.append([vt, f"{cells:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}"])
    print(table(["flavor (standard cells, taps and fillers left out)", "cells", "internal (mW)",
                 "switching (mW)", "leakage (mW)"], vt_rows))


if __name__ == "__main__":
    main()
