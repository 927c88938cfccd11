#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

import numpy

# Leaves of a flop's next-state cone that are evaluated at once, and the depth searched for its own
# output. A hold path sits within a few gates of D, so the cone stays small.
CONE_LEAVES = 12
CONE_DEPTH = 8
# Up to this many leaves every pattern is tried, and beyond it as many random ones.
EXHAUSTIVE_LEAVES = 14

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def vt_free(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", cell)


# LIBERTY
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = {"pins": {}, "functions": {}, "state": None, "next": None, "gate": False,
                        "clock": None}
                cells[vt_free(match.group(1))] = cell
                depth = 1
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                pin = match.group(2)
                cell["pins"].setdefault(pin, "input")
            match = re.match(r"direction\s*:\s*(\w+)", text)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
            match = re.match(r"function\s*:\s*\"(.*)\"", text)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
            if match:
                cell["state"] = match.groups()
            match = re.match(r"next_state\s*:\s*\"(.*)\"", text)
            if match:
                cell["next"] = match.group(1)
            match = re.match(r"clocked_on\s*:\s*\"(.*)\"", text)
            if match:
                cell["clock"] = match.group(1)
            if text.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
            if text.startswith("latch") or text.startswith("statetable"):
                cell.setdefault("other_state", True)
            depth += text.count("{") - text.count("}")
            if depth <= 0:
                cell = pin = None


def compile_function(text, names):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "mask", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "mask" and name not in names:
            raise CheckError(f"function {text} names {name}")
    return eval(f"lambda mask, {', '.join(names)}: ({expression}) & mask" if names else
                f"lambda mask: ({expression}) & mask")


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",") if part.strip()]
    return [net_name(expression)] if expression else []


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist has one")
    body = text[text.index(";") + 1:]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = net_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word in KEYWORDS:
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CheckError(f"cannot read the statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_bits(expression)
        instances[net_name(name)] = (cell, pins)
    return ports, instances, assigns


# REGISTER NAMES
def register_name(instance):
    return instance.split("$")[0]


def bank_name(instance):
    return re.sub(r"\[\d+\]$", "", register_name(instance))


class Design:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            master = cells.get(vt_free(cell))
            if master is None:
                raise CheckError(f"{name} is a {cell}, which no Liberty file given holds")
            for pin, nets in pins.items():
                if pin not in master["pins"]:
                    raise CheckError(f"{name} ({cell}) has no pin {pin}")
                if master["pins"][pin] == "output":
                    for index, net in enumerate(nets):
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
        for left, right in assigns:
            self.drivers[left] = ("=", right)
        self.functions = {}

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin) or ["0"]
        return nets[0]

    def master(self, instance):
        return self.cells[vt_free(self.instances[instance][0])]

    def is_flop(self, instance):
        return self.master(instance)["state"] is not None

    def function(self, instance, pin):
        key = (vt_free(self.instances[instance][0]), pin)
        if key not in self.functions:
            master = self.master(instance)
            inputs = sorted(p for p, d in master["pins"].items() if d == "input")
            self.functions[key] = (inputs, compile_function(master["functions"][pin], inputs))
        return self.functions[key]

    # CLOCK SOURCE
    def clock_source(self, instance):
        """Port that clocks a flop, and the clock gates on the way."""
        master = self.master(instance)
        pin = master["clock"].lstrip("!")
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"clock pin {pin} of {instance} is not connected")
        net, gates = nets[0], []
        for _ in range(200):
            if net in self.ports:
                return net, gates
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"clock net {net} of {instance} has no driver")
            name, out = driver
            if name == "=":
                net = out
                continue
            source = self.master(name)
            if source["gate"]:
                gates.append(name)
                clock_pin = next(p for p in source["pins"] if p.startswith("CLK"))
                net = self.instances[name][1][clock_pin][0]
                continue
            inputs = [p for p, d in source["pins"].items() if d == "input"]
            if out in source["functions"] and len(inputs) == 1:
                net = self.instances[name][1][inputs[0]][0]
                continue
            raise CheckError(f"clock of {instance} passes {name} ({self.instances[name][0]}), "
                             "neither a buffer nor a clock gate")
        raise CheckError(f"clock of {instance} does not reach a port")

    # NEXT STATE
    def fanin(self, net):
        """Input nets of the combinational cell that drives a net, or None at a cone's edge."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "=":
            return [pin]
        master = self.master(name)
        if master["state"] is not None or master["gate"] or "other_state" in master \
                or pin not in master["functions"]:
            return None
        return [self.pin_net(name, p) for p in self.function(name, pin)[0]]

    def paths_to(self, targets, starts):
        """Nets within CONE_DEPTH gates before the starts that lie on a path from a target."""
        depth_of = {net: 0 for net in starts}
        order = list(starts)
        for net in order:
            inputs = self.fanin(net) if net not in targets else None
            if inputs is None or depth_of[net] >= CONE_DEPTH:
                continue
            for fresh in inputs:
                if fresh not in depth_of:
                    depth_of[fresh] = depth_of[net] + 1
                    order.append(fresh)
        reaching = set(targets)
        for net in reversed(order):
            inputs = self.fanin(net) if net not in targets and depth_of[net] < CONE_DEPTH else None
            if inputs and any(fresh in reaching for fresh in inputs):
                reaching.add(net)
        return reaching - set(targets)

    def next_state(self, flop):
        """The flop's next state over the leaves of its cone, with its own state apart."""
        master = self.master(flop)
        state, state_not = master["state"]
        own = {}
        for pin, nets in self.instances[flop][1].items():
            if master["pins"].get(pin) == "output" and nets:
                own[nets[0]] = compile_function(master["functions"][pin], [state, state_not])

        next_inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", master["next"])))
        starts = {}
        for pin in next_inputs:
            if pin == "SE":
                starts[pin] = "0"
            else:
                nets = self.instances[flop][1].get(pin, [])
                starts[pin] = nets[0] if nets else "0"

        # Every gate on a path from the flop's own output back to its next state is kept, and the
        # cone then grows breadth first while the leaves stay within bounds.
        constants = {"0", "1", "1'b0", "1'b1", "1'h0", "1'h1"}
        on_path = self.paths_to(set(own), set(starts.values()))
        expanded = {}
        leaves = []
        seen = set()
        queue = collections.deque((net, 0) for net in starts.values())
        while queue:
            net, depth = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in own or net in constants:
                continue
            inputs = self.fanin(net)
            expandable = inputs is not None and (
                net in on_path or
                depth < CONE_DEPTH and len(leaves) + len(queue) + len(inputs) <= CONE_LEAVES)
            if expandable:
                expanded[net] = self.drivers[net]
                queue.extend((fresh, depth + 1) for fresh in inputs)
            else:
                leaves.append(net)
        next_function = compile_function(master["next"], next_inputs)

        def evaluate(patterns, mask):
            """Next state with the own state at 0 and at 1, over the leaves' patterns."""
            results = []
            for state_value in (0, mask):
                values = dict(patterns)
                values.update({net: (mask if net.endswith("1") else 0) for net in constants})
                for net, function in own.items():
                    values[net] = function(mask, state_value, ~state_value & mask)

                def value(net):
                    if net not in values:
                        name, pin = expanded[net]
                        if name == "=":
                            values[net] = value(pin)
                        else:
                            inputs, function = self.function(name, pin)
                            values[net] = function(mask, *[value(self.pin_net(name, p)) for p in inputs])
                    return values[net]

                results.append(next_function(mask, *[value(starts[pin]) for pin in next_inputs]))
            return results

        return leaves, evaluate


