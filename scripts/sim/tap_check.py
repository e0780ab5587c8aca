#!/usr/bin/env python3
"""TAP and IJTAG network from the TAP pins, on the RTL or a netlist, against the block's ICL."""
import argparse
import re
import time

import pdl_check
import simlib

ICL = "test/yotei_dmap.icl"
TEST_DOC = "doc/test.rst"
ITEMS = ("idcode", "bypass", "network", "tms_reset", "trst_reset", "ir_capture", "tdo_edges")
MAX_SEGMENTS = 4


def value_of(bits):
    """Bits written bit 0 first as an integer."""
    return int(bits[::-1], 2)


def constant_capture(network, name):
    plan = network.captures[name]
    if any(bit not in ("0", "1") for bit in plan):
        raise simlib.CheckError(f"the ICL does not fix the capture value of {name}")
    return "".join(plan)


def documented_access(path, revision):
    """IDCODE of the revision and opcodes as the Test access document gives them."""
    try:
        text = (simlib.ROOT / path).read_text()
    except OSError as problem:
        raise simlib.CheckError(f"cannot read {path}: {problem.strerror}")
    opcodes = dict((name, code) for code, name in re.findall(r"\*\s+-\s+([01]{4})\s*\n\s+-\s+``(\w+)``", text))

    # One code for every revision, or one code a revision (0x27D3A001 in revision 2)
    sentence = re.search(r"identification register captures (0x[0-9A-Fa-f]{8}.*?):", text, re.S)
    codes = {}
    if sentence:
        for code, number in re.findall(r"(0x[0-9A-Fa-f]{8})(?:\s+in\s+revision\s+(\d+))?", sentence.group(1)):
            codes[int(number) if number else None] = int(code, 16)
    idcode = codes.get(revision, codes.get(None))
    if idcode is None or not {"IDCODE", "IJTAG_ACCESS", "BYPASS"} <= set(opcodes):
        raise simlib.CheckError(f"{path} does not give the IDCODE of revision {revision} and the IDCODE, "
                                "IJTAG_ACCESS and BYPASS opcodes")
    return idcode, opcodes


def access_facts(icl):
    """What the testbench needs of the TAP and the network, read from the ICL."""
    reader = pdl_check.IclReader(icl)
    network = pdl_check.Network(reader.read(), reader.source)
    icl = reader.source
    reset = network.reset_state()

    # Instruction register
    ir_path = network.active(reset, "IR")
    ir_names = {name for name, _ in ir_path}
    if len(ir_names) != 1:
        raise simlib.CheckError(f"the IR scan path of {icl} is not one register")
    ir = ir_names.pop()
    ir_length = len(ir_path)
    scope, register, _ = network.registers[ir]
    enum = scope.module["enums"].get(register["enum"])
    if enum is None:
        raise simlib.CheckError(f"{ir} has no enum of opcodes in {icl}")
    opcodes = {symbol: value_of(pdl_check.fit(number, ir_length, icl, enum["line"]))
               for symbol, number in enum["symbols"].items()}
    for symbol in ("IDCODE", "IJTAG_ACCESS", "BYPASS"):
        if symbol not in opcodes:
            raise simlib.CheckError(f"the opcodes of {icl} have no {symbol}")

    def dr_path(opcode):
        state = dict(reset)
        state[ir] = format(opcode, f"0{ir_length}b")[::-1]
        return network.active(state, "DR")

    # IDCODE, also the DR path after Test-Logic-Reset
    id_path = dr_path(opcodes["IDCODE"])
    id_names = {name for name, _ in id_path}
    if len(id_names) != 1 or network.active(reset, "DR") != id_path:
        raise simlib.CheckError(f"in {icl} the IDCODE opcode and the reset instruction do not select one register")
    idcode = value_of(constant_capture(network, id_names.pop()))

    # Bypass: every opcode whose DR path is the BYPASS instruction's
    bypass_path = dr_path(opcodes["BYPASS"])
    if len(bypass_path) != 1:
        raise simlib.CheckError(f"the BYPASS opcode of {icl} does not select a 1-bit register")
    bypass_capture = constant_capture(network, bypass_path[0][0])
    bypass_opcodes = [opcode for opcode in range(1 << ir_length) if dr_path(opcode) == bypass_path]

    # Segments of the network, nearest tdo first: each SIB and the register it inserts
    ijtag_state = dict(reset)
    ijtag_state[ir] = format(opcodes["IJTAG_ACCESS"], f"0{ir_length}b")[::-1]
    closed = network.active(ijtag_state, "DR")
    segments = []
    for position, (sib, _) in enumerate(closed):
        if network.registers[sib][2] != 1:
            raise simlib.CheckError(f"{sib} on the closed IJTAG path of {icl} is not a 1-bit SIB")
        opened = dict(ijtag_state)
        opened[sib] = "1"
        path = network.active(opened, "DR")
        inserted = path[position + 1:len(path) - len(closed) + position + 1]
        names = {name for name, _ in inserted}
        if path[:position + 1] != closed[:position + 1] or path[position + 1 + len(inserted):] != closed[position + 1:] \
                or len(names) != 1 or inserted != [(inserted[0][0], index) for index in range(len(inserted))]:
            raise simlib.CheckError(f"opening {sib} in {icl} does not insert one register right behind it")
        tdr = inserted[0][0]
        plan = network.captures[tdr]
        write_mask = sum(1 << index for index, bit in enumerate(plan) if bit == ("self", index))
        if not write_mask:
            raise simlib.CheckError(f"{tdr} in {icl} has no bits that capture their own update stage")
        segments.append({"sib": sib, "tdr": tdr, "length": len(inserted), "write_mask": write_mask})
    if not segments or len(segments) > MAX_SEGMENTS:
        raise simlib.CheckError(f"{len(segments)} SIBs on the IJTAG path of {icl}, the testbench takes 1 to {MAX_SEGMENTS}")
    every = dict(ijtag_state)
    for segment in segments:
        every[segment["sib"]] = "1"
    if len(network.active(every, "DR")) != len(segments) + sum(segment["length"] for segment in segments):
        raise simlib.CheckError(f"with every SIB of {icl} open the path is not the sum of the segments")

    return {"idcode": idcode, "idcode_length": len(id_path), "ir_length": ir_length,
            "ir_capture": value_of(constant_capture(network, ir)), "opcodes": opcodes,
            "bypass_opcodes": bypass_opcodes, "bypass_capture": int(bypass_capture), "segments": segments}


