"""Shared steps of the simulation checks: sources, netlists, cell models and Icarus runs."""
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "sim"
MACRO_MODELS = [ROOT / "sim" / "fakeram7_64x256.v", ROOT / "sim" / "fakeram7_256x34.v"]
MACROS = ("fakeram7_64x256", "fakeram7_256x34")
CELL_MODELS = ROOT / "build" / "checks" / "cells" / "asap7_cells.v"

# Benches, ICL and PDL, and the design description, as --source and --design set them
SOURCE = ROOT
DESIGN = ROOT / "design.json"


class CheckError(Exception):
    pass


def fail(name, message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)


def source_options(parser):
    parser.add_argument("--source", default="",
                        help="folder holding tests/netlist and test for another revision, by default the checkout")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL files")


def use_sources(args):
    """Takes the benches, ICL, PDL and RTL file list from where --source and --design point."""
    global SOURCE, DESIGN
    SOURCE = ROOT / args.source if args.source else ROOT
    DESIGN = ROOT / args.design
    if not (SOURCE / "tests" / "netlist").is_dir() or not (SOURCE / "test").is_dir():
        raise CheckError(f"{shown(SOURCE)} holds no tests/netlist and test folders")
    if not DESIGN.is_file():
        raise CheckError(f"missing design description {args.design}")


def source_file(name):
    """A file of the sources, relative names taken under the source folder."""
    path = pathlib.Path(name)
    return path if path.is_absolute() else SOURCE / path


def bench(name):
    path = SOURCE / "tests" / "netlist" / name
    if not path.is_file():
        raise CheckError(f"missing testbench {shown(path)}")
    return path


