#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_sim import FLAVOUR, CannotRun, copy_for_models, platform_models, run_simulator

CORE_CLOCK = "clk_core"
CAUGHT = re.compile(r"#\s*caught by\s+(\S.*)$")
SURVIVOR = re.compile(r"#\s*listed survivor under\s+([^:]+):\s*(\S.*)$")
STARTED = re.compile(r"^run \S+ seed \d+", re.M)


class Mutant:
    def __init__(self, path, known_runs):
        self.path = path
        self.name = path.stem
        text = path.read_text()
        header = []
        for line in text.splitlines():
            if line.startswith(("--- ", "diff ", "Index: ")):
                break
            if line.strip():
                header.append(line.strip())
        verdicts = [line for line in header if CAUGHT.match(line) or SURVIVOR.match(line)]
        if not 1 <= len(header) <= 2 or any(not line.startswith("#") for line in header) or len(verdicts) != 1:
            raise CannotRun(f"{path}: the header must be one or two comment lines, one of them "
                            "'# caught by RUNS' or '# listed survivor under RUNS: REASON'")
        caught, survivor = CAUGHT.match(verdicts[0]), SURVIVOR.match(verdicts[0])
        self.survivor = bool(survivor)
        self.reason = survivor.group(2) if survivor else ""
        runs = survivor.group(1) if survivor else caught.group(1)
        self.runs = [run.strip() for run in runs.split(",")]
        unknown = [run for run in self.runs if run not in known_runs]
        if unknown:
            raise CannotRun(f"{path}: the bench has no run {', '.join(unknown)}")
        targets = re.findall(r"^\+\+\+ (\S+)", text, re.M)
        if not targets:
            raise CannotRun(f"{path} holds no diff")
        self.outside = [target for target in targets if not target.startswith("b/rtl/")]


def mutant_paths(arguments):
    paths = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            paths += sorted(path.glob("*.patch"))
        elif path.is_file():
            paths.append(path)
        else:
            raise CannotRun(f"no mutant or folder {argument}")
    if not paths:
        raise CannotRun(f"no mutant in {' '.join(arguments)}")
    names = [path.stem for path in paths]
    if len(set(names)) != len(names) or "baseline" in names:
        raise CannotRun("two mutants share a name, or one is named baseline")
    return paths


def slug(run):
    return re.sub(r"[^\w=]+", "_", run).strip("_")


# DESIGN COPIES

class Sources:
    """The patched sources and what each simulation compiles, in the design's order."""

    def __init__(self, design, source, sram_model):
        self.source = Path(source).resolve()
        if not self.source.is_dir():
            raise CannotRun(f"no patched source folder {source}")
        self.files = design["files"] + design["bench"]["files"]
        missing = [name for name in self.files if not Path(name).is_file()]
        if missing:
            raise CannotRun(f"design files missing: {', '.join(missing)}")
        if not Path(sram_model).is_file():
            raise CannotRun(f"no SRAM model {sram_model}")
        # The RTL sets no timescale, so the kit's cell models go first and theirs covers it.
        self.models = platform_models(set()) + [str(Path(sram_model).resolve())]

    def copy(self, folder, patch=None):
        """A fresh copy of the sources in folder/src, with the mutant applied. Returns the patch's complaint."""
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(self.source, folder / "src")
        if patch:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--no-backup-if-mismatch",
                                     "-d", str(folder / "src"), "-i", str(patch.resolve())],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                return " ".join((result.stdout + result.stderr).split())[:300]

        # Cells are named by their RVT twin, the one flavour that the kit has models for.
        for name in self.files:
            copied = self.in_copy(name, folder)
            if copied != Path(name).resolve() and FLAVOUR.search(copied.read_text()):
                copy_for_models(copied, copied)
        return None

    def in_copy(self, name, folder):
        path = Path(name).resolve()
        if path.is_relative_to(self.source):
            return folder / "src" / path.relative_to(self.source)
        return path

    def compiled(self, folder):
        return self.models + [str(self.in_copy(name, folder)) for name in self.files]


# SIMULATION

def simulate(sources, folder, run, top, period_ns):
    """Whether the bench started, and why the run failed, or None where it passed."""
    log = folder / f"{slug(run)}.log"
    words = sources.compiled(folder) + shlex.split(run) + [f"+period_ns={period_ns}"]
    status, text = run_simulator(words, top, folder, log)
    started = bool(STARTED.search(text))
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if status != 0:
        return started, f"exit {status}"
    if "BENCH FAIL" in verdicts:
        return started, "BENCH FAIL"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return started, "no BENCH PASS"
    return started, None


def run_all(simulations, workers):
    with ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {key: pool.submit(simulate, *arguments) for key, arguments in simulations.items()}
        return {key: future.result() for key, future in futures.items()}


