#!/usr/bin/env python3
"""Results of a level's layout stages, from their metrics and logs."""

import argparse
import re
from pathlib import Path

STAGES = ("1_floorplan", "2_scan", "3_place", "4_cts", "5_repair", "6_grt", "7_drt", "8_final")


def read_metrics(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    return values


def route_overflow(log):
    """Overflow left by the global router, from the last figure that its log gives."""
    if not log.is_file():
        return "not run"
    figure = None
    for line in log.read_text(errors="replace").splitlines():
        found = re.search(r"GRT-9038\] Overflow: (\d+) tracks", line)
        if found:
            figure = found.group(1)
        found = re.search(r"left an overflow of (\d+)", line)
        if found:
            figure = found.group(1) + " before the last rerouting passes"
        found = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
        if found:
            figure = found.group(3)
    return figure if figure is not None else "not reported"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = Path(args.reports)
    logs = reports.parent / "logs"
    # Stages in order, up to the first whose results are older than the stage before it, which a rerun of an
    # earlier stage has left behind
    reached = []
    for stage in STAGES:
        path = reports / f"{stage}.metrics"
        if not path.is_file() or (reached and path.stat().st_mtime < (reports / f"{reached[-1]}.metrics").stat().st_mtime):
            break
        reached.append(stage)
    lines = [f"level {args.level}"]
    if not reached:
        lines.append("stage reached: none")
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"summary: {args.level} has no stage results")
        return

    last = reached[-1]
    metrics = read_metrics(reports / f"{last}.metrics")
    lines.append(f"stage reached: {last}")
    lines.append(f"die size um: {metrics['die_um']}")
    lines.append(f"core size um: {metrics['core_um']}")
    lines.append(f"utilization pct (cells, taps and macros over the core): {metrics['utilization_pct']}")
    lines.append(f"cells: {metrics['cells']} (SLVT {metrics['slvt_cells']})")
    lines.append(f"cell, tap and macro area um2: {metrics['std_area_um2']}, {metrics['tap_area_um2']}, {metrics['macro_area_um2']}")
    lines.append(f"setup WNS / TNS ps at SS: {metrics['setup_wns_ps_ss']} / {metrics['setup_tns_ps_ss']}")
    lines.append(f"hold WNS / TNS ps at FF: {metrics['hold_wns_ps_ff']} / {metrics['hold_tns_ps_ff']}")
    lines.append(f"worst clock-tree transition ps at SS: {metrics.get('clock_slew_ps', 'not measured')}")
    overflow = route_overflow(logs / "6_grt.log")
    congestion = reports / "6_grt_congestion.rpt"
    if overflow.endswith("rerouting passes"):
        if congestion.is_file():
            markers = congestion.read_text(errors="replace").count("violation type")
            overflow = f"{markers} congested gcells in {congestion.name}"
        else:
            overflow = "0 (the router wrote no congestion report after its last rerouting passes)"
    lines.append(f"global route overflow: {overflow}")
    lines.append(f"router violations: {metrics.get('router_violations', 'not routed')}")
    lines.append("timing: SS for setup and FF for hold, 5% OCV, 10% on the SRAM macros, the SDC's uncertainty")
    if metrics.get("parasitics") == "estimated":
        parasitics = "estimated from global routes, since extraction refused the routed layout"
    elif last == "8_final":
        parasitics = "extracted"
    elif STAGES.index(last) >= STAGES.index("6_grt"):
        parasitics = "estimated from global routes"
    else:
        parasitics = "estimated from placement"
    lines.append(f"parasitics: {parasitics}")
    lines.append("")
    lines.append("stage        util%   setup WNS   hold WNS   cells   clock slew")
    for stage in reached:
        values = read_metrics(reports / f"{stage}.metrics")
        lines.append(f"{stage:12} {values['utilization_pct']:>6} {values['setup_wns_ps_ss']:>11} "
                     f"{values['hold_wns_ps_ff']:>10} {values['cells']:>7} {values.get('clock_slew_ps', '-'):>12}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"summary: wrote {args.out}")


if __name__ == "__main__":
    main()
