#!/usr/bin/env python3
"""IEEE 1687 PDL retargeted through the block's ICL to TAP vectors and replayed on the RTL or a netlist."""
import argparse
import re
import time

import simlib

ICL = "test/yotei_dmap.icl"
PDL = "test/mbist.pdl"
MAX_VECTORS = 65536
SCAN = "<scan>"


def error(source, line, message):
    raise simlib.CheckError(f"{source}:{line}: {message}")


# Numbers
LITERAL = re.compile(r"(\d*)'([bBhHdD])([0-9a-fA-FxX_]+)|(\d+)")


def parse_number(text, source, line):
    """A sized or unsized literal as (width or None, bits with bit 0 first)."""
    match = LITERAL.fullmatch(text)
    if not match:
        error(source, line, f"{text} is not a number")
    size, base, digits, decimal = match.groups()
    if decimal is not None:
        return None, format(int(decimal), "b")[::-1]
    digits = digits.replace("_", "").lower()
    if base.lower() == "d":
        if "x" in digits:
            error(source, line, f"{text} has x in a decimal number")
        bits = format(int(digits), "b")
    elif base.lower() == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = digits
    if re.search(r"[^01x]", bits):
        error(source, line, f"{text} has a digit outside its base")
    bits = bits[::-1]
    if size:
        width = int(size)
        if "1" in bits[width:] or "x" in bits[width:]:
            error(source, line, f"{text} does not fit in {width} bits")
        return width, bits[:width].ljust(width, "0")
    return None, bits


def fit(number, width, source, line):
    size, bits = number
    if size is not None and size != width:
        error(source, line, f"a {size}-bit value where {width} bits are expected")
    if "1" in bits[width:] or "x" in bits[width:]:
        error(source, line, f"value does not fit in {width} bits")
    return bits[:width].ljust(width, "0")


# ICL reader, for the statements that the block's description uses
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxX_]+|\d+)
  | (?P<param>\$[A-Za-z_]\w*)
  | (?P<name>[A-Za-z_]\w*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>==|[{}\[\];:=,.+\-])
