#!/usr/bin/env python3
"""Four-state reset check, failing when a control output of the top is X or Z after the resets."""
import argparse
import re
import time

import simlib

CONTROL = ["rx_ready", "tx_lane_valid", "freq_update", "apb_pready", "apb_pslverr", "tdo_en"]
DATA = ["freq_word", "tx_lane0_data", "tx_lane1_data", "tx_lane2_data", "tx_lane3_data", "apb_prdata", "tdo",
        "scan_out"]

# Planted fault, rx_ready without its reset term, so that it only ever clears itself
PLANT_FILE = "ydm_rx_if.sv"
PLANT_OLD = "rx_ready <= run_allow & ~almost_full;"
PLANT_NEW = "rx_ready <= rx_ready & ~almost_full;"


def planted_rx_if():
    path = simlib.design_file(PLANT_FILE)
    text = path.read_text()
    if text.count(PLANT_OLD) != 1:
        raise simlib.CheckError(f"the planted fault no longer fits {simlib.shown(path)}")
    return {PLANT_FILE: text.replace(PLANT_OLD, PLANT_NEW)}


def parse(output):
    status = {}
    for line in output.splitlines():
        match = re.fullmatch(r"XPROP\s+(control|data)\s+(\w+) (known|unknown from [\d.]+ ns)", line.strip())
        if match:
            status[match.group(2)] = match.group(3)
    verdict = re.search(r"^XPROP (PASS|FAIL)", output, re.M)
    missing = [name for name in CONTROL + DATA if name not in status]
    if missing or not verdict:
        raise simlib.CheckError(f"no result for {' '.join(missing) or 'the verdict'} in the simulation output")
    return status, verdict.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--plant", action="store_true",
                        help="run on the RTL with rx_ready's reset removed, and pass only if that is caught")
    simlib.source_options(parser)
    args = parser.parse_args()
    start = time.monotonic()

    name = "xprop-bad" if args.plant else "xprop"
    work = simlib.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        simlib.use_sources(args)
        if args.plant and args.netlist:
            raise simlib.CheckError("the planted fault is in the RTL, not in a netlist")
        replace = planted_rx_if() if args.plant else None
        sources, top = simlib.dut_sources(args.netlist, work, replace)
        output = simlib.icarus(simlib.bench("reset_x_tb.sv"), sources, top, work,
                               timeout=900, name="reset_x")
        status, verdict = parse(output)
    except simlib.CheckError as error:
        simlib.fail(name, str(error))

    for signal in CONTROL + DATA:
        kind = "control" if signal in CONTROL else "data (information)"
        print(f"  {signal:14} {kind:19} {status[signal]}")
    seconds = time.monotonic() - start
    unknown = [signal for signal in CONTROL if status[signal] != "known"]
    design = args.netlist or "RTL"

    if args.plant:
        if unknown == ["rx_ready"] and verdict == "FAIL":
            print(f"{name}: PASS the planted rx_ready without reset is reported unknown ({seconds:.0f} s)")
            return
        simlib.fail(name, f"the planted fault was not caught as expected (unknown: {' '.join(unknown) or 'none'})")
    if unknown or verdict != "PASS":
        simlib.fail(name, f"{design}: control outputs unknown after reset: {' '.join(unknown)}")
    print(f"{name}: PASS {design}: every control output known after reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
