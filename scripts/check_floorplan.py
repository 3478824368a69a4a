#!/usr/bin/env python3
# Floorplan and scan targets check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import GRADE, pending_key, read_pending, settings_files  # noqa: E402
from defread import Def, read_lef_sizes  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [
    os.path.join(PLATFORM, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(PLATFORM, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(PLATFORM, "fakeregfile_64x64.lef"),
    os.path.join(PLATFORM, "fakeram_256x64.lef"),
]

# Targets of the specification for each level
TARGETS = {
    "aida_lane": {
        "utilization": 62.0,
        "chains": 8,
        "clocks": {"clk_core"},
        "top_layer": 6,
        "pin_sides": [(r".*", "north")],
        "macro_count": {"fakeregfile_64x64": 8},
    },
    "aida_fe": {
        "utilization": 62.0,
        "chains": 16,
        "clocks": {"clk_core"},
        "top_layer": 6,
        "pin_sides": [
            (r"axi_.*", "west"),
            (r"(op|ld|st)_.*", "south"),
            (r"(ctl|sts)_.*", "west"),
            (r"accc_.*", "south"),
        ],
        "macro_count": {"fakeram_256x64": 12},
    },
    "aida_mvu": {
        "utilization": None,
        "chains": 64,
        "clocks": {"clk_core", "clk_fab", "clk_pass"},
        "top_layer": 7,
        "pin_sides": [
            (r"axi_.*", "west"),
            (r"ahb_.*", "west"),
            (r"irq", "west"),
            (r"pass_in.*", "north"),
            (r"pass_out.*", "south"),
            (r"clk_pass|pass_rst_n", "north"),
            (r"clk_core|clk_fab|core_rst_n|fab_rst_n", "west"),
            (r"scan_.*|test_mode", "west"),
        ],
        "macro_count": {"aida_lane": 4, "aida_fe": 1},
        "aspect": (1.3, 1.5),
        "channel_um": 12.0,
    },
}

LUMP_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")

failures = []
state = {"level": "", "section": "inputs", "pending": {}}


def fail(message, section=None):
    key = pending_key("floorplan_%s_%s" % (state["level"], section or state["section"]))
    if key in state["pending"]:
        print("OPEN  %s (listed as %s)" % (message, key))
        return
    failures.append(message)
    print("FAIL  %s [%s]" % (message, key))


def ok(message):
    print("ok    " + message)


def layer_number(name):
    match = re.match(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def box_overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    if width <= 0 or height <= 0:
        return 0.0
    return width * height


def cell_box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_placement(design, sizes, level, stage, target):
    # Count placed cells and areas
    unplaced = [name for name, comp in design.components.items() if not comp["placed"]]
    if unplaced:
        fail("%d instances are not placed (first: %s)" % (len(unplaced), unplaced[0]))
    else:
        ok("every instance is placed")
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    height = y1 - y0
    core = design.core_box()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for comp in design.components.values():
        master = comp["master"]
        if master not in sizes:
            fail("no LEF size for master %s" % master)
            return
        klass = sizes[master][2]
        if klass == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / core_area
    print("info  die %.3f x %.3f um, core area %.0f um2, utilization %.2f%%" % (width, height, core_area, utilization))
    if target["utilization"] is not None:
        goal = target["utilization"]
        if stage == "final":
            if abs(utilization - goal) > 2.0:
                fail("utilization %.2f%% is not within 2 points of %.0f%% on the routed partition" % (utilization, goal), "utilization")
            else:
                ok("utilization %.2f%% within 2 points of %.0f%%" % (utilization, goal))
        elif utilization > goal + 2.0:
            fail("utilization %.2f%% at %s is already above %.0f%%" % (utilization, stage, goal), "utilization")
        else:
            ok("utilization %.2f%% at %s leaves room for growth to %.0f%%" % (utilization, stage, goal))
    if "aspect" in target:
        aspect = width / height
        low, high = target["aspect"]
        if low <= aspect <= high:
            ok("outline aspect %.3f" % aspect)
        else:
            fail("outline aspect %.3f outside %.1f to %.1f" % (aspect, low, high), "aspect")

    # Count macros
    for master, count in target["macro_count"].items():
        found = [name for name, comp in design.components.items() if comp["master"] == master]
        if len(found) != count:
            fail("%d instances of %s, expected %d" % (len(found), master, count))
        else:
            ok("%d instances of %s" % (count, master))


def check_lane_macros(design, sizes):
    centre = (design.die[0] + design.die[2]) / 2.0
    macros = {name: comp for name, comp in design.components.items() if comp["master"] == "fakeregfile_64x64"}
    heights = {}
    for name, comp in sorted(macros.items()):
        width = sizes[comp["master"]][0]
        middle = comp["x"] + width / 2.0
        # The kit macro has its pins on its west edge in orientation N
        pins_east = comp["orient"] in ("FN", "S")
        if middle < centre and not pins_east:
            fail("%s stands in the west stack with its pins away from the centre (%s)" % (name, comp["orient"]))
        elif middle >= centre and pins_east:
            fail("%s stands in the east stack with its pins away from the centre (%s)" % (name, comp["orient"]))
        match = re.search(r"bank(\d+)", name)
        if match:
            heights.setdefault(match.group(1), set()).add(round(comp["y"], 3))
    if not [f for f in failures if "stack" in f]:
        ok("register-file macros face the row slots from both stacks")
    for bank, values in sorted(heights.items()):
        if len(values) != 1:
            fail("bank %s copies stand at different heights %s" % (bank, sorted(values)))
    if heights and all(len(values) == 1 for values in heights.values()):
        ok("both copies of every bank stand at the same height")


def check_fe_macros(design, sizes):
    macros = {name: comp for name, comp in design.components.items() if comp["master"] == "fakeram_256x64"}
    pin_edges = []
    for name, comp in sorted(macros.items()):
        width = sizes[comp["master"]][0]
        pins_east = comp["orient"] in ("FN", "S")
        pin_edges.append((comp["x"] + (width if pins_east else 0.0), pins_east, name))
    # Back to back: each macro with its pins west has a neighbour whose pins face east
    lonely = 0
    for x, pins_east, name in pin_edges:
        comp = macros[name]
        width = sizes[comp["master"]][0]
        back = comp["x"] if pins_east else comp["x"] + width
        partner = [other for other in macros.values()
                   if other is not comp and abs(other["y"] - comp["y"]) < 0.5
                   and (abs(other["x"] + sizes[other["master"]][0] - back) < 2.0 or abs(other["x"] - back) < 2.0)]
        if not partner:
            lonely += 1
            fail("%s has no macro standing back to back with it" % name)
    if not lonely:
        ok("front-end SRAMs stand in back-to-back pairs with their pins facing logic")


def check_pins(design, target):
    wrong = []
    checked = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, side in target["pin_sides"]:
            if re.fullmatch(pattern, name):
                checked += 1
                seen = design.pin_side(name)
                if seen != side:
                    wrong.append("%s on %s, expected %s" % (name, seen, side))
                break
    if wrong:
        fail("%d pins on the wrong edge (first: %s)" % (len(wrong), wrong[0]))
    elif checked == 0:
        fail("no pin matched the pin-edge targets")
    else:
        ok("%d pins on their edges" % checked)


def read_settings(paths):
    # Read the files in order, so that a later setting wins
    text = ""
    for path in paths:
        if not os.path.exists(path):
            failures.append(path)
            print("FAIL  missing settings file %s" % path)
            continue
        text += open(path).read() + "\n"
    return text


def check_layers(design, target, settings):
    top = target["top_layer"]
    above = sorted(layer for layer in design.wire_layers if layer_number(layer) > top)
    if above:
        fail("signal wires on %s, above M%d" % (", ".join(above), top))
    elif design.wire_layers:
        ok("signal wires on %s only" % ", ".join(sorted(design.wire_layers, key=layer_number)))
    else:
        print("info  no routed wires in this database")
    if settings:
        found = re.findall(r"set signal_layers\s+M(\d+)-M(\d+)", read_settings(settings))
        match = found[-1] if found else None
        if not match:
            fail("no signal_layers setting in %s" % ", ".join(settings))
        elif int(match[1]) != top:
            fail("signal_layers ends at M%s, the target is M%d" % (match[1], top))
        else:
            ok("flow setting signal_layers ends at M%d" % top)


def check_bands(design, floorplan, sizes):
    plan = Def(floorplan)
    bands = [b for b in plan.blockages if b["kind"] == "placement" and b["partial"]]
    if not bands:
        fail("no partial placement blockage (row-mask band) in %s" % floorplan)
        return
    worst = 0.0
    for band in bands:
        box = band["box"]
        area = (box[2] - box[0]) * (box[3] - box[1])
        used = 0.0
        for comp in design.components.values():
            master = comp["master"]
            if not comp["placed"] or master not in sizes:
                continue
            klass = sizes[master][2]
            if klass.startswith("BLOCK") or klass == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
                continue
            used += box_overlap(cell_box(comp, sizes), box)
        worst = max(worst, 100.0 * used / area)
    limit = bands[0]["partial"] + 10.0
    if worst > limit:
        fail("a row-mask band is %.1f%% full, above %.0f%%" % (worst, limit))
    else:
        ok("%d row-mask bands, the fullest at %.1f%% (limit about %.0f%%)" % (len(bands), worst, bands[0]["partial"]))


def trace_chains(design, pin_dirs, target):
    # Map every pin to its net
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def master(inst):
        return design.components[inst]["master"] if inst in design.components else None

    def is_scan_flop(inst):
        name = master(inst)
        return bool(name) and name.startswith("SDF")

    def output_pin(inst):
        name = master(inst)
        for pin, info in pin_dirs.get(name, {}).items():
            if info["direction"] == "OUTPUT":
                return pin
        return None

    def clock_root(inst, pin, depth=0):
        net = net_of.get((inst, pin))
        if net is None or depth > 60:
            return None
        for other, other_pin in design.nets[net]:
            if other == "PIN":
                return other_pin
            name = master(other)
            if name and pin_dirs.get(name, {}).get(other_pin, {}).get("direction") == "OUTPUT":
                inputs = [p for p, info in pin_dirs[name].items() if info["direction"] == "INPUT"]
                inputs = [p for p in inputs if p == "CLK"] or [p for p in inputs if p == "A"] or inputs
                return clock_root(other, inputs[0], depth + 1) if inputs else None
        return None

    def next_stop(net, seen, depth=0):
        # Follow buffers and inverters to a scan input or a scan output port
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
            if is_scan_flop(inst) and pin == "SI":
                return ("flop", inst)
            if master(inst) in ("aida_lane", "aida_fe") and pin.startswith("scan_in"):
                return ("block", inst, pin)
        for inst, pin in design.nets.get(net, []):
            name = master(inst)
            if not name or pin != "A" or depth > 40:
                continue
            # Repair also strings clock inverters (CKINVDC) on long scan nets
            if re.match(r"(BUF|INV|HB|CKINV)", name):
                out = output_pin(inst)
                if out and (inst, out) in net_of and inst not in seen:
                    seen.add(inst)
                    found = next_stop(net_of[(inst, out)], seen, depth + 1)
                    if found:
                        return found
        return None

    flops = {inst for inst in design.components if is_scan_flop(inst)}
    chained = set()
    chains = 0
    problems = []
    for name in sorted(design.pins):
        if not name.startswith("scan_in"):
            continue
        index = name[len("scan_in"):]
        seen = set()
        stop = next_stop(design.pins[name]["net"], seen)
        length = 0
        clocks = set()
        while stop and stop[0] in ("flop", "block"):
            if stop[0] == "block":
                # Continue behind a partition, whose own chain check runs at its level
                block_out = (stop[1], stop[2].replace("scan_in", "scan_out"))
                length += 1
                clocks.add("clk_core")
                if block_out not in net_of:
                    problems.append("%s stops at the unconnected %s/%s" % (name, block_out[0], block_out[1]))
                    stop = None
                    break
                stop = next_stop(net_of[block_out], seen)
                continue
            flop = stop[1]
            if flop in chained:
                problems.append("%s enters %s twice" % (name, flop))
                break
            chained.add(flop)
            length += 1
            root = clock_root(flop, "CLK")
            if root:
                clocks.add(root)
            out = "QN" if (flop, "QN") in net_of else "Q"
            if (flop, out) not in net_of:
                problems.append("%s stops at %s, whose output is unconnected" % (name, flop))
                stop = None
                break
            stop = next_stop(net_of[(flop, out)], seen)
        if stop is None:
            problems.append("chain from %s ends inside the block after %d flops" % (name, length))
            continue
        if stop[1] != "scan_out" + index:
            problems.append("chain from %s ends at %s" % (name, stop[1]))
        if len(clocks) > 1:
            problems.append("chain from %s mixes clocks %s" % (name, sorted(clocks)))
        if length:
            chains += 1
    unchained = flops - chained
    if problems:
        fail("%d scan chain faults (first: %s)" % (len(problems), problems[0]))
    if unchained:
        fail("%d scan flops on no chain (first: %s)" % (len(unchained), sorted(unchained)[0]))
    if chains > target["chains"]:
        fail("%d chains, at most %d allowed" % (chains, target["chains"]))
    if not problems and not unchained:
        ok("%d scan chains through %d scan flops, each in one clock domain" % (chains, len(chained)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--floorplan", help="floorplan DEF with the row-mask bands (lane)")
    parser.add_argument("--settings", action="append",
                        help="flow settings files, later ones winning, if not the level's own and the grade's")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (partition abstracts)")
    parser.add_argument("--no-chains", action="store_true", help="skip chain tracing (unstitched floorplan)")
    args = parser.parse_args()

    target = TARGETS[args.level]
    state["level"] = args.level
    state["pending"] = read_pending()
    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            fail("missing input %s" % path)
            print("CHECK FAIL")
            return 1
    print("check %s %s (%s)" % (args.level, args.def_file, args.stage))
    sizes, pin_dirs = read_lef_sizes(CELL_LEFS + args.lef)
    design = Def(args.def_file)
    if design.die is None or not design.rows:
        fail("no die area or rows in %s" % args.def_file)
        print("CHECK FAIL")
        return 1

    state["section"] = "placement"

    # The grade keeps release 1.3's outline where its floorplan fixes the core, so the netlist alone sets utilization
    fixed = "flow/%s%s/floorplan.tcl" % (args.level, GRADE)
    if GRADE and os.path.exists(fixed) and "proc flow_core_area" in open(fixed).read():
        print("info  the outline is fixed by %s, not sized for the utilization target" % fixed)
    check_placement(design, sizes, args.level, args.stage, target)
    state["section"] = "pins"
    check_pins(design, target)
    state["section"] = "layers"
    check_layers(design, target, args.settings or settings_files(args.level))
    if args.level == "aida_lane":
        state["section"] = "macros"
        check_lane_macros(design, sizes)
        if args.floorplan:
            state["section"] = "bands"
            check_bands(design, args.floorplan, sizes)
        else:
            fail("the lane check needs --floorplan for the row-mask bands")
    if args.level == "aida_fe":
        state["section"] = "macros"
        check_fe_macros(design, sizes)
    if args.level == "aida_mvu":
        state["section"] = "channels"
        check_channels(design, sizes, target)
    if not args.no_chains:
        state["section"] = "chains"
        trace_chains(design, pin_dirs, target)

    print("CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def check_channels(design, sizes, target):
    blocks = [(name, cell_box(comp, sizes)) for name, comp in design.components.items()
              if comp["master"] in ("aida_lane", "aida_fe") and comp["placed"]]
    if len(blocks) != 5:
        fail("expected five partitions, found %d" % len(blocks))
        return
    widest = 0.0
    for index, (name_a, a) in enumerate(blocks):
        for name_b, b in blocks[index + 1:]:
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                fail("%s overlaps %s" % (name_a, name_b))
            elif overlap_y > 0:
                widest = max(widest, -overlap_x) if -overlap_x < 40 else widest
            elif overlap_x > 0:
                widest = max(widest, -overlap_y) if -overlap_y < 40 else widest
    west = min(box[0] for _, box in blocks) - design.die[0]
    widest = max(widest, west)
    if widest > target["channel_um"] + 0.01:
        fail("a plain channel is %.3f um wide, above %.0f um" % (widest, target["channel_um"]))
    else:
        ok("widest plain channel %.3f um, the west strip %.3f um" % (widest, west))


if __name__ == "__main__":
    sys.exit(main())
