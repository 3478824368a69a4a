#!/usr/bin/env python3
# Pass-through stages in the top's netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import Check, final_netlist, run  # noqa: E402

WIDTH = 576
STAGES = 3
CLOCK = "clk_pass"
FLOP = re.compile(r"S?DFFH|SDFH")
GATE = re.compile(r"(N?AND|N?OR)2")


def root(connection, bit, limit=200):
    # Walk back through buffers and inverters to a port or a driving cell
    for _ in range(limit):
        driver = connection.driver.get(bit)
        if driver is None:
            return ("port", bit)
        name, pin, _ = driver
        if name == "assign":
            bit = pin
            continue
        master = connection.master(name)
        if netlist.PASS_CELL.match(master) or netlist.INVERTER_CELL.match(master):
            bit = connection.net(name, "A")
            continue
        return ("cell", name)
    return ("loop", bit)


def scan_only(connection, bit):
    # True where a net feeds, through buffers alone, nothing but scan inputs and scan outputs
    frontier = [bit]
    seen = {bit}
    reached = False
    while frontier:
        net = frontier.pop()
        if net.startswith("scan_out["):
            reached = True
            continue
        if connection.module.direction.get(net.split("[")[0]) == "output":
            return False
        for name, pin, _ in connection.loads.get(net, []):
            if name == "assign":
                onward = pin
            else:
                master = connection.master(name)
                if FLOP.match(master) and pin == "SI":
                    reached = True
                    continue
                if pin != "A" or not (netlist.PASS_CELL.match(master) or netlist.INVERTER_CELL.match(master)):
                    return False
                onward = connection.net(name, "Y")
            if onward and onward not in seen:
                seen.add(onward)
                frontier.append(onward)
    return reached


def trace_bit(connection, index):
    """Follow pass_in[index] to its pass_out; give (flops, side inputs, problem)."""
    bit = "pass_in[%d]" % index
    flops = []
    sides = []
    inversions = 0
    for _ in range(400):
        if bit.startswith("pass_out["):
            if bit != "pass_out[%d]" % index:
                return flops, sides, "pass_in[%d] arrives at %s" % (index, bit)
            if inversions % 2:
                return flops, sides, "pass_in[%d] arrives inverted" % index
            return flops, sides, None
        onward = []
        for name, pin, _ in connection.loads.get(bit, []):
            if name == "assign":
                onward.append((pin, 0, None))
                continue
            master = connection.master(name)
            if FLOP.match(master) and pin == "SI":
                continue
            if FLOP.match(master) and pin == "D":
                output = "QN" if connection.instance[name].pins.get("QN") else "Q"
                onward.append((connection.net(name, output), 1 if output == "QN" else 0, ("flop", name)))
            elif pin == "A" and (netlist.PASS_CELL.match(master) or netlist.INVERTER_CELL.match(master)):
                out = connection.net(name, "Y")
                if out and scan_only(connection, out):
                    continue
                onward.append((out, 1 if netlist.INVERTER_CELL.match(master) else 0, None))
            elif GATE.match(master) and pin in ("A", "B"):
                other = connection.net(name, "B" if pin == "A" else "A")
                sides.append(other)
                onward.append((connection.net(name, "Y"), 1 if master.startswith("N") else 0, None))
            else:
                return flops, sides, "pass_in[%d] meets %s (%s pin %s)" % (index, name, master, pin)
        if len(onward) != 1:
            return flops, sides, "pass_in[%d] has %d onward paths at net %s" % (index, len(onward), bit)
        bit, step, flop = onward[0]
        inversions += step
        if flop:
            flops.append(flop[1])
        if bit is None:
            return flops, sides, "pass_in[%d] stops at an open output" % index
    return flops, sides, "pass_in[%d] runs too long" % index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=final_netlist("aida_mvu"), help="the top's netlist")
    args = parser.parse_args()
    check = Check("pass_through")
    print("pass-through: %d bits through exactly %d %s flops in %s" % (WIDTH, STAGES, CLOCK, args.netlist), flush=True)
    if not check.require([args.netlist]):
        return check.finish()
    modules = netlist.read_verilog(args.netlist)
    if "aida_mvu" not in modules:
        check.fail("no module aida_mvu in %s" % args.netlist)
        return check.finish()
    connection = netlist.Connectivity(modules["aida_mvu"], netlist.Library(modules))

    # Trace every bit and the clock of each of its flops
    problems = []
    wrong_clock = []
    side_roots = {}
    flop_count = 0
    for index in range(WIDTH):
        flops, sides, problem = trace_bit(connection, index)
        if problem is None and len(flops) != STAGES:
            problem = "pass_in[%d] passes %d flops" % (index, len(flops))
        if problem:
            problems.append(problem)
            continue
        for flop in flops:
            clock = root(connection, connection.net(flop, "CLK"))
            if clock != ("port", CLOCK):
                wrong_clock.append("%s is clocked from %s" % (flop, clock[1]))
        for side in sides:
            found = root(connection, side)
            side_roots[found] = side_roots.get(found, 0) + 1
        flop_count += len(flops)
        if index % 96 == 95:
            print("info  %d bits traced" % (index + 1), flush=True)

    # Judge the structure
    if problems:
        check.fail("%d bits break the structure (first: %s)" % (len(problems), problems[0]))
    else:
        check.ok("every bit passes exactly %d flops, %d in all, and only buffers or its reset gate" % (STAGES, flop_count))
    if wrong_clock:
        check.fail("%d pass-through flops not on %s (first: %s)" % (len(wrong_clock), CLOCK, wrong_clock[0]))
    elif not problems:
        check.ok("every pass-through flop is clocked from %s" % CLOCK)

    # Gates on the path may only take the domain's synchronous reset
    if len(side_roots) > 1:
        listed = ", ".join("%s (%d)" % (name[1], number) for name, number in sorted(side_roots.items())[:4])
        check.fail("the gates on the path take %d different side inputs: %s" % (len(side_roots), listed))
    elif side_roots:
        (kind, name), number = next(iter(side_roots.items()))
        driver = connection.master(name) if kind == "cell" else "port"
        if kind == "cell" and FLOP.match(driver) and root(connection, connection.net(name, "CLK")) == ("port", CLOCK):
            check.ok("the %d gates on the path all take the reset from %s (%s)" % (number, name, driver))
        else:
            check.fail("the gates on the path take %s (%s), not a %s reset flop" % (name, driver, CLOCK))
    return check.finish()


if __name__ == "__main__":
    run(main, "pass_through")
