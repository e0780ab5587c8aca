#!/usr/bin/env python3
"""Compare the stage results of two build folders byte for byte.

Usage: compare_builds.py BUILD_A BUILD_B [--rst FILE] [--stages LIST]

Each BUILD is a build folder of the flow (the one that holds lib/, synth/,
floorplan/ and the rest). For every stage in flow order, every result file
that the stage writes is hashed in both builds (SHA-256): the databases, the
netlists, the GDS, the scan chains, the hand-off views and the run-time
libraries. SPEF files carry the time that they were written on their *DATE
line, so they are hashed without that one line, and the table says so.
Reports, logs and stage stamps are not compared. --stages names the stages
of another flow, such as revision 2's (lib,synth,eco,final,handoff under
build/revision2/yotei_dmap).

The table goes to standard output, and as reStructuredText to FILE when
--rst is given. For a stage whose results differ, the first line where the
two stage logs differ is printed, run times and dates aside. The exit status
is 0 when every result file is present in both builds and equal, 1 when any
differs or is missing in one of them, and 2 on a usage error or when a
stage folder is missing from either build.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

STAGES = ("lib", "synth", "floorplan", "global_place", "place", "cts", "hold", "route", "eco",
          "vt_swap", "final", "handoff")
RESULT_SUFFIXES = (".odb", ".gds", ".v", ".scan_chains", ".lib", ".lef", ".sdc", ".spef", ".icl",
                   ".pdl", ".instances", ".toml", ".csv")
RESULT_NAMES = ("MANIFEST",)
# Lines of a stage log that hold a time, a date or a process number
VOLATILE = re.compile(r"(\d+ s\b|elapsed|runtime|cpu time|[Dd]one in|Elapsed|Memory|peak|\bms\b|"
                      r"\d\d:\d\d:\d\d|\bpid\b|[Mm]em(ory)?\s*[:=]|MB\b|GB\b|seconds)")


def result_files(stage_dir):
    found = []
    for path in sorted(stage_dir.iterdir()):
        if not path.is_file():
            continue
        if path.suffix in RESULT_SUFFIXES or path.name in RESULT_NAMES:
            found.append(path.name)
    return found


def file_hash(path):
    digest = hashlib.sha256()
    if path.suffix == ".spef":
        with open(path, "rb") as handle:
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def first_log_difference(log_a, log_b):
    if not log_a.is_file() or not log_b.is_file():
        return "a stage log is missing"
    lines_a = [line for line in log_a.read_text(errors="replace").splitlines() if not VOLATILE.search(line)]
    lines_b = [line for line in log_b.read_text(errors="replace").splitlines() if not VOLATILE.search(line)]
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
        if line_a != line_b:
            return f"log line {number} (times left out):\n      A: {line_a.strip()}\n      B: {line_b.strip()}"
    if len(lines_a) != len(lines_b):
        return f"the logs agree for {min(len(lines_a), len(lines_b))} lines, and one is longer"
    return "the logs agree, times left out"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build_a", type=Path)
    parser.add_argument("build_b", type=Path)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--stages", default=",".join(STAGES), help="stage folders to compare, in order")
    args = parser.parse_args()

    rows = []
    differing = []
    for stage in args.stages.split(","):
        dir_a, dir_b = args.build_a / stage, args.build_b / stage
        if not dir_a.is_dir() or not dir_b.is_dir():
            print(f"compare_builds: stage folder {stage} is missing in "
                  f"{dir_a if not dir_a.is_dir() else dir_b}", file=sys.stderr)
            return 2
        names = sorted(set(result_files(dir_a)) | set(result_files(dir_b)))
        if not names:
            print(f"compare_builds: stage {stage} has no result files", file=sys.stderr)
            return 2
        stage_differs = False
        for name in names:
            path_a, path_b = dir_a / name, dir_b / name
            hash_a = file_hash(path_a) if path_a.is_file() else "missing"
            hash_b = file_hash(path_b) if path_b.is_file() else "missing"
            same = hash_a == hash_b and hash_a != "missing"
            stage_differs |= not same
            note = " (without *DATE)" if name.endswith(".spef") else ""
            rows.append((stage, name + note, hash_a[:16], hash_b[:16], "same" if same else "DIFFERS"))
        if stage_differs:
            differing.append((stage, first_log_difference(dir_a / "stage.log", dir_b / "stage.log")))

    widths = [max(len(row[i]) for row in rows + [("Stage", "File", "Build A", "Build B", "")]) for i in range(5)]
    header = ("Stage", "File", "Build A (SHA-256)", "Build B (SHA-256)", "")
    widths = [max(w, len(h)) for w, h in zip(widths, header)]
    rule = "  ".join("=" * w for w in widths)
    table = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    table += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in rows]
    table.append(rule)
    text = "\n".join(table)
    print(text)
    for stage, where in differing:
        print(f"stage {stage} differs; first difference of its logs: {where}")
    total = len(rows)
    same = sum(1 for row in rows if row[4] == "same")
    verdict = f"compare_builds: {same} of {total} result files identical"
    print(verdict)
    if args.rst:
        args.rst.write_text(text + "\n")
    return 0 if same == total else 1


if __name__ == "__main__":
    sys.exit(main())