# ACTIVITY
def read_activity(path):
    duty = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(3))
    return duty


def bits_of(value, count):
    return numpy.unpackbits(numpy.frombuffer(value.to_bytes((count + 7) // 8, "little"), dtype=numpy.uint8),
                            bitorder="little")[:count]


def int_of(bits):
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def leaf_patterns(leaves, duties=None, seed=0):
    """Every pattern of the leaves where they are few, else random ones at the leaves' duties."""
    if len(leaves) <= EXHAUSTIVE_LEAVES:
        count = 1 << len(leaves)
        index = numpy.arange(count)
        patterns = {net: int_of(index >> bit & 1) for bit, net in enumerate(leaves)}
        if duties is None:
            weights = None
        else:
            weights = numpy.ones(1)
            for p in duties:
                weights = numpy.concatenate([weights * (1 - p), weights * p])
        return patterns, (1 << count) - 1, count, weights
    count = 1 << EXHAUSTIVE_LEAVES
    generator = numpy.random.default_rng(seed)
    chances = duties if duties is not None else [0.5] * len(leaves)
    patterns = {net: int_of(generator.random(count) < p) for net, p in zip(leaves, chances)}
    return patterns, (1 << count) - 1, count, numpy.full(count, 1.0 / count)


def main():
    parser = argparse.ArgumentParser(description="Registers that load under an enable outside a clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once a file")
    parser.add_argument("--clock", default="clk_core", help="port of the clock that is judged")
    parser.add_argument("--width", type=int, help="widest bank that may load under an enable ungated")
    parser.add_argument("--allow", action="append", default=[], help="bank left ungated on purpose")
    parser.add_argument("--activity", help="pin activity of a simulation of this netlist")
    parser.add_argument("--power", help="per-instance power of this netlist")
    parser.add_argument("--table", help="bank table to write")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        design = Design(*read_netlist(args.netlist), cells)
        flops = sorted(name for name in design.instances if design.is_flop(name))
        if not flops:
            raise CheckError(f"no flop in {args.netlist}")
        duty = read_activity(args.activity) if args.activity else None
        power = {}
        if args.power:
            for line in open(args.power):
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 6 and fields[0] != "instance":
                    power[fields[0]] = float(fields[5])

        banks = collections.OrderedDict()
        gated = collections.Counter()
        for flop in flops:
            port, gates = design.clock_source(flop)
            if gates:
                gated[port] += 1
                continue
            leaves, evaluate = design.next_state(flop)
            patterns, mask, count, _ = leaf_patterns(leaves)
            low, high = evaluate(patterns, mask)
            if low == high:
                continue
            hold = high & ~low & mask
            if hold == 0:
                continue
            bank = banks.setdefault(bank_name(flop), {"port": port, "bits": 0, "share": None, "power": 0.0})
            bank["bits"] += 1
            if duty is not None:
                duties = []
                for net in leaves:
                    driver = design.drivers.get(net)
                    key = net if driver is None else f"{driver[0]}.{driver[1]}"
                    if key not in duty:
                        raise CheckError(f"no activity for {key}, a leaf of {flop}")
                    duties.append(duty[key])
                patterns, mask, count, weights = leaf_patterns(leaves, duties)
                low, high = evaluate(patterns, mask)
                load = bits_of(~(high & ~low) & mask, count)
                share = float(numpy.dot(load, weights))
                bank["share"] = share if bank["share"] is None else max(bank["share"], share)
            bank["power"] += power.get(flop, 0.0)
    except (CheckError, OSError) as error:
        print(f"ENABLE REGISTERS FAIL: {error}")
        sys.exit(1)

    lines = ["bank\tclock\twidth\tload_share\tpower_uw"]
    for name, bank in banks.items():
        share = "-" if bank["share"] is None else f"{bank['share']:.4f}"
        lines.append(f"{name}\t{bank['port']}\t{bank['bits']}\t{share}\t{bank['power'] * 1e6:.2f}")
    for line in lines:
        print("  " + line)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    judged = {name: bank for name, bank in banks.items() if bank["port"] == args.clock}
    print(f"Enable registers: {sum(b['bits'] for b in banks.values())} flops in {len(banks)} banks outside "
          f"clock gates, {sum(b['bits'] for b in judged.values())} of them on {args.clock} in {len(judged)} banks; "
          f"{sum(gated.values())} flops behind clock gates")
    if args.width is None:
        return
    wide = [(name, bank["bits"]) for name, bank in judged.items() if bank["bits"] > args.width]
    allowed = [item for item in wide if item[0] in args.allow]
    failed = [item for item in wide if item[0] not in args.allow]
    stale = sorted(set(args.allow) - {name for name, _ in wide})
    for name, bits in allowed:
        print(f"  {name}: {bits} bits ungated, allowed")
    for name, bits in failed:
        print(f"ENABLE REGISTERS FAIL: {name} loads {bits} bits under an enable outside a clock gate, "
              f"over {args.width}")
    for name in stale:
        print(f"ENABLE REGISTERS FAIL: {name} is allowed, but is no ungated bank over {args.width} bits")
    if failed or stale:
        sys.exit(1)
    print(f"ENABLE REGISTERS PASS: no bank over {args.width} bits on {args.clock} loads under an enable "
          f"outside a clock gate, but {len(allowed)} allowed")


if __name__ == "__main__":
    main()
