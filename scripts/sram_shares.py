#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_assertions import SRAM_MODEL, copy_sources, read_design
from gate_sim import CannotRun, platform_models, run_simulator
from power_groups import Failure, macro_group, print_table, read_activity

MONITOR = Path(__file__).resolve().parent / "sram_shares_monitor.sv"
RUN = "+test=workload"


def fail(message):
    raise CannotRun(message)


def copy_monitor(target, patch):
    text = MONITOR.read_text()
    if patch and patch[0] == MONITOR.name:
        result = subprocess.run(["sed", "-f", patch[1]], input=text, capture_output=True, text=True)
        if result.returncode != 0 or result.stdout == text:
            fail(f"the case {patch[1]} does not change {MONITOR.name}")
        text = result.stdout
    copy = target / MONITOR.name
    copy.write_text(text)
    return copy


# SIMULATION
def simulate(args, work):
    files, bench, runs, defines, period_ns = read_design(args.design)
    if args.files:
        files = [Path(line) for line in Path(args.files).read_text().split()]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            fail(f"{args.files} names missing files: {', '.join(missing)}")
    if RUN not in [run.split()[0] for run in runs]:
        fail(f"{args.design} gives the bench no run {RUN}")
    plusargs = next(run for run in runs if run.split()[0] == RUN).split()
    for define in args.define:
        name = define.split("=")[0]
        defines = [item for item in defines if not item.startswith(f"+define+{name}=")] + [f"+define+{define}"]

    rtl_patch = args.case if args.case and args.case[0] != MONITOR.name else None
    sources = copy_sources(files, work / "rtl", rtl_patch)
    monitor = copy_monitor(work, args.case)
    models = [model for model in platform_models([]) if "fakeram" not in model] + [str(SRAM_MODEL)]
    command = (["--timescale", "1ns/1ps"] + defines + models + [str(path) for path in sources]
               + [str(path.resolve()) for path in bench] + [str(monitor)])
    log = work / "workload.log"
    status, output = run_simulator(command + plusargs + [f"+period_ns={period_ns}"], "redbud_fss_tb", work, log)
    lines = [line.strip() for line in output.splitlines()]
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"the workload run did not pass (exit {status}), see {log}")
    return lines, period_ns, log


# MONITOR LINES
def parse(lines, log):
    faults = [line for line in lines if line.startswith("SRAM SHARES FAULT")]
    if faults:
        fail(f"the monitor reports {faults[0][len('SRAM SHARES FAULT '):]}")

    bench = [re.match(r"workload window (\d+) cycles: (\d+) lookups, (\d+) learns", line) for line in lines]
    bench = [found for found in bench if found]
    window = [re.match(r"SRAM SHARES window (\d+) (\d+) cycles (\d+) lookups (\d+) learns (\d+)$", line)
              for line in lines]
    window = [found for found in window if found]
    run = [re.match(r"SRAM SHARES run cycles (\d+)$", line) for line in lines]
    run = [found for found in run if found]
    if len(bench) != 1:
        fail(f"{log} holds {len(bench)} lines of the bench's workload window, not one")
    if len(window) != 1 or len(run) != 1:
        fail(f"{log} has no window or no run line of the monitor")
    bench_cycles, bench_lookups, bench_learns = map(int, bench[0].groups())
    start, end, cycles, lookups, learns = map(int, window[0].groups())

    # Cross-checks against the bench's own window and counts
    if end - start != bench_cycles or cycles != bench_cycles:
        fail(f"the window runs from cycle {start} to {end} ({cycles} edges), the bench's is {bench_cycles} cycles")

    # The bench's line and the monitor's read of the window's end come at the same clk_core edge, with
    # no falling edge between them.
    where = {text: index for index, line in enumerate(lines)
             for text in ("workload window ", "SRAM SHARES window read ") if line.startswith(text)}
    if len(where) != 2:
        fail(f"{log} has no line of the monitor's read of the window's end")
    first, last = sorted(where.values())
    marks = [index for index, line in enumerate(lines) if line.startswith("SRAM SHARES falling edge")]
    between = [index for index in marks if first < index < last]
    if between or not any(index < first for index in marks) or not any(index > last for index in marks):
        fail(f"the monitor's window ends at another clk_core edge than the bench's, see {log}")

    if lookups != bench_lookups:
        fail(f"the window has {lookups} lookups at the port, the bench counts {bench_lookups}")
    if learns != bench_learns:
        fail(f"the window has {learns} learns at the port, the bench counts {bench_learns}")

    macros = {}
    for line in lines:
        found = re.match(r"SRAM SHARES macro (\S+) (\d+) (\d+) (\d+) (\d+)$", line)
        if found:
            macros[found[1]] = [int(value) for value in found.groups()[1:]]
    if len(macros) != 20:
        fail(f"{log} gives {len(macros)} macros, not 20")
    return {"start": start, "end": end, "cycles": cycles, "lookups": lookups, "learns": learns,
            "run_cycles": int(run[0][1])}, macros


