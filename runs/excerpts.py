"""Report excerpts of one run for runs/closure/: the sign-off summary, worst
setup and hold paths, drop and power, global-route congestion, the ECO and
slice reports, the clock skew and cell count reports, and the routed picture (make routed-picture).

Usage: python3 runs/excerpts.py RUN BUILD LOG OUTDIR [eco1|lp|r13]
  RUN     the run's name, written into every header
  BUILD   the run's build folder (flow/ and signoff/ocmulgee_sdfec/ under it)
  LOG     the log of the run's make signoff (its sign-off lines are copied)
  OUTDIR  where the excerpts go (files named RUN_*.txt, RUN_final_routed.png)
  eco1    release 1.1: eco1/flow/ and signoff/ocmulgee_sdfec_eco1/ under
          BUILD, and the ECO edit's report in place of the global route's
          congestion
  lp      release 1.2: lp/flow/ and signoff/ocmulgee_sdfec_lp/ under BUILD,
          and the flavour swap's report, the idle-power report and the
          power breakdown as well
  r13     release 1.3: as lp, with r13/flow/ and signoff/ocmulgee_sdfec_r13/
          under BUILD

A missing report or section stops the script with an error.
"""
import json
import os
import shutil
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"excerpts: no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def first_path(lines, group):
    """Lines of the first path of a path group in an OpenSTA report."""
    starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
    starts.append(len(lines))
    for begin, end in zip(starts, starts[1:]):
        if any(line.strip() == f"Path Group: {group}" for line in lines[begin:end]):
            return lines[begin:end]
    sys.exit(f"excerpts: no path of group {group}")


def signoff_lines(log):
    lines = read(log)
    begin = next((i for i, line in enumerate(lines) if line.startswith(("PASS  ", "FAIL  ", "N/A   ", "OPEN  "))),
                 None)
    if begin is None:
        sys.exit(f"excerpts: no sign-off lines in {log}")
    kept = [line for line in lines[begin:] if line and not line.startswith(("real", "user", "sys"))]
    if not any(line.startswith("SIGNOFF ") for line in kept):
        sys.exit(f"excerpts: no verdict in {log}")
    return kept[: next(i for i, line in enumerate(kept) if line.startswith("SIGNOFF ")) + 1]