""", re.X)

PORTS = {"ScanInPort", "ScanOutPort", "TCKPort", "TMSPort", "TRSTPort", "SelectPort", "ToSelectPort",
         "DataInPort", "DataOutPort", "ToIRSelectPort"}
INPUT_PORTS = {"ScanInPort", "TCKPort", "TMSPort", "TRSTPort", "SelectPort", "DataInPort"}
SOURCED_PORTS = {"ScanOutPort", "ToSelectPort", "DataOutPort"}


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


class Ref:
    """A signal name with an optional range, or a number when number is set."""

    def __init__(self, names, msb, lsb, line, number=None):
        self.names = names
        self.msb = msb
        self.lsb = lsb
        self.line = line
        self.number = number

    def __str__(self):
        if self.number:
            return "literal"
        return ".".join(self.names)


class IclReader:
    def __init__(self, name):
        path = simlib.source_file(name)
        self.source = simlib.shown(path)
        try:
            text = path.read_text()
        except OSError as problem:
            raise simlib.CheckError(f"cannot read {path}: {problem.strerror}")
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                error(self.source, line, f"cannot read {text[position:position + 20]!r}")
            if match.lastgroup != "space":
                self.tokens.append(Token(match.lastgroup, match.group(0), line))
            line += match.group(0).count("\n")
            position = match.end()
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            last = self.tokens[-1].line if self.tokens else 1
            error(self.source, last, "unexpected end of file")
        self.position += 1
        return token

    def expect(self, text):
        token = self.next()
        if token.text != text:
            error(self.source, token.line, f"expected {text!r}, found {token.text!r}")
        return token

    def name(self):
        token = self.next()
        if token.kind != "name":
            error(self.source, token.line, f"expected a name, found {token.text!r}")
        return token

    def accept(self, text):
        token = self.peek()
        if token is not None and token.text == text:
            self.position += 1
            return True
        return False

    def expression(self):
        terms = []
        while True:
            token = self.next()
            if token.kind not in ("number", "param") or "'" in token.text:
                error(self.source, token.line, f"expected an integer or a parameter, found {token.text!r}")
            terms.append(token)
            following = self.peek()
            if following is None or following.text not in ("+", "-"):
                return terms
            terms.append(self.next())

    def bit_range(self):
        if not self.accept("["):
            return None, None
        msb = self.expression()
        lsb = self.expression() if self.accept(":") else msb
        self.expect("]")
        return msb, lsb

    def signal(self):
        token = self.next()
        if token.kind == "number":
            return Ref(None, None, None, token.line, parse_number(token.text, self.source, token.line))
        if token.kind != "name":
            error(self.source, token.line, f"expected a signal, found {token.text!r}")
        names = [token.text]
        while self.accept("."):
            names.append(self.name().text)
        msb, lsb = self.bit_range()
        return Ref(names, msb, lsb, token.line)

    def signals(self):
        refs = [self.signal()]
        while self.accept(","):
            refs.append(self.signal())
        self.expect(";")
        return refs

    def value(self):
        """A number, or an enum symbol kept as its name."""
        token = self.next()
        if token.kind == "number":
            return parse_number(token.text, self.source, token.line)
        if token.kind == "name":
            return token.text
        error(self.source, token.line, f"expected a value, found {token.text!r}")

    def read(self):
        modules = {}
        while self.peek() is not None:
            module = self.module()
            if module["name"] in modules:
                error(self.source, module["line"], f"module {module['name']} is defined twice")
            modules[module["name"]] = module
        if not modules:
            raise simlib.CheckError(f"{self.source} defines no module")
        return modules

    def module(self):
        self.expect("Module")
        head = self.name()
        module = {"name": head.text, "line": head.line, "params": {}, "ports": {}, "interfaces": {},
                  "enums": {}, "registers": {}, "muxes": {}, "aliases": {}, "logic": {}, "instances": {}}
        self.expect("{")
        while not self.accept("}"):
            keyword = self.name()
            if keyword.text in PORTS:
                item, kind = self.port(keyword.text), "ports"
            elif keyword.text == "ScanInterface":
                item, kind = self.interface(), "interfaces"
            elif keyword.text == "Parameter":
                item, kind = self.parameter(), "params"
            elif keyword.text == "Enum":
                item, kind = self.enum(), "enums"
            elif keyword.text == "ScanRegister":
                item, kind = self.register(), "registers"
            elif keyword.text == "ScanMux":
                item, kind = self.mux(), "muxes"
            elif keyword.text == "Alias":
                item, kind = self.alias(), "aliases"
            elif keyword.text == "LogicSignal":
                item, kind = self.logic(), "logic"
            elif keyword.text == "Instance":
                item, kind = self.instance(), "instances"
            else:
                error(self.source, keyword.line, f"{keyword.text} is not a statement this reader knows")
            taken = [group for group in ("params", "ports", "interfaces", "enums", "registers", "muxes",
                                         "aliases", "logic", "instances") if item["name"] in module[group]]
            if taken:
                error(self.source, keyword.line, f"{item['name']} is declared twice in {module['name']}")
            module[kind][item["name"]] = item
        return module

    def port(self, kind):
        head = self.name()
        msb, lsb = self.bit_range()
        port = {"name": head.text, "kind": kind, "msb": msb, "lsb": lsb, "source": None, "line": head.line}
        if not self.accept(";"):
            self.expect("{")
            while not self.accept("}"):
                keyword = self.name()
                if keyword.text == "Source" and kind in SOURCED_PORTS and port["source"] is None:
                    port["source"] = self.signals()
                else:
                    error(self.source, keyword.line, f"{keyword.text} is not expected in a {kind}")
        if kind in ("ScanOutPort", "ToSelectPort") and port["source"] is None:
            error(self.source, head.line, f"{kind} {head.text} has no Source")
        return port

    def interface(self):
        head = self.name()
        ports = []
        self.expect("{")
        while not self.accept("}"):
            self.expect("Port")
            ports.append(self.name().text)
            self.expect(";")
        return {"name": head.text, "ports": ports, "line": head.line}

    def parameter(self):
        head = self.name()
        self.expect("=")
        token = self.next()
        if token.kind != "number" or "'" in token.text:
            error(self.source, token.line, "a parameter takes a decimal integer")
        self.expect(";")
        return {"name": head.text, "value": int(token.text), "line": head.line}

    def enum(self):
        head = self.name()
        symbols = {}
        self.expect("{")
        while not self.accept("}"):
            symbol = self.name()
            self.expect("=")
            token = self.next()
            if token.kind != "number":
                error(self.source, token.line, "an enum symbol takes a number")
            if symbol.text in symbols:
                error(self.source, symbol.line, f"{symbol.text} is listed twice")
            symbols[symbol.text] = parse_number(token.text, self.source, token.line)
            self.expect(";")
        return {"name": head.text, "symbols": symbols, "line": head.line}

    def register(self):
        head = self.name()
        msb, lsb = self.bit_range()
        register = {"name": head.text, "msb": msb, "lsb": lsb, "scan_in": None, "capture": None,
                    "reset": None, "enum": None, "line": head.line}
        self.expect("{")
        while not self.accept("}"):
            keyword = self.name()
            if keyword.text == "ScanInSource" and register["scan_in"] is None:
                register["scan_in"] = self.signal()
                self.expect(";")
            elif keyword.text == "CaptureSource" and register["capture"] is None:
                register["capture"] = self.signals()
            elif keyword.text == "ResetValue" and register["reset"] is None:
                token = self.next()
                register["reset"] = (parse_number(token.text, self.source, token.line), token.line)
                self.expect(";")
            elif keyword.text == "RefEnum" and register["enum"] is None:
                register["enum"] = self.name().text
                self.expect(";")
            else:
                error(self.source, keyword.line, f"{keyword.text} is not expected here in a ScanRegister")
        if register["scan_in"] is None:
            error(self.source, head.line, f"ScanRegister {head.text} has no ScanInSource")
        return register

    def mux(self):
        head = self.name()
        self.expect("SelectedBy")
        select = self.signal()
        branches = []
        self.expect("{")
        while not self.accept("}"):
            value = self.value()
            self.expect(":")
            branch = self.signal()
            self.expect(";")
            branches.append((value, branch))
        if len(branches) < 2:
            error(self.source, head.line, f"ScanMux {head.text} has fewer than two branches")
        return {"name": head.text, "select": select, "branches": branches, "line": head.line}

    def alias(self):
        head = self.name()
        msb, lsb = self.bit_range()
        self.expect("=")
        target = self.signal()
        self.expect(";")
        return {"name": head.text, "msb": msb, "lsb": lsb, "target": target, "line": head.line}

    def logic(self):
        head = self.name()
        self.expect("{")
        operand = self.signal()
        self.expect("==")
        value = self.value()
        self.expect(";")
        self.expect("}")
        return {"name": head.text, "operand": operand, "value": value, "line": head.line}

    def instance(self):
        head = self.name()
        self.expect("Of")
        module = self.name().text
        instance = {"name": head.text, "module": module, "params": {}, "inputs": {}, "line": head.line}
        self.expect("{")
        while not self.accept("}"):
            keyword = self.name()
            if keyword.text not in ("InputPort", "Parameter"):
                error(self.source, keyword.line, f"{keyword.text} is not expected in an Instance")
            name = self.name()
            self.expect("=")
            if keyword.text == "Parameter":
                token = self.next()
                if token.kind != "number" or "'" in token.text:
                    error(self.source, token.line, "a parameter takes a decimal integer")
                instance["params"][name.text] = int(token.text)
                self.expect(";")
            else:
                if name.text in instance["inputs"]:
                    error(self.source, name.line, f"input {name.text} is connected twice")
                instance["inputs"][name.text] = self.signal()
                self.expect(";")
        return instance


# Elaborated network
class Scope:
    def __init__(self, path, module, params, parent, instance):
        self.path = path
        self.module = module
        self.params = params
        self.parent = parent
        self.instance = instance

    def full(self, name):
        return f"{self.path}.{name}" if self.path else name


class Network:
    def __init__(self, modules, source):
        self.modules = modules
        self.source = source
        used = {instance["module"] for module in modules.values() for instance in module["instances"].values()}
        tops = sorted(set(modules) - used)
        if len(tops) != 1:
            raise simlib.CheckError(f"{source} must have exactly one top module, not {' '.join(tops) or 'none'}")
        self.top = tops[0]
        self.scopes = {}
        self.build("", self.top, {}, None, None, 0)
        self.registers = {}
        for scope in self.scopes.values():
            for register in scope.module["registers"].values():
                msb, lsb = self.bounds(scope, register["msb"], register["lsb"], register["line"])
                if lsb != 0 or msb < 0:
                    error(source, register["line"], f"ScanRegister {register['name']} must run from bit 0")
                self.registers[scope.full(register["name"])] = (scope, register, msb + 1)
        self.check()
        self.captures = {name: self.capture_plan(scope, register, width)
                         for name, (scope, register, width) in self.registers.items()}

    def build(self, path, name, overrides, parent, instance, depth):
        if name not in self.modules:
            error(self.source, instance["line"], f"module {name} is not defined")
        if depth > 16:
            error(self.source, instance["line"], "instances nest too deep")
        module = self.modules[name]
        params = {key: item["value"] for key, item in module["params"].items()}
        for key, value in overrides.items():
            if key not in params:
                error(self.source, instance["line"], f"module {name} has no parameter {key}")
            params[key] = value
        scope = Scope(path, module, params, parent, instance)
        self.scopes[path] = scope
        for child in module["instances"].values():
            for port in child["inputs"]:
                target = self.modules.get(child["module"], {"ports": {}})["ports"].get(port)
                if target is None or target["kind"] not in INPUT_PORTS:
                    error(self.source, child["line"], f"{child['module']} has no input port {port}")
            self.build(scope.full(child["name"]), child["module"], child["params"], scope, child, depth + 1)

    # Expressions and widths
    def evaluate(self, scope, terms):
        total = 0
        sign = 1
        for token in terms:
            if token.text in ("+", "-"):
                sign = 1 if token.text == "+" else -1
                continue
            if token.kind == "param":
                key = token.text[1:]
                if key not in scope.params:
                    error(self.source, token.line, f"parameter {key} is not defined in {scope.module['name']}")
                value = scope.params[key]
            else:
                value = int(token.text)
            total += sign * value
        return total

    def bounds(self, scope, msb, lsb, line):
        if msb is None:
            return 0, 0
        high, low = self.evaluate(scope, msb), self.evaluate(scope, lsb)
        if high < low:
            error(self.source, line, "ranges run from the high bit down")
        return high, low

    def lookup(self, scope, ref):
        """What a name refers to: (kind, scope, item, low bit, width)."""
        if ref.number:
            size, bits = ref.number
            return "number", scope, ref.number, 0, size or len(bits)
        module = scope.module
        if len(ref.names) == 2:
            instance = module["instances"].get(ref.names[0])
            if instance is None:
                error(self.source, ref.line, f"{module['name']} has no instance {ref.names[0]}")
            child = self.scopes[scope.full(ref.names[0])]
            port = child.module["ports"].get(ref.names[1])
            if port is None:
                error(self.source, ref.line, f"{child.module['name']} has no port {ref.names[1]}")
            if ref.msb is not None:
                error(self.source, ref.line, "a port of an instance is taken whole")
            high, low = self.bounds(child, port["msb"], port["lsb"], port["line"])
            return "port", child, port, low, high - low + 1
        if len(ref.names) != 1:
            error(self.source, ref.line, f"{ref} reaches more than one level down")
        name = ref.names[0]
        for kind, group in (("port", "ports"), ("register", "registers"), ("mux", "muxes"),
                            ("alias", "aliases"), ("logic", "logic")):
            item = module[group].get(name)
            if item is None:
                continue
            if kind in ("mux", "logic"):
                if ref.msb is not None:
                    error(self.source, ref.line, f"{name} is one bit")
                return kind, scope, item, 0, 1
            high, low = self.bounds(scope, item["msb"], item["lsb"], item["line"])
            if ref.msb is None:
                return kind, scope, item, low, high - low + 1
            top, bottom = self.bounds(scope, ref.msb, ref.lsb, ref.line)
            if bottom < low or top > high:
                error(self.source, ref.line, f"{name}[{top}:{bottom}] is outside [{high}:{low}]")
            return kind, scope, item, bottom, top - bottom + 1
        error(self.source, ref.line, f"{module['name']} has nothing called {name}")

    def register_bits(self, scope, ref):
        """Register bits behind a register or alias reference, bit 0 first."""
        kind, scope, item, low, width = self.lookup(scope, ref)
        if kind == "alias":
            target = self.register_bits(scope, item["target"])
            high, base = self.bounds(scope, item["msb"], item["lsb"], item["line"])
            if len(target) != high - base + 1:
                error(self.source, item["line"], f"alias {item['name']} is {high - base + 1} bits, "
                                                 f"its target {len(target)}")
            return target[low - base:low - base + width]
        if kind != "register":
            error(self.source, ref.line, f"{ref} is not a ScanRegister or an alias of one")
        return [(scope.full(item["name"]), low + index) for index in range(width)]

    def check(self):
        """Every reference resolves, and connected widths agree."""
        for scope in self.scopes.values():
            module = scope.module
            for port in module["ports"].values():
                high, low = self.bounds(scope, port["msb"], port["lsb"], port["line"])
                if port["source"]:
                    width = sum(self.lookup(scope, ref)[4] for ref in port["source"])
                    if width != high - low + 1:
                        error(self.source, port["line"], f"{port['name']} is {high - low + 1} bits, "
                                                         f"its source {width}")
            for interface in module["interfaces"].values():
                for port in interface["ports"]:
                    if port not in module["ports"]:
                        error(self.source, interface["line"],
                              f"ScanInterface {interface['name']} lists unknown port {port}")
            for register in module["registers"].values():
                width = self.registers[scope.full(register["name"])][2]
                if self.lookup(scope, register["scan_in"])[4] != 1:
                    error(self.source, register["line"], f"ScanInSource of {register['name']} is not one bit")
                if register["capture"]:
                    captured = sum(self.lookup(scope, ref)[4] for ref in register["capture"])
                    if captured != width:
                        error(self.source, register["line"], f"CaptureSource of {register['name']} is "
                                                             f"{captured} bits, the register {width}")
                if register["reset"]:
                    fit(register["reset"][0], width, self.source, register["reset"][1])
                if register["enum"] and register["enum"] not in module["enums"]:
                    error(self.source, register["line"], f"enum {register['enum']} is not defined")
            for mux in module["muxes"].values():
                how, _, patterns = self.select(scope, mux)
                for index, (_, branch) in enumerate(mux["branches"]):
                    if self.lookup(scope, branch)[4] != 1:
                        error(self.source, branch.line, f"a branch of {mux['name']} is not one bit")
                    if how == "register" and self.concrete(patterns, index, "0" * len(patterns[index])) is None:
                        error(self.source, branch.line, f"this branch of {mux['name']} can never be selected")
            for alias in module["aliases"].values():
                self.register_bits(scope, Ref([alias["name"]], None, None, alias["line"]))
            for logic in module["logic"].values():
                kind, _, register, _, width = self.lookup(scope, logic["operand"])
                if kind != "register":
                    error(self.source, logic["line"], f"LogicSignal {logic['name']} compares a ScanRegister only")
                self.pattern(scope, register, logic["value"], width, logic["line"])
            if scope.instance:
                for port, ref in scope.instance["inputs"].items():
                    item = module["ports"][port]
                    high, low = self.bounds(scope, item["msb"], item["lsb"], item["line"])
                    width = self.lookup(scope.parent, ref)[4]
                    if width != high - low + 1:
                        error(self.source, ref.line, f"{port} is {high - low + 1} bits, its connection {width}")

    def pattern(self, scope, register, value, width, line):
        """A select value as bits with x, bit 0 first."""
        if isinstance(value, str):
            enum = scope.module["enums"].get(register["enum"]) if register["enum"] else None
            if enum is None or value not in enum["symbols"]:
                error(self.source, line, f"{value} is not a symbol of the enum of {register['name']}")
            value = enum["symbols"][value]
        return fit(value, width, self.source, line)

    def select(self, scope, mux):
        """The mux's select as ('scan', None, patterns) or ('register', name, patterns)."""
        kind, owner, item, low, width = self.lookup(scope, mux["select"])
        if kind == "port" and item["kind"] == "ToIRSelectPort":
            kinds = {port["kind"] for port in owner.module["ports"].values()}
            if not {"TMSPort", "TCKPort"} <= kinds:
                error(self.source, mux["line"], f"{owner.module['name']} has an IR select but is no TAP controller")
            patterns = []
            for value, branch in mux["branches"]:
                if isinstance(value, str):
                    error(self.source, branch.line, "an IR select takes 0 or 1")
                patterns.append(fit(value, 1, self.source, branch.line))
            if sorted(patterns) != ["0", "1"]:
                error(self.source, mux["line"], f"{mux['name']} must have exactly one branch for each scan type")
            return "scan", None, patterns
        if kind != "register" or low != 0 or width != self.registers[owner.full(item["name"])][2]:
            error(self.source, mux["line"], f"{mux['name']} must be selected by a whole ScanRegister or a TAP "
                                            "controller's IR select")
        patterns = [self.pattern(owner, item, value, width, branch.line) for value, branch in mux["branches"]]
        return "register", owner.full(item["name"]), patterns

    # Scan paths
    def routes(self, state, scan=None):
        """Every scan path from tdi to tdo, or the selected one when scan is given.

        A route is (bits nearest tdo first, the select values it needs).
        """
        port = self.scopes[""].module["ports"].get("tdo")
        if port is None or port["kind"] != "ScanOutPort":
            raise simlib.CheckError(f"{self.top} has no ScanOutPort tdo")
        found = []
        for bits, needs in self.walk(self.scopes[""], port["source"][0], state, scan, 0):
            if SCAN not in needs:
                raise simlib.CheckError("a scan path to tdo passes no TAP controller")
            found.append((bits, needs))
            if len(found) > 10000:
                raise simlib.CheckError(f"{self.source} has too many scan paths for this check")
        return found

    def walk(self, scope, ref, state, scan, depth):
        if depth > 400:
            error(self.source, ref.line, "the scan path does not reach tdi")
        kind, owner, item, low, width = self.lookup(scope, ref)
        if kind == "port" and item["kind"] == "ScanOutPort":
            if len(item["source"]) != 1:
                error(self.source, item["line"], "a scan path cannot be a concatenation")
            yield from self.walk(owner, item["source"][0], state, scan, depth + 1)
        elif kind == "port" and item["kind"] == "ScanInPort":
            if owner.instance is None:
                yield [], {}
                return
            connection = owner.instance["inputs"].get(item["name"])
            if connection is None:
                error(self.source, owner.instance["line"], f"{item['name']} of {owner.path} is not connected")
            yield from self.walk(owner.parent, connection, state, scan, depth + 1)
        elif kind == "register":
            name = owner.full(item["name"])
            if low != 0:
                error(self.source, ref.line, f"the scan path leaves {name} at bit {low}, not at bit 0")
            bits = [(name, index) for index in range(self.registers[name][2])]
            for rest, needs in self.walk(owner, item["scan_in"], state, scan, depth + 1):
                yield bits + rest, needs
        elif kind == "mux":
            how, selector, patterns = self.select(owner, item)
            for index, (_, branch) in enumerate(item["branches"]):
                if how == "scan":
                    need = (SCAN, "IR" if patterns[index] == "1" else "DR")
                    if scan is not None and need[1] != scan:
                        continue
                else:
                    chosen = self.concrete(patterns, index, state[selector])
                    if chosen is None:
                        continue
                    if scan is not None and chosen != state[selector]:
                        continue
                    need = (selector, chosen)
                for rest, needs in self.walk(owner, branch, state, scan, depth + 1):
                    if needs.get(need[0], need[1]) != need[1]:
                        continue
                    yield rest, {**needs, need[0]: need[1]}
        else:
            error(self.source, ref.line, f"{ref} is a {kind}, not a step of a scan path")

    @staticmethod
    def matches(pattern, value):
        return all(want in ("x", have) for want, have in zip(pattern, value))

    def concrete(self, patterns, index, current):
        """A select value that picks branch index, the current one if it does; earlier branches win."""
        width = len(current)
        if width > 12 and "x" in patterns[index]:
            raise simlib.CheckError("a ScanMux selected by a wide register uses don't-care values")
        candidates = [current] if "x" in patterns[index] else [patterns[index]]
        if "x" in patterns[index]:
            candidates += [format(number, f"0{width}b")[::-1] for number in range(1 << width)]
        for value in candidates:
            if self.matches(patterns[index], value) and not any(self.matches(earlier, value)
                                                                for earlier in patterns[:index]):
                return value
        return None

    def capture_plan(self, scope, register, width):
        """For each bit, bit 0 first: a constant, ('self', bit) for its own update stage, or None if unknown."""
        if not register["capture"]:
            return [None] * width
        name = scope.full(register["name"])
        plan = []
        for ref in reversed(register["capture"]):
            kind, owner, item, low, size = self.lookup(scope, ref)
            if kind == "number":
                if ref.number[0] is None and len(register["capture"]) > 1:
                    error(self.source, ref.line, "an unsized number in a concatenation")
                plan += [value if value != "x" else None for value in fit(ref.number, size, self.source, ref.line)]
            elif kind == "register" and owner.full(item["name"]) == name:
                plan += [("self", low + index) for index in range(size)]
            else:
                plan += [None] * size
        return plan

    def reset_state(self):
        state = {}
        for name, (scope, register, width) in self.registers.items():
            if register["reset"]:
                state[name] = fit(register["reset"][0], width, self.source, register["reset"][1])
            else:
                state[name] = "0" * width
        return state

    def active(self, state, scan):
        found = self.routes(state, scan)
        if len(found) != 1:
            raise simlib.CheckError(f"{len(found)} {scan} scan paths are selected at once")
        return found[0][0]