def shown(path):
    """A path as the reports give it, relative to the checkout where it can be."""
    try:
        return str(pathlib.Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def design():
    return json.loads(DESIGN.read_text())


def design_file(name):
    """The design's RTL file of that name."""
    for entry in design()["files"]:
        if pathlib.PurePath(entry).name == name:
            return ROOT / entry
    raise CheckError(f"{shown(DESIGN)} lists no {name}")


def rtl_elaborated(work, replace=None):
    """The RTL as Yosys elaborates it, in plain Verilog that Icarus reads.

    Icarus does not take all of the RTL's SystemVerilog, so read_slang and proc
    turn it into processes, muxes and operators first. replace maps a file
    name to new text for a planted fault.
    """
    replace = replace or {}
    files = []
    for name in design()["files"]:
        source = ROOT / name
        if not source.exists():
            raise CheckError(f"missing RTL file {name}")
        if source.name in replace:
            source = work / "planted" / source.name
            source.parent.mkdir(parents=True, exist_ok=True)
            source.write_text(replace[pathlib.Path(name).name])
        files.append(str(source))
    unused = set(replace) - {pathlib.Path(name).name for name in files}
    if unused:
        raise CheckError(f"no RTL file {' '.join(sorted(unused))} to replace")

    models = cell_models(work)
    elaborated = work / "rtl_elaborated.v"
    script = work / "elaborate.ys"
    width = os.environ.get("DECODE_WIDTH", "2")
    script.write_text("\n".join([
        f"read_verilog -lib {models} {' '.join(str(model) for model in MACRO_MODELS)}",
        f"read_slang --top yotei_dmap -G DECODE_WIDTH={width} --ignore-assertions --keep-hierarchy {' '.join(files)}",
        "hierarchy -check -top yotei_dmap",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    run(["yosys", "-q", "-s", script], 600, work / "elaborate.log")
    return [elaborated]


def cell_models(work):
    """The kit's cell models, built once into build/checks/cells for all runs."""
    generator = SCRIPTS / "cell_models.py"
    if not CELL_MODELS.exists() or CELL_MODELS.stat().st_mtime < generator.stat().st_mtime:
        run([sys.executable, generator, "--out", CELL_MODELS], 600, work / "cell_models.log")
    return CELL_MODELS


KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else", "case", "casez",
            "for", "while", "begin", "end", "function", "task", "integer", "initial", "genvar", "parameter",
            "localparam", "return", "endcase", "endfunction"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def module_bodies(path):
    text = path.read_text()
    bodies = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        bodies[match.group(1).lstrip("\\")] = match.group(2)
    if not bodies:
        raise CheckError(f"{path} has no modules")
    return bodies


def leaf_counts(path, top="yotei_dmap"):
    """Instances of each leaf cell under the top, through any hierarchy in the file."""
    bodies = module_bodies(path)
    memo = {}

    def count(module):
        if module not in memo:
            totals = {}
            for kind, name in INSTANCE.findall(bodies[module]):
                kind = kind.lstrip("\\")
                if kind in KEYWORDS or name in KEYWORDS:
                    continue
                below = count(kind) if kind in bodies else {kind: 1}
                for leaf, number in below.items():
                    totals[leaf] = totals.get(leaf, 0) + number
            memo[module] = totals
        return memo[module]

    if top not in bodies:
        raise CheckError(f"{path} has no module {top}")
    return count(top)


def netlist_ports(path):
    """Ports of the netlist's top as (direction, name, width, split), bit-split ports regrouped."""
    text = path.read_text()
    header = re.search(r"^\s*module\s+yotei_dmap\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise CheckError(f"{path} has no module yotei_dmap")
    order = []
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|\w+)\s*;", re.M)
    for match in declaration.finditer(text, header.end()):
        direction, _, high, low, name = match.groups()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            entry = ports.setdefault(base, [direction, set(), True])
            entry[1].add(index)
        else:
            base = name.lstrip("\\")
            width = int(high) - int(low) + 1 if high else 1
            if high and int(low) != 0:
                raise CheckError(f"port {base} of {path} does not start at bit 0")
            ports[base] = [direction, set(range(width)), False]
        if base not in order:
            order.append(base)
    if not order:
        raise CheckError(f"{path} declares no ports")
    result = []
    for base in order:
        direction, bits, split = ports[base]
        if bits != set(range(len(bits))):
            raise CheckError(f"port {base} of {path} has gaps")
        result.append((direction, base, len(bits), split))
    return result


def netlist_wrapper(netlist, work):
    """A module yotei_dmap_pins with vector ports around the netlist's top."""
    lines = ["// Vector ports around the netlist's bit-split top, generated by scripts/sim/simlib.py",
             "module yotei_dmap_pins ("]
    ports = netlist_ports(netlist)
    declarations = []
    connections = []
    for direction, name, width, split in ports:
        vector = f"[{width - 1}:0] " if width > 1 or split else ""
        declarations.append(f"  {direction} wire {vector}{name}")
        if split:
            for index in range(width):
                connections.append(f"    .\\{name}[{index}] ({name}[{index}])")
        else:
            connections.append(f"    .{name} ({name})")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  yotei_dmap netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    wrapper = work / "yotei_dmap_pins.v"
    wrapper.write_text("\n".join(lines) + "\n")
    return wrapper


def netlist_sources(netlist, work):
    """Netlist, wrapper and a model for every cell it uses."""
    if not netlist.exists():
        raise CheckError(f"missing netlist {netlist}")
    models = cell_models(work)
    modelled = set(re.findall(r"^module (\w+)", models.read_text(), re.M)) | set(MACROS)
    used = set(leaf_counts(netlist))
    missing = sorted(used - modelled)
    if missing:
        raise CheckError(f"no model for cells {' '.join(missing)}")
    return [netlist, netlist_wrapper(netlist, work), models]


def dut_sources(netlist, work, replace=None):
    """Sources and top-module name for the RTL, or for a netlist when one is given."""
    if netlist:
        return netlist_sources(pathlib.Path(netlist), work) + MACRO_MODELS, "yotei_dmap_pins"
    return rtl_elaborated(work, replace) + [cell_models(work)] + MACRO_MODELS, "yotei_dmap"


def run(command, timeout, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                                timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{pathlib.Path(str(command[0])).name} exited with {result.returncode}, see {log}")
    return result.stdout


def icarus(testbench, sources, top_module, work, plusargs=(), extra_roots=(), timeout=600, name="sim"):
    """Compiles and runs one testbench and returns its output."""
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", image, "-s", testbench.stem, f"-DDUT_TOP={top_module}"]
    for root in extra_roots:
        command += ["-s", root]
    command += [testbench] + list(sources)
    run(command, timeout, work / f"{name}.compile.log")
    return run(["vvp", "-n", image] + list(plusargs), timeout, work / f"{name}.log")
