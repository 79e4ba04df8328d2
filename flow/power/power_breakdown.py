#!/usr/bin/env python3
"""Power breakdown tables from power_breakdown.tcl's cell lists.

Each release gives two lists, full load and idle, of every standard cell's
power at TT with its function, clock-network level, leaf flag and unit. The
report has, for each release side by side: power by function, the clock
network by part (leaf buffers, upper tree, clock gates) and the registers'
clock pins, the clock tree by level, and power by unit.

The registers' clock-pin share is an estimate: in the idle workload only the
free-running registers are clocked and their data stand still, so their
mean internal power is the energy of a clock edge pair at the clock pin
alone; every register is clocked at full load.

Usage: power_breakdown.py --report FILE NAME:FULL.tsv:IDLE.tsv ...
"""
import argparse
import csv
import sys
from collections import defaultdict

FIELDS = ["instance", "master", "function", "level", "leaf", "unit",
          "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
STANDARD = ["register", "clock_gate", "clock_tree", "hold", "port", "repair", "logic"]
# A register whose idle internal power is under this draws no clock edges
CLOCKED_MW = 1e-4


class BreakdownError(Exception):
    pass


def read_cells(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != FIELDS:
                raise BreakdownError(f"{path}: header {reader.fieldnames} is not {FIELDS}")
            cells = []
            for number, row in enumerate(reader, start=2):
                try:
                    for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw"):
                        row[key] = float(row[key])
                    row["level"] = int(row["level"])
                except (TypeError, ValueError):
                    raise BreakdownError(f"{path} line {number} unparsed: {row}")
                if row["function"] not in STANDARD + ["macro"]:
                    raise BreakdownError(f"{path} line {number}: unknown function {row['function']}")
                cells.append(row)
    except OSError as error:
        raise BreakdownError(f"{path}: {error}")
    if not cells:
        raise BreakdownError(f"{path} holds no cell")
    return [cell for cell in cells if cell["function"] != "macro"]


def sums(cells, key):
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for cell in cells:
        entry = table[key(cell)]
        entry[0] += 1
        entry[1] += cell["internal_mw"]
        entry[2] += cell["switching_mw"]
        entry[3] += cell["leakage_mw"]
        entry[4] += cell["total_mw"]
    return table


def clock_part(cell):
    if cell["function"] == "clock_gate":
        return "clock gates"
    if cell["function"] == "clock_tree":
        return "leaf buffers" if cell["leaf"] == "1" else "upper tree"
    return None


def register_clock_pins(full, idle):
    clocked = [cell["internal_mw"] for cell in idle
               if cell["function"] == "register" and cell["internal_mw"] > CLOCKED_MW]
    registers = sum(1 for cell in full if cell["function"] == "register")
    if not clocked:
        raise BreakdownError("no register is clocked in the idle workload")
    mean = sum(clocked) / len(clocked)
    return registers, len(clocked), mean, mean * registers


def release_tables(name, full, idle):
    total = sum(cell["total_mw"] for cell in full)
    by_function = sums(full, lambda cell: cell["function"])
    by_part = sums([cell for cell in full if clock_part(cell)], clock_part)
    by_level = sums([cell for cell in full if cell["function"] in ("clock_tree", "clock_gate")],
                    lambda cell: cell["level"])
    by_unit = sums(full, lambda cell: cell["unit"])
    idle_by_function = sums(idle, lambda cell: cell["function"])
    return {"name": name, "total": total, "idle_total": sum(cell["total_mw"] for cell in idle),
            "function": by_function, "idle_function": idle_by_function, "part": by_part,
            "level": by_level, "unit": by_unit, "pins": register_clock_pins(full, idle)}


def entry(table, key):
    return table.get(key, [0, 0.0, 0.0, 0.0, 0.0])


def write_report(path, releases):
    names = [release["name"] for release in releases]
    lines = ["Standard-cell power by function, clock-network part and unit",
             "",
             "power_breakdown.tcl: each cell's power at TT (0.7 V, 25 C) from the idle-power",
             "report's database, extracted parasitics and VCDs; macros left out.",
             "Functions as the cell-count report finds them (flow/reports/cell_function.tcl).",
             "Figures in mW: cells, then internal / switching / leakage / total per release.",
             ""]
    lines.append("Full load by function")
    lines.append("function     " + "".join(f"{name:>44}" for name in names) + "   change")
    for function in STANDARD:
        row = f"{function:12s} "
        for release in releases:
            count, internal, switching, leakage, total = entry(release["function"], function)
            row += f"{count:8d} {internal:8.3f} {switching:8.3f} {leakage:7.3f} {total:9.3f}"
        change = entry(releases[-1]["function"], function)[4] - entry(releases[0]["function"], function)[4]
        lines.append(row + f" {change:+8.3f}")
    row = f"{'total':12s} "
    for release in releases:
        row += f"{'':35s}{release['total']:9.3f}"
    lines.append(row + f" {releases[-1]['total'] - releases[0]['total']:+8.3f}")
    lines.append("")

    lines.append("Clock network at full load")
    lines.append("part                         " + "".join(f"{name:>22}" for name in names) + "   change")
    for part in ("leaf buffers", "upper tree", "clock gates"):
        row = f"{part:28s} "
        for release in releases:
            count, _, _, _, total = entry(release["part"], part)
            row += f"{count:8d} cells {total:7.3f}"
        change = entry(releases[-1]["part"], part)[4] - entry(releases[0]["part"], part)[4]
        lines.append(row + f" {change:+8.3f}")
    row = f"{'register clock pins, estimate':28s} "
    for release in releases:
        registers, clocked, mean, estimate = release["pins"]
        row += f"{registers:8d} regs  {estimate:7.3f}"
    lines.append(row + f" {releases[-1]['pins'][3] - releases[0]['pins'][3]:+8.3f}")
    for release in releases:
        registers, clocked, mean, estimate = release["pins"]
        lines.append(f"  {release['name']}: {clocked} registers clocked at idle, "
                     f"{mean * 1e3:.3f} uW each at the clock pin alone")
    lines.append("")

    lines.append("Clock tree and gates by level below the clk pin (0: not under clk)")
    levels = sorted(set().union(*[release["level"].keys() for release in releases]))
    lines.append("level " + "".join(f"{name:>22}" for name in names))
    for level in levels:
        row = f"{level:5d} "
        for release in releases:
            count, _, _, _, total = entry(release["level"], level)
            row += f"{count:8d} cells {total:7.3f}"
        lines.append(row)
    lines.append("")

    lines.append("Full load by unit")
    units = sorted(set().union(*[release["unit"].keys() for release in releases]),
                   key=lambda unit: -entry(releases[0]["unit"], unit)[4])
    lines.append("unit              " + "".join(f"{name:>10}" for name in names) + "   change")
    for unit in units:
        row = f"{unit:17s} " + "".join(f"{entry(release['unit'], unit)[4]:10.3f}" for release in releases)
        change = entry(releases[-1]["unit"], unit)[4] - entry(releases[0]["unit"], unit)[4]
        lines.append(row + f" {change:+8.3f}")
    lines.append("")
    lines.append("Idle by function (total mW)")
    for function in STANDARD:
        lines.append(f"{function:12s} " + "".join(
            f"{entry(release['idle_function'], function)[4]:10.3f}" for release in releases))
    lines.append(f"{'total':12s} " + "".join(f"{release['idle_total']:10.3f}" for release in releases))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("releases", nargs="+", help="NAME:FULL.tsv:IDLE.tsv")
    arguments = parser.parse_args()
    try:
        releases = []
        for argument in arguments.releases:
            parts = argument.split(":")
            if len(parts) != 3:
                raise BreakdownError(f"{argument} is not NAME:FULL.tsv:IDLE.tsv")
            name, full, idle = parts
            releases.append(release_tables(name, read_cells(full), read_cells(idle)))
        write_report(arguments.report, releases)
    except BreakdownError as error:
        print(f"power breakdown: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