# PDL retargeted to TAP vectors
class Retarget:
    def __init__(self, network, name):
        self.network = network
        self.path = simlib.source_file(name)
        self.source = simlib.shown(self.path)
        self.state = network.reset_state()
        self.vectors = []
        self.notes = []
        self.reads = {}
        self.pending = {}

    def emit(self, tms, tdi="0", expect="x", read=None):
        if read:
            self.reads[len(self.vectors)] = read
        self.vectors.append((tms, tdi, expect))

    def note(self, text):
        self.notes.append((len(self.vectors), text))

    def reset(self, line):
        self.note(f"line {line} iReset: Test-Logic-Reset, then Run-Test/Idle")
        for _ in range(5):
            self.emit("1")
        self.emit("0")
        self.state = self.network.reset_state()

    def run_loop(self, count, line):
        self.note(f"line {line} iRunLoop: {count} tck cycles in Run-Test/Idle")
        for _ in range(count):
            self.emit("0")

    def target(self, text, line):
        names = text.split(".")
        if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
            error(self.source, line, f"{text} is not an instance path")
        scope = self.network.scopes[""]
        for name in names[:-1]:
            child = scope.full(name)
            if child not in self.network.scopes:
                error(self.source, line, f"{scope.module['name']} has no instance {name}")
            scope = self.network.scopes[child]
        if names[-1] not in scope.module["registers"] and names[-1] not in scope.module["aliases"]:
            error(self.source, line, f"{scope.module['name']} has no ScanRegister or alias {names[-1]}")
        item = scope.module["registers"].get(names[-1]) or scope.module["aliases"][names[-1]]
        return self.network.register_bits(scope, Ref([names[-1]], None, None, item["line"]))

    def request(self, command, text, value, line):
        bits = self.target(text, line)
        values = fit(parse_number(value, self.source, line), len(bits), self.source, line)
        for index, bit in enumerate(bits):
            entry = self.pending.setdefault(bit, {"write": None, "read": None})
            if command == "iWrite":
                if values[index] == "x":
                    error(self.source, line, "iWrite takes no x")
                if entry["write"] not in (None, values[index]):
                    error(self.source, line, f"{bit[0]}[{bit[1]}] is written twice with different values")
                entry["write"] = values[index]
            elif values[index] != "x":
                if entry["read"] not in (None, values[index]):
                    error(self.source, line, f"{bit[0]}[{bit[1]}] is read twice with different values")
                label = text if len(bits) == 1 else f"{text}[{index}]"
                entry["read"] = values[index]
                entry["where"] = {"label": label, "name": text, "bit": index, "width": len(bits), "line": line}

    def apply(self, line):
        targets = set(self.pending)
        if not targets:
            return
        for _ in range(8):
            options = []
            for bits, needs in self.network.routes(self.state):
                if targets <= set(bits):
                    changes = {name: value for name, value in needs.items()
                               if name != SCAN and self.state[name] != value}
                    options.append((len(changes), bits, needs, changes))
            if not options:
                error(self.source, line, "no single scan path holds every register of this iApply")
            _, bits, needs, changes = min(options, key=lambda option: option[0])
            if not changes:
                self.scan(needs[SCAN], bits, {}, line)
                self.pending = {}
                return

            # Set up the path first, instruction register before the SIBs
            for scan in ("IR", "DR"):
                active = set(self.network.active(self.state, scan))
                reachable = {name: value for name, value in changes.items()
                             if all((name, index) in active for index in range(len(value)))}
                if reachable:
                    self.scan(scan, self.network.active(self.state, scan), reachable, line)
                    break
            else:
                error(self.source, line, f"cannot reach {' '.join(sorted(changes))} to set up this iApply")
        error(self.source, line, "no scan path set up after eight scans")

    def scan(self, scan, bits, settings, line):
        data = []
        expect = []
        reads = []
        for name, index in bits:
            value = settings[name][index] if name in settings else self.state[name][index]
            entry = None if settings else self.pending.get((name, index))
            if entry and entry["write"] is not None:
                value = entry["write"]
            data.append(value)
            plan = self.network.captures[name][index]
            if entry and entry["read"] is not None:
                if plan in ("0", "1") and plan != entry["read"]:
                    error(self.source, entry["where"]["line"],
                          f"{entry['where']['label']} is read as {entry['read']}, but the ICL captures {plan}")
                expect.append(entry["read"])
                reads.append(entry["where"])
                continue
            captured = self.state[name][plan[1]] if isinstance(plan, tuple) else plan
            expect.append(captured or "x")
            bit = name if len(self.state[name]) == 1 else f"{name}[{index}]"
            reads.append({"label": f"{bit} capture", "line": line} if captured else None)
        shifted = int("".join(data)[::-1], 2)
        purpose = f", setting {' '.join(sorted(settings))}" if settings else ""
        self.note(f"line {line} iApply: {scan} scan of {len(bits)} bits, 0x{shifted:0{(len(bits) + 3) // 4}X} in, "
                  f"{sum(1 for want in expect if want != 'x')} compared{purpose}")
        self.emit("1")
        if scan == "IR":
            self.emit("1")
        self.emit("0")
        self.emit("0")
        for index, value in enumerate(data):
            self.emit("1" if index == len(data) - 1 else "0", value, expect[index], reads[index])
        self.emit("1")
        self.emit("0")
        for (name, index), value in zip(bits, data):
            row = self.state[name]
            self.state[name] = row[:index] + value + row[index + 1:]

    def run(self):
        try:
            lines = self.path.read_text().splitlines()
        except OSError as problem:
            raise simlib.CheckError(f"cannot read {self.source}: {problem.strerror}")
        commands = []
        for number, text in enumerate(lines, 1):
            for part in text.split(";"):
                words = part.split()
                if not words:
                    continue
                if words[0].startswith("#"):
                    break
                commands.append((number, words))
        if commands and commands[0][1] == ["iPDLLevel", "0", "-version", "STD_1687_2014"]:
            commands = commands[1:]
        if not commands or commands[0][1] != ["iReset"]:
            error(self.source, commands[0][0] if commands else 1, "the program must begin with iReset")

        for line, words in commands:
            command = words[0]
            if command == "iReset" and len(words) == 1:
                if self.pending:
                    error(self.source, line, "iReset with iWrite or iRead not applied")
                self.reset(line)
            elif command in ("iWrite", "iRead") and len(words) == 3:
                self.request(command, words[1], words[2], line)
            elif command == "iApply" and len(words) == 1:
                self.apply(line)
            elif command == "iRunLoop" and len(words) == 3 and words[1].isdigit() and words[2] == "-tck":
                if self.pending:
                    error(self.source, line, "iRunLoop with iWrite or iRead not applied")
                self.run_loop(int(words[1]), line)
            else:
                error(self.source, line, f"{' '.join(words)} is not a command this retargeter knows")
        if self.pending:
            error(self.source, commands[-1][0], "iWrite or iRead left without iApply")
        if len(self.vectors) > MAX_VECTORS:
            raise simlib.CheckError(f"{len(self.vectors)} vectors, more than the testbench holds ({MAX_VECTORS})")
        if not self.reads:
            raise simlib.CheckError(f"{self.source} reads nothing, so the replay would compare nothing")

    def write(self, path):
        lines = [f"// TAP vectors of {self.source}, generated by scripts/sim/pdl_check.py",
                 "// tms tdi tdo, one tck cycle a line, x where tdo is not compared"]
        notes = dict(self.notes)
        for index, (tms, tdi, expect) in enumerate(self.vectors):
            if index in notes:
                lines.append(f"// {notes[index]}")
            lines.append(f"{tms}{tdi}{expect}")
        path.write_text("\n".join(lines) + "\n")


