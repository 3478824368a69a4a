#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import LEVELS, PARTITIONS, Check, final_netlist, run  # noqa: E402

CHAINS = {"aida_lane": 8, "aida_fe": 16, "aida_mvu": 64}
CELL_DIR = os.path.join(netlist.PLATFORM, "verilog", "stdcell")
MACRO_MODELS = ["rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeram_256x64.sv"]
BENCH = "tb/scan/aida_scan_tb.sv"


class Tracer:
    """Follow scan chains through buffers, inverters, scan flops and partitions."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.connections = {}
        self.memo = {}
        self.chained = {}

    def connectivity(self, name):
        if name not in self.connections:
            self.connections[name] = netlist.Connectivity(self.modules[name], self.library)
        return self.connections[name]

    def stops(self, module_name, bit):
        # Search the buffer tree behind one net for scan inputs and scan outputs
        connection = self.connectivity(module_name)
        found = []
        frontier = [(bit, 0)]
        seen = {bit}
        while frontier:
            net, inversions = frontier.pop(0)
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
                continue
            for key in connection.loads.get(net, []):
                name, pin, index = key
                if name == "assign":
                    if pin not in seen:
                        seen.add(pin)
                        frontier.append((pin, inversions))
                    continue
                master = connection.master(name)
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (name, index), inversions))
                elif pin == "A" and (netlist.PASS_CELL.match(master) or netlist.INVERTER_CELL.match(master)):
                    out = connection.net(name, "Y")
                    if out and out not in seen and len(seen) < 4096:
                        seen.add(out)
                        step = 1 if netlist.INVERTER_CELL.match(master) else 0
                        frontier.append((out, inversions + step))
        return found

    def trace(self, module_name, start):
        """Return (length, inversions, end port bit, problem) for the chain entering at start."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        connection = self.connectivity(module_name)
        chained = self.chained.setdefault(module_name, set())
        length = 0
        inversions = 0
        bit = start
        result = None
        while result is None:
            found = self.stops(module_name, bit)
            if not found:
                result = (length, inversions, None, "%s ends inside %s after %d flops" % (start, module_name, length))
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                result = (length, inversions, None, "%s forks after %d flops into %s" % (start, length, names))
                break
            kind, target, steps = found[0]
            inversions += steps
            if kind == "port":
                result = (length, inversions, target, None)
            elif kind == "flop":
                if target in chained:
                    result = (length, inversions, None, "%s reaches %s a second time" % (start, target))
                    break
                chained.add(target)
                length += 1
                pin = "QN" if connection.instance[target].pins.get("QN") else "Q"
                if pin == "QN":
                    inversions += 1
                bit = connection.net(target, pin)
                if bit is None:
                    result = (length, inversions, None, "%s stops at %s, whose output is open" % (start, target))
            else:
                instance, index = target
                master = connection.master(instance)
                inner = self.trace(master, "scan_in[%d]" % index)
                if inner[3]:
                    result = (length, inversions, None, "through %s: %s" % (instance, inner[3]))
                    break
                length += inner[0]
                inversions += inner[1]
                exit_index = int(re.search(r"\[(\d+)\]", inner[2]).group(1))
                bit = connection.net(instance, "scan_out", exit_index)
                if bit is None:
                    result = (length, inversions, None, "%s/scan_out[%d] is open" % (instance, exit_index))
        self.memo[key] = result
        return result


def scan_flops(module):
    return {instance.name for instance in module.instances if instance.master.startswith("SDF")}


