#!/usr/bin/env python3
"""Scan chains of a stitched netlist, checked against the chain file and then shifted in simulation."""
import argparse
import pathlib
import random
import re
import time
from collections import defaultdict, deque

import simlib

CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_PORTS = ("clk", "pclk")


def clean(name):
    return name.replace("\\", "").replace(" ", "")


def read_chains(path):
    """One line a chain: index, scan input port, scan output port, elements from the input on."""
    if not path.exists():
        raise simlib.CheckError(f"missing chain file {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit():
            raise simlib.CheckError(f"{path}:{number}: cannot read the line")
        index = int(fields[0])
        if index in chains:
            raise simlib.CheckError(f"{path}:{number}: chain {index} appears twice")
        chains[index] = (clean(fields[1]), clean(fields[2]), [clean(field) for field in fields[3:]])
    if sorted(chains) != list(range(CHAINS)):
        raise simlib.CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


class Netlist:
    def __init__(self, path):
        if not path.exists():
            raise simlib.CheckError(f"missing netlist {path}")
        text = path.read_text()
        body = re.search(r"^\s*module\s+yotei_dmap\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not body:
            raise simlib.CheckError(f"{path} has no module yotei_dmap")
        text = body.group(1)

        self.ports = set()
        for _, name, width, split in simlib.netlist_ports(path):
            self.ports.update([f"{name}[{bit}]" for bit in range(width)] if width > 1 or split else [name])

        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
        for kind, name, pins in statement.findall(text):
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connected = {pin: clean(net) for pin, net in connection.findall(pins) if net}
            self.cells[name] = (kind, connected)
            for pin, net in connected.items():
                if pin in ("Y", "GCLK", "QN", "Q"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.aliases = {}
        assignment = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
        for target, source in assignment.findall(text):
            self.aliases[clean(target)] = clean(source)
            self.loads[clean(source)].append(("=" + clean(target), "A"))
        if not self.cells:
            raise simlib.CheckError(f"{path} has no instances")

    def forward(self, net, done, limit=4096):
        """Searches from a net through buffers and inverters; done(net, instance, pin) ends the search.

        Returns the number of inversions on the way, or None.
        """
        queue = deque([(net, 0)])
        seen = {net}
        while queue and limit > 0:
            net, inversions = queue.popleft()
            limit -= 1
            if done(net, None, None):
                return inversions
            for instance, pin in self.loads.get(net, []):
                if done(net, instance, pin):
                    return inversions
                if instance.startswith("="):
                    step = (instance[1:], inversions)
                else:
                    kind, pins = self.cells[instance]
                    if pin != "A" or "Y" not in pins:
                        continue
                    if BUFFER.match(kind):
                        step = (pins["Y"], inversions)
                    elif INVERTER.match(kind):
                        step = (pins["Y"], inversions + 1)
                    else:
                        continue
                if step[0] not in seen:
                    seen.add(step[0])
                    queue.append(step)
        return None

    def clock_port(self, instance):
        """The clock port that reaches an instance's CLK pin through buffers and clock gates."""
        net = self.cells[instance][1].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in CLOCK_PORTS:
                return net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None
            kind, pins = self.cells[driver[0]]
            net = pins.get("CLK") if kind.startswith("ICG") else pins.get("A")
        return None


def check_structure(chains, netlist):
    """Returns the problems found, and the length and output polarity of each chain."""
    problems = []
    summary = {}
    listed = defaultdict(int)
    for index, (scan_in, scan_out, elements) in sorted(chains.items()):
        for port in (scan_in, scan_out):
            if port not in netlist.ports:
                problems.append(f"chain {index}: {port} is no port of the netlist")
        flops = 0
        inversions = 0
        previous_net = scan_in
        previous_domain = None
        previous_element = scan_in
        latch_domain = None
        for element in elements:
            listed[element] += 1
            if element not in netlist.cells:
                problems.append(f"chain {index}: no instance {element}")
                previous_net = None
                continue
            kind, pins = netlist.cells[element]
            if SCAN_FLOP.match(kind):
                in_pin, out_pin, out_inverts = "SI", "QN", 1
                flops += 1
            elif LATCH.match(kind):
                in_pin, out_pin, out_inverts = "D", "Q", 0
            else:
                problems.append(f"chain {index}: {element} is a {kind}, neither scan flop nor latch")
                previous_net = None
                continue

            # Connection from the previous element or the port
            if previous_net is not None:
                found = netlist.forward(previous_net,
                                        lambda net, instance, pin: instance == element and pin == in_pin)
                if found is None:
                    problems.append(f"chain {index}: {previous_element} does not reach {element}.{in_pin}")
                else:
                    inversions += found
            inversions += out_inverts
            previous_net = pins.get(out_pin)
            previous_element = element

            # Lockup latch wherever the chain changes clock
            domain = netlist.clock_port(element)
            if domain is None:
                problems.append(f"chain {index}: the clock of {element} comes from neither clk nor pclk")
            elif LATCH.match(kind):
                latch_domain = domain
            else:
                if previous_domain and domain != previous_domain and latch_domain != previous_domain:
                    problems.append(f"chain {index}: {element} on {domain} follows a {previous_domain} flop "
                                    f"without a lockup latch on {previous_domain}")
                previous_domain = domain
                latch_domain = None

        if previous_net is not None:
            found = netlist.forward(previous_net, lambda net, instance, pin: net == scan_out)
            if found is None:
                problems.append(f"chain {index}: {previous_element} does not reach {scan_out}")
            else:
                inversions += found
        summary[index] = (flops, inversions % 2)

    scan_flops = {name for name, (kind, _) in netlist.cells.items() if SCAN_FLOP.match(kind)}
    missing = sorted(scan_flops - set(listed))
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    repeated = sorted(name for name, count in listed.items() if count > 1)
    if repeated:
        problems.append(f"{len(repeated)} elements appear more than once, for example {repeated[0]}")
    lengths = [flops for flops, _ in summary.values()]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced to within one flop")
    return problems, summary


def shift(netlist_path, summary, work):
    """Shifts random bits through every chain and compares what leaves each one."""
    cycles = max(length for length, _ in summary.values()) + 64
    generator = random.Random(1)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = work / "scan_patterns.hex"
    pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))

    sources, top = simlib.dut_sources(str(netlist_path), work)
    plusargs = [f"+patterns={pattern_file}", f"+cycles={cycles}"]
    output = simlib.icarus(simlib.bench("scan_shift_tb.sv"), sources, top, work,
                           plusargs=plusargs, name="scan_shift")
    observed = {}
    for cycle, bits in re.findall(r"^SCAN (\d+) ([01xzXZ]{16})$", output, re.M):
        observed[int(cycle)] = bits[::-1]
    if sorted(observed) != list(range(1, cycles + 1)) or "SCAN DONE" not in output:
        raise simlib.CheckError("the shift simulation did not report every cycle")

    problems = []
    for chain, (length, inverted) in sorted(summary.items()):
        def matches(delay, polarity):
            return all(observed[cycle][chain] == str(((pattern[cycle - delay] >> chain) & 1) ^ polarity)
                       for cycle in range(delay, cycles + 1))

        if not matches(length, inverted):
            found = [f"{delay} cycles{' inverted' if polarity else ''}"
                     for delay in range(1, cycles - 16) for polarity in (0, 1) if matches(delay, polarity)]
            problems.append(f"chain {chain}: expected the input after {length} cycles"
                            f"{' inverted' if inverted else ''}, seen {found[0] if found else 'no match'}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--chains", default="")
    parser.add_argument("--work", default="build/checks/scan")
    simlib.source_options(parser)
    args = parser.parse_args()
    start = time.monotonic()

    work = simlib.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        simlib.use_sources(args)
        if not args.netlist or not args.chains:
            raise simlib.CheckError("needs a stitched netlist (NETLIST) and its chain file (SCAN_CHAINS)")
        netlist_path = pathlib.Path(args.netlist)
        chains = read_chains(pathlib.Path(args.chains))
        netlist = Netlist(netlist_path)
        problems, summary = check_structure(chains, netlist)
        for problem in problems[:20]:
            print(f"  {problem}")
        if problems:
            simlib.fail("scan", f"{len(problems)} structural problems in {args.netlist}")
        lengths = sorted({length for length, _ in summary.values()})
        inverted = sum(polarity for _, polarity in summary.values())
        print(f"  {CHAINS} chains of {' or '.join(map(str, lengths))} flops, {inverted} of them inverting")
        problems = shift(netlist_path, summary, work)
    except simlib.CheckError as error:
        simlib.fail("scan", str(error))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        simlib.fail("scan", f"{len(problems)} chains shift wrongly in {args.netlist}")
    seconds = time.monotonic() - start
    print(f"scan: PASS {args.netlist}: every chain shifts its input out after its length ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
