#!/usr/bin/env python3
"""Run-time copies of the slow-, typical- and fast-corner cell views and the two SRAM views."""

import argparse
import gzip
import re
from pathlib import Path

CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
VT_FLAVORS = ("LVT", "SLVT")
MACROS = ("fakeram7_64x256", "fakeram7_256x34")


def cell_source(lib_dir, group, vt, corner="SS"):
    found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    if not found:
        raise SystemExit(f"no {corner} view of {group} {vt} in {lib_dir}")
    return found[0]


def unpack(source):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        return handle.read()


def top_level_groups(text):
    """The header and the top-level statements and groups inside the library."""
    start = text.index("{") + 1
    end = text.rindex("}")
    header, body = text[:start], text[start:end]
    parts, depth, current = [], 0, []
    for line in body.splitlines(keepends=True):
        current.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0 and line.strip():
            parts.append("".join(current))
            current = []
    return header, parts


def merged(texts):
    """One library from several of the same corner.

    Yosys hands several libraries to ABC as a merged cache, on which ABC's
    mapper crashes or drops inverters; one file keeps ABC on its own reader.
    """
    header, parts = top_level_groups(texts[0])
    seen = {part.strip().split("\n")[0] for part in parts}
    for text in texts[1:]:
        for part in top_level_groups(text)[1]:
            key = part.strip().split("\n")[0]
            if key not in seen:
                seen.add(key)
                parts.append(part)
    return header + "".join(parts) + "}\n"


def without_internal_power(text):
    """Zero every value table inside the internal_power groups, and the
    cell's leakage.

    Sign-off adds its own per-macro power, which is the whole of the macro's
    power, so the view's own access energy and leakage would count twice.
    """
    out, depth, inside = [], 0, None
    for line in text.splitlines(keepends=True):
        if inside is None and re.match(r"\s*internal_power\s*\(", line):
            inside = depth
        if inside is not None and re.match(r"\s*values\s*\(", line):
            line = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", "0", line)
        depth += line.count("{") - line.count("}")
        if inside is not None and depth <= inside:
            inside = None
        out.append(line)
    return re.sub(r"(cell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", "".join(out))


# A clock gate held open by its test enable (SE at 1 in shift and capture)
# must still pass the clock. The kit's cell gives the falling arc from CLK to
# GCLK a condition, and the timer then disables the cell's unconditional arc,
# so that no rising edge passed and every register behind a clock gate went
# untimed in those modes (sign-off mends its own view the same way, see 'signoff
# help closing', asap7). The condition is taken out of that arc alone.
CLOCK_GATE_ARC = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";')


def open_clock_gates(text, name):
    """The view with the condition of each clock gate's falling arc removed."""
    if "ICGx" not in text:
        return text
    mended, count = CLOCK_GATE_ARC.subn(r"\1", text)
    if count == 0:
        raise SystemExit(f"{name}: a clock gate's conditional falling arc was not found")
    return mended


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform", type=Path, help="the kit's platform folder")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    lib_dir = args.platform / "lib" / "NLDM"

    for vt in VT_FLAVORS:
        logic = []
        for group in CELL_GROUPS:
            text = open_clock_gates(unpack(cell_source(lib_dir, group, vt)), f"{group} {vt} SS")
            (args.out / f"asap7sc7p5t_{group}_{vt}_SS.lib").write_text(text)
            if group != "SEQ":
                logic.append(text)
        (args.out / f"asap7sc7p5t_LOGIC_{vt}_SS.lib").write_text(merged(logic))

    # Fast corner, for hold repair from the clock tree on, and the typical
    # corner, which the stages on the routed database time as well, because
    # sign-off times it and hold there is not always between the other two
    for corner in ("FF", "TT"):
        for vt in VT_FLAVORS:
            for group in CELL_GROUPS:
                text = open_clock_gates(unpack(cell_source(lib_dir, group, vt, corner)), f"{group} {vt} {corner}")
                (args.out / f"asap7sc7p5t_{group}_{vt}_{corner}.lib").write_text(text)

    for macro in MACROS:
        text = without_internal_power((lib_dir / f"{macro}.lib").read_text())
        if "internal_power" not in text or re.search(r"_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"[^\"]*[1-9]", text):
            raise SystemExit(f"{macro}: internal power was not cleared")
        if re.search(r"cell_leakage_power\s*:\s*[-0-9.eE+]*[1-9]", text):
            raise SystemExit(f"{macro}: leakage was not cleared")
        (args.out / f"{macro}.lib").write_text(text)

        # The one typical view again for the fast and typical corners, each
        # under a library name of its own, because the timer skips a library
        # name it holds
        for corner in ("FF", "TT"):
            renamed = re.sub(rf"^library\s*\(\s*{macro}\s*\)", f"library ({macro}_{corner})", text, count=1, flags=re.M)
            if renamed == text:
                raise SystemExit(f"{macro}: no library statement to rename")
            (args.out / f"{macro}_{corner}.lib").write_text(renamed)


if __name__ == "__main__":
    main()
