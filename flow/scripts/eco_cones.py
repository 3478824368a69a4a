#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

PATTERN_BITS = 1024
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
TIE_VALUES = {"TIEHI": 1, "TIELO": 0}
CLOCK_PINS = {"CLK", "rclk", "wclk"}
TEST_PINS = {"SE", "SI"}
HELD_PORTS = {"scan_en": 0, "test_mode": 0}


def progress(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty functions

def read_functions(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, directions


def compile_function(text):
    """Python source of a Liberty function over the dict v, with MASK for negation."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+&|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    return parse_or()


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        tokens = tokens_of(path)
        index = 0
        count = len(tokens)

        def name_at(start):
            name = tokens[start].lstrip("\\")
            end = start + 1
            if end + 2 < count and tokens[end] == "[" and tokens[end + 2] == "]":
                name += f"[{tokens[end + 1]}]"
                end += 3
            return name, end

        def expression(start):
            """Bits of a connection, most significant first, and the index after it."""
            if tokens[start] == "{":
                bits = []
                position = start + 1
                while tokens[position] != "}":
                    part, position = expression(position)
                    bits += part
                    if tokens[position] == ",":
                        position += 1
                return bits, position + 1
            if tokens[start] == ")":
                return [], start
            match = re.match(r"(\d+)'([bBhHdD])(\S+)", tokens[start])
            if match:
                width = int(match.group(1))
                radix = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
                value = int(match.group(3).replace("_", ""), radix)
                return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], start + 1
            name, end = name_at(start)
            if end + 4 < count and tokens[end] == "[" and tokens[end + 2] == ":":
                high, low = int(tokens[end + 1]), int(tokens[end + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], end + 5
            return [name], end

        while index < count:
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = tokens[index].lstrip("\\")
                        if token != "wire":
                            if width:
                                high, low = width
                                for bit in range(min(high, low), max(high, low) + 1):
                                    self.ports[f"{name}[{bit}]"] = token
                            else:
                                self.ports[name] = token
                    index += 1
                index += 1
            elif token == "assign":
                left, position = expression(index + 1)
                right, position = expression(position + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index = position + 1
            elif token in ("module", "endmodule"):
                while token == "module" and tokens[index] != ";":
                    index += 1
                index += 1
            elif re.match(r"[A-Za-z_]", token) and index + 2 < count and tokens[index + 2] == "(":
                master = token
                name = tokens[index + 1].lstrip("\\")
                position = index + 2
                if tokens[position] != "(":
                    raise SystemExit(f"netlist: unexpected {tokens[position]} after {master} {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        bits, after = expression(position + 3)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        elif len(bits) > 1:
                            for offset, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{offset}]"] = bit
                        position = after + 1
                    else:
                        position += 1
                self.instances[name] = (master, pins)
                index = position + 2
            else:
                index += 1

        # Follow assigns to their source
        def resolve(net):
            seen = 0
            while net in self.aliases and seen < 64:
                net = self.aliases[net]
                seen += 1
            return net

        for name, (master, pins) in self.instances.items():
            for pin in pins:
                pins[pin] = resolve(pins[pin])
        self.resolve = resolve


def kind(master, library):
    if FLOP_MASTER.match(master):
        return "flop"
    if CLOCK_GATE_MASTER.match(master):
        return "clock_gate"
    for prefix in TIE_VALUES:
        if master.startswith(prefix):
            return "tie"
    if master in library:
        return "logic"
    return "block"


class Simulation:
    """Bit-parallel values of every net from random register states and inputs."""

    def __init__(self, netlist, functions, directions, seed):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.seed = seed
        self.mask = (1 << PATTERN_BITS) - 1
        self.values = {}
        self.driver = {}
        self.compiled = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    def is_output(self, master, pin):
        direction = self.directions.get(master, {}).get(pin.split("[")[0])
        if direction is None:
            return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rdata_out") or pin.startswith("Q")
        return direction == "output"

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(PATTERN_BITS)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, needs = self.evaluate(current)
            if needs:
                stack.extend(needs)
                if len(stack) > 200000:
                    raise SystemExit(f"eco_cones: combinational loop through {current}")
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net == "1'b0":
            return 0, []
        if net == "1'b1":
            return self.mask, []
        if net not in self.driver:
            if net in HELD_PORTS:
                return (self.mask if HELD_PORTS[net] else 0), []
            return self.random_word(f"port:{net}"), []
        name, pin = self.driver[net]
        master, pins = self.netlist.instances[name]
        cell_kind = kind(master, self.functions)
        if cell_kind == "flop":
            state = self.random_word(f"state:{name}")
            return (self.mask ^ state) if pin == "QN" else state, []
        if cell_kind == "tie":
            return (self.mask if master.startswith("TIEHI") else 0), []
        if cell_kind in ("clock_gate", "block"):
            return self.random_word(f"out:{name}:{pin}"), []
        text = self.functions[master].get(pin)
        if text is None:
            return self.random_word(f"out:{name}:{pin}"), []
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = eval(f"lambda v, MASK: {compile_function(text)}")
        inputs = {}
        needs = []
        for other, other_net in pins.items():
            if other == pin or self.is_output(master, other):
                continue
            if other_net in self.values:
                inputs[other] = self.values[other_net]
            else:
                needs.append(other_net)
        if needs:
            return None, needs
        return self.compiled[key](inputs, self.mask) & self.mask, []


def endpoints(netlist, functions, directions, skipped_ports):
    """Data inputs of registers, clock gates and blocks, and the output ports, by a common key."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        cell_kind = kind(master, functions)
        if cell_kind not in ("flop", "clock_gate", "block"):
            continue
        for pin, net in pins.items():
            base_pin = pin.split("[")[0]
            if base_pin in CLOCK_PINS or base_pin in TEST_PINS:
                continue
            if cell_kind == "clock_gate" and pin != "ENA":
                continue
            direction = directions.get(master, {}).get(base_pin)
            if direction == "output" or (direction is None and pin in ("QN", "Q", "GCLK")):
                continue
            if cell_kind == "block" and pin.startswith("rdata"):
                continue
            result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in skipped_ports):
            continue
        if direction == "output":
            result[("port", port)] = netlist.resolve(port)
    return result


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, cut where the routed netlist already has the function.")
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch, one Tcl list a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="outputs that the layout rewires, such as scan_out*")
    parser.add_argument("--max-cells", type=int, default=300)
    args = parser.parse_args()

    progress(f"reading {len(args.liberty)} Liberty files")
    functions, directions = read_functions(args.liberty)
    progress(f"reading {args.base}")
    base = Netlist(args.base)
    progress(f"reading {args.new}")
    new = Netlist(args.new)
    progress(f"{len(base.instances)} base and {len(new.instances)} new instances")

    base_sim = Simulation(base, functions, directions, 1)
    new_sim = Simulation(new, functions, directions, 1)

    # Compare every endpoint
    base_ends = endpoints(base, functions, directions, args.skip_ports)
    new_ends = endpoints(new, functions, directions, args.skip_ports)
    base_flops = {name for name, (master, _) in base.instances.items() if kind(master, functions) == "flop"}
    new_flops = {name for name, (master, _) in new.instances.items() if kind(master, functions) == "flop"}
    added_flops = sorted(new_flops - base_flops)
    lost_flops = sorted(base_flops - new_flops)
    if lost_flops:
        progress(f"{len(lost_flops)} registers of the base are gone, first {lost_flops[:5]}")
        sys.exit(1)
    changed = []
    missing = []
    for key, net in sorted(new_ends.items()):
        if key[0] in added_flops:
            continue
        if key not in base_ends:
            missing.append(key)
            continue
        if new_sim.value(net) != base_sim.value(base_ends[key]):
            changed.append(key)
    if missing:
        progress(f"{len(missing)} endpoints have no match in the base, first {missing[:5]}")
        sys.exit(1)
    progress(f"{len(added_flops)} registers added, {len(changed)} endpoints changed")
    for key in changed:
        progress(f"  changed {key[0]}/{key[1]}")

    # Index the base nets by function
    progress("simulating the base")
    by_value = {}
    for net in list(base_sim.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        word = base_sim.value(net)
        by_value.setdefault(word, [])
        by_value[word].append(net)

    # Nets of the old cones, by their distance from the endpoint, so that the copy taps
    # the same buffered net that the base timed and padded for hold
    nearness = {}
    frontier = [(base_ends[key], 0) for key in changed]
    while frontier:
        net, distance = frontier.pop()
        if net in nearness and nearness[net] <= distance:
            continue
        nearness[net] = distance
        driver = base_sim.driver.get(net)
        if not driver or distance > 40:
            continue
        master, pins = base.instances[driver[0]]
        if kind(master, functions) != "logic":
            continue
        for other, other_net in pins.items():
            if not base_sim.is_output(master, other):
                frontier.append((other_net, distance + 1))

    def base_choice(candidates):
        near = [net for net in candidates if net in nearness]
        if near:
            return min(near, key=lambda net: (nearness[net], net))

        # Else prefer the net at the root of a buffer tree
        def rank(net):
            driver = base_sim.driver.get(net)
            buffered = 0
            if driver:
                master = base.instances[driver[0]][0]
                buffered = 1 if master.startswith("BUF") else 0
            return (buffered, net)
        return sorted(candidates, key=rank)[0]

    # Copy each changed cone back to nets that the base already has
    lines = []
    mapped = {}
    counter = [0]
    cells = []

    def new_name(kind_name):
        counter[0] += 1
        return f"{args.prefix}{kind_name}_{counter[0]}"

    def resolve(net):
        if net in mapped:
            return mapped[net]
        driver = new_sim.driver.get(net)
        if driver and driver[0] in added_flops:
            result = ("new", f"{args.prefix}q_{driver[0]}_{driver[1]}")
            mapped[net] = result
            return result
        word = new_sim.value(net)
        if word in by_value:
            result = ("base", base_choice(by_value[word]))
            mapped[net] = result
            return result
        inverse = new_sim.mask ^ word
        if inverse in by_value:
            source = ("base", base_choice(by_value[inverse]))
            output = new_name("net")
            inverter = new_name("inv")
            cells.append(inverter)
            lines.append(["cell", inverter, "INVx1_ASAP7_75t_R", "A", source, "Y", ("new", output)])
            result = ("new", output)
            mapped[net] = result
            return result
        if word in (0, new_sim.mask):
            output = new_name("net")
            tie = new_name("tie")
            master = "TIEHIx1_ASAP7_75t_R" if word else "TIELOx1_ASAP7_75t_R"
            cells.append(tie)
            lines.append(["cell", tie, master, "H" if word else "L", ("new", output)])
            result = ("new", output)
            mapped[net] = result
            return result
        if driver is None:
            raise SystemExit(f"eco_cones: {net} has no driver and no match in the base")
        name, pin = driver
        master, pins = new.instances[name]
        output = new_name("net")
        result = ("new", output)
        mapped[net] = result
        cell = new_name("cell")
        cells.append(cell)
        line = ["cell", cell, master]
        for other, other_net in sorted(pins.items()):
            if other == pin:
                line += [other, result]
            elif new_sim.is_output(master, other):
                continue
            else:
                line += [other, resolve(other_net)]
        lines.append(line)
        return result

    for flop in added_flops:
        master, pins = new.instances[flop]
        line = ["flop", flop, master]
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                line += [pin, ("clock", net)]
            elif new_sim.is_output(master, pin):
                line += [pin, ("new", f"{args.prefix}q_{flop}_{pin}")]
            else:
                line += [pin, resolve(net)]
        lines.append(line)
    for name, pin in changed:
        net = new_ends[(name, pin)]
        source = resolve(net)
        if name == "port":
            lines.append(["port", pin, source])
        else:
            lines.append(["connect", name, pin, source])

    # Hold the patch to its cell budget
    progress(f"{len(cells)} cells and {len(added_flops)} registers to add")
    if len(cells) + len(added_flops) > args.max_cells:
        progress(f"the patch needs more than {args.max_cells} cells")
        sys.exit(1)

    def tcl_word(item):
        if isinstance(item, tuple):
            return "{" + " ".join(tcl_word(part) for part in item) + "}"
        text = str(item)
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/scripts/eco_cones.py from {args.new}\n")
        for line in lines:
            handle.write(" ".join(tcl_word(item) for item in line) + "\n")
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