def check_lines(report, name):
    check = report["checks"].get(name)
    if check is None:
        sys.exit(f"excerpts: no check {name} in the report")
    lines = [f"{check['status']}  {name}"]
    for item in check["items"]:
        lines.append(f"    {item.get('status', '')} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"    note: {note}")
    for key, figure in check.get("figures", {}).items():
        lines.append(f"    figure {key}: {figure.get('value')}")
    return lines


def congestion(log):
    lines = read(log)
    begins = [i for i, line in enumerate(lines) if "GRT-0096" in line]
    if not begins:
        sys.exit(f"excerpts: no GRT-0096 table in {log}")
    table = []
    for line in lines[begins[-1]:]:
        table.append(line)
        if line.startswith("Total"):
            break
    else:
        sys.exit(f"excerpts: the GRT-0096 table in {log} has no Total row")
    return table


def write(outdir, run, name, header, lines):
    path = os.path.join(outdir, f"{run}_{name}.txt")
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"excerpts: {path}")


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] not in ("eco1", "lp", "r13")):
        sys.exit(__doc__)
    run, build, log, outdir = sys.argv[1:5]
    mode = sys.argv[5] if len(sys.argv) == 6 else ""
    eco1 = mode == "eco1"
    flow = {"eco1": os.path.join(build, "eco1", "flow"), "lp": os.path.join(build, "lp", "flow"),
            "r13": os.path.join(build, "r13", "flow")}.get(mode, os.path.join(build, "flow"))
    signoff = os.path.join(build, "signoff", {"eco1": "ocmulgee_sdfec_eco1", "lp": "ocmulgee_sdfec_lp",
                                              "r13": "ocmulgee_sdfec_r13"}.get(mode, "ocmulgee_sdfec"))
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(signoff, "report.json")) as handle:
        report = json.load(handle)
    write(outdir, run, "signoff_summary", f"Run {run}: the sign-off lines of its log ({os.path.basename(log)})",
          signoff_lines(log))
    write(outdir, run, "worst_setup_SS",
          f"Worst setup path of clk, func mode at SS, extracted parasitics: sign-off run {run} (timing/func/SS/setup.rpt)",
          first_path(read(os.path.join(signoff, "timing/func/SS/setup.rpt")), "clk"))
    write(outdir, run, "worst_hold_FF",
          f"Worst hold path of clk, func mode at FF, extracted parasitics: sign-off run {run} (timing/func/FF/hold.rpt)",
          first_path(read(os.path.join(signoff, "timing/func/FF/hold.rpt")), "clk"))
    write(outdir, run, "worst_setup_FF",
          f"Worst setup path of clk, func mode at FF, extracted parasitics: sign-off run {run} (timing/func/FF/setup.rpt)",
          first_path(read(os.path.join(signoff, "timing/func/FF/setup.rpt")), "clk"))
    write(outdir, run, "worst_hold_SS",
          f"Worst hold path of clk, func mode at SS, extracted parasitics: sign-off run {run} (timing/func/SS/hold.rpt)",
          first_path(read(os.path.join(signoff, "timing/func/SS/hold.rpt")), "clk"))
    write(outdir, run, "worst_hold_FF_shift",
          f"Worst hold path of clk, shift mode at FF, extracted parasitics: sign-off run {run} (timing/shift/FF/hold.rpt)",
          first_path(read(os.path.join(signoff, "timing/shift/FF/hold.rpt")), "clk"))
    write(outdir, run, "power_and_drop", f"Static drop and power, sign-off run {run} (checks ir and power, report.json)",
          check_lines(report, "ir") + [""] + check_lines(report, "power"))
    if eco1:
        write(outdir, run, "eco1_edit_report", f"Report of the 1.1 ECO edit, run {run} (eco1/eco1_edit_report.txt)",
              read(os.path.join(flow, "eco1/eco1_edit_report.txt")))
    else:
        write(outdir, run, "congestion",
              f"Global route congestion after repair, flow run {run} (logs/7_1_global_route.log, last GRT-0096 table)",
              congestion(os.path.join(flow, "logs/7_1_global_route.log")))
    write(outdir, run, "eco_report", f"ECO stage report, flow run {run} (eco/eco_report.txt)",
          read(os.path.join(flow, "eco/eco_report.txt")))
    write(outdir, run, "slice_report_after_eco", f"Slice report after the ECO stage, flow run {run} (reports/7_3_slice_report.txt)",
          read(os.path.join(flow, "reports/7_3_slice_report.txt")))
    # Release 1.1's record has no cell count (the report ran on 1.1 only later),
    # and its utilization stands in the make log
    names = ("clock_skew", "slvt_share") if eco1 else ("clock_skew", "cell_count", "utilization", "slvt_share")
    for name in names:
        write(outdir, run, name, f"Own report {name}, flow run {run} (reports/own/{name}.txt)",
              read(os.path.join(flow, f"reports/own/{name}.txt")))
    if mode == "r13":
        write(outdir, run, "eco2_report", f"Second ECO round's report, flow run {run} (eco2/eco_report.txt)",
              read(os.path.join(flow, "eco2/eco_report.txt")))
    if mode in ("lp", "r13"):
        write(outdir, run, "flavour_report", f"Flavour swap report, flow run {run} (reports/7_3_flavour.txt)",
              read(os.path.join(flow, "reports/7_3_flavour.txt")))
        for name in ("idle_power", "power_breakdown"):
            write(outdir, run, name, f"Own report {name}, flow run {run} (reports/own/{name}.txt)",
                  read(os.path.join(flow, f"reports/own/{name}.txt")))
    picture = os.path.join(flow, "reports/8_final_routed.png")
    if not os.path.isfile(picture):
        sys.exit(f"excerpts: no picture {picture}")
    shutil.copyfile(picture, os.path.join(outdir, f"{run}_final_routed.png"))
    print(f"excerpts: {os.path.join(outdir, run + '_final_routed.png')}")


if __name__ == "__main__":
    main()
