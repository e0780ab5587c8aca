#!/usr/bin/env python3
"""Cell counts of the RTL or a netlist: SLVT share and the SRAM macros."""
import argparse
import pathlib
import re

import simlib

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
EXPECTED_MACROS = {"fakeram7_64x256": 4, "fakeram7_256x34": 8}


def counts(netlist, work):
    if netlist:
        path = pathlib.Path(netlist)
        if not path.exists():
            raise simlib.CheckError(f"missing netlist {path}")
    else:
        path = simlib.rtl_elaborated(work)[0]
    return simlib.leaf_counts(path)


def check_vt(cells, limit, design):
    logic = {name: number for name, number in cells.items()
             if STANDARD_CELL.search(name) and not PHYSICAL_ONLY.match(name)}
    total = sum(logic.values())
    fast = sum(number for name, number in logic.items() if name.endswith("_SL"))
    if total == 0:
        simlib.fail("vt", f"{design} has no standard cells to count")
    share = fast / total
    line = f"{design}: {fast} of {total} standard cells are SLVT ({share:.1%}, limit {limit:.0%})"
    if share > limit:
        simlib.fail("vt", line)
    print(f"vt: PASS {line}")


def check_macros(cells, design):
    macros = {name: number for name, number in cells.items() if not STANDARD_CELL.search(name)}
    found = ", ".join(f"{number} x {name}" for name, number in sorted(macros.items())) or "none"
    if macros != EXPECTED_MACROS:
        expected = ", ".join(f"{number} x {name}" for name, number in sorted(EXPECTED_MACROS.items()))
        simlib.fail("macros", f"{design}: found {found}, expected {expected}")
    print(f"macros: PASS {design}: {found}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["vt", "macros"])
    parser.add_argument("--netlist", default="")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the standard cells")
    parser.add_argument("--work", default="build/checks/census")
    simlib.source_options(parser)
    args = parser.parse_args()

    work = simlib.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    design = args.netlist or "RTL"
    try:
        simlib.use_sources(args)
        cells = counts(args.netlist, work)
    except simlib.CheckError as error:
        simlib.fail(args.check, str(error))
    if args.check == "vt":
        check_vt(cells, args.limit, design)
    else:
        check_macros(cells, design)


if __name__ == "__main__":
    main()
