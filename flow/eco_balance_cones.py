#!/usr/bin/env python3
# Registers that the patched netlist adds or changes against the release, and the gates of their cones
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$")
SUFFIX = re.compile(r"^(.*)(\$_[A-Z0-9_]+_)$")
PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1


class Failure(Exception):
    pass


# Liberty: pin directions, clock pins and output functions

def liberty_files():
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += [
            f"asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
            f"asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
        ]
    files = [os.path.join(LIB_DIR, name) for name in files]
    files += [os.path.join(LIB_DIR, "fakeregfile_64x64.lib"), os.path.join(LIB_DIR, "fakeregfile_32x46.lib"),
              os.path.join(ROOT, "views/thermal_sensor_ss.lib")]
    return files


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\b(values|index_\d)\s*\([^)]*\)\s*;", "", text)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            kind = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cells[name] = {}
            elif kind in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]][name] = {"direction": None, "function": None, "clock": False}
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
            pin = cells[stack[1][1]][stack[2][1]]
            key = match.group(3)
            value = match.group(4).strip().strip('"')
            if key == "direction":
                pin["direction"] = value
            elif key == "function":
                pin["function"] = value
            elif key == "clock":
                pin["clock"] = value == "true"


def parse_function(text):
    """Liberty boolean expression to a tree of ('not', x), ('and', a, b), ('or', ..), ('xor', ..), pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure(f"function not understood: {text}")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        return values[tree]
    kind = tree[0]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    if isinstance(tree, str):
        return names[tree]
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


# Gate-level netlist as Yosys writes it

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.vector_bits = set()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},;.:=]", text)
        self.tokens = tokens
        self.position = 0
        widths = {}
        assigns = []
        while self.position < len(tokens):
            token = self.take()
            if token in ("module", "endmodule"):
                if token == "module":
                    self.skip_to(";")
                continue
            if token in ("input", "output", "wire", "inout"):
                msb, lsb = self.range()
                while True:
                    name = self.name(self.take())
                    widths[name] = (msb, lsb)
                    if token in ("input", "output"):
                        self.ports[name] = token
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.expect(";")
                    break
                continue
            if token == "assign":
                left = self.expression(widths)
                self.expect("=")
                right = self.expression(widths)
                self.expect(";")
                assigns.append((left, right))
                continue
            master = token
            name = self.name(self.take())
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                self.expect(".")
                pin = self.take()
                self.expect("(")
                pins[pin] = self.expression(widths) if self.peek() != ")" else []
                self.expect(")")
                if self.peek() == ",":
                    self.take()
            self.expect(")")
            self.expect(";")
            self.cells[name] = (master, pins)
        for name, (msb, lsb) in widths.items():
            if msb is not None:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.vector_bits.add(f"{name}[{bit}]")
        for left, right in assigns:
            if len(left) != len(right):
                raise Failure(f"{self.path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.alias[target] = source
        self.connect()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            raise Failure(f"{self.path}: expected {token}, found {found} near token {self.position}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def expression(self, widths):
        """A net expression as a list of bit names, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(widths)
                if self.peek() == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise Failure(f"{self.path}: assign loop at {net}")
        return net

    def pin_bits(self, master, pin, bits):
        """Pin names of each bit: a bus pin of width n takes bits [n-1:0], most significant first."""
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

    def connect(self):
        self.connections = {}
        for name, (master, pins) in self.cells.items():
            if master not in self.library:
                raise Failure(f"{self.path}: no Liberty cell {master} for {name}")
            cell_pins = self.library[master]
            connections = {}
            for pin, bits in pins.items():
                if pin not in cell_pins:
                    raise Failure(f"{self.path}: {master} has no pin {pin}")
                for bit_pin, net in self.pin_bits(master, pin, bits):
                    net = self.resolve(net)
                    connections[bit_pin] = net
                    if cell_pins[pin]["direction"] == "output":
                        if net in self.driver:
                            raise Failure(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
            self.connections[name] = connections


def odb_name(name, vector_bits):
    """OpenROAD keeps brackets of escaped Verilog names escaped, and plain for bits of vectors."""
    if name in vector_bits:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def base_name(name):
    match = SUFFIX.match(name)
    return match.group(1) if match else name


# Endpoints and the leaves of their cones

class Design:
    def __init__(self, netlist, library, functions):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.registers = {}
        self.endpoints = {}
        self.clocks = {}
        self.input_ports = set()
        for name, kind in netlist.ports.items():
            bits = [bit for bit in netlist.vector_bits if bit.startswith(name + "[")] or [name]
            for bit in bits:
                if kind == "input":
                    self.input_ports.add(bit)
                else:
                    self.endpoints[("port", bit)] = netlist.resolve(bit)
        for name, (master, pins) in netlist.cells.items():
            connections = netlist.connections[name]
            if FLOP.match(master):
                base = base_name(name)
                if base in self.registers:
                    raise Failure(f"{netlist.path}: two registers named {base}")
                self.registers[base] = name
                self.endpoints[("reg", base)] = connections.get("D")
                self.clocks[("reg", base)] = self.clock_root(connections.get("CLK"))
            elif SEQUENTIAL.match(master) or not self.is_combinational(master):
                if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
                    raise Failure(f"{netlist.path}: sequential cell {master} {name} is not handled")
                for pin, net in connections.items():
                    pin_name = pin.split("[")[0]
                    info = library[master][pin_name]
                    if info["direction"] != "input":
                        continue
                    if info["clock"]:
                        self.clocks[("pin", name, pin)] = self.clock_root(net)
                    else:
                        self.endpoints[("pin", name, pin)] = net

    def is_combinational(self, master):
        return master in self.functions

    def clock_root(self, net):
        for _ in range(64):
            if net is None:
                return None
            if net in self.input_ports:
                return ("port", net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("undriven", net)
            cell, pin = driver
            master = self.netlist.cells[cell][0]
            if master.startswith("ICG"):
                return ("icg", cell)
            if master.startswith(("BUF", "INV", "CKINV")):
                net = self.netlist.connections[cell]["A"]
                continue
            return ("cell", cell)
        return ("deep", net)

    def leaf(self, net):
        """None for a net driven by a combinational gate, else what the net is at the cone's edge."""
        if net in self.input_ports:
            return ("port", net)
        if net.startswith("1'b"):
            return ("const", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        cell, pin = driver
        master = self.netlist.cells[cell][0]
        if FLOP.match(master):
            return ("reg", base_name(cell))
        if self.is_combinational(master):
            return None
        return ("pin", cell, pin)

    def gate(self, net):
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        return cell, master, pin


def gate_class(master):
    return re.sub(r"(x[0-9p]+f?)?_ASAP7_75t_(SL|L|R)$", "", master)


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")


class Signatures:
    """Structural and simulated signatures of each net's cone, over the same leaves for both netlists."""

    def __init__(self, design):
        self.design = design
        self.structure = {}
        self.simulation = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1].endswith("1") else 0
        digest = hashlib.sha256(repr(leaf).encode()).digest()
        value = 0
        counter = 0
        while value.bit_length() < PATTERN_BITS:
            value = (value << 256) | int.from_bytes(hashlib.sha256(digest + bytes([counter])).digest(), "big")
            counter += 1
        return value & MASK

    def of(self, net):
        if net in self.structure:
            return self.structure[net], self.simulation[net]
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.structure:
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                if leaf[0] == "undriven":
                    raise Failure(f"{self.design.netlist.path}: net {current} has no driver")
                self.structure[current] = hash(leaf)
                self.simulation[current] = self.leaf_value(leaf)
                continue
            cell, master, out_pin = self.design.gate(current)
            connections = self.design.netlist.connections[cell]
            inputs = [(pin, net_in) for pin, net_in in sorted(connections.items())
                      if self.design.library[master][pin]["direction"] == "input"]
            if not expanded:
                on_path.add(current)
                stack.append((current, True))
                for _, net_in in inputs:
                    if net_in in on_path:
                        raise Failure(f"{self.design.netlist.path}: combinational loop through {net_in}")
                    if net_in not in self.structure:
                        stack.append((net_in, False))
                continue
            on_path.discard(current)
            values = {pin: self.simulation[net_in] for pin, net_in in inputs}
            self.simulation[current] = evaluate(self.design.functions[master][out_pin], values)
            kind = gate_class(master)
            if kind == "BUF":
                self.structure[current] = self.structure[inputs[0][1]]
            else:
                signatures = [self.structure[net_in] for _, net_in in inputs]
                if SYMMETRIC.match(kind):
                    signatures.sort()
                else:
                    groups = {}
                    for (pin, _), signature in zip(inputs, signatures):
                        groups.setdefault(pin.rstrip("0123456789"), []).append(signature)
                    signatures = [tuple(sorted(group)) for _, group in sorted(groups.items())]
                self.structure[current] = hash((kind, out_pin, tuple(signatures)))
        return self.structure[net], self.simulation[net]


def cone(design, net, cells, leaves, reuse=None):
    """Gates of the cone behind net into cells, its edge nets into leaves. A net in reuse ends the cone."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if reuse and current in reuse:
            leaves[current] = ("net",) + reuse[current]
            continue
        leaf = design.leaf(current)
        if leaf is not None:
            if leaf[0] == "undriven":
                raise Failure(f"{design.netlist.path}: net {current} has no driver")
            leaves[current] = leaf
            continue
        cell, master, _ = design.gate(current)
        if cell in cells:
            continue
        cells[cell] = master
        for pin, net_in in design.netlist.connections[cell].items():
            if design.library[master][pin.split("[")[0]]["direction"] == "input":
                stack.append(net_in)


# Proof of cones that differ in structure but not in simulation

def prove(release, patched, pairs, work, name):
    """Indices of the (release net, patched net) pairs whose cones Yosys does not prove equal."""
    os.makedirs(work, exist_ok=True)
    inputs = {}
    modules = []
    for side, (label, design) in enumerate((("release", release), ("patched", patched))):
        cells = {}
        leaves = {}
        for pair in pairs:
            cone(design, pair[side], cells, leaves)
        names = {}
        for net, leaf in leaves.items():
            if leaf[0] == "const":
                names[net] = f"1'b{leaf[1][-1]}"
            else:
                port = "leaf_" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]
                inputs[port] = leaf
                names[net] = port
        lines = []
        for cell, master in cells.items():
            connections = design.netlist.connections[cell]
            for pin, net in connections.items():
                if design.library[master][pin]["direction"] == "output":
                    wire = f"w_{label}_" + hashlib.sha1(net.encode()).hexdigest()[:16]
                    names[net] = wire
        for cell, master in cells.items():
            connections = design.netlist.connections[cell]
            pin_names = {pin: names[net] for pin, net in connections.items()}
            for pin, net in connections.items():
                if design.library[master][pin]["direction"] == "output":
                    lines.append(f"  wire {names[net]};")
                    expression = verilog_expression(design.functions[master][pin], pin_names)
                    lines.append(f"  assign {names[net]} = {expression};")
        outputs = []
        for index, pair in enumerate(pairs):
            outputs.append(f"endpoint_{index}")
            # Each output gets a cell of its own. With a bare wire, equiv_make rewires the readers of a net that
            # is also another pair's output to that pair's check, and a cone is then proved over the other
            # pairs' results instead of its logic, which both passed pairs that differ and left equal ones open.
            lines.append(f"  assign endpoint_{index} = ~(~{names[pair[side]]});")
        modules.append((label, lines, outputs))
    with open(os.path.join(work, f"{name}.v"), "w") as handle:
        for label, lines, outputs in modules:
            ports = sorted(inputs) + outputs
            handle.write(f"module {label}({', '.join(ports)});\n")
            for port in sorted(inputs):
                handle.write(f"  input {port};\n")
            for output in outputs:
                handle.write(f"  output {output};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
    script = f"read_verilog {name}.v; equiv_make release patched proof; hierarchy -top proof; " \
             "equiv_simple; equiv_status"
    result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", "-p", script], cwd=work,
                            capture_output=True, text=True)
    log = open(os.path.join(work, f"{name}.log")).read()
    if result.returncode != 0 or "Found" not in log:
        raise Failure(f"the proof of {len(pairs)} cones did not run, see {work}/{name}.log")
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\?(endpoint_(\d+))", log):
        unproven.add(int(match.group(2)))
    summary = re.search(r"Found (\d+) \$equiv cells .*?\n.*?Of those cells (\d+) are proven and (\d+) are unproven",
                        log, re.S)
    if summary is None or int(summary.group(1)) != len(pairs):
        raise Failure(f"the proof did not cover every cone, see {work}/{name}.log")
    if int(summary.group(3)) != len(unproven):
        raise Failure(f"unproven cones not all named, see {work}/{name}.log")
    return unproven


# Plan for the database

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--removed", default="", help="release registers whose removal is intended")
    parser.add_argument("--force-changed", default="", help="registers treated as changed")
    parser.add_argument("--force-new", default="", help="registers copied as new ones, named NAME_copy")
    parser.add_argument("--prefix", default="eco_balance")
    parser.add_argument("--no-reuse", action="store_true", help="copy whole cones down to registers and ports")
    arguments = parser.parse_args()

    library = {}
    for path in liberty_files():
        read_liberty(path, library)
    functions = {}
    for cell, pins in library.items():
        if SEQUENTIAL.match(cell):
            continue
        outputs = {pin: info["function"] for pin, info in pins.items() if info["direction"] == "output"}
        if outputs and all(outputs.values()):
            functions[cell] = {pin: parse_function(text) for pin, text in outputs.items()}
    # Tie cells have their constant as a function
    release = Design(Netlist(arguments.release, library), library, functions)
    patched = Design(Netlist(arguments.patched, library), library, functions)

    report = []

    def say(line):
        print(f"eco_balance_cones: {line}")
        report.append(line)

    # Registers by name
    intended = set(arguments.removed.split())
    removed = sorted(set(release.registers) - set(patched.registers))
    new = sorted(set(patched.registers) - set(release.registers))
    unexpected = [name for name in removed if name not in intended]
    if unexpected:
        for name in unexpected:
            say(f"missing {name}")
        raise Failure(f"{len(unexpected)} release registers are missing from the patched netlist: "
                      f"{' '.join(unexpected[:10])}")
    stale = sorted(intended - set(removed))
    if stale:
        raise Failure(f"registers listed for removal are still in the patched netlist: {' '.join(stale)}")

    # Endpoints compared
    release_signatures = Signatures(release)
    patched_signatures = Signatures(patched)
    common = [key for key in patched.endpoints if key in release.endpoints]
    missing_endpoints = [key for key in release.endpoints if key not in patched.endpoints
                         and not (key[0] == "reg" and key[1] in intended)]
    if missing_endpoints:
        raise Failure(f"endpoints of the release missing from the patched netlist: {missing_endpoints[:10]}")
    new_endpoints = [key for key in patched.endpoints if key not in release.endpoints and key[0] != "reg"]
    new_icgs = sorted({key[1] for key in new_endpoints if key[0] == "pin"
                       and patched.netlist.cells[key[1]][0].startswith("ICG")})
    other_new = [key for key in new_endpoints if not (key[0] == "pin" and key[1] in new_icgs)]
    if other_new:
        raise Failure(f"new endpoints other than registers and clock gates are not handled: {other_new[:10]}")

    changed = []
    structural = 0
    simulated = 0
    ambiguous = []
    for key in common:
        release_structure, release_simulation = release_signatures.of(release.endpoints[key])
        patched_structure, patched_simulation = patched_signatures.of(patched.endpoints[key])
        if release_structure == patched_structure:
            continue
        structural += 1
        if release_simulation != patched_simulation:
            simulated += 1
            changed.append(key)
        else:
            ambiguous.append(key)
    proven_different = set()
    if ambiguous:
        pairs = [(release.endpoints[key], patched.endpoints[key]) for key in ambiguous]
        proven_different = {ambiguous[index] for index in prove(release, patched, pairs, arguments.work, "endpoints")}
        changed += sorted(proven_different)
    forced = [("reg", name) for name in arguments.force_changed.split()]
    for key in forced:
        if key not in release.endpoints or key not in patched.endpoints:
            raise Failure(f"forced register {key[1]} is not in both netlists")
        if key not in changed:
            changed.append(key)

    # Clock roots must not move
    moved_clocks = [key for key in release.clocks if key in patched.clocks
                    and release.clocks[key] != patched.clocks[key]]
    if moved_clocks:
        raise Failure(f"clock pins whose clock changed are not handled: {moved_clocks[:10]}")

    changed_ports = [key for key in changed if key[0] == "port"]
    if changed_ports:
        raise Failure(f"output ports whose cone changed are not handled: {changed_ports[:10]}")

    say(f"registers: release {len(release.registers)}, patched {len(patched.registers)}, "
        f"new {len(new)}, removed {len(removed)}")
    say(f"endpoints compared {len(common)}: {structural} differ in structure, {simulated} of them in "
        f"simulation of {PATTERN_BITS} patterns, {len(ambiguous)} went to a proof and "
        f"{len(proven_different)} of those differ; {len(forced)} forced")
    say(f"endpoints changed {len(changed)}, new clock gates {len(new_icgs)}")

    # Cones to copy
    copies = [name for name in arguments.force_new.split()]
    for name in copies:
        if name not in patched.registers:
            raise Failure(f"register {name} to copy is not in the patched netlist")
    cells = {}
    leaves = {}
    roots = []
    for key in changed:
        roots.append(patched.endpoints[key])
    for name in new + copies:
        roots.append(patched.endpoints[("reg", name)])
    for name in new_icgs:
        for pin, net in patched.netlist.connections[name].items():
            if patched.library[patched.netlist.cells[name][0]][pin]["direction"] == "input" and pin != "CLK":
                roots.append(net)
    for net in roots:
        if net is None:
            raise Failure("an endpoint without a net")
        cone(patched, net, cells, leaves)
    full_size = len(cells)

    # Nets of the release that compute a cone net already end the cone there:
    # equal structure over the same edge proves it, equal simulation makes a
    # candidate for the proof. Buffer and tie outputs are never taken, since
    # the layout may have removed or split them.
    release_structure = {}
    release_simulation = {}
    for net, (cell, pin) in release.netlist.driver.items():
        master = release.netlist.cells[cell][0]
        if release.leaf(net) is not None or gate_class(master) in ("BUF", "TIEHI", "TIELO"):
            continue
        structure, simulation = release_signatures.of(net)
        release_structure.setdefault(structure, (net, cell, pin))
        if simulation not in (0, MASK):
            release_simulation.setdefault(simulation, (net, cell, pin))
    reuse = {}
    candidates = []
    for cell, master in ({} if arguments.no_reuse else cells).items():
        for pin, net in patched.netlist.connections[cell].items():
            if library[master][pin]["direction"] != "output":
                continue
            structure, simulation = patched_signatures.of(net)
            if structure in release_structure:
                reuse[net] = release_structure[structure]
            elif simulation in release_simulation:
                candidates.append((release_simulation[simulation], net))
    unproven = prove(release, patched, [(match[0], net) for match, net in candidates], arguments.work, "nets") \
        if candidates else set()
    for index, (match, net) in enumerate(candidates):
        if index not in unproven:
            reuse[net] = match
    say(f"cone nets found in the release: {len(reuse)} ({len(candidates) - len(unproven)} of "
        f"{len(candidates)} by proof)")
    cells = {}
    leaves = {}
    for net in roots:
        cone(patched, net, cells, leaves, reuse)
    say(f"cone gates copied {len(cells)} of {full_size}, nets at the cone's edge {len(leaves)}, "
        f"{sum(1 for leaf in leaves.values() if leaf[0] == 'net')} of them release nets")

    bits = patched.netlist.vector_bits
    new_names = {patched.registers[name]: odb_name(patched.registers[name], bits) for name in new}
    for name in copies:
        new_names[f"{patched.registers[name]}_copy"] = odb_name(f"{base_name(patched.registers[name])}_copy"
                                                                f"{SUFFIX.match(patched.registers[name]).group(2)}",
                                                                bits)

    # Net keys: the patched net name stands for itself
    lines = []
    net_keys = {}

    produced = set()
    for cell, master in cells.items():
        for pin, net in patched.netlist.connections[cell].items():
            if library[master][pin]["direction"] == "output":
                produced.add(net)
    for name in new_icgs:
        produced.add(patched.netlist.connections[name]["GCLK"])

    def key_of(net):
        if net in net_keys:
            return net_keys[net]
        key = f"n{len(net_keys)}"
        net_keys[net] = key
        leaf = None if net in produced else leaves.get(net, patched.leaf(net))
        if leaf is None:
            if net not in produced:
                raise Failure(f"net {net} is driven by a gate outside the copied cones")
            lines.append(f"net\t{key}\tnew")
        elif leaf[0] == "reg":
            if leaf[1] in new:
                lines.append(f"net\t{key}\tflop\t{odb_name(patched.registers[leaf[1]], bits)}")
            else:
                lines.append(f"net\t{key}\treg\t{odb_name(release.registers[leaf[1]], bits)}")
        elif leaf[0] == "port":
            lines.append(f"net\t{key}\tport\t{leaf[1]}")
        elif leaf[0] == "pin":
            lines.append(f"net\t{key}\tpin\t{odb_name(leaf[1], bits)}\t{leaf[2]}")
        elif leaf[0] == "net":
            release_bits = release.netlist.vector_bits
            lines.append(f"net\t{key}\trelease\t{odb_name(leaf[2], release_bits)}\t{leaf[3]}")
        else:
            raise Failure(f"net {net} at a cone's edge: {leaf}")
        return key

    index = 0
    cell_lines = []
    for cell, master in sorted(cells.items()):
        fields = [f"{arguments.prefix}_{index}", master]
        for pin, net in sorted(patched.netlist.connections[cell].items()):
            fields.append(f"{pin}={key_of(net)}")
        cell_lines.append("cell\t" + "\t".join(fields))
        index += 1
    lines += cell_lines

    def clock_of(key):
        root = patched.clocks[key]
        if root is None or root[0] not in ("port", "icg"):
            raise Failure(f"clock of {key} is not a port or clock gate: {root}")
        if root[0] == "icg":
            return f"icg\t{odb_name(root[1], bits)}\t{'new' if root[1] in new_icgs else 'old'}"
        return f"port\t{root[1]}"

    for name in new_icgs:
        master, _ = patched.netlist.cells[name]
        fields = [odb_name(name, bits), master]
        for pin, net in sorted(patched.netlist.connections[name].items()):
            if pin == "CLK":
                continue
            fields.append(f"{pin}={key_of(net)}")
        root = patched.clock_root(patched.netlist.connections[name]["CLK"])
        if root is None or root[0] != "port":
            raise Failure(f"new clock gate {name} is not on a clock port: {root}")
        lines.append("icg\t" + "\t".join(fields) + f"\tport\t{root[1]}")

    for name in new:
        cell = patched.registers[name]
        master = patched.netlist.cells[cell][0]
        size, flavour = FLOP.match(master).groups()
        connections = patched.netlist.connections[cell]
        lines.append(f"flop\t{odb_name(cell, bits)}\tSDFHx{size}_ASAP7_75t_{flavour}\t"
                     f"{key_of(connections['D'])}\t{key_of(connections['QN'])}\t{clock_of(('reg', name))}")
    for name in copies:
        cell = patched.registers[name]
        master = patched.netlist.cells[cell][0]
        size, flavour = FLOP.match(master).groups()
        connections = patched.netlist.connections[cell]
        copy_name = new_names[f"{cell}_copy"]
        copy_output = f"{copy_name}_qn"
        net_keys[copy_output] = copy_output
        lines.append(f"net\t{copy_output}\tnew")
        lines.append(f"flop\t{copy_name}\tSDFHx{size}_ASAP7_75t_{flavour}\t"
                     f"{key_of(connections['D'])}\t{copy_output}\t{clock_of(('reg', name))}")

    for key in changed:
        net = patched.endpoints[key]
        if key[0] == "reg":
            lines.append(f"changed\t{odb_name(release.registers[key[1]], bits)}\tD\t{key_of(net)}")
        else:
            lines.append(f"changed\t{odb_name(key[1], bits)}\t{key[2]}\t{key_of(net)}")
    for name in removed:
        lines.append(f"remove\t{odb_name(release.registers[name], bits)}")

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    say(f"new registers: {' '.join(new) if new else 'none'}")
    say(f"removed registers (intended): {' '.join(removed) if removed else 'none'}")
    if copies:
        say(f"copied as new registers: {' '.join(copies)}")
    for key in changed:
        say(f"changed {key[0]} {' '.join(key[1:])}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco_balance_cones: error: {failure}", file=sys.stderr)
        sys.exit(1)
