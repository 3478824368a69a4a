#!/usr/bin/env python3
"""Copy of a flat netlist in which some output ports of the top become plain wires."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = re.search(rf"^module {re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"netlist_without_ports: no module {args.top} in {args.netlist}")
    close = text.index(");", start.end())
    header = text[start.end():close]
    body = text[close:]

    # Drop each port from the header and declare it as a wire
    for port in args.port:
        header, dropped = re.subn(rf"\s*\b{re.escape(port)}\b\s*,|,\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
        body, declared = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s*)?{re.escape(port)}\s*;", rf"wire \1{port};", body, count=1)
        if not (dropped and declared):
            raise SystemExit(f"netlist_without_ports: {args.top} has no output {port}")
        print(f"netlist_without_ports: {port} is a wire of {args.top}")

    Path(args.out).write_text(text[:start.end()] + header + body)


if __name__ == "__main__":
    main()
