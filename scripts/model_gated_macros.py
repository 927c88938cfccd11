import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class CannotModel(Exception):
    pass


def instances(text):
    """Each instance statement of a flat netlist: master, name, pins and span."""
    found = []
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        found.append({"master": master, "name": name, "pins": dict(PIN.findall(body)), "span": match.span()})
    return found


def model(text, macro, gate, enable_cell):
    cells = instances(text)
    loads = defaultdict(list)
    for cell in cells:
        for pin, net in cell["pins"].items():
            loads[net].append((cell, pin))
    gates = {cell["pins"].get("GCLK"): cell for cell in cells if cell["master"] == gate}
    macros = [cell for cell in cells if cell["master"] == macro]
    if not macros:
        raise CannotModel(f"no instance of {macro}")

    # Each gate that clocks macros is taken out, and each of its macros gets the gate's clock and
    # its own chip enable ANDed with the gate's enable, sampled at the same edge.
    edits = []
    declarations = []
    removed = set()
    gated = 0
    for index, cell in enumerate(macros):
        clock = cell["pins"].get("clk")
        if clock not in gates:
            continue
        driver = gates[clock]
        others = [f"{load['name']}/{pin}" for load, pin in loads[clock]
                  if load is not driver and not (load["master"] == macro and pin == "clk")]
        if others:
            raise CannotModel(f"{driver['name']} also clocks {', '.join(others[:3])}")
        for pin in ("CLK", "ENA", "SE"):
            if pin not in driver["pins"]:
                raise CannotModel(f"{driver['name']} has no pin {pin}")
        if "ce_in" not in cell["pins"]:
            raise CannotModel(f"{cell['name']} has no pin ce_in")
        enable = f"gated_macro_enable_{index}"
        if re.search(rf"\b{enable}\b", text):
            raise CannotModel(f"the netlist already has a net {enable}")
        body = text[cell["span"][0]:cell["span"][1]]
        body = re.sub(r"\.clk\s*\(\s*" + re.escape(clock) + r"\s*\)", f".clk({driver['pins']['CLK']})", body)
        body = re.sub(r"\.ce_in\s*\(\s*" + re.escape(cell["pins"]["ce_in"]) + r"\s*\)", f".ce_in({enable})", body)
        body += (f"  {enable_cell} gated_macro_model_{index} (\n"
                 f"    .A1({driver['pins']['ENA']}),\n    .A2({driver['pins']['SE']}),\n"
                 f"    .B({cell['pins']['ce_in']}),\n    .Y({enable})\n  );\n")
        edits.append((cell["span"], body))
        declarations.append(f"  wire {enable};\n")
        removed.add(driver["name"])
        gated += 1
    for driver in gates.values():
        if driver["name"] in removed:
            edits.append((driver["span"], ""))

    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    header = re.search(r"\bmodule\s+[^;]*;\s*\n", text)
    if not header:
        raise CannotModel("no module header")
    text = text[:header.end()] + "".join(declarations) + text[header.end():]
    return text, gated, len(macros)


def main():
    parser = argparse.ArgumentParser(description="Reads each macro's clock gate as an enable of the macro.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gate", required=True, help="integrated clock gate cell, pins CLK ENA SE GCLK")
    parser.add_argument("--enable-cell", required=True, help="cell with Y = (A1 | A2) & B")
    parser.add_argument("--expect", type=int, help="macros that must be behind a gate")
    args = parser.parse_args()

    try:
        text, gated, total = model(Path(args.netlist).read_text(), args.macro, args.gate, args.enable_cell)
        if args.expect is not None and gated != args.expect:
            raise CannotModel(f"{gated} of {total} macros behind a gate, {args.expect} expected")
    except (CannotModel, OSError) as error:
        print(f"MACRO GATE MODEL FAIL: {error}")
        sys.exit(1)
    Path(args.output).write_text(text)
    print(f"MACRO GATE MODEL: {gated} of {total} macros clocked ungated, chip enable AND gate enable")


if __name__ == "__main__":
    main()
