#!/usr/bin/env python3
"""Width and north-edge pin positions of the lane, from its floorplan DEF.

The front end reads only these, so a change of the lane's height alone leaves its floorplan as it is."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)
    lines = [f"die {int(width) / units:.3f}"]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for name, x in re.findall(r"- (\S+) \+ NET [^;]*?\+ PLACED \( (-?\d+) -?\d+ \)", pins, re.S):
        lines.append(f"pin {name} {int(x) / units:.3f}")
    content = "\n".join(lines) + "\n"

    # Rewrite only on a change, so that the front end's floorplan reruns only then
    out = Path(args.out)
    if out.is_file() and out.read_text() == content:
        print(f"lane_ports: {out} unchanged")
        return
    out.write_text(content)
    print(f"lane_ports: wrote {len(lines) - 1} pins to {out}")


if __name__ == "__main__":
    main()
