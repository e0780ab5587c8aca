#!/usr/bin/env python3
"""Clock insertion delays of the hand-off timing models.

Reads the min_clock_tree_path and max_clock_tree_path arcs of each clock pin
in the models that flow/handoff.tcl writes (yotei_dmap_SS.lib, _TT, _FF) and
prints the rising-edge insertion range of each clock at each corner in ps.
Times are scaled by each model's time_unit. A model, a time_unit, clock pin or arc that is missing, or a
table that is not one value, stops the script with an error.

    python3 scripts/clock_insertion.py build/yotei_dmap/handoff
"""
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "pclk", "tck")
CORNERS = ("SS", "TT", "FF")


def groups(text, kind, start=0, end=None):
    """Yield (name, body) of each group 'kind (name) { ... }' in text."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind)
    pos = start
    while True:
        match = pattern.search(text, pos, end)
        if not match:
            return
        depth, i = 1, match.end()
        while depth:
            if i >= end:
                raise SystemExit("clock_insertion: unbalanced braces after %s(%s)" % (kind, match.group(1)))
            depth += {"{": 1, "}": -1}.get(text[i], 0)
            i += 1
        yield match.group(1), text[match.end():i - 1]
        pos = i


UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


def rise_value(body, scale):
    tables = list(groups(body, "cell_rise"))
    if len(tables) != 1:
        raise SystemExit("clock_insertion: %d cell_rise tables in one arc" % len(tables))
    values = re.search(r"values\s*\(\s*\"([^\"]*)\"\s*\)", tables[0][1])
    if not values or "," in values.group(1):
        raise SystemExit("clock_insertion: cell_rise is not one value: %r" % tables[0][1][:200])
    return float(values.group(1)) * scale


def insertion(model):
    text = Path(model).read_text()
    unit = re.search(r"time_unit\s*:\s*\"?([0-9a-z]+)", text)
    if not unit or unit.group(1) not in UNITS:
        raise SystemExit("clock_insertion: %s: time_unit %s not understood" % (model, unit.group(1) if unit else "missing"))
    scale = UNITS[unit.group(1)]
    result = {}
    for name, body in groups(text, "pin"):
        if name not in CLOCKS:
            continue
        arcs = {}
        for _, arc in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs[kind.group(1)] = rise_value(arc, scale)
        if len(arcs) != 2:
            raise SystemExit("clock_insertion: %s: clock pin %s has %s" % (model, name, sorted(arcs) or "no clock tree arcs"))
        result[name] = (arcs["min_clock_tree_path"], arcs["max_clock_tree_path"])
    missing = [c for c in CLOCKS if c not in result]
    if missing:
        raise SystemExit("clock_insertion: %s: no clock pin %s" % (model, ", ".join(missing)))
    return result


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    print("clock  corner  min (ps)  max (ps)")
    for corner in CORNERS:
        model = folder / ("yotei_dmap_%s.lib" % corner)
        if not model.exists():
            raise SystemExit("clock_insertion: no model %s" % model)
        ranges = insertion(model)
        for clock in CLOCKS:
            low, high = ranges[clock]
            print("%-6s %-6s %9.1f %9.1f" % (clock, corner, low, high))


if __name__ == "__main__":
    main()
