#!/usr/bin/env python3
"""Run records of the final-netlist BIST and TAP simulations, from the logs of check-bist, check-bist-stuck and check-tap."""
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys
import textwrap

import simlib
from bist_check import MACRO_BITS

RUNS = simlib.ROOT / "runs"


def read_log(work, folder, name, netlist, bench):
    """Output of one simulation, after making sure it ran on this netlist and bench and after they were written."""
    log = work / folder / f"{name}.log"
    compile_log = work / folder / f"{name}.compile.log"
    for path in (log, compile_log):
        if not path.exists():
            raise simlib.CheckError(f"no {path.relative_to(simlib.ROOT)}; run the check on {netlist} first")
    command = compile_log.read_text().splitlines()[0].split()
    if str(netlist) not in command and str(simlib.ROOT / netlist) not in command:
        raise simlib.CheckError(f"{compile_log.relative_to(simlib.ROOT)} was not compiled from {netlist}")
    if str(simlib.bench(bench)) not in command:
        raise simlib.CheckError(f"{compile_log.relative_to(simlib.ROOT)} was not compiled from "
                                f"{simlib.shown(simlib.bench(bench))}")
    if log.stat().st_mtime < (simlib.ROOT / netlist).stat().st_mtime:
        raise simlib.CheckError(f"{log.relative_to(simlib.ROOT)} is older than {netlist}")
    lines = log.read_text().splitlines()
    return lines[0], lines[1:]


RUN_RECORDS = {"runs/signoff.csv", "runs/final_netlist_bist.rst", "runs/final_netlist_tap.rst",
               "runs/final_netlist_bist_revision2.rst", "runs/final_netlist_tap_revision2.rst"}


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=simlib.ROOT, capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=simlib.ROOT,
                                capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as problem:
        raise simlib.CheckError(f"cannot read the checkout's commit: {problem}")
    # The records that one make signoff writes (these of either revision and
    # sign-off's figures) are not changes to the checkout that built the netlist
    changes = [line for line in status if line[3:] not in RUN_RECORDS]
    return commit + (" with uncommitted changes" if changes else "")


def provenance(netlist, run, earlier, source):
    stage_key = simlib.ROOT / netlist.parent / "inputs.sha256"
    key = stage_key.read_text().strip() if stage_key.exists() else "none"
    digest = hashlib.sha256((simlib.ROOT / netlist).read_bytes()).hexdigest()
    rows = [("Netlist", f"``{netlist}``"), ("Run", run),
            ("Stage key", f"``{key}`` (``inputs.sha256`` of the stage folder)"),
            ("Netlist SHA-256", f"``{digest}``"), ("Checkout", f"``{checkout()}``")]
    if source:
        rows.append(("Sources", f"``{source}`` (benches, ICL and PDL)"))
    note = ""
    if earlier:
        note = paragraph("These results come from an earlier run's netlist, used while the final-netlist checks "
                         "were being set up. They are to be written again from the signed-off run's netlist.")
    elif netlist.parent.name != "final":
        note = paragraph(f"The netlist comes from the ``{netlist.parent.name}`` stage, ahead of the final one. "
                         "These records are to be written again from the final netlist.")
    return rows, note


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False) + "\n"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def literal(lines):
    return "::\n\n" + "".join(f"   {line}\n" for line in lines) + "\n"


def bist_record(work, netlist, rows, note, revision):
    _, plain = read_log(work, "bist", "bist_tap", netlist, "bist_tap_tb.sv")
    command, stuck = read_log(work, "bist-stuck", "bist_tap", netlist, "bist_tap_tb.sv")
    select = (work / "bist-stuck" / "stuck_select.v").read_text() if (work / "bist-stuck" / "stuck_select.v").exists() else ""
    stuck_bit = re.search(r"defparam\s+\S+?\\?(u_\w+\.u_\w+)\.u_ram\s*\.STUCK_MASK\s*=\s*\d+'h([0-9a-f]+)", select)
    results = {}
    for name, lines in (("plain", plain), ("stuck", stuck)):
        macros = dict(re.findall(r"^BIST macro (\S+) (pass|FAIL)$", "\n".join(lines), re.M))
        cycles = re.search(r"^BIST cycles (\d+)$", "\n".join(lines), re.M)
        verdict = re.search(r"^BIST (PASS|FAIL)", "\n".join(lines), re.M)
        if len(macros) != 12 or not cycles or not verdict:
            raise simlib.CheckError(f"the {name} BIST log does not report twelve macros, the cycles and a verdict")
        results[name] = (macros, int(cycles.group(1)), verdict.group(1),
                         [line for line in lines if line.startswith("BIST") and not line.startswith("BIST macro")])
    if not stuck_bit:
        raise simlib.CheckError("the stuck-bit run's stuck_select.v does not name its macro and bit")
    macro, mask = stuck_bit.group(1), int(stuck_bit.group(2), 16)
    bit = mask.bit_length() - 1

    plain_macros, plain_cycles, plain_verdict, plain_lines = results["plain"]
    stuck_macros, stuck_cycles, stuck_verdict, stuck_lines = results["stuck"]
    failing = sorted(name for name, status in stuck_macros.items() if status == "FAIL")
    title = f"{revision['title']} memory BIST"
    text = [title, "=" * len(title), "",
            paragraph("The memory BIST program ran from the TAP pins of the netlist below, with the core clock "
                      f"at 941 ps and ``tck`` at 20 ns, once as it is (``make {revision['target']}check-bist``) and "
                      f"once with read data bit {bit} of ``{macro}`` held at 1 "
                      f"(``make {revision['target']}check-bist-stuck``). Each macro's status "
                      "is its ``FAIL`` bit as read through the IJTAG network at the TAP. This record was written "
                      "by ``scripts/sim/result_record.py`` from the two simulation logs."), note]
    text.append(table(("Item", "Value"), rows))
    if sorted(plain_macros) != sorted(MACRO_BITS) or sorted(stuck_macros) != sorted(MACRO_BITS):
        raise simlib.CheckError("the BIST logs name other macros than the twelve of the block")
    macro_rows = [(f"``{name}``", plain_macros[name], stuck_macros[name]) for name in MACRO_BITS]
    text.append(table(("Macro", "Status", f"Status with bit {bit} of ``{macro}`` stuck at 1"), macro_rows))
    limit_note = "within" if plain_cycles <= 50000 else "over"
    text.append(paragraph(f"The program took {plain_cycles:,} core cycles, {limit_note} the specification's "
                          f"50,000, and {stuck_cycles:,} with the stuck bit. The plain run ended in "
                          f"``BIST {plain_verdict}``. With the stuck bit, "
                          f"{' and '.join(f'``{name}``' for name in failing) or 'no macro'} failed, and the run "
                          f"ended in ``BIST {stuck_verdict}``, which is a pass only when exactly the stuck macro "
                          "fails."))
    text.append("Lines of the plain run:\n")
    text.append(literal(plain_lines))
    text.append("Lines of the stuck-bit run:\n")
    text.append(literal(stuck_lines))
    text.append(paragraph("The simulation is zero-delay, so it shows function only. Timing of the BIST paths "
                          "is left to sign-off in the ``mbist`` and ``tap`` modes."))
    return "\n".join(text), plain_verdict == "PASS" and stuck_verdict == "PASS" and failing == [macro]