def compare(output, retarget):
    """tdo at every read, and the read bits that missed, checked against the testbench's own count."""
    seen = {int(index): (tdo, enable)
            for index, tdo, enable in re.findall(r"^PDL read (\d+) ([01xz])([01xz])$", output, re.M)}
    summary = re.search(r"^PDL vectors (\d+) compared (\d+) mismatches (\d+)$", output, re.M)
    verdict = re.search(r"^PDL (PASS|FAIL)$", output, re.M)
    if not summary or not verdict or int(summary.group(1)) != len(retarget.vectors) \
            or sorted(seen) != sorted(retarget.reads):
        raise simlib.CheckError("the testbench did not replay and report every vector")
    missed = []
    for index, where in sorted(retarget.reads.items()):
        tdo, enable = seen[index]
        if tdo != retarget.vectors[index][2] or enable != "1":
            missed.append(where["label"] + ("" if enable == "1" else " (tdo_en low)"))
    if int(summary.group(3)) != len(missed) or (verdict.group(1) == "PASS") != (not missed):
        raise simlib.CheckError("the testbench and the script count different mismatches")
    return seen, missed


def shown(bits):
    """Bits as a Verilog literal, bit 0 last."""
    text = "".join(bits)[::-1]
    if len(bits) > 8 and len(bits) % 4 == 0 and re.fullmatch(r"[01]+", text):
        return f"{len(bits)}'h{int(text, 2):0{len(bits) // 4}X}"
    return f"{len(bits)}'b{text}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--work", default="build/checks/pdl")
    parser.add_argument("--icl", default=ICL)
    parser.add_argument("--pdl", default=PDL)
    parser.add_argument("--expect-mismatch", default="",
                        help="read bits, comma-separated (egress_tdr.FAIL[5]), and pass only if exactly these miss")
    simlib.source_options(parser)
    args = parser.parse_args()
    start = time.monotonic()

    name = "pdl-bad" if args.expect_mismatch else "pdl"
    work = simlib.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        simlib.use_sources(args)
        reader = IclReader(args.icl)
        network = Network(reader.read(), reader.source)
        retarget = Retarget(network, args.pdl)
        retarget.run()
        vectors = work / "tap_vectors.txt"
        retarget.write(vectors)
        sources, top = simlib.dut_sources(args.netlist, work)
        output = simlib.icarus(simlib.bench("pdl_replay_tb.sv"), sources, top, work,
                               plusargs=[f"+vectors={vectors}", f"+count={len(retarget.vectors)}"],
                               timeout=900, name="pdl_replay")
        seen, missed = compare(output, retarget)
    except simlib.CheckError as problem:
        simlib.fail(name, str(problem))

    # Scans and reads
    for _, text in retarget.notes:
        print(f"  {text}")
    fields = {}
    for index, where in sorted(retarget.reads.items()):
        if "name" not in where:
            continue
        key = (where["line"], where["name"])
        read, want = fields.setdefault(key, (["-"] * where["width"], ["-"] * where["width"]))
        read[where["bit"]] = seen[index][0]
        want[where["bit"]] = retarget.vectors[index][2]
    for (line, target), (read, want) in sorted(fields.items()):
        print(f"  line {line} {target}: read {shown(read)}, expected {shown(want)}")
    seconds = time.monotonic() - start
    design = args.netlist or "RTL"
    reads = sum(1 for where in retarget.reads.values() if "name" in where)
    summary = (f"{reads} bits read and {len(retarget.reads) - reads} captures compared "
               f"over {len(retarget.vectors)} tck cycles")

    if args.expect_mismatch:
        expected = sorted(label.strip() for label in args.expect_mismatch.split(",") if label.strip())
        if sorted(missed) == expected:
            print(f"{name}: PASS {design}: the replay of {retarget.source} misses exactly {' '.join(expected)} "
                  f"({seconds:.0f} s)")
            return
        simlib.fail(name, f"{design}: expected {' '.join(expected)} to miss, missed {' '.join(missed) or 'nothing'} "
                          f"({seconds:.0f} s)")
    if missed:
        simlib.fail(name, f"{design}: {retarget.source}, {len(missed)} of {len(retarget.reads)} compared bits missed: "
                          f"{' '.join(missed)} ({seconds:.0f} s)")
    print(f"{name}: PASS {design}: {retarget.source} through {reader.source}, {summary}, all as expected "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
