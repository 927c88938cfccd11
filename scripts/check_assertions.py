import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from gate_sim import CannotRun, FLAVOUR, platform_models, run_simulator

# The project's SRAM model, which writes as the macro does; the kit's ORs the written word in.
SRAM_MODEL = Path(__file__).resolve().parent.parent / "tests" / "models" / "fakeram_256x64.v"


def read_design(path):
    """RTL and bench files, the bench's runs and defines, and the first clock's period from design.json."""
    design = json.loads(Path(path).read_text())
    files = [Path(name) for name in design["files"]]
    bench = [Path(name) for name in design["bench"]["files"]]
    missing = [str(name) for name in files + bench if not name.is_file()]
    if missing:
        raise CannotRun(f"{path} names missing files: {', '.join(missing)}")
    runs = design["bench"]["plusargs"]
    if not runs:
        raise CannotRun(f"{path} gives the bench no run")
    defines = design["bench"].get("defines") or {}
    if not isinstance(defines, dict):
        raise CannotRun(f"{path} gives the bench's defines as {type(defines).__name__}, not as names and values")
    return files, bench, runs, [f"+define+{name}={value}" for name, value in defines.items()], design["clocks"][0]["period_ns"]


def copy_sources(files, target, patch):
    """The RTL with each kit cell named by its RVT twin, and a case's edit applied to its file."""
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    edited = False
    for source in files:
        text = FLAVOUR.sub(r"\1R", source.read_text())
        if patch and source.name == patch[0]:
            result = subprocess.run(["sed", "-f", patch[1]], input=text, capture_output=True, text=True)
            if result.returncode != 0 or result.stdout == text:
                raise CannotRun(f"the case {patch[1]} does not change {source.name}")
            text = result.stdout
            edited = True
        copy = target / source.name
        copy.write_text(text)
        copies.append(copy.resolve())
    if patch and not edited:
        raise CannotRun(f"no RTL file is named {patch[0]}")
    return copies


def main():
    parser = argparse.ArgumentParser(description="The RTL's assertions hold in the bench's runs.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--assertion", action="append", required=True,
                        help="label of an assertion that must be in the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", nargs=2, metavar=("FILE", "SED"),
                        help="edit one RTL file with a sed script first, to show that the check fails")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    try:
        files, bench, runs, defines, period_ns = read_design(args.design)
        text = "\n".join(path.read_text() for path in files)
        for label in args.assertion:
            if not re.search(rf"^\s*{re.escape(label)}\s*:\s*assert\b", text, re.M):
                raise CannotRun(f"the RTL has no assertion {label}")
        sources = copy_sources(files, work / "rtl", args.case)
        bench = [str(path.resolve()) for path in bench]
        models = [model for model in platform_models([]) if "fakeram" not in model] + [str(SRAM_MODEL)]
        failures = []
        labels_fired = set()
        for index, plusargs in enumerate(runs):
            log = work / f"run_{index}.log"
            command = ["--timescale", "1ns/1ps"] + defines + models + [str(path) for path in sources] + bench
            status, output = run_simulator(command + plusargs.split() + [f"+period_ns={period_ns}"],
                                           "redbud_fss_tb", work, log)
            # The simulator's own notes may follow the bench's last line.
            lines = [line.strip() for line in output.splitlines()]
            fired = [line for line in lines if any(label in line for label in args.assertion)]
            passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines and not fired
            print(f"  {plusargs}: {'pass' if passed else 'FAIL'} (exit {status}, log {log})")
            for line in fired[:3]:
                print(f"    {line.strip()}")
            labels_fired.update(label for label in args.assertion if any(label in line for line in fired))
            if not passed:
                failures.append(plusargs)
    except CannotRun as error:
        print(f"ASSERTIONS FAIL: {error}")
        sys.exit(1)

    if failures:
        print(f"ASSERTIONS FAIL: {len(failures)} of {len(runs)} runs failed: {', '.join(failures)}")
        if labels_fired:
            print(f"ASSERTIONS FIRED: {', '.join(label for label in args.assertion if label in labels_fired)}")
        sys.exit(1)
    print(f"ASSERTIONS PASS: {', '.join(args.assertion)} held in {len(runs)} bench runs")


if __name__ == "__main__":
    main()
