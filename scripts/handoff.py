#!/usr/bin/env python3
# Gather the views that chip integration takes for one revision, with a manifest of checksums and the commit

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
GRADE_PERIODS = {"_1g2": 833}
MODES = {"aida_lane": ("aida_lane", "aida_lane_shift"), "aida_fe": ("aida_fe", "aida_fe_shift"),
         "aida_mvu": ("aida_mvu", "aida_mvu_shift")}


def revision_sources(revision, views, build="build", grade=""):
    # Each level's files: where they come from, under the name they take in the hand-off
    eco = lambda name: name + grade + "_eco" if revision == "rowmask" else name + grade
    lane = build + ("/aida_lane_eco" if revision == "rowmask" else "/aida_lane")
    lane_run = eco("aida_lane")
    top_run = eco("aida_mvu")
    top_gds = build + ("/aida_mvu_eco/final/aida_mvu.gds" if revision == "rowmask" else "/aida_mvu/final/aida_mvu.gds")
    levels = {
        "aida_lane": (lane, lane_run, build + "/aida_lane/final" if revision == "base" else lane + "/final"),
        "aida_fe": (build + "/aida_fe", "aida_fe" + grade, build + "/aida_fe/final"),
    }
    files = []
    for level, (level_build, run, final) in levels.items():
        files += [
            (level_build + "/final/%s.def" % level, "%s/%s.def" % (level, level)),
            (level_build + "/layout/8_final.odb", "%s/%s.odb" % (level, level)),
            (final + "/%s.gds" % level, "%s/%s.gds" % (level, level)),
            (final + "/%s.lef" % level, "%s/%s.lef" % (level, level)),
            (level_build + "/final/%s.v" % level, "%s/%s.v" % (level, level)),
        ]
        files += [(final + "/%s_%s.lib" % (level, corner), "%s/%s_%s.lib" % (level, level, corner)) for corner in CORNERS]
        files += [("build/signoff/%s/parasitics/%s.spef" % (run, corner.upper()),
                   "%s/%s_%s.spef" % (level, level, corner)) for corner in CORNERS]
        files += [("build/signoff/%s/report.json" % run, "%s/signoff_report.json" % level)]
    level = "aida_mvu"
    files += [
        (build + "/aida_mvu/final/aida_mvu.def", "aida_mvu/aida_mvu.def"),
        (build + "/aida_mvu/layout/8_final.odb", "aida_mvu/aida_mvu.odb"),
        (top_gds, "aida_mvu/aida_mvu.gds"),
        (views + "/aida_mvu.lef", "aida_mvu/aida_mvu.lef"),
        (build + "/aida_mvu/final/aida_mvu.v", "aida_mvu/aida_mvu.v"),
        ("build/signoff/%s/report.json" % top_run, "aida_mvu/signoff_report.json"),
    ]
    files += [(views + "/aida_mvu_%s.lib" % corner, "aida_mvu/aida_mvu_%s.lib" % corner) for corner in CORNERS]
    files += [("build/signoff/%s/parasitics/%s.spef" % (top_run, corner.upper()),
               "aida_mvu/aida_mvu_%s.spef" % corner) for corner in CORNERS]
    # Constraints of each mode, as written and as sign-off resolved them at each corner; the grade has its own
    # functional constraints and shares the shift mode's
    for level, sdcs in MODES.items():
        run = {"aida_lane": lane_run, "aida_fe": "aida_fe" + grade, "aida_mvu": top_run}[level]
        for sdc in sdcs:
            source = sdc + ("" if sdc.endswith("_shift") else grade)
            files.append(("flow/constraints/%s.sdc" % source, "%s/sdc/%s.sdc" % (level, source)))
        for mode in ("func", "shift"):
            for corner in CORNERS:
                files.append(("build/signoff/%s/timing/%s/%s/effective.sdc" % (run, mode, corner.upper()),
                              "%s/sdc/effective_%s_%s.sdc" % (level, mode, corner)))
    if revision == "rowmask":
        files.append(("eco/rowmask.patch", "rowmask.patch"))
    return files


def copy(source, target, grade):
    # A grade's timing views name their library after the grade, so that both grades' views can stand side by side
    if not grade or not target.endswith(".lib"):
        shutil.copyfile(source, target)
        return
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r'^(\s*library\s*\(\s*"?)([A-Za-z0-9_]+?)(_(?:ss|tt|ff))("?\s*\))', re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit("handoff: %s has no library statement" % source)
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + match.group(2) + grade + match.group(3) + match.group(4)
                     + text[match.end():])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=("base", "rowmask"), required=True)
    parser.add_argument("--views", required=True, help="the top's hand-off views of this revision")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default="build", help="the grade's build folder")
    parser.add_argument("--grade", default="", help="the grade's suffix, as _1g2")
    args = parser.parse_args()
    files = revision_sources(args.revision, args.views, args.build, args.grade)
    missing = [source for source, _ in files if not os.path.isfile(source)]
    if missing:
        for source in missing:
            print("handoff: missing %s" % source)
        print("handoff: %s revision FAILED, %d of %d files missing (make signoff builds the runs' files)"
              % (args.revision, len(missing), len(files)))
        return 1
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    lines = ["# Hand-off of Aida-MVU, %s revision" % args.revision, "# commit %s" % commit(),
             "# sha256, bytes, file, built from"]
    if args.grade:
        lines.insert(1, "# speed grade %s: clk_core at %s ps" % (args.grade.lstrip("_"), GRADE_PERIODS[args.grade]))
    for source, name in files:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        copy(source, target, args.grade)
        lines.append("%s %d %s %s" % (sha256(target), os.path.getsize(target), name, source))
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("handoff: %s revision, %d files in %s" % (args.revision, len(files), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
