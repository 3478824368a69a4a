#!/usr/bin/env python3
# Gather the views that chip integration takes for one revision, with a manifest of checksums and the commit

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = {"aida_lane": ("aida_lane", "aida_lane_shift"), "aida_fe": ("aida_fe", "aida_fe_shift"),
         "aida_mvu": ("aida_mvu", "aida_mvu_shift")}


def revision_sources(revision, views):
    # Each level's files: where they come from, under the name they take in the hand-off
    lane = "build/aida_lane_eco" if revision == "rowmask" else "build/aida_lane"
    lane_run = "aida_lane_eco" if revision == "rowmask" else "aida_lane"
    top_run = "aida_mvu_eco" if revision == "rowmask" else "aida_mvu"
    top_gds = "build/aida_mvu_eco/final/aida_mvu.gds" if revision == "rowmask" else "build/aida_mvu/final/aida_mvu.gds"
    levels = {
        "aida_lane": (lane, lane_run, "build/aida_lane/final" if revision == "base" else lane + "/final"),
        "aida_fe": ("build/aida_fe", "aida_fe", "build/aida_fe/final"),
    }
    files = []
    for level, (build, run, final) in levels.items():
        files += [
            (build + "/final/%s.def" % level, "%s/%s.def" % (level, level)),
            (build + "/layout/8_final.odb", "%s/%s.odb" % (level, level)),
            (final + "/%s.gds" % level, "%s/%s.gds" % (level, level)),
            (final + "/%s.lef" % level, "%s/%s.lef" % (level, level)),
            (build + "/final/%s.v" % level, "%s/%s.v" % (level, level)),
        ]
        files += [(final + "/%s_%s.lib" % (level, corner), "%s/%s_%s.lib" % (level, level, corner)) for corner in CORNERS]
        files += [("build/signoff/%s/parasitics/%s.spef" % (run, corner.upper()),
                   "%s/%s_%s.spef" % (level, level, corner)) for corner in CORNERS]
        files += [("build/signoff/%s/report.json" % run, "%s/signoff_report.json" % level)]
    level = "aida_mvu"
    files += [
        ("build/aida_mvu/final/aida_mvu.def", "aida_mvu/aida_mvu.def"),
        ("build/aida_mvu/layout/8_final.odb", "aida_mvu/aida_mvu.odb"),
        (top_gds, "aida_mvu/aida_mvu.gds"),
        (views + "/aida_mvu.lef", "aida_mvu/aida_mvu.lef"),
        ("build/aida_mvu/final/aida_mvu.v", "aida_mvu/aida_mvu.v"),
        ("build/signoff/%s/report.json" % top_run, "aida_mvu/signoff_report.json"),
    ]
    files += [(views + "/aida_mvu_%s.lib" % corner, "aida_mvu/aida_mvu_%s.lib" % corner) for corner in CORNERS]
    files += [("build/signoff/%s/parasitics/%s.spef" % (top_run, corner.upper()),
               "aida_mvu/aida_mvu_%s.spef" % corner) for corner in CORNERS]
    # Constraints of each mode, as written and as sign-off resolved them at each corner
    for level, sdcs in MODES.items():
        run = {"aida_lane": lane_run, "aida_fe": "aida_fe", "aida_mvu": top_run}[level]
        for sdc in sdcs:
            files.append(("flow/constraints/%s.sdc" % sdc, "%s/sdc/%s.sdc" % (level, sdc)))
        for mode in ("func", "shift"):
            for corner in CORNERS:
                files.append(("build/signoff/%s/timing/%s/%s/effective.sdc" % (run, mode, corner.upper()),
                              "%s/sdc/effective_%s_%s.sdc" % (level, mode, corner)))
    if revision == "rowmask":
        files.append(("eco/rowmask.patch", "rowmask.patch"))
    return files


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
    args = parser.parse_args()
    files = revision_sources(args.revision, args.views)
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
    for source, name in files:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        lines.append("%s %d %s %s" % (sha256(target), os.path.getsize(target), name, source))
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("handoff: %s revision, %d files in %s" % (args.revision, len(files), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
