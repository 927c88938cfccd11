#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gate_sim import CannotRun, Netlist, copy_for_models, platform_models, run_simulator, sdf_annotation

CLOCKS_PS = {"clk_core": 943, "clk_reg": 10000}
RESETS = ["rst_core_n", "rst_reg_n"]
CONTROL = re.compile(r"(valid|ready|last|ack)$")

# Both resets are held for twice their 40 ns minimum, and the check runs long enough for the
# table init of 256 core cycles to end.
RESET_PS = 80000
RUN_CORE_CYCLES = 400


def register_output(netlist, name):
    for pin in ("QN", "Q"):
        if (name, pin) in netlist.connections:
            return f"dut.\\{name} .{pin}"
    raise CannotRun(f"register {name} has no connected Q or QN")


def testbench(netlist, controls, sdf, registers=()):
    lines = ["`timescale 1ps/1ps", "module xcheck_tb;"]
    inputs = []
    for port, (direction, high, low, bus) in netlist.ports.items():
        width = f"[{high}:{low}] " if bus else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{port};")
        if direction == "input":
            inputs.append(port)
    missing = [port for port in list(CLOCKS_PS) + RESETS if port not in inputs]
    if missing:
        raise CannotRun(f"the netlist has no input {', '.join(missing)}")
    lines.append(f"  {netlist.top} dut ({', '.join(f'.{port}({port})' for port in netlist.ports)});")
    lines.append(sdf_annotation(sdf))
    lines.append("  integer unknown = 0;")
    lines.append("  reg checking = 0;")

    # CLOCKS
    for clock, period in CLOCKS_PS.items():
        lines.append(f"  initial begin {clock} = 0; forever begin #{period // 2} {clock} = 1; #{period - period // 2} {clock} = 0; end end")

    # STIMULUS
    # Every input other than clocks and resets is held at 0: no valid, no request, scan off.
    lines.append("  initial begin")
    for port in inputs:
        if port not in CLOCKS_PS:
            lines.append(f"    {port} = '0;")
    lines.append(f"    #{RESET_PS + 250};")
    for port in RESETS:
        lines.append(f"    {port} = 1'b1;")
    lines.append(f"    @(negedge clk_core) checking = 1;")
    lines.append(f"    repeat ({RUN_CORE_CYCLES}) @(negedge clk_core);")
    lines.append("    if (unknown == 0) $display(\"XCHECK SIMULATION PASS\");")
    lines.append("    else $error(\"XCHECK SIMULATION FAIL: %0d samples unknown\", unknown);")
    lines.append("    $finish;")
    lines.append("  end")

    # CHECK
    lines.append("  always @(negedge clk_core) if (checking) begin")
    for port in controls:
        lines.append(f"    if ($isunknown({port})) begin")
        lines.append("      unknown = unknown + 1;")
        lines.append(f"      if (unknown <= 20) $display(\"%0t ps: {port} is %b after reset\", $time, {port});")
        lines.append("    end")
    for name in registers:
        lines.append(f"    if ($isunknown({register_output(netlist, name)})) begin")
        lines.append("      unknown = unknown + 1;")
        lines.append(f"      if (unknown <= 20) $display(\"%0t ps: register {name} is unknown after reset\", $time);")
        lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="No control output of a netlist is unknown after reset.")
    parser.add_argument("netlist")
    parser.add_argument("--sdf", help="delays of the layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--registers", action="append", default=[],
                        help="flops whose names match this expression must be known too")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(args.netlist)
        controls = [port for port, (direction, *_) in netlist.ports.items()
                    if direction == "output" and CONTROL.search(port)]
        if not controls:
            raise CannotRun("the netlist has no valid, ready, last or ack output")
        print(f"  control outputs: {' '.join(controls)}")
        registers = []
        for pattern in args.registers:
            matched = sorted(name for name in netlist.masters if re.search(pattern, name))
            if not matched:
                raise CannotRun(f"no flop of the netlist matches {pattern}")
            print(f"  registers matching {pattern}: {len(matched)}")
            registers += matched
        sdf = "layout.sdf" if args.sdf else None
        (work / "xcheck_tb.sv").write_text(testbench(netlist, controls, sdf, registers))
        copy_for_models(args.netlist, work / "netlist.v", timescale=True)
        if args.sdf:
            copy_for_models(args.sdf, work / "layout.sdf")
        models = platform_models(netlist.sram_masters())
        status, log = run_simulator(models + ["netlist.v", "xcheck_tb.sv"], "xcheck_tb", work,
                                    work / "xcheck_sim.log")
    except CannotRun as error:
        print(f"XCHECK FAIL: {error}")
        sys.exit(1)

    if status != 0 or "XCHECK SIMULATION PASS" not in log:
        print("\n".join(line for line in log.splitlines() if "after reset" in line or "FAIL" in line)[:3000])
        print(f"XCHECK FAIL: a control output or register is unknown after reset (exit {status}), "
              f"see {work / 'xcheck_sim.log'}")
        sys.exit(1)
    registers_known = f" and {len(registers)} registers" if registers else ""
    print(f"XCHECK PASS: {len(controls)} control outputs{registers_known} known in each of {RUN_CORE_CYCLES} "
          "core cycles after reset")


if __name__ == "__main__":
    main()