# SIGN-OFF ACTIVITY
def signoff_shares(folder, macros):
    activity = folder / "activity"
    names = {"clk_core"} | {f"{name}.{pin}" for name in macros for pin in ("ce_in", "clk")}
    try:
        found = read_activity(activity / "activity.tcl", names)
    except Failure as error:
        fail(str(error))
    run_log = (activity / "run.log").read_text() if (activity / "run.log").is_file() else ""
    clock = re.search(r"^SIGNOFF clock clk_core (\S+) (\d+)$", run_log, re.M)
    if not clock:
        fail(f"{activity / 'run.log'} has no SIGNOFF clock line for clk_core")
    rate = found["clk_core"][0]
    shares = {name: (found[f"{name}.ce_in"][1], found[f"{name}.clk"][0] / rate) for name in macros}
    return shares, f"{clock[2]} cycles of clk_core at {float(clock[1]):g} ns"


# REPORT
def percent(count, cycles):
    return f"{100 * count / cycles:.1f}"


def report(title, window, macros, signoff):
    cycles, run_cycles = window["cycles"], window["run_cycles"]
    header = ["Macros", "count", "window enable %", "window clock %", "run enable %", "run clock %"]
    if signoff:
        header += ["sign-off enable %", "sign-off clock %"]
    groups = {}
    for name in macros:
        for label in macro_group(name):
            groups.setdefault(label, []).append(name)
    lines = []
    for (_, label), names in sorted(groups.items()):
        line = [label, len(names)]
        for column, total in enumerate([cycles, cycles, run_cycles, run_cycles]):
            line.append(percent(sum(macros[name][column] for name in names) / len(names), total))
        if signoff:
            for column in range(2):
                line.append(f"{100 * sum(signoff[0][name][column] for name in names) / len(names):.1f}")
        lines.append(line)
    print_table(f"SRAM SHARES, {title}", header, lines)
    print(f"Window: the edges after cycle {window['start']} up to cycle {window['end']}, {cycles} cycles with "
          f"{window['lookups']} lookups and {window['learns']} learns, as the bench counts them. "
          f"Whole run: {run_cycles} cycles.")
    if signoff:
        print(f"Sign-off activity: {signoff[1]}.")
    print()

    header = ["Macro", "window enable", "window clock", "run enable", "run clock"]
    if signoff:
        header += ["sign-off enable %", "sign-off clock %"]
    lines = []
    for name, counts in macros.items():
        line = [name] + [f"{count} {percent(count, total)}"
                         for count, total in zip(counts, [cycles, cycles, run_cycles, run_cycles])]
        if signoff:
            line += [f"{100 * share:.1f}" for share in signoff[0][name]]
        lines.append(line)
    print_table("Each macro, cycles and %", header, lines)


def main():
    parser = argparse.ArgumentParser(description="SRAM enable and clock-edge shares in the bench's workload run")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--files", help="file list of the RTL, instead of the design description's")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE in place of the bench's own")
    parser.add_argument("--macro-clock", choices=["gated", "free"], default="gated",
                        help="gated: a clock edge in each enabled cycle alone; free: one in every cycle")
    parser.add_argument("--signoff", type=Path, help="a sign-off's folder, whose activity is shown beside")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", nargs=2, metavar=("FILE", "SED"),
                        help="edit one RTL file or the monitor with a sed script first")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        lines, period_ns, log = simulate(args, work)
        window, macros = parse(lines, log)
        signoff = signoff_shares(args.signoff, macros) if args.signoff else None
        report(f"{args.files or args.design}, {RUN} at {period_ns:g} ns", window, macros, signoff)

        # Clock edges against the enable
        wrong = []
        for name, (window_enabled, window_clocked, run_enabled, run_clocked) in macros.items():
            if args.macro_clock == "gated":
                expected = (window_enabled, run_enabled)
            else:
                expected = (window["cycles"], window["run_cycles"])
            if (window_clocked, run_clocked) != expected:
                wrong.append(f"{name} has {window_clocked} and {run_clocked} clock edges in the window and the run, "
                             f"against {expected[0]} and {expected[1]}")
        for line in wrong:
            print(f"  {line}")
        if wrong:
            what = "enabled cycles" if args.macro_clock == "gated" else "clk_core cycles"
            fail(f"{len(wrong)} macros have clock edges in other numbers than {what}")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"SRAM SHARES FAIL: {error}")
        return 1
    print(f"SRAM SHARES PASS: {len(macros)} macros, the window's {window['lookups']} lookups as the bench counts, "
          f"clock edges {'in the enabled cycles alone' if args.macro_clock == 'gated' else 'in every cycle'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