def main():
    parser = argparse.ArgumentParser(description="Hand mutants of the ECO logic, each run in the bench runs "
                                                 "named in its header.")
    parser.add_argument("mutants", nargs="+", help="mutant patches, or folders of them")
    parser.add_argument("--design", default="build/eco/design.json")
    parser.add_argument("--source", default="build/eco/src", help="the patched copy that the mutants apply to")
    parser.add_argument("--sram-model", default="tests/models/fakeram_256x64.v")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    try:
        if args.jobs < 1:
            raise CannotRun("--jobs must be 1 or more")
        simulator = shlex.split(os.environ.get("SIM", ""))
        if not simulator:
            raise CannotRun("SIM names no simulator")
        if not shutil.which(simulator[0]):
            raise CannotRun(f"the simulator {simulator[0]} is not on PATH")
        if not shutil.which("patch"):
            raise CannotRun("patch is not on PATH")
        try:
            design = json.loads(Path(args.design).read_text())
            top, known_runs = design["bench"]["top"], design["bench"]["plusargs"]
            period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == CORE_CLOCK)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise CannotRun(f"{args.design} gives no bench or {CORE_CLOCK} period: {error}")
        mutants = [Mutant(path, known_runs) for path in mutant_paths(args.mutants)]
        sources = Sources(design, args.source, args.sram_model)
        work.mkdir(parents=True, exist_ok=True)

        # COPIES
        unapplied = {}
        sources.copy(work / "baseline")
        for mutant in mutants:
            if mutant.outside:
                unapplied[mutant.name] = f"changes {', '.join(mutant.outside)}, outside rtl/"
                continue
            complaint = sources.copy(work / mutant.name, mutant.path)
            if complaint:
                unapplied[mutant.name] = complaint

        # BASELINE
        runs = sorted({run for mutant in mutants for run in mutant.runs})
        baseline = run_all({run: (sources, work / "baseline", run, top, period_ns) for run in runs}, args.jobs)
        failed = [f"{run} ({reason})" for run, (_, reason) in baseline.items() if reason]
        print(f"  baseline: {len(runs) - len(failed)} of {len(runs)} runs pass")
        if failed:
            print(f"ECO MUTANTS FAIL: the unmutated copy fails {', '.join(failed)}, see {Path(args.work) / 'baseline'}")
            sys.exit(1)

        # MUTANTS
        simulations = {(mutant.name, run): (sources, work / mutant.name, run, top, period_ns)
                       for mutant in mutants if mutant.name not in unapplied for run in mutant.runs}
        results = run_all(simulations, args.jobs)
    except CannotRun as error:
        print(f"ECO MUTANTS FAIL: {error}")
        sys.exit(1)

    # VERDICT
    # A mutant that stops the bench from compiling or starting tests nothing, so it counts as a fault
    # of the mutant and not as caught.
    caught, survivors, missed, survivors_caught, stillborn = 0, 0, [], [], []
    width = max(len(mutant.name) for mutant in mutants)
    for mutant in mutants:
        if mutant.name in unapplied:
            print(f"  {mutant.name:{width}}  does not apply: {unapplied[mutant.name]}")
            continue
        outcomes = [(run, *results[(mutant.name, run)]) for run in mutant.runs]
        unstarted = [f"{run} ({reason})" for run, started, reason in outcomes if not started]
        catching = [f"{run} ({reason})" for run, started, reason in outcomes if started and reason]
        passing = [run for run, started, reason in outcomes if started and not reason]
        if unstarted:
            stillborn.append(mutant.name)
            print(f"  {mutant.name:{width}}  the bench does not start in {', '.join(unstarted)}")
        elif mutant.survivor and catching:
            survivors_caught.append(mutant.name)
            print(f"  {mutant.name:{width}}  listed survivor, but caught by {', '.join(catching)}")
        elif mutant.survivor:
            survivors += 1
            print(f"  {mutant.name:{width}}  listed survivor, passes {', '.join(passing)}: {mutant.reason}")
        elif catching:
            caught += 1
            also = f", passes {', '.join(passing)}" if passing else ""
            print(f"  {mutant.name:{width}}  caught by {', '.join(catching)}{also}")
        else:
            missed.append(mutant.name)
            print(f"  {mutant.name:{width}}  NOT CAUGHT, passes {', '.join(passing)}")
    count = len(runs) + len(simulations)
    print(f"  {count} simulation{'' if count == 1 else 's'} in {time.monotonic() - start:.0f} s, "
          f"{args.jobs} at a time, logs in {args.work}")

    problems = []
    if missed:
        problems.append(f"not caught: {', '.join(missed)}")
    if survivors_caught:
        problems.append(f"listed survivors caught: {', '.join(survivors_caught)}")
    if unapplied:
        problems.append(f"not applied: {', '.join(unapplied)}")
    if stillborn:
        problems.append(f"bench not started: {', '.join(stillborn)}")
    listed = f"{survivors} listed survivor{'' if survivors == 1 else 's'}"
    if problems:
        print(f"ECO MUTANTS FAIL: {caught} of {len(mutants)} caught, {listed}, {', '.join(problems)}")
        sys.exit(1)
    print(f"ECO MUTANTS PASS: {caught} of {len(mutants)} caught, {listed}")


if __name__ == "__main__":
    main()
