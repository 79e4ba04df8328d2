#!/usr/bin/env python3
"""Idle power report: the three workloads' standard-cell power, the ratios and their verdict."""

import argparse
import os
import re
import sys

WORKLOADS = ("full", "idle", "parked")

# Requirements, Targets: idle standard-cell power at most 15% of full load
IDLE_LIMIT = 0.15

# Sign-off's power check holds its workload to 95% of the pins, clock pins
# included; the same bar keeps these figures on the same footing. The pins of
# registers, clock gates and clock-tree cells carry the clock gating, so every
# one of them must be annotated.
ANNOTATION_MIN = 0.95

# Requirements: idle is measured with the clock running for at least 2,000 cycles
IDLE_WINDOW_MIN = 2000

# Result keys of power.tcl: text fields, then numbers
TEXT_KEYS = ("workload", "database", "parasitics", "corner", "vcd")
COUNT_KEYS = ("pins_annotated", "pins_unannotated", "register_clock_pins", "register_clock_pins_unannotated",
              "standard_cells", "macros")
POWER_KEYS = tuple("%s_%s_mw" % (part, kind)
                   for part in ("standard", "macro") for kind in ("internal", "switching", "leakage", "total"))
GROUP_KEYS = tuple("group_%s_mw" % name
                   for name in ("design", "sequential", "combinational", "clock", "macro", "pad"))

UNIT_ROWS = 12

# Bounds are compared with each figure as the report prints it
BOUND_DIGITS = 3

FIGURE_KEYS = ("window_start_ns", "window_end_ns", "window_cycles", "in_valid_cycles", "out_valid_cycles",
               "compared_words")


class Failure(Exception):
    pass


