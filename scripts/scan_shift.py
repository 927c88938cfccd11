#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from gate_sim import CannotRun, Netlist, copy_for_models, platform_models, run_simulator, sdf_annotation

PERIOD_PS = 10000
CLOCKS = ["clk_core", "clk_reg"]
HELD_HIGH = ["scan_mode", "scan_en", "rst_core_n", "rst_reg_n"]
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# CHAINS IN THE NETLIST

def next_on_chain(netlist, net, end):
    """What a chain net leads to through buffers and inverters: scan inputs and the chain's port."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        pins, nets = netlist.on_net(current)
        if nets & seen:
            continue
        seen |= nets
        if end in nets:
            found.append(("port", end, parity))
        for instance, pin in pins:
            master = netlist.masters[instance]
            if pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.output_net(instance, "Y")
                if output:
                    queue.append((output, parity ^ bool(INVERTER.match(master))))
    return found


def trace(netlist, index):
    start, end = f"scan_in[{index}]", f"scan_out[{index}]"
    flops, parity, net = [], 0, start
    while True:
        found = next_on_chain(netlist, net, end)
        where = flops[-1] if flops else start
        if not found:
            raise CannotRun(f"chain {index} breaks after {where}: no scan input or {end} follows it")
        if len(found) > 1:
            raise CannotRun(f"chain {index} forks after {where} into {', '.join(name for _, name, _ in found[:4])}")
        kind, name, step = found[0]
        parity ^= step
        if kind == "port":
            return flops, parity
        if name in flops:
            raise CannotRun(f"chain {index} loops at {name}")
        flops.append(name)
        parity ^= 1  # the scan flops have an inverted output only
        net = netlist.output_net(name, "QN")
        if net is None:
            raise CannotRun(f"chain {index} ends at {name}, whose QN drives nothing")


def read_chain_file(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3:
            chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return chains


# TESTBENCH

def testbench(netlist, chains, cycles, seed, sdf):
    generator = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    inputs, outputs = [], []
    for port, (direction, high, low, bus) in netlist.ports.items():
        width = f"[{high}:{low}] " if bus else ""
        if direction == "input":
            lines.append(f"  reg {width}{port};")
            inputs.append(port)
        else:
            lines.append(f"  wire {width}{port};")
            outputs.append(port)
    lines.append(f"  {netlist.top} dut ({', '.join(f'.{port}({port})' for port in netlist.ports)});")
    lines.append(sdf_annotation(sdf))
    lines.append("  integer errors = 0;")
    lines.append("  integer cycle;")

    # Each chain gets its own pattern, long enough to pass through it whole.
    for index, (flops, parity) in chains.items():
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  localparam [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits[::-1]};")

    lines.append("  initial begin")
    for port in inputs:
        value = "1" if port in HELD_HIGH else "0"
        lines.append(f"    {port} = '{value};" if port not in CLOCKS else f"    {port} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{PERIOD_PS // 2};")
    for port in CLOCKS:
        lines.append(f"      {port} = 0;")
    for index in chains:
        lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
    lines.append(f"      #{PERIOD_PS // 2 - 100};")

    # After k rising edges the port shows the bit loaded at edge k - L, through every inversion.
    for index, (flops, parity) in chains.items():
        length = len(flops)
        lines.append(f"      if (cycle >= {length} && scan_out[{index}] !== (pattern_{index}[cycle - {length}] ^ 1'b{parity})) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        if (errors <= 20) $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, "
                     f"scan_out[{index}], pattern_{index}[cycle - {length}] ^ 1'b{parity});")
        lines.append("      end")
    lines.append("      #100;")
    for port in CLOCKS:
        lines.append(f"      {port} = 1;")
    lines.append("    end")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT SIMULATION PASS\");")
    lines.append("    else $error(\"SCAN SHIFT SIMULATION FAIL: %0d bits wrong\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--sdf", help="delays of the layout, so that the clock tree shifts as built")
    parser.add_argument("--chains", help="the flow's list of chains, held against the netlist's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(args.netlist)
        count = len(netlist.bits("scan_in"))
        if count != len(netlist.bits("scan_out")):
            raise CannotRun("scan_in and scan_out differ in width")

        chains = {index: trace(netlist, index) for index in range(count)}
        listed = read_chain_file(args.chains) if args.chains else {}

        # Spare flops stay off the chains until a metal fix puts one on, and the fix's chain list
        # then names it.
        spares = {name for name, master in netlist.masters.items() if master.startswith("SDF") and name.startswith("spare_")}
        used = spares & {flop for flops in listed.values() for flop in flops}
        unused = spares - used
        scan_flops = {name for name, master in netlist.masters.items() if master.startswith("SDF")} - unused
        plain_flops = sorted(name for name, master in netlist.masters.items() if re.match(r"DFF", master))
        stitched = [flop for flops, _ in chains.values() for flop in flops]
        on_chain = set(stitched)
        problems = []
        if plain_flops:
            problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
        for name in sorted(unused & on_chain):
            problems.append(f"spare flop {name} is on a chain but not in the chain list")
        for name in sorted(used - on_chain):
            problems.append(f"spare flop {name} is in the chain list but on no chain of the netlist")
        left = sorted(scan_flops - on_chain - used)
        if left or len(stitched) != len(on_chain):
            problems.append(f"{len(left)} scan flops on no chain{', first ' + left[0] if left else ''}")
        if args.chains:
            for index, (flops, _) in chains.items():
                if listed.get(index) != flops:
                    problems.append(f"chain {index} differs from the flow's list {args.chains}")
        for index, (flops, parity) in chains.items():
            print(f"  chain {index:2}: {len(flops):5} flops, {'inverting' if parity else 'not inverting'}")

        cycles = 2 * max(len(flops) for flops, _ in chains.values()) + 8
        sdf = "layout.sdf" if args.sdf else None
        (work / "scan_shift_tb.sv").write_text(testbench(netlist, chains, cycles, args.seed, sdf))
        copy_for_models(args.netlist, work / "netlist.v", timescale=True)
        if args.sdf:
            copy_for_models(args.sdf, work / "layout.sdf")
        models = platform_models(netlist.sram_masters())
        status, log = run_simulator(models + ["netlist.v", "scan_shift_tb.sv"], "scan_shift_tb", work,
                                    work / "scan_shift_sim.log")
        if status != 0 or "SCAN SHIFT SIMULATION PASS" not in log:
            tail = "\n".join(log.splitlines()[-15:])
            problems.append(f"the shift simulation failed (exit {status}), see {work / 'scan_shift_sim.log'}:\n{tail}")
    except CannotRun as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"SCAN SHIFT FAIL: {len(problems)} faults")
        sys.exit(1)
    used_spares = f" with {len(used)} used spare flops" if used else ""
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {len(stitched)} flops{used_spares}, {cycles} shift cycles, "
          f"{len(unused)} spare flops on no chain")


if __name__ == "__main__":
    main()
