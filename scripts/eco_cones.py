#!/usr/bin/env python3
"""ECO cone extraction"""

import argparse
import collections
import gzip
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
CLOCK_PASS = re.compile(r"^(BUF|HB\d|CKINV|INV)")
ENDPOINT_PINS = {"DFFHQN": ("D",), "SDFH": ("D",), "ICG": ("ENA",)}


def progress(message):
    print(f"eco_cones: {message}", file=sys.stderr, flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def read_lef_outputs(paths):
    """Output pins of every macro, from the LEF files"""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = []
        self.assigns = []


def parse(path):
    """Modules of a structural netlist, as written by Yosys"""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def expect(value):
        kind, found = take()
        if found != value:
            raise SyntaxError(f"{path}: expected '{value}', found '{found}'")

    def expression():
        """A connection as a list of bits, most significant first"""
        if peek() == "{":
            take()
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take()
                    continue
                expect("}")
                return bits
        kind, value = take()
        if kind == "number":
            if "'" not in value:
                raise SyntaxError(f"{path}: unsized constant {value}")
            size, literal = value.split("'")
            base = literal.lstrip("sS")[0].lower()
            digits = literal.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [("const", (number >> bit) & 1) for bit in reversed(range(int(size)))]
        if peek() == "[":
            take()
            high = int(take()[1])
            if peek() == ":":
                take()
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [("wire", value, index) for index in range(high, low + step, step)]
            expect("]")
            return [("wire", value, high)]
        return [("wire", value, None)]

    module = None
    while position < len(stream):
        kind, word = take()
        if word == "module":
            module = Module(take()[1])
            modules[module.name] = module
            if peek() == "(":
                take()
                while peek() != ")":
                    kind, value = take()
                    if kind == "name":
                        module.ports.append(value)
                take()
            expect(";")
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = int(take()[1])
                expect(":")
                low = int(take()[1])
                expect("]")
                width = (high, low)
            while True:
                name = take()[1]
                module.width[name] = width
                if word != "wire":
                    module.direction[name] = word
                if peek() == ",":
                    take()
                    continue
                expect(";")
                break
        elif word == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns.append((left, right))
        elif kind == "name" and module is not None:
            master = word
            name = take()[1]
            expect("(")
            pins = {}
            while peek() != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                pins[pin] = expression() if peek() != ")" else []
                expect(")")
                if peek() == ",":
                    take()
            take()
            expect(";")
            module.cells.append((master, name, pins))
        else:
            raise SyntaxError(f"{path}: unexpected '{word}'")
    return modules


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """A flat netlist with the database's instance names"""

    def __init__(self, path, outputs, top):
        modules = parse(path)
        self.parent = {}
        self.instances = {}
        self.ports = {}
        self.outputs = outputs
        self.flatten(modules, modules[top], "", None)
        self.build()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second

    def bits(self, module, prefix, bit):
        if bit[0] == "const":
            return bit
        name, index = bit[1], bit[2]
        width = module.width.get(name)
        if index is None and width is not None:
            raise ValueError(f"whole bus {name} where a bit is expected")
        return ("net", prefix, name, index)

    def expand(self, module, bits):
        result = []
        for bit in bits:
            if bit[0] == "wire" and bit[2] is None and module.width.get(bit[1]):
                high, low = module.width[bit[1]]
                step = -1 if high >= low else 1
                result += [("wire", bit[1], index) for index in range(high, low + step, step)]
            else:
                result.append(bit)
        return result

    def flatten(self, modules, module, prefix, port_map):
        for name in module.ports:
            width = module.width.get(name)
            indices = [None] if width is None else list(range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                              -1 if width[0] >= width[1] else 1))
            for index in indices:
                key = ("net", prefix, name, index)
                if port_map is None:
                    label = name if index is None else f"{name}[{index}]"
                    self.ports[label] = (module.direction[name], key)
                else:
                    self.join(key, port_map[(name, index)])
        for left, right in module.assigns:
            left, right = self.expand(module, left), self.expand(module, right)
            for first, second in zip(left, right):
                self.join(self.bits(module, prefix, first), self.bits(module, prefix, second))
        for master, name, pins in module.cells:
            path = escape(name) if not prefix else f"{prefix}/{escape(name)}"
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    bits = self.expand(module, bits)
                    width = child.width.get(pin)
                    indices = [None] if width is None else list(
                        range(width[0], width[1] + (-1 if width[0] >= width[1] else 1), -1 if width[0] >= width[1] else 1))
                    for index, bit in zip(indices, bits):
                        mapping[(pin, index)] = self.bits(module, prefix, bit)
                for port in child.ports:
                    width = child.width.get(port)
                    indices = [None] if width is None else list(
                        range(width[0], width[1] + (-1 if width[0] >= width[1] else 1), -1 if width[0] >= width[1] else 1))
                    for index in indices:
                        mapping.setdefault((port, index), ("net", path, f"unconnected {port}", index))
                self.flatten(modules, child, path, mapping)
            else:
                connections = {}
                for pin, bits in pins.items():
                    bits = self.expand(module, bits)
                    if len(bits) == 1:
                        connections[pin] = self.bits(module, prefix, bits[0])
                        continue
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = self.bits(module, prefix, bit)
                self.instances[path] = (master, connections)

    def build(self):
        """Drivers and loads of every net"""
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, key) in self.ports.items():
            net = self.find(key)
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, connections) in self.instances.items():
            if master not in self.outputs:
                raise KeyError(f"no LEF macro {master} for {name}")
            for pin, key in connections.items():
                net = self.find(key)
                connections[pin] = net
                if pin in self.outputs[master]:
                    if net in self.driver:
                        raise ValueError(f"net of {name}/{pin} has two drivers")
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads[net].append(("pin", name, pin))

    def vectors(self, leaf, functions, count):
        """Values of every net under random values of ports, register outputs and macro outputs"""
        mask = (1 << count) - 1
        values = {}
        for net in set(self.driver) | set(self.loads):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if current[0] == "const":
                    value = mask if current[1] else 0
                elif driver is None:
                    value = 0
                elif driver[0] == "port":
                    value = leaf(("port", driver[1]))
                else:
                    name, pin = driver[1], driver[2]
                    master, connections = self.instances[name]
                    if SEQUENTIAL.match(master):
                        value = leaf(("pin", name, pin))
                    else:
                        inputs = [connections[p] for p in connections if p not in self.outputs[master]]
                        missing = [i for i in inputs if i not in values]
                        if missing:
                            stack += missing
                            continue
                        value = functions[master][pin](
                            {p: values[n] for p, n in connections.items() if p not in self.outputs[master]}, mask)
                values[current] = value
                stack.pop()
        return values

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and output ports"""
        found = {}
        for name, (master, connections) in self.instances.items():
            pins = ENDPOINT_PINS.get(master.split("x")[0], ())
            if master.startswith("fakeram"):
                pins = [p for p in connections if p not in self.outputs[master] and p != "clk"]
            for pin in pins:
                found[("pin", name, pin)] = connections[pin]
        for name, (direction, key) in self.ports.items():
            if direction == "output":
                found[("port", name)] = self.find(key)
        return found

    def clock_root(self, net):
        """Port and clock gates above a clock net"""
        gates = []
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, gates
            if driver[0] == "port":
                return driver[1], gates
            master, connections = self.instances[driver[1]]
            if master.startswith("ICG"):
                gates.append(driver[1])
                net = connections["CLK"]
            elif CLOCK_PASS.match(master):
                inputs = [n for p, n in connections.items() if p not in self.outputs[master]]
                net = inputs[0]
            else:
                return None, gates

    def buffer_depth(self, net):
        depth = 0
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return depth
            master, connections = self.instances[driver[1]]
            if not re.match(r"^(BUF|HB\d)", master):
                return depth
            net = connections["A"]
            depth += 1


def read_functions(paths):
    """Output functions of the combinational cells, from the Liberty files"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = cell.group(1)
            body_end = text.find("\n  cell", cell.end())
            body = text[cell.end():body_end if body_end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                                   r"[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body):
                functions.setdefault(name, {})[pin.group(1)] = compile_function(pin.group(2))
    return functions


def compile_function(text):
    """A Liberty function as a Python function of pin values and the all-ones mask"""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    position = 0

    def expression():
        nonlocal position
        left = term()
        while position < len(words) and words[position] in ("+", "|", "^"):
            operator = "|" if words[position] in ("+", "|") else "^"
            position += 1
            left = f"({left} {operator} {term()})"
        return left

    def term():
        nonlocal position
        left = factor()
        while position < len(words) and (words[position] in ("*", "&") or
                                         words[position] not in ("+", "|", "^", ")")):
            if words[position] in ("*", "&"):
                position += 1
            left = f"({left} & {factor()})"
        return left

    def factor():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            return f"(mask ^ {factor()})"
        if word == "(":
            inner = expression()
            position += 1
            value = inner
        elif word == "0":
            value = "0"
        elif word == "1":
            value = "mask"
        else:
            value = f"pins[{word!r}]"
        while position < len(words) and words[position] == "'":
            position += 1
            value = f"(mask ^ {value})"
        return value

    source = expression()
    return eval(f"lambda pins, mask: {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the database that the ECO starts from")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("plan", help="patch plan to write, or - with --check")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the two netlists agree on every endpoint")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="carluke_cps")
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--chunks", type=int, default=8)
    parser.add_argument("--seed", default="eco")
    options = parser.parse_args()

    # Read both netlists
    outputs = read_lef_outputs(options.lef)
    functions = read_functions(options.liberty)
    progress(f"{len(outputs)} LEF macros, {len(functions)} Liberty cells with functions")
    base = Netlist(options.base, outputs, options.top)
    progress(f"{options.base}: {len(base.instances)} instances")
    new = Netlist(options.new, outputs, options.top)
    progress(f"{options.new}: {len(new.instances)} instances")
    if set(base.ports) != set(new.ports):
        sys.exit("eco_cones: the netlists have different ports")

    # Simulate both on the same random values
    # Clock ports and the held ports stay at 0, so that every clock net is constant and is
    # never matched. Registers and macros give their outputs by name, so a register that exists
    # in both netlists gives both the same value. Each bus is drawn as a word: uniform in half
    # of the patterns, a number below 32 in a quarter of them (address decodes and equal
    # compares are hit there), all zeros or all ones in the rest.
    count = options.patterns
    mask = (1 << count) - 1
    clocks = {"clk", "axi_aclk"}

    def leaf(key, chunk, modes):
        if key[0] == "port" and (key[1] in clocks or key[1] in options.hold):
            return 0
        name = key[1]
        instance = new.instances.get(name) or base.instances.get(name)
        if key[0] == "pin" and instance[0].startswith("ICG"):
            return 0
        uniform, small, ones = modes
        if key[0] == "port":
            text = name
        elif key[2].startswith("rd_out"):
            text = key[2]
        else:
            text = re.sub(r"\$_\w+$", "", name)
        found = re.search(r"\\?\[(\d+)\\?\]$", text)
        index = int(found.group(1)) if found else 0
        bits = random.Random(f"{options.seed} {chunk} {key}").getrandbits(count)
        value = (bits & uniform) | ones | ((bits & small) if index < 5 else 0)
        if key[0] == "pin" and key[2] == "QN":
            value ^= mask
        return value

    chunks = options.chunks
    base_digest, new_digest, base_ones = {}, {}, {}
    for chunk in range(chunks):
        draw = random.Random(f"{options.seed} modes {chunk}")
        choice = [draw.getrandbits(count) for _ in range(3)]
        uniform = choice[0]
        small = ~choice[0] & choice[1] & mask
        ones = ~choice[0] & ~choice[1] & choice[2] & mask
        modes = (uniform, small, ones)
        for netlist, digest in ((base, base_digest), (new, new_digest)):
            values = netlist.vectors(lambda key: leaf(key, chunk, modes), functions, count)
            for net, value in values.items():
                digest[net] = hash((digest.get(net, 0), value))
                if chunk == 0 and netlist is base:
                    base_ones[net] = bin(value).count("1")
            del values
        progress(f"chunk {chunk + 1} of {chunks} simulated ({count} patterns)")

    # Compare the endpoints
    base_ends, new_ends = base.endpoints(), new.endpoints()
    missing = sorted(set(base_ends) - set(new_ends))
    added = sorted(set(new_ends) - set(base_ends))
    changed = sorted(end for end in set(base_ends) & set(new_ends)
                     if base_digest[base_ends[end]] != new_digest[new_ends[end]])
    if missing and not options.check:
        sys.exit(f"eco_cones: {len(missing)} endpoints of the database are not in the new netlist, "
                 f"e.g. {missing[:3]}")
    for end in added:
        if not options.check and (end[0] != "pin" or not new.instances[end[1]][0].startswith("DFF")):
            sys.exit(f"eco_cones: new endpoint {end} is not a flip-flop's data input")
    progress(f"{len(added)} new endpoints, {len(changed)} changed")
    if options.check:
        if missing or added or changed:
            for end in (missing + added + changed)[:10]:
                progress(f"differs at {end}")
            print(f"eco_cones: FAIL, {len(missing)} endpoints missing, {len(added)} new, {len(changed)} changed")
            sys.exit(1)
        print(f"eco_cones: PASS, {len(new_ends)} endpoints agree on {count * options.chunks} patterns")
        return

    # Compare the clocks of the registers in both
    for name, (master, connections) in new.instances.items():
        if master.startswith("DFF") and name in base.instances:
            before = base.clock_root(base.instances[name][1]["CLK"])
            after = new.clock_root(connections["CLK"])
            if before != after:
                sys.exit(f"eco_cones: the clock of {name} was {before} and is {after}")

    # Index the database's nets by value
    # Only values with at least `floor` ones and zeros in the first chunk are matched, because
    # a rare value says little about the function. Among equal nets, a gate's own output comes
    # before buffered copies, and an input port's buffer before the port's net.
    floor = max(16, count // 256)
    matches = {}
    for net, digest in base_digest.items():
        ones = base_ones[net]
        if ones < floor or count - ones < floor or net not in base.driver:
            continue
        driver = base.driver[net]
        if driver[0] == "port":
            rank, reference = (1, 0), f"port:{driver[1]}"
        else:
            rank, reference = (0, base.buffer_depth(net)), f"pin:{driver[1]}/{driver[2]}"
        if digest not in matches or (rank, reference) < matches[digest]:
            matches[digest] = (rank, reference)

    # Walk the new cones from their endpoints
    new_registers = sorted({end[1] for end in added})
    lines = []
    for name in new_registers:
        master, connections = new.instances[name]
        port, gates = new.clock_root(connections["CLK"])
        domain = {"clk": "core", "axi_aclk": "axi"}.get(port)
        if domain is None or gates:
            sys.exit(f"eco_cones: new register {name} is clocked from {port} through {gates or 'no'} gates")
        lines.append(f"register {name} {master} {domain}")

    references = {}
    gates = {}
    reused = set()

    def reference(net):
        if net in references:
            return references[net]
        match = matches.get(new_digest[net])
        if match:
            references[net] = match[1]
            reused.add(match[1])
            return match[1]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"eco_cones: no net of the database matches {net}")
        name, pin = driver[1], driver[2]
        master, connections = new.instances[name]
        if name in new_registers:
            references[net] = f"register:{name}/{pin}"
            return references[net]
        if SEQUENTIAL.match(master):
            sys.exit(f"eco_cones: no net of the database matches the output of {name}")
        references[net] = f"gate:{name}/{pin}"
        gates[name] = None
        gates[name] = (master, [(p, n) for p, n in sorted(connections.items()) if p not in new.outputs[master]])
        for p, n in gates[name][1]:
            reference(n)
        return references[net]

    sys.setrecursionlimit(100000)
    endpoint_lines = []
    for end in added + changed:
        target = f"{end[1]}/{end[2]}" if end[0] == "pin" else f"port:{end[1]}"
        kind = "new" if end in added else "changed"
        endpoint_lines.append(f"endpoint {kind} {target} {reference(new_ends[end])}")
    for name in sorted(gates):
        master, inputs = gates[name]
        lines.append(f"gate {name} {master} " + " ".join(f"{p}={references[n]}" for p, n in inputs))
    lines += endpoint_lines

    with open(options.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"{len(new_registers)} new registers, {len(changed)} changed endpoints, {len(gates)} new gates, "
             f"{len(reused)} nets of the database reused, plan in {options.plan}")


if __name__ == "__main__":
    main()