def read_result(path):
    """power.tcl's lines 'key value', every one of them known."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure("missing or empty power result %s" % path)
    values = {"units": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(\w+) (.+)$", line.rstrip("\n"))
            if not match:
                raise Failure("%s line %d unparsed: %r" % (path, number, line))
            key, value = match.groups()
            unit = re.match(r"^(\w+) (-?\d+\.\d+)$", value)
            if key == "unit" and unit:
                values["units"][unit.group(1)] = float(unit.group(2))
            elif key in TEXT_KEYS:
                values[key] = value
            elif key in COUNT_KEYS and re.match(r"^\d+$", value):
                values[key] = int(value)
            elif key in POWER_KEYS + GROUP_KEYS and re.match(r"^-?\d+\.\d+$", value):
                values[key] = float(value)
            else:
                raise Failure("%s line %d unparsed: %r" % (path, number, line))
    missing = [key for key in TEXT_KEYS + COUNT_KEYS + POWER_KEYS + GROUP_KEYS if key not in values]
    if not values["units"]:
        missing.append("unit")
    if missing:
        raise Failure("%s lacks %s" % (path, ", ".join(missing)))
    return values


def read_figures(path):
    """The bench's FIGURE lines, from a run that ended with POWER BENCH PASS."""
    if not os.path.isfile(path):
        raise Failure("missing simulation log %s" % path)
    figures = {}
    last = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("- "):
                continue
            last = line
            match = re.match(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if last != "POWER BENCH PASS":
        raise Failure("%s does not end with POWER BENCH PASS" % path)
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing:
        raise Failure("%s lacks FIGURE %s" % (path, ", ".join(missing)))
    return figures


def read_sources(path):
    """database.txt: the sources of the copies that every step read."""
    if not os.path.isfile(path):
        raise Failure("missing %s" % path)
    sources = {}
    root = os.getcwd()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(odb|spef) ((\S+) sha256 [0-9a-f]{16}|none)$", line.rstrip("\n"))
            if not match:
                raise Failure("%s line %d unparsed: %r" % (path, number, line))
            # A report names its sources from the project root, never by a folder of the build machine
            source = match.group(3)
            if source and os.path.isabs(source) and os.path.commonpath([root, source]) == root:
                raise Failure("%s names %s by an absolute path under the project root" % (path, source))
            sources[match.group(1)] = match.group(2)
    if set(sources) != {"odb", "spef"}:
        raise Failure("%s lacks the odb or spef line" % path)
    return sources


def check_workload(name, result, figures, period_ns):
    """Failures of one workload: its name, port traffic, clock period and annotation."""
    failures = []
    if result["workload"] != name:
        failures.append("%s: result names workload %s" % (name, result["workload"]))

    window = int(figures["window_cycles"])
    valid_in = int(figures["in_valid_cycles"])
    valid_out = int(figures["out_valid_cycles"])
    expected = {"full": (window, window), "idle": (0, 0), "parked": (window, 0)}[name]
    if (valid_in, valid_out) != expected:
        failures.append("%s: in_valid high %d and out_valid high %d of %d cycles, expected %d and %d"
                        % (name, valid_in, valid_out, window, expected[0], expected[1]))
    if name == "full" and figures["compared_words"] <= 0:
        failures.append("full: no output word compared with the model")
    if name == "idle" and window < IDLE_WINDOW_MIN:
        failures.append("idle: window of %d cycles, under %d" % (window, IDLE_WINDOW_MIN))

    simulated_period = (figures["window_end_ns"] - figures["window_start_ns"]) / window
    if abs(simulated_period - period_ns) > 0.01 * period_ns:
        failures.append("%s: clock period %.4f ns in the window, not %.4f ns" % (name, simulated_period, period_ns))

    pins = result["pins_annotated"] + result["pins_unannotated"]
    if pins == 0 or result["pins_annotated"] < ANNOTATION_MIN * pins:
        failures.append("%s: %d of %d pins annotated, under %.0f%%"
                        % (name, result["pins_annotated"], pins, 100 * ANNOTATION_MIN))
    if result["register_clock_pins"] == 0 or result["register_clock_pins_unannotated"] > 0:
        failures.append("%s: %d of %d pins of registers and clock cells without activity"
                        % (name, result["register_clock_pins_unannotated"], result["register_clock_pins"]))
    if result["macros"] == 0:
        failures.append("%s: no macro found to leave out" % name)

    # OpenSTA's groups must give the same standard-cell total as the split by LEF class
    grouped = result["group_design_mw"] - result["group_macro_mw"] - result["group_pad_mw"]
    if abs(grouped - result["standard_total_mw"]) > 0.01 * max(grouped, 1e-6):
        failures.append("%s: standard cells %.3f mW by LEF class, %.3f mW by OpenSTA's groups"
                        % (name, result["standard_total_mw"], grouped))
    return failures


def percent(part, whole):
    return "%.2f%%" % (100.0 * part / whole)


def write_report(path, sources, results, figures, failures, ratios, bounds, period_ns):
    lines = ["Idle standard-cell power of ocmulgee_sdfec", ""]
    if results:
        first = results[WORKLOADS[0]] if WORKLOADS[0] in results else next(iter(results.values()))
        if first["parasitics"].startswith("extracted"):
            parasitics = "extracted, %s" % sources.get("spef", "unknown")
        else:
            parasitics = "%s (development only)" % first["parasitics"]
        lines += [
            "database    %s" % sources.get("odb", "unknown"),
            "parasitics  %s" % parasitics,
            "corner      %s, the kit's TT Liberty and the macros' typical views" % first["corner"],
            "activity    zero-delay simulation of the database's netlist, clk %.3f ns, VCD of each window" % period_ns,
            "macros      %d instances of LEF class BLOCK, summed apart and left out of every figure below"
            % first["macros"],
            "",
            "%-8s %6s %8s %9s %7s %12s %11s %10s %13s %7s %8s %8s"
            % ("workload", "cycles", "in_valid", "out_valid", "pins", "registers", "standard mW",
               "sequential", "combinational", "clock", "leakage", "macro mW"),
        ]
        for name in WORKLOADS:
            if name not in results or name not in figures:
                continue
            result = results[name]
            figure = figures[name]
            pins = result["pins_annotated"] + result["pins_unannotated"]
            lines.append("%-8s %6d %8d %9d %7s %12s %11.3f %10.3f %13.3f %7.3f %8.3f %8.3f" % (
                name, figure["window_cycles"], figure["in_valid_cycles"], figure["out_valid_cycles"],
                percent(result["pins_annotated"], pins) if pins else "none",
                "%d/%d" % (result["register_clock_pins"] - result["register_clock_pins_unannotated"], result["register_clock_pins"]),
                result["standard_total_mw"], result["group_sequential_mw"], result["group_combinational_mw"],
                result["group_clock_mw"], result["standard_leakage_mw"], result["macro_total_mw"]))
        lines += ["",
                  "pins: leaf pins with activity from the VCD (at least %.0f%%). registers: pins of registers,"
                  % (100 * ANNOTATION_MIN),
                  "clock gates and clock-tree cells with activity (all of them). clock: the clock network's cells.",
                  "The columns from sequential to leakage are in mW."]

        # Where the standard-cell power goes, largest idle share first
        if all(name in results for name in WORKLOADS):
            units = sorted(set().union(*(results[name]["units"] for name in WORKLOADS)),
                           key=lambda unit: -results["idle"]["units"].get(unit, 0.0))
            lines += ["", "Standard-cell power by unit, mW", "%-14s %9s %9s %9s" % ("unit", "full", "idle", "parked")]
            for unit in units[:UNIT_ROWS]:
                lines.append("%-14s %9.3f %9.3f %9.3f" % (unit, *(results[name]["units"].get(unit, 0.0)
                                                                 for name in WORKLOADS)))
            if len(units) > UNIT_ROWS:
                rest = [sum(value for unit, value in results[name]["units"].items() if unit in units[UNIT_ROWS:])
                        for name in WORKLOADS]
                lines.append("%-14s %9.3f %9.3f %9.3f" % ("other units", *rest))
    if ratios or bounds:
        lines += ["", "Ratios of standard-cell power"]
        for label, value, limit in ratios:
            bound = "limit %.0f%%" % (100 * limit) if limit is not None else "information"
            verdict = "" if limit is None else ("pass" if value <= limit else "FAIL")
            lines.append("%-44s %7.2f%%  %-12s %s" % (label, 100 * value, bound, verdict))
        for label, value, limit in bounds:
            verdict = "pass" if round(value, BOUND_DIGITS) <= limit else "FAIL"
            lines.append("%-42s %7.3f mW  bound %.3f mW  %s" % (label, value, limit, verdict))
        if ratios:
            lines += ["",
                      "A parked stage is idle (specification, Clock gating and idle), so its ratio has the idle limit.",
                      "In 200G mode half the lanes run at full load and half are parked, so one stage's",
                      "share is the mean of the two."]
        if bounds:
            lines += ["",
                      "The bounds in mW are the run's own (POWER_FULL_MAX_MW, POWER_IDLE_CLOCK_MAX_MW). Each is",
                      "held against its figure as printed, to 0.001 mW."]
    lines.append("")
    for failure in failures:
        lines.append("error: " + failure)
    verdict = "IDLE POWER " + ("FAIL" if failures else "PASS")
    if any(result["parasitics"].startswith("estimated") for result in results.values()):
        verdict += " (development only: parasitics estimated from placement)"
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True, help="the SDC's clk period")
    parser.add_argument("--report", required=True)
    parser.add_argument("--full-max-mw", type=float, help="bound on full-load standard-cell power")
    parser.add_argument("--idle-clock-max-mw", type=float, help="bound on idle power's clock column")
    parser.add_argument("build", help="folder with NAME.power and NAME.sim.log of each workload")
    args = parser.parse_args()

    results = {}
    figures = {}
    failures = []
    sources = {}
    try:
        sources = read_sources(os.path.join(args.build, "database.txt"))
    except Failure as failure:
        failures.append(str(failure))
    for name in WORKLOADS:
        try:
            results[name] = read_result(os.path.join(args.build, name + ".power"))
            figures[name] = read_figures(os.path.join(args.build, name + ".sim.log"))
        except Failure as failure:
            failures.append(str(failure))
            continue
        failures += check_workload(name, results[name], figures[name], args.period_ns)

    ratios = []
    if len(results) == len(WORKLOADS):
        databases = {result["database"] for result in results.values()}
        if len(databases) != 1:
            failures.append("workloads read different databases: " + ", ".join(sorted(databases)))
        full = results["full"]["standard_total_mw"]
        if full <= 0.0:
            failures.append("full-load standard-cell power is %.6f mW" % full)
        else:
            idle = results["idle"]["standard_total_mw"] / full
            parked = results["parked"]["standard_total_mw"] / full
            ratios = [("idle / full load", idle, IDLE_LIMIT),
                      ("parked / full load", parked, IDLE_LIMIT),
                      ("200G (half the lanes parked) / full load", (1.0 + parked) / 2.0, None)]
            for label, value, limit in ratios:
                if limit is not None and value > limit:
                    failures.append("%s is %.2f%%, over %.0f%%" % (label, 100 * value, 100 * limit))

    # Bounds in mW: full-load standard cells, and the clock network's cells when idle
    bounds = []
    for label, limit, name, key in (("full load, standard cells", args.full_max_mw, "full", "standard_total_mw"),
                                    ("idle, clock column", args.idle_clock_max_mw, "idle", "group_clock_mw")):
        if limit is None:
            continue
        if name not in results:
            failures.append("%s: bound of %.3f mW not checked, no %s result" % (label, limit, name))
            continue
        value = results[name][key]
        bounds.append((label, value, limit))
        if round(value, BOUND_DIGITS) > limit:
            failures.append("%s is %.3f mW, over its bound of %.3f mW" % (label, value, limit))

    print(write_report(args.report, sources, results, figures, failures, ratios, bounds, args.period_ns))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
