#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py    Changed register cones between two top netlists
# ----------------------------------------------------------------------

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

def cell_kind(master):
    """Function of a kit cell, without drive strength and threshold flavour."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+)f?$", "", base)


def is_register(master):
    return bool(re.match(r"(DFF|SDF|DLL|DHL|ASYNC)", master))


def register_name(name):
    """Register name without the escape and the mapper's cell suffix."""
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_lef_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if found and name:
                pins[name] = found.group(1).lower()
                name = None
    widths = defaultdict(int)
    directions = {}
    for pin, direction in pins.items():
        found = re.match(r"(.+)\[(\d+)\]$", pin)
        base = found.group(1) if found else pin
        widths[base] = max(widths[base], int(found.group(2)) + 1 if found else 1)
        directions[base] = direction
    return widths, directions


class Netlist:
    def __init__(self, path, macro_pins):
        self.vectors = {}
        self.ports = {}
        self.insts = {}
        self.assigns = []
        self.macro_widths, self.macro_directions = macro_pins
        self.read(path)
        self.resolve()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            found = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*$",
                             statement)
            if found:
                kind, high, low, name = found.groups()
                name = name.replace("\\", "")
                if high is not None:
                    self.vectors[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    self.ports[name] = kind
                continue
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if found:
                self.assigns.append((found.group(1), found.group(2)))
                continue
            found = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, flags=re.S)
            if found:
                master, name, pins = found.groups()
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, flags=re.S):
                    connections[pin] = expression.strip()
                self.insts[name.replace("\\", "")] = (master, connections)
                continue
            raise ValueError(f"{path}: statement not understood: {statement[:120]}")

    @staticmethod
    def statements(body):
        """Splits on semicolons outside escaped identifiers."""
        current = []
        escaped = False
        for char in body:
            if escaped:
                if char.isspace():
                    escaped = False
                current.append(char)
            elif char == "\\":
                escaped = True
                current.append(char)
            elif char == ";":
                yield "".join(current)
                current = []
            else:
                current.append(char)

    def bits(self, expression):
        """Bits of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in self.split_concat(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        found = re.match(r"(\d+)'b([01xz]+)$", expression)
        if found:
            return ["const:" + bit for bit in found.group(2)]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        found = re.match(r"(" + IDENTIFIER + r")\s*\[(\d+)(?::(\d+))?\]$", expression)
        if found:
            name, high, low = found.group(1), int(found.group(2)), found.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= int(low) else 1
            return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    @staticmethod
    def split_concat(text):
        parts = []
        current = []
        escaped = False
        for char in text:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
                current.append(char)
            elif char == ",":
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
        parts.append("".join(current))
        return [part.strip() for part in parts if part.strip()]

    def resolve(self):
        # Aliases from assignments, by union-find on net bits
        self.parent = {}
        for left, right in self.assigns:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"assign widths differ: {left} = {right}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        # Pins of every instance by bit
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.insts.items():
            pins = {}
            for pin, expression in connections.items():
                bits = [self.find(bit) for bit in self.bits(expression)]
                if master in self.macro_widths or master == "sre_bucket":
                    width = self.macro_widths.get(pin, 1)
                    if width == 1 and len(bits) == 1 and f"{pin}[0]" not in self.macro_directions:
                        names = [pin]
                    else:
                        names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                    if len(names) != len(bits):
                        raise ValueError(f"{name}.{pin}: {len(bits)} bits for width {len(names)}")
                    output = self.macro_directions.get(pin) == "output"
                else:
                    names = [pin]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
                    if output:
                        if net in self.driver:
                            raise ValueError(f"{net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
            self.pins[name] = pins
        for port, kind in self.ports.items():
            for bit in self.bits(port):
                net = self.find(bit)
                if kind == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Constants and port names stay the representatives
            if a.startswith("const:") or a in self.port_bits():
                self.parent[b] = a
            else:
                self.parent[a] = b

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for port in self.ports for bit in self.bits(port)}
        return self._port_bits

    def master(self, name):
        return self.insts[name][0]


# ----------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------

class Signatures:
    """A net's signature names its function by structure: kit cell kinds and
    pins down to register outputs, ports and macro pins. Buffers pass their
    input's signature."""

    def __init__(self, netlist, anonymous=None):
        self.netlist = netlist
        self.anonymous = anonymous or {}
        self.cache = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return "const " + net[6:]
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        inst, pin = driver
        if inst == "port":
            return "port " + pin
        master = netlist.master(inst)
        if is_register(master):
            if re.match(r"_\d+_$", inst):
                return "anonymous " + self.anonymous.get(inst, "")
            return f"register {register_name(inst)} {pin}"
        if master == "sre_bucket":
            return f"macro {inst} {pin}"
        kind = cell_kind(master)
        if kind == "TIEHI":
            return "const 1"
        if kind == "TIELO":
            return "const 0"
        return None

    def of(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.cache:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.cache[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = self.netlist.driver[top]
            master = self.netlist.master(inst)
            inputs = [(name, bit) for name, bit in sorted(self.netlist.pins[inst].items()) if name != pin]
            pending = [bit for name, bit in inputs if bit not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            kind = cell_kind(master)
            if kind == "BUF" and len(inputs) == 1:
                self.cache[top] = self.cache[inputs[0][1]]
            else:
                text = kind + " " + pin + " " + " ".join(f"{name}={self.cache[bit]}" for name, bit in inputs)
                self.cache[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.cache[net]


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def read_functions(paths):
    """Output functions of the kit's combinational cells, as Python
    expressions on integers used as bit vectors."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            pins = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", cell, flags=re.S):
                found = re.search(r"function\s*:\s*\"([^\"]+)\"", body)
                if found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin] = compile(expression, name, "eval")
            if pins:
                functions[name] = pins
    return functions


# Each pattern batch sets a leaf with its own probability, so that wide
# decodes are seen both true and false.
BATCH_BITS = 1024
BATCHES = [(1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
MASK = (1 << (BATCH_BITS * len(BATCHES))) - 1


def leaf_value(leaf):
    if leaf == "const 0":
        return 0
    if leaf == "const 1":
        return MASK
    generator = random.Random(hashlib.sha1(leaf.encode()).hexdigest())
    value = 0
    for terms, invert in BATCHES:
        word = (1 << BATCH_BITS) - 1
        for _ in range(terms):
            word &= generator.getrandbits(BATCH_BITS)
        if invert:
            word ^= (1 << BATCH_BITS) - 1
        value = (value << BATCH_BITS) | word
    return value


class Simulation:
    """Values of every net over the pattern batches, with the same value for
    a register output, port or macro pin of the same name in both netlists."""

    def __init__(self, netlist, signatures, functions):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.cache = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.cache:
                stack.pop()
                continue
            leaf = self.signatures.leaf(top)
            if leaf is not None:
                self.cache[top] = leaf_value(leaf)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[top]
            master = self.netlist.master(inst)
            inputs = {name: bit for name, bit in self.netlist.pins[inst].items() if name not in OUTPUT_PINS}
            pending = [bit for bit in inputs.values() if bit not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"no function for {master} {pin}")
            values = {name: self.cache[bit] for name, bit in inputs.items()}
            self.cache[top] = eval(function, {}, values) & MASK
            stack.pop()
        return self.cache[net]


def endpoints(netlist):
    """Register inputs, macro inputs and output ports, keyed by name and pin."""
    points = {}
    for name, pins in netlist.pins.items():
        master = netlist.master(name)
        if is_register(master):
            key = register_name(name) if not re.match(r"_\d+_$", name) else name
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    points[("register", key, pin)] = net
        elif master == "sre_bucket":
            for pin, net in pins.items():
                if netlist.macro_directions.get(re.sub(r"\[\d+\]$", "", pin)) != "output":
                    points[("macro", name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(port):
                points[("port", bit, "")] = netlist.find(bit)
    return points


def anonymous_registers(netlist):
    return [name for name in netlist.insts
            if is_register(netlist.master(name)) and re.match(r"_\d+_$", name)]


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", required=True, help="partition abstract, for its pin directions")
    parser.add_argument("--liberty", required=True, nargs="+", help="kit Liberty files, for cell functions")
    parser.add_argument("--out", required=True, help="patch for the ECO stage")
    arguments = parser.parse_args()

    macro_pins = read_lef_pins(arguments.lef)
    base = Netlist(arguments.base, macro_pins)
    new = Netlist(arguments.new, macro_pins)

    # Unnamed registers are matched by the signature of their input
    first = {}
    for netlist in (base, new):
        signatures = Signatures(netlist)
        first[id(netlist)] = {name: signatures.of(netlist.pins[name]["D"]) for name in anonymous_registers(netlist)}
    base_anonymous = first[id(base)]
    new_anonymous = first[id(new)]
    renamed = {}
    for name, signature in new_anonymous.items():
        matches = [old for old, old_signature in base_anonymous.items() if old_signature == signature]
        if len(matches) == 1:
            renamed[name] = matches[0]
    base_signatures = Signatures(base, {name: name for name in base_anonymous})
    new_signatures = Signatures(new, {name: renamed.get(name, name) for name in new_anonymous})

    base_points = endpoints(base)
    new_points = endpoints(new)
    for name, old in renamed.items():
        for pin in ("CLK", "D"):
            if ("register", name, pin) in new_points:
                new_points[("register", old, pin)] = new_points.pop(("register", name, pin))

    # An endpoint whose structure differs is compared by simulation, since
    # the mapper restructures logic well away from any change.
    functions = read_functions(arguments.liberty)
    base_values = Simulation(base, base_signatures, functions)
    new_values = Simulation(new, new_signatures, functions)
    changed = []
    added = []
    restructured = 0
    for key, net in sorted(new_points.items()):
        if key not in base_points:
            added.append(key)
        elif new_signatures.of(net) != base_signatures.of(base_points[key]):
            if new_values.of(net) != base_values.of(base_points[key]):
                changed.append(key)
            else:
                restructured += 1
    removed = sorted(key for key in base_points if key not in new_points)

    # Nets of the base netlist by signature, preferring a driver that is not
    # a buffer, to reuse as cone boundaries
    reuse = {}
    for net, (inst, pin) in base.driver.items():
        signature = base_signatures.of(net)
        leaf = base_signatures.leaf(net)
        if inst == "port":
            entry = ("port", pin, "")
        elif leaf is not None and leaf.startswith("const"):
            continue
        elif leaf is not None:
            master = base.master(inst)
            entry = ("register" if is_register(master) else "macro", inst, pin)
        else:
            if cell_kind(base.master(inst)) == "BUF":
                continue
            entry = ("cell", inst, pin)
        reuse.setdefault(signature, entry)

    # New cells: every gate in the changed and added cones whose output has no
    # equal in the base netlist
    cells = {}
    net_refs = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if net.startswith("const:"):
            net_refs[net] = "const " + net[6:]
            return net_refs[net]
        signature = new_signatures.of(net)
        if signature in reuse:
            kind, inst, pin = reuse[signature]
            net_refs[net] = f"{kind} {inst} {pin}".strip()
            return net_refs[net]
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"new netlist: {net} has no driver")
        inst, pin = driver
        master = new.master(inst)
        kind = cell_kind(master)
        if kind in ("TIEHI", "TIELO"):
            net_refs[net] = "const " + ("1" if kind == "TIEHI" else "0")
            return net_refs[net]
        if inst == "port" or master == "sre_bucket":
            raise ValueError(f"new netlist: {net} from {inst} has no equal in the base")
        if is_register(master):
            name = renamed.get(inst, register_name(inst))
            net_refs[net] = f"register {name} {pin}"
            return net_refs[net]
        net_refs[net] = f"new {inst} {pin}"
        stack = [inst]
        while stack:
            current = stack.pop()
            if current in cells:
                continue
            connections = {}
            cells[current] = (new.master(current), connections)
            for cell_pin, bit in sorted(new.pins[current].items()):
                if cell_pin in OUTPUT_PINS:
                    connections[cell_pin] = f"new {current} {cell_pin}"
                else:
                    connections[cell_pin] = reference(bit)
        return net_refs[net]

    sys.setrecursionlimit(100000)
    lines = []
    for key in changed + added:
        kind, name, pin = key
        source = reference(new_points[key])
        lines.append(f"{'connect' if key in changed else 'add'} {kind} {name} {pin or '-'} {source}")
    new_registers = sorted({key[1] for key in added if key[0] == "register"})
    for name in new_registers:
        inst = next(inst for inst in new.insts if register_name(inst) == name)
        lines.append(f"register {name} {new.master(inst)} {inst}")
    for name in sorted({key[1] for key in removed if key[0] == "register"}):
        lines.append(f"remove register {name}")
    for inst, (master, connections) in sorted(cells.items()):
        pins = " ".join(f"{pin}={value.replace(' ', ':')}" for pin, value in connections.items())
        lines.append(f"cell {inst} {master} {pins}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# {len(changed)} changed, {len(added)} added and {len(removed)} removed endpoints, "
                     f"{len(cells)} new cells\n")
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(changed)} changed, {len(added)} added and {len(removed)} removed endpoints, "
          f"{len(cells)} new cells, {len(renamed)} unnamed registers matched, "
          f"{restructured} endpoints restructured with equal values")
    for key in changed + added + removed:
        state = "changed" if key in changed else "added" if key in added else "removed"
        print(f"  {state:8s} {' '.join(part for part in key if part)}")


if __name__ == "__main__":
    main()