def write_cell_models(path, masters):
    # Copy the kit's RVT models under the LVT and SLVT names that the netlists use
    texts = {}
    for name in sorted(os.listdir(CELL_DIR)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        text = open(os.path.join(CELL_DIR, name)).read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\b.*?endmodule", text, re.S):
            texts[match.group(1)] = match.group(0)
    written = 0
    missing = []
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/check_scan_shift.py from the kit's cell models\n")
        handle.write("`timescale 1ns/10ps\n")
        for master in sorted(masters):
            match = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", master)
            if not match:
                continue
            base = match.group(1)
            if base not in texts:
                if not netlist.PHYSICAL_ONLY.match(master):
                    missing.append(master)
                continue
            body = texts[base].replace(base + "_ASAP7_75t_R", master, 1)
            handle.write("`celldefine\n%s\n`endcelldefine\n" % body)
            written += 1
    return written, missing


def write_netlist_copy(source, target, stubs=()):
    # Leave out fill, tap and decap cells, which have no function and slow the simulator down,
    # and any empty definition of a partition, whose own netlist is read beside this one
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        writer.write("// Generated by scripts/check_scan_shift.py from %s without physical-only cells\n" % source)
        skipping = False
        in_stub = False
        for line in reader:
            header = re.match(r"\s*module\s+(\w+)", line)
            if header and header.group(1) in stubs:
                in_stub = True
            if in_stub:
                if re.match(r"\s*endmodule", line):
                    in_stub = False
                continue
            if not skipping and re.match(r"\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s", line):
                skipping = True
                dropped += 1
            if skipping:
                if ";" in line:
                    skipping = False
                continue
            writer.write(line)
    return dropped


def prepare(args, check):
    # Read the level's netlist and, at the top, its partitions'
    files = [args.netlist or final_netlist(args.level)]
    if args.level == "aida_mvu":
        files += [final_netlist(level) for level in PARTITIONS]
    if not check.require(files + MACRO_MODELS + [BENCH]):
        return 1
    modules = {}
    for path in files:
        check.info("reading %s" % path)
        netlist.read_verilog(path, modules)
    if args.level not in modules:
        check.fail("no module %s in %s" % (args.level, files[0]))
        return 1
    library = netlist.Library(modules)
    tracer = Tracer(modules, library)

    # Trace each chain from its scan input
    top = modules[args.level]
    count = CHAINS[args.level]
    table = []
    for index in range(count):
        length, inversions, end, problem = tracer.trace(args.level, "scan_in[%d]" % index)
        if problem:
            check.fail("chain %d: %s" % (index, problem))
        elif end != "scan_out[%d]" % index:
            check.fail("chain %d ends at %s" % (index, end))
        elif length == 0:
            check.fail("chain %d holds no flop" % index)
        else:
            check.info("chain %d: %d flops, %s" % (index, length, "inverting" if inversions % 2 else "not inverting"))
        table.append((length, inversions % 2))

    # Every scan flop of every module on some chain
    for name, module in modules.items():
        if name not in LEVELS:
            continue
        flops = scan_flops(module)
        on_chain = tracer.chained.get(name, set())
        if flops - on_chain:
            check.fail("%d of %d scan flops of %s lie on no chain (first: %s)"
                       % (len(flops - on_chain), len(flops), name, sorted(flops - on_chain)[0]))
        else:
            check.ok("all %d scan flops of %s lie on the traced chains" % (len(flops), name))

    # Write the bench inputs
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.hex"), "w") as handle:
        for length, invert in table:
            handle.write("%x\n" % (length * 2 + invert))
    masters = set()
    copies = []
    for path in files:
        target = os.path.join(args.out, os.path.basename(path))
        stubs = PARTITIONS if path == files[0] and args.level == "aida_mvu" else ()
        dropped = write_netlist_copy(path, target, stubs)
        check.info("%s copied without %d physical-only cells" % (path, dropped))
        copies.append(target)
    for module in modules.values():
        masters.update(instance.master for instance in module.instances)
    cells = os.path.join(args.out, "cells.v")
    written, missing = write_cell_models(cells, masters)
    if missing:
        check.fail("no kit model for %s" % ", ".join(sorted(missing)[:5]))
    check.info("%d LVT and SLVT cell models written to %s" % (written, cells))
    kit = [os.path.join(CELL_DIR, name) for name in sorted(os.listdir(CELL_DIR))
           if name.startswith("asap7sc7p5t_") and os.path.join(CELL_DIR, name) not in args.skip]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("+define+SCAN_TOP=%s\n" % args.level)
        handle.write("+define+SCAN_CHAINS=%d\n" % count)
        if args.level == "aida_mvu":
            handle.write("+define+SCAN_THREE_CLOCKS\n")
        for path in kit:
            handle.write("-v %s\n" % path)
        handle.write(cells + "\n")
        for path in MACRO_MODELS + copies + [BENCH]:
            handle.write(path + "\n")
    return 0


def judge(args, check):
    # Read what the bench printed about each chain
    log = os.path.join(args.out, "sim.log")
    status = os.path.join(args.out, "sim.status")
    if not check.require([log, status]):
        return 1
    text = open(log).read()
    passed = set(int(number) for number in re.findall(r"^scan: chain (\d+) shifts", text, re.M))
    failed = re.findall(r"^scan: chain \d+ FAIL.*$", text, re.M)
    for line in failed:
        check.fail(line[len("scan: "):])
    missing = [index for index in range(CHAINS[args.level]) if index not in passed]
    code = open(status).read().strip()
    if len(missing) > len(failed) or (code != "0" and not failed):
        check.broken("the simulation ended with status %s after %d of %d chain results"
                     % (code, len(passed) + len(failed), CHAINS[args.level]))
    elif not missing:
        check.ok("all %d chains shift their pattern through with the traced length and polarity" % len(passed))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--out", required=True, help="work folder of the run")
    parser.add_argument("--netlist", help="the level's netlist, if not its final one")
    parser.add_argument("--skip", action="append", default=[], help="kit model file that the simulator gets already")
    args = parser.parse_args()
    check = Check("scan_shift_%s" % args.level)
    print("scan shift %s: %s" % (args.step, args.level), flush=True)
    status = prepare(args, check) if args.step == "prepare" else judge(args, check)
    if args.step == "prepare" and not check.failures:
        print("scan shift: bench inputs ready in %s" % args.out, flush=True)
        return status
    return max(status, check.finish())


if __name__ == "__main__":
    run(main, "scan_shift")
