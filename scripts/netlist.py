# Gate-level netlist reading

import os
import re

from defread import open_text, read_lef_sizes

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef"),
    os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"),
]

PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")
PASS_CELL = re.compile(r"(BUF|CKBUF|HB\d)")
INVERTER_CELL = re.compile(r"(CK)?INV")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]


def expand(tokens, module):
    # Turn one connection expression into its bits, most significant first
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            if base == "b":
                text = digits.rjust(width, "0")
            else:
                value = int(digits, 16 if base == "h" else 10)
                text = format(value, "0%db" % width)
            bits.extend("1'b" + bit for bit in text[-width:])
            position += 1
            continue
        name = unescape(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[" and not token.startswith("\\"):
            close = tokens.index("]", position)
            inside = "".join(tokens[position + 2:close])
            if ":" in inside:
                high, low = (int(value) for value in inside.split(":"))
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
            else:
                bits.append("%s[%s]" % (name, inside))
            position = close + 1
            continue
        bits.extend(module.port_bits(name) if name in module.ranges else [name])
        position += 1
    return bits


def read_verilog(path, modules=None):
    """Read every module of a structural netlist into {name: Module}."""
    modules = {} if modules is None else modules
    with open_text(path) as handle:
        text = strip_comments(handle.read())
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
            head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            module.ports = [unescape(token) for token in tokens[2:] if token not in "(),"]
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire", "reg", "tri"):
            words = tokens[1:]
            span = None
            if words and words[0] == "[":
                close = words.index("]")
                high, low = "".join(words[1:close]).split(":")
                span = (int(high), int(low))
                words = words[close + 1:]
            for word in words:
                if word == ",":
                    continue
                name = unescape(word)
                if span:
                    module.ranges[name] = span
                if head != "wire":
                    module.direction[name] = head
            continue
        if head == "assign":
            equal = tokens.index("=")
            left = expand(tokens[1:equal], module)
            right = expand(tokens[equal + 1:], module)
            module.assigns.extend(zip(left, right))
            continue
        master = head
        name = unescape(tokens[1])
        if len(tokens) > 2 and tokens[2] == "#":
            continue
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                cursor = start
                while cursor < len(tokens):
                    if tokens[cursor] == "(":
                        depth += 1
                    elif tokens[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                pins[pin] = expand(tokens[start:cursor], module)
                position = cursor + 1
            else:
                position += 1
        module.instances.append(Instance(master, name, pins))
    return modules


class Library:
    """Pin directions of the kit's cells and macros, and of the netlist's own modules."""

    def __init__(self, modules, extra_lefs=()):
        self.sizes, lef_pins = read_lef_sizes(CELL_LEFS + list(extra_lefs))
        self.pins = {name: {pin: info["direction"] for pin, info in pins.items()} for name, pins in lef_pins.items()}
        for module in modules.values():
            self.pins[module.name] = {port: module.direction.get(port, "").upper() for port in module.ports}

    def is_output(self, master, pin):
        return self.pins.get(master, {}).get(pin, "") == "OUTPUT"

    def outputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "OUTPUT"]


class Connectivity:
    """Drivers and loads of every bit-level net in one module."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}
        self.loads = {}
        self.instance = {}
        for instance in module.instances:
            self.instance[instance.name] = instance
            if PHYSICAL_ONLY.match(instance.master):
                continue
            for pin, bits in instance.pins.items():
                output = library.is_output(instance.master, pin)
                for index, bit in enumerate(bits):
                    key = (instance.name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if output:
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right, None)
            self.loads.setdefault(right, []).append(("assign", left, None))

    def net(self, instance_name, pin, index=None):
        bits = self.instance[instance_name].pins.get(pin)
        if not bits:
            return None
        if index is None:
            return bits[-1]
        return bits[len(bits) - 1 - index]

    def master(self, instance_name):
        instance = self.instance.get(instance_name)
        return instance.master if instance else None


def cell_counts(module):
    counts = {}
    for instance in module.instances:
        counts[instance.master] = counts.get(instance.master, 0) + 1
    return counts
