#!/usr/bin/env python3
"""Layout picture of a DEF, drawn by OpenROAD's viewer."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

PARTITIONS = ("aida_lane", "aida_fe")

# Layers that carry nothing but the top's power grid, hidden so that the partitions, the channel and the
# pass-through show through
POWER_LAYERS = {"aida_mvu": ("V7", "M8", "V8", "M9")}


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
    args = parser.parse_args()

    lines = [f"read_lef {path}" for path in lef_files(args.platform, args.level, args.def_path)]
    hidden = "".join(f" -display_option {{{{Layers/{layer}}} false}}" for layer in POWER_LAYERS.get(args.level, ()))
    lines += [
        f"read_def {args.def_path}",
        f"save_image -width {args.width} -display_option {{{{Nets/Power}} false}} "
        f"-display_option {{{{Nets/Ground}} false}}{hidden} {args.out}",
    ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print(f"picture: drawing {args.def_path}")
    result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", script.name], env=env)
    os.unlink(script.name)
    if result.returncode != 0 or not Path(args.out).is_file():
        sys.exit(f"picture: no picture written for {args.def_path}")
    print(f"picture: wrote {args.out}")


if __name__ == "__main__":
    main()