def plusargs(facts, idcode):
    args = [f"+idcode={idcode:08x}", f"+idcode_length={facts['idcode_length']}",
            f"+ir_length={facts['ir_length']}", f"+ir_capture={facts['ir_capture']:x}",
            f"+op_idcode={facts['opcodes']['IDCODE']:x}", f"+op_ijtag={facts['opcodes']['IJTAG_ACCESS']:x}",
            f"+op_bypass={facts['opcodes']['BYPASS']:x}",
            f"+bypass_opcodes={sum(1 << opcode for opcode in facts['bypass_opcodes']):x}",
            f"+bypass_capture={facts['bypass_capture']}", f"+segments={len(facts['segments'])}"]
    for index, segment in enumerate(facts["segments"]):
        args += [f"+tdr_length{index}={segment['length']}", f"+write_mask{index}={segment['write_mask']:x}",
                 f"+segment{index}={segment['tdr'].rsplit('.', 1)[0]}"]
    return args


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--work", default="build/checks/tap")
    parser.add_argument("--icl", default=ICL)
    parser.add_argument("--idcode", default="", help="expect this IDCODE (hex) instead of the ICL's")
    parser.add_argument("--expect-fail", default="",
                        help="items, comma-separated (idcode,tms_reset), and pass only if exactly these fail")
    parser.add_argument("--revision", type=int, default=1,
                        help="revision whose IDCODE the Test access document must give for the ICL")
    simlib.source_options(parser)
    args = parser.parse_args()
    start = time.monotonic()

    name = "tap-bad" if args.expect_fail else "tap"
    work = simlib.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    expected = sorted(item.strip() for item in args.expect_fail.split(",") if item.strip())
    try:
        simlib.use_sources(args)
        unknown = set(expected) - set(ITEMS)
        if unknown:
            raise simlib.CheckError(f"no item {' '.join(sorted(unknown))}; the items are {' '.join(ITEMS)}")
        facts = access_facts(args.icl)
        documented_id, documented_opcodes = documented_access(TEST_DOC, args.revision)
        if documented_id != facts["idcode"]:
            raise simlib.CheckError(f"the ICL captures IDCODE 0x{facts['idcode']:08X}, {TEST_DOC} gives "
                                    f"0x{documented_id:08X} for revision {args.revision}")
        for symbol in ("IDCODE", "IJTAG_ACCESS", "BYPASS"):
            if int(documented_opcodes[symbol], 2) != facts["opcodes"][symbol]:
                raise simlib.CheckError(f"the ICL and {TEST_DOC} give different opcodes for {symbol}")
        idcode = int(args.idcode, 16) if args.idcode else facts["idcode"]
        sources, top = simlib.dut_sources(args.netlist, work)
        output = simlib.icarus(simlib.bench("tap_tb.sv"), sources, top, work,
                               plusargs=plusargs(facts, idcode), timeout=1800, name="tap")
    except (simlib.CheckError, ValueError) as problem:
        simlib.fail(name, str(problem))

    items = {item: (verdict, int(cycles), detail) for item, verdict, cycles, detail
             in re.findall(r"^TAP item (\w+) (PASS|FAIL) tck (\d+): (.*)$", output, re.M)}
    cycles = re.search(r"^TAP cycles tck (\d+) core (\d+)$", output, re.M)
    verdict = re.search(r"^TAP (PASS|FAIL)", output, re.M)
    for line in output.splitlines():
        if line.startswith("TAP "):
            print(f"  {line}")
    if sorted(items) != sorted(ITEMS) or not cycles or not verdict:
        simlib.fail(name, "the simulation did not report every item, the cycle counts and a verdict")
    failing = sorted(item for item, (result, _, _) in items.items() if result == "FAIL")
    if (verdict.group(1) == "PASS") != (not failing):
        simlib.fail(name, "the testbench's verdict and its items disagree")
    seconds = time.monotonic() - start
    design = args.netlist or "RTL"
    counts = f"{cycles.group(1)} tck cycles, {cycles.group(2)} core cycles"

    if args.expect_fail:
        if failing == expected:
            print(f"{name}: PASS {design}: expecting IDCODE 0x{idcode:08X}, exactly {' '.join(expected)} fail "
                  f"({counts}, {seconds:.0f} s)")
            return
        simlib.fail(name, f"{design}: expected {' '.join(expected)} to fail, failed {' '.join(failing) or 'nothing'} "
                          f"({seconds:.0f} s)")
    if failing:
        simlib.fail(name, f"{design}: {' '.join(failing)} failed ({counts}, {seconds:.0f} s)")
    print(f"{name}: PASS {design}: all {len(ITEMS)} items, IDCODE 0x{idcode:08X}, "
          f"{len(facts['segments'])} SIBs ({counts}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
