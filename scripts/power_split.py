#!/usr/bin/env python3
# ===========================================================================
# power_split.py : power of one build by part
# ===========================================================================

import argparse
import collections
import csv
import json
import math
import os
import re
import subprocess
import sys

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_HEADER = ["instance", "master", "clock", "level", "gate", "sinks", "loads", "tree_sinks", "net_type"]

FLOP = re.compile(r"^sg13g2_(sdf|df)")
GATE = re.compile(r"^sg13g2_slgcp_")
BUFFER = re.compile(r"^sg13g2_buf_")
STANDARD_CELL = re.compile(r"^sg13g2_")
DELAY_LINE = re.compile(r"^[^.]+\.(?:(stage\d+)\.)?(?:line\[\d+\]|sub_line\\?\[\d+\\?\]\.words\[\d+\])")
LEAF_BINS = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 8), (9, 16), (17, 32), (33, None)]

DEFINITIONS = """\
The parts are defined as follows. Every instance of the power table
belongs to exactly one part.

- Flops: masters sg13g2_sdf* and sg13g2_df*, counted by unit (the first
  part of the instance name). In a unit, flops named ``line[N]`` or
  ``sub_line[K].words[N]`` form the delay line, per stage where the name
  holds one.
- Clock cells: buffers and inverters of the clock network. The network is
  traced from the ports clk and reg_clk through every cell up to the
  register and macro clock pins, passing clock gates from their CLK pin
  only, and also holds every driver of a net of type CLOCK. Dummy loads
  (clock cells without a load) are counted here.
- Clock gates: sg13g2_slgcp_* cells in the clock network.
- Macros: masters outside the standard cell library.
- Other logic: every other instance (fill, tie and antenna cells included).
"""


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_table(path, header):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != header:
        sys.exit(f"{path}: header is not {' '.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
    return rows[1:]


def read_power(path):
    power = {}
    for number, row in enumerate(read_table(path, POWER_HEADER), start=2):
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed power figure")
        if not all(math.isfinite(value) for value in values):
            sys.exit(f"{path}:{number}: power figure is not finite")
        if row[0] in power:
            sys.exit(f"{path}:{number}: {row[0]} listed twice")
        power[row[0]] = {"cell": row[1], "total": values[3]}
    if not power:
        sys.exit(f"{path}: no instances")
    return power


def read_tree(path):
    tree = {}
    for number, row in enumerate(read_table(path, TREE_HEADER), start=2):
        record = dict(zip(TREE_HEADER, row))
        try:
            for key in ("level", "sinks", "loads", "tree_sinks"):
                record[key] = int(record[key])
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed count")
        tree[record["instance"]] = record
    if not tree:
        sys.exit(f"{path}: no clock cells")
    return tree


def write_tree(database, path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_table.tcl")
    environment = dict(os.environ, DATABASE=database, TABLE=path)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"openroad did not run: {error}")
    sys.stderr.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"clock_tree_table.tcl failed with status {result.returncode}")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(headings, rows):
    cells = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = []
        for column, value in enumerate(row):
            text.append(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column]))
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def literal(text):
    return f"``{text}``" if text else ""


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microwatts(watts):
    return f"{watts * 1e6:.2f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}"


def agree(label, count, watts, expected_count, expected_watts):
    if count != expected_count or not math.isclose(watts, expected_watts, rel_tol=1e-9, abs_tol=1e-12):
        sys.exit(f"{label}: {count} cells at {watts} W, but the part holds {expected_count} at {expected_watts} W")


def section(title, sentence, body):
    return f"{title}\n{'-' * len(title)}\n\n{sentence}\n\n{body}\n"


# ---------------------------------------------------------------------------
# Split
# ---------------------------------------------------------------------------

