#!/usr/bin/env python3
"""Layout picture of a DEF, drawn by OpenROAD's viewer."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PARTITIONS = ("aida_lane", "aida_fe")

# Layers hidden at a level. At the top, M7 to M9 above the pass-through carry nothing but the power grid, and M6
# holds the partitions' supply pin pieces, which fill each partition (the top's own M6 straps go with them), so
# that the partitions show as outlines with their names, and the channel, the pass-through and the lanes' ports
# show through
HIDDEN_LAYERS = {"aida_mvu": ("V6", "M6", "V7", "M8", "V8", "M9")}

# Partitions are drawn as outlines with their names, without their obstructions
OUTLINED = ("aida_mvu",)

# Half the width and the height of the detail picture around the channel where lanes 0 and 1 meet (um)
DETAIL_HALF_WIDTH = 20.0
DETAIL_BELOW = 16.0
DETAIL_ABOVE = 6.0


def placement(def_path, instance):
    """(x, y) in um of a placed instance in the DEF."""
    text = Path(def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    found = re.search(rf"^\s*- {re.escape(instance)} \S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    if not found:
        sys.exit(f"picture: no placement of {instance} in {def_path}")
    return float(found[1]) / units, float(found[2]) / units


def detail_area(def_path):
    """The channel between the front end and lanes 0 and 1, where the two lanes meet."""
    lane_x, _ = placement(def_path, "u_lane1")
    _, fe_y = placement(def_path, "u_fe")
    return (lane_x - DETAIL_HALF_WIDTH, fe_y - DETAIL_BELOW, lane_x + DETAIL_HALF_WIDTH, fe_y + DETAIL_ABOVE)


def lef_files(platform, level, def_path):
    lef = Path(platform) / "lef"
    files = [lef / "asap7_tech_1x_201209.lef"]
    files += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files += [lef / "fakeregfile_64x64.lef", lef / "fakeram_256x64.lef"]
    if level == "aida_mvu":
        build = Path(def_path).resolve().parents[2]
        files += [build / block / "final" / f"{block}.lef" for block in PARTITIONS]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--detail", help="also draw the channel where lanes 0 and 1 meet, to this file")
    args = parser.parse_args()

    lines = [f"read_lef {path}" for path in lef_files(args.platform, args.level, args.def_path)]
    options = " -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}"
    options += "".join(f" -display_option {{{{Layers/{layer}}} false}}" for layer in HIDDEN_LAYERS.get(args.level, ()))
    if args.level in OUTLINED:
        options += " -display_option {{Misc/Instances/Blockages} false} -display_option {{Misc/Instances/Names} true}"
    lines += [
        f"read_def {args.def_path}",
        f"save_image -width {args.width}{options} {args.out}",
    ]
    if args.detail:
        area = " ".join(f"{value:.3f}" for value in detail_area(args.def_path))
        lines.append(f"save_image -width {args.width} -area {{{area}}}{options} {args.detail}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print(f"picture: drawing {args.def_path}")
    result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", script.name], env=env)
    os.unlink(script.name)
    for out in [args.out] + ([args.detail] if args.detail else []):
        if result.returncode != 0 or not Path(out).is_file():
            sys.exit(f"picture: no picture {out} written for {args.def_path}")
        print(f"picture: wrote {out}")


if __name__ == "__main__":
    main()