def tap_record(work, netlist, rows, note, revision):
    command, lines = read_log(work, "tap", "tap", netlist, "tap_tb.sv")
    output = "\n".join(lines)
    items = re.findall(r"^TAP item (\w+) (PASS|FAIL) tck (\d+): (.*)$", output, re.M)
    cycles = re.search(r"^TAP cycles tck (\d+) core (\d+)$", output, re.M)
    verdict = re.search(r"^TAP (PASS|FAIL)", output, re.M)
    if len(items) != 7 or not cycles or not verdict:
        raise simlib.CheckError("the TAP log does not report seven items, the cycles and a verdict")
    idcode = re.search(r"\+idcode=([0-9a-fA-F]+)", command)
    title = f"{revision['title']} TAP"
    text = [title, "=" * len(title), "",
            paragraph("The TAP and the IJTAG network were driven from the TAP pins of the netlist below "
                      f"(``make {revision['target']}check-tap``), with the core clock at 941 ps and ``tck`` at "
                      "20 ns. The expected "
                      "IDCODE, opcodes and SIB order were taken from the ICL. This record was written by "
                      "``scripts/sim/result_record.py`` from the simulation log."), note]
    text.append(table(("Item", "Value"), rows))
    text.append(table(("Item", "Result", "tck cycles", "What was seen"),
                      [(f"``{name}``", result, count, detail) for name, result, count, detail in items]))
    text.append(paragraph(f"The whole sequence took {int(cycles.group(1)):,} ``tck`` cycles and "
                          f"{int(cycles.group(2)):,} core cycles and ended in ``TAP {verdict.group(1)}``"
                          + (f", expecting IDCODE 0x{idcode.group(1).upper()}" if idcode else "") + "."))
    text.append(paragraph("The ``tck`` count of ``ir_capture`` and ``tdo_edges`` is that of the whole run, "
                          "since both are checked at every IR scan and at every edge. The simulation is "
                          "zero-delay, so the order of edges is checked, not the 8 ns output budget of ``tdo``, "
                          "which is left to sign-off."))
    return "\n".join(text), verdict.group(1) == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="", help="the checks' run folder, by default build/checks/<stage>")
    parser.add_argument("--run", required=True, help="the run that made the netlist, as the record should name it")
    parser.add_argument("--earlier", action="store_true",
                        help="mark the records as taken from an earlier run's netlist, to be written again")
    parser.add_argument("--revision", type=int, default=1,
                        help="revision of the sources, for the record names and titles of a revision after the first")
    simlib.source_options(parser)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    work = simlib.ROOT / (args.work or f"build/checks/{netlist.parent.name}")

    # Revision 1 keeps the record names it always had
    if args.revision == 1:
        revision = {"title": "Final-netlist", "target": "", "suffix": ""}
    else:
        revision = {"title": f"Revision {args.revision} netlist", "target": f"revision{args.revision}-",
                    "suffix": f"_revision{args.revision}"}
    bist_name = f"final_netlist_bist{revision['suffix']}.rst"
    tap_name = f"final_netlist_tap{revision['suffix']}.rst"

    try:
        simlib.use_sources(args)
        if not args.run.strip():
            raise simlib.CheckError("--run must name the run that made the netlist")
        if not (simlib.ROOT / netlist).exists():
            raise simlib.CheckError(f"missing netlist {netlist}")
        rows, note = provenance(netlist, args.run, args.earlier, args.source)
        bist_text, bist_passed = bist_record(work, netlist, rows, note, revision)
        tap_text, tap_passed = tap_record(work, netlist, rows, note, revision)
    except simlib.CheckError as problem:
        simlib.fail("record", str(problem))
    RUNS.mkdir(exist_ok=True)
    (RUNS / bist_name).write_text(bist_text.rstrip() + "\n")
    (RUNS / tap_name).write_text(tap_text.rstrip() + "\n")
    print(f"record: runs/{bist_name} (BIST {'PASS' if bist_passed else 'FAIL'}) and "
          f"runs/{tap_name} (TAP {'PASS' if tap_passed else 'FAIL'}) from {netlist}")
    if not (bist_passed and tap_passed):
        sys.exit(1)


if __name__ == "__main__":
    main()