def split(power, tree):
    missing = sorted(name for name in tree if name not in power)
    if missing:
        sys.exit(f"{len(missing)} clock cells are not in the power table, first {missing[0]}")

    parts = {}
    for name, row in power.items():
        cell = row["cell"]
        if name in tree:
            if FLOP.match(cell):
                sys.exit(f"flop {name} drives the clock network")
            parts[name] = "clock gates" if GATE.match(cell) else "clock cells"
        elif FLOP.match(cell):
            parts[name] = "flops"
        elif not STANDARD_CELL.match(cell):
            parts[name] = "macros"
        else:
            parts[name] = "other logic"

    order = ["flops", "clock cells", "clock gates", "macros", "other logic"]
    count = collections.Counter(parts.values())
    watts = collections.Counter()
    for name, part in parts.items():
        watts[part] += power[name]["total"]

    # Total of the table, summed apart from the parts
    total = math.fsum(row["total"] for row in power.values())
    parts_total = math.fsum(watts[part] for part in order)
    if sum(count[part] for part in order) != len(power):
        sys.exit("the parts do not hold every instance exactly once")
    if not math.isclose(parts_total, total, rel_tol=1e-9, abs_tol=1e-12):
        sys.exit(f"parts add up to {parts_total} W, the table to {total} W")

    # Every flop and macro must be a clock sink of the traced network
    sinks = sum(record["sinks"] for record in tree.values())
    if sinks != count["flops"] + count["macros"]:
        sys.exit(f"{sinks} clock sinks, but {count['flops']} flops and {count['macros']} macros")

    return parts, order, count, watts, total


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(power, tree, parts, order, count, watts, total, sources):
    text = ["Power by part", "=============", "",
            ".. Generated by scripts/power_split.py; do not edit.", "",
            "Inputs:", ""]
    text += [f"- {label}: ``{path}``" for label, path in sources] + ["", DEFINITIONS]
    summary = {"total_mw": total * 1e3, "parts": {}, "flop_units": {}, "clock_levels": {},
               "clock_masters": {}, "clock_gates": {}, "macros": {}, "leaf_sinks": {}}

    # Parts
    rows = []
    for part in order:
        rows.append([part, count[part], milliwatts(watts[part]), share(watts[part], total)])
        summary["parts"][part] = {"cells": count[part], "power_mw": watts[part] * 1e3}
    rows.append(["total", len(power), milliwatts(total), "100.0"])
    text.append(section("Parts", "The power of the whole table is split as follows.",
                        table(["Part", "Cells", "mW", "%"], rows)))

    # Flops by unit
    flops = [name for name, part in parts.items() if part == "flops"]
    lined = {name.split(".")[0] for name in flops if DELAY_LINE.match(name)}
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name in flops:
        unit = name.split(".")[0]
        line = DELAY_LINE.match(name)
        if line:
            label = "delay line" + (f", {line.group(1)}" if line.group(1) else "")
        else:
            label = "other flops" if unit in lined else ""
        units[unit][label][0] += 1
        units[unit][label][1] += power[name]["total"]
    rows = []
    for unit in sorted(units, key=lambda key: -sum(value[1] for value in units[key].values())):
        unit_flops = sum(value[0] for value in units[unit].values())
        unit_watts = math.fsum(value[1] for value in units[unit].values())
        rows.append([unit, unit_flops, milliwatts(unit_watts), microwatts(unit_watts / unit_flops)])
        summary["flop_units"][unit] = {"flops": unit_flops, "power_mw": unit_watts * 1e3, "parts": {}}
        if unit not in lined:
            continue
        for label in sorted(units[unit], key=lambda key: (key == "other flops", key)):
            label_flops, label_watts = units[unit][label]
            rows.append([f"  {label}", label_flops, milliwatts(label_watts),
                         microwatts(label_watts / label_flops)])
            summary["flop_units"][unit]["parts"][label] = {"flops": label_flops,
                                                           "power_mw": label_watts * 1e3}
    agree("flops by unit", sum(value["flops"] for value in summary["flop_units"].values()),
          math.fsum(value["power_mw"] for value in summary["flop_units"].values()) / 1e3,
          count["flops"], watts["flops"])
    rows.append(["total", count["flops"], milliwatts(watts["flops"]),
                 microwatts(watts["flops"] / count["flops"])])
    text.append(section("Flops by unit",
                        "Flops are counted by unit, with the delay line of a unit set apart.",
                        table(["Unit", "Flops", "mW", "uW per flop"], rows)))

    # Clock cells by master
    masters = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, record in tree.items():
        if parts[name] != "clock cells":
            continue
        masters[record["master"]][0] += 1
        masters[record["master"]][1] += record["loads"] == 0
        masters[record["master"]][2] += power[name]["total"]
    rows = []
    for master in sorted(masters, key=lambda key: -masters[key][2]):
        cells, dummies, master_watts = masters[master]
        rows.append([master, cells, dummies, milliwatts(master_watts), microwatts(master_watts / cells)])
        summary["clock_masters"][master] = {"cells": cells, "dummy_loads": dummies,
                                            "power_mw": master_watts * 1e3}
    agree("clock cells by master", sum(value[0] for value in masters.values()),
          math.fsum(value[2] for value in masters.values()), count["clock cells"], watts["clock cells"])
    rows.append(["total", count["clock cells"], sum(value[1] for value in masters.values()),
                 milliwatts(watts["clock cells"]), ""])
    text.append(section("Clock cells by master",
                        "Clock buffers and inverters are counted by master. A dummy load drives nothing.",
                        table(["Master", "Cells", "Dummy loads", "mW", "uW per cell"], rows)))

    # Clock cells by tree level
    levels = collections.defaultdict(lambda: collections.Counter())
    for name, record in tree.items():
        level = levels[record["level"]]
        level[record["clock"]] += 1
        level["leaves"] += record["sinks"] > 0
        level["sinks"] += record["sinks"]
        level["watts"] += power[name]["total"]
        level["gates"] += parts[name] == "clock gates"
    rows = []
    for number in sorted(levels):
        level = levels[number]
        rows.append([number, level["clk"], level["reg_clk"], level["-"], level["gates"],
                     level["leaves"], level["sinks"], milliwatts(level["watts"])])
        summary["clock_levels"][number] = {"clk": level["clk"], "reg_clk": level["reg_clk"],
                                           "untraced": level["-"], "gates": level["gates"],
                                           "leaves": level["leaves"], "sinks": level["sinks"],
                                           "power_mw": level["watts"] * 1e3}
    agree("clock network by level", sum(level["clk"] + level["reg_clk"] + level["-"] for level in levels.values()),
          math.fsum(level["watts"] for level in levels.values()),
          count["clock cells"] + count["clock gates"], watts["clock cells"] + watts["clock gates"])
    rows.append(["total", sum(level["clk"] for level in levels.values()),
                 sum(level["reg_clk"] for level in levels.values()),
                 sum(level["-"] for level in levels.values()),
                 count["clock gates"], sum(level["leaves"] for level in levels.values()),
                 sum(level["sinks"] for level in levels.values()),
                 milliwatts(watts["clock cells"] + watts["clock gates"])])
    text.append(section("Clock network by level",
                        "Level 1 is the cell that the port drives. Gates are included, and level 0 "
                        "holds drivers of clock nets that the trace from the ports does not reach.",
                        table(["Level", "clk", "reg_clk", "Untraced", "Gates", "Leaves", "Sinks", "mW"], rows)))

    # Sinks per leaf
    leaves = [record["sinks"] for record in tree.values() if record["sinks"] > 0]
    rows = []
    for low, high in LEAF_BINS:
        selected = [sinks for sinks in leaves if sinks >= low and (high is None or sinks <= high)]
        label = str(low) if low == high else f"{low} or more" if high is None else f"{low} to {high}"
        rows.append([label, len(selected), sum(selected)])
        summary["leaf_sinks"][label] = {"leaves": len(selected), "sinks": sum(selected)}
    rows.append(["total", len(leaves), sum(leaves)])
    text.append(section("Sinks per leaf",
                        f"A leaf is a clock cell that drives a register or macro clock pin. "
                        f"The {len(leaves)} leaves drive {sum(leaves) / len(leaves):.2f} sinks on average.",
                        table(["Sinks", "Leaves", "Sinks in all"], rows)))

    # Clock gates
    below = collections.defaultdict(lambda: [0, 0.0])
    for name, record in tree.items():
        if record["gate"] != "-" and parts[name] == "clock cells":
            below[record["gate"]][0] += 1
            below[record["gate"]][1] += power[name]["total"]
    rows = []
    for name in sorted((name for name in tree if parts[name] == "clock gates"),
                       key=lambda key: (-tree[key]["tree_sinks"], key)):
        record = tree[name]
        cells, cells_watts = below[name]
        rows.append([literal(name), record["level"], record["tree_sinks"], cells, milliwatts(cells_watts),
                     microwatts(power[name]["total"])])
        summary["clock_gates"][name] = {"level": record["level"], "sinks": record["tree_sinks"],
                                        "cells_below": cells, "cells_below_mw": cells_watts * 1e3,
                                        "gate_uw": power[name]["total"] * 1e6}
    rows.append(["total", "", sum(tree[name]["tree_sinks"] for name in summary["clock_gates"]),
                 sum(value[0] for value in below.values()),
                 milliwatts(sum(value[1] for value in below.values())),
                 microwatts(watts["clock gates"])])
    text.append(section("Clock gates",
                        "Each gate is listed with the sinks and clock cells below it.",
                        table(["Gate", "Level", "Sinks", "Cells below", "Cells below mW", "Gate uW"], rows)))

    # Macros
    rows = []
    for name in sorted(name for name, part in parts.items() if part == "macros"):
        rows.append([literal(name), power[name]["cell"], milliwatts(power[name]["total"])])
        summary["macros"][name] = power[name]["total"] * 1e3
    agree("macros", len(summary["macros"]), math.fsum(summary["macros"].values()) / 1e3,
          count["macros"], watts["macros"])
    rows.append(["total", "", milliwatts(watts["macros"])])
    text.append(section("Macros", "The macros are listed one by one.",
                        table(["Instance", "Master", "mW"], rows)))

    # Clock buffer masters off the clock network
    sizes = {record["master"] for name, record in tree.items()
             if parts[name] == "clock cells" and BUFFER.match(record["master"])}
    off = collections.defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        if row["cell"] in sizes and name not in tree:
            prefix = re.sub(r"\d+", "N", name.split(".")[0])
            off[(prefix, row["cell"])][0] += 1
            off[(prefix, row["cell"])][1] += row["total"]
    rows = [[literal(prefix), master, cells, microwatts(off_watts)]
            for (prefix, master), (cells, off_watts) in sorted(off.items(), key=lambda item: -item[1][0])]
    rows.append(["total", "", sum(value[0] for value in off.values()),
                 microwatts(sum(value[1] for value in off.values()))])
    summary["clock_buffers_off_network"] = {f"{prefix} {master}": {"cells": cells, "power_uw": off_watts * 1e6}
                                            for (prefix, master), (cells, off_watts) in off.items()}
    text.append(section("Clock buffers off the clock network",
                        "Buffers of the clock tree's masters that are not in the clock network "
                        "belong to other logic. They are grouped by name, with digits as N, and "
                        "their power is in uW.",
                        table(["Name", "Master", "Cells", "uW"], rows)))

    return "\n".join(text), summary


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Split a per-instance power table by part.")
    parser.add_argument("--power", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--clock-tree", required=True, help="table of clock_tree_table.tcl (TSV)")
    parser.add_argument("--database", help="write the clock tree table from this database first")
    parser.add_argument("--report", required=True, help="reStructuredText output")
    parser.add_argument("--summary", required=True, help="JSON output")
    arguments = parser.parse_args()

    if arguments.database:
        write_tree(arguments.database, arguments.clock_tree)
    power = read_power(arguments.power)
    tree = read_tree(arguments.clock_tree)
    parts, order, count, watts, total = split(power, tree)

    sources = [("power table", os.path.abspath(arguments.power)),
               ("clock tree table", os.path.abspath(arguments.clock_tree))]
    if arguments.database:
        sources.append(("database", os.path.abspath(arguments.database)))
    text, summary = report(power, tree, parts, order, count, watts, total, sources)

    with open(arguments.report, "w") as handle:
        handle.write(text)
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(text)


if __name__ == "__main__":
    main()
