#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path

FIGURES = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold")


class CheckError(Exception):
    pass


def read_record(path):
    """Figures in ps from a timing session's record; 'none' where no path exists."""
    figures = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] in FIGURES:
            if len(fields) != 2:
                raise CheckError(f"{path}: unreadable line: {line}")
            try:
                figures[fields[0]] = None if fields[1] == "none" else float(fields[1])
            except ValueError:
                raise CheckError(f"{path}: unreadable line: {line}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return figures


def sign_off_figures(report, layout):
    """The sign-off's slack figures in ps, or None with the reason when they do not fit this layout."""
    path = Path(report)
    if not path.is_file():
        return None, f"no sign-off report at {report}"
    data = json.loads(path.read_text())
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    inputs = data.get("inputs", {})
    if digest not in [value for key, value in inputs.items() if key.endswith(".def")]:
        return None, f"{report} is of another layout than {layout}"
    figures = {key: value * 1000 for key, value in data.get("figures", {}).items()
               if key.startswith(("setup_slack_", "hold_slack_")) and isinstance(value, (int, float))}
    if not figures:
        return None, f"{report} holds no slack figures"
    return figures, f"{report}, of the same layout"


def show(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off SDC's timing with the mode's own SDC.")
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "ORIGINAL", "HANDOFF"),
                        help="records of the mode's own SDC and of the hand-off SDC at one corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", help="the sign-off's report.json")
    parser.add_argument("--def", dest="layout", help="the DEF that the views were made from")
    args = parser.parse_args()

    faults = []
    notes = []
    sign_off = None
    if args.report:
        if not args.layout:
            print("HANDOFF SDC FAIL: --report needs --def")
            sys.exit(1)
        try:
            sign_off, reason = sign_off_figures(args.report, args.layout)
        except (OSError, ValueError) as error:
            print(f"HANDOFF SDC FAIL: cannot read {args.report}: {error}")
            sys.exit(1)
        if sign_off is None:
            notes.append(f"not compared with the sign-off: {reason}")
        else:
            print(f"Sign-off figures from {reason}")

    print(f"{'mode':6} {'corner':6} {'figure':13} {'own SDC':>10} {'hand-off':>10} {'sign-off':>10} {'difference':>10}")
    worst = {}
    try:
        for mode, corner, original_path, handoff_path in args.pair:
            original = read_record(original_path)
            handoff = read_record(handoff_path)
            for figure in FIGURES:
                before, after = original[figure], handoff[figure]
                reference = None
                if sign_off is not None and figure in ("setup", "hold"):
                    key = f"{figure}_slack_{mode}_{corner}_ns"
                    reference = sign_off.get(key)
                    if reference is None:
                        notes.append(f"{key} is not in the sign-off report")
                if before is None or after is None:
                    difference = None
                    if before is not after:
                        faults.append(f"{mode} {corner} {figure}: {show(before)} with the own SDC, {show(after)} with the hand-off SDC")
                else:
                    difference = after - before
                    if abs(difference) > args.tolerance:
                        faults.append(f"{mode} {corner} {figure} differs by {difference:+.3f} ps")
                    if reference is not None and abs(after - reference) > args.tolerance:
                        faults.append(f"{mode} {corner} {figure} is {after - reference:+.3f} ps from the sign-off's")
                print(f"{mode:6} {corner:6} {figure:13} {show(before):>10} {show(after):>10} {show(reference):>10} {show(difference):>10}")
                if figure in ("setup", "hold") and before is not None and after is not None:
                    low = worst.setdefault((mode, figure), [before, after, reference])
                    if after < low[1]:
                        worst[(mode, figure)] = [before, after, reference]
    except CheckError as error:
        print(f"HANDOFF SDC FAIL: {error}")
        sys.exit(1)

    print("Worst over the corners:")
    for (mode, figure), (before, after, reference) in sorted(worst.items()):
        against = "not compared" if reference is None else f"{show(reference)} ps"
        print(f"  {mode:6} {figure:6} own SDC {show(before)} ps, hand-off {show(after)} ps, sign-off {against}")
    for note in notes:
        print(f"  note: {note}")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"HANDOFF SDC FAIL: {len(faults)} of the figures lie more than {args.tolerance} ps off, first {faults[0]}")
        sys.exit(1)
    against = "the modes' own SDC" + (" and the sign-off" if sign_off is not None else "")
    print(f"HANDOFF SDC PASS: {len(args.pair)} mode and corner sessions within {args.tolerance} ps of {against}")


if __name__ == "__main__":
    main()
