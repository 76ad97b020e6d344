# ==========================================================================
# netlist.py : structural Verilog reader and scan chain tracer
# ==========================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.port_order = []
        self.wires = {}        # name -> (msb, lsb)
        self.instances = []    # (cell, instance, {pin: [bit net, ...] from msb to lsb})
        self.assigns = []      # (left bit nets, right bit nets)

    def bits_of(self, name):
        declared = self.ports.get(name)
        span = (declared[1], declared[2]) if declared else self.wires.get(name)
        if span is None or span[0] is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# --------------------------------------------------------------------------
# Reader
# --------------------------------------------------------------------------
class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def identifier(self, keep_escape=False):
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "escaped":
            return value if keep_escape else value[1:]
        if kind != "name":
            raise ValueError(f"expected a name, found {value!r} at token {self.index}")
        return value

    def range_or_none(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # a net expression as bit nets, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            return constant_bits(value)
        name = self.identifier(keep_escape=True)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), f"0{int(width)}b")
    digits = digits.rjust(int(width), "0")
    return [f"1'b{bit}" for bit in digits]


def read_verilog(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()))
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.identifier())
        modules[module.name] = module
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                module.port_order.append(reader.identifier())
            reader.take(")")
        reader.take(";")
        read_module_body(reader, module)
    return modules


def read_module_body(reader, module):
    while True:
        word = reader.peek()
        if word == "endmodule":
            reader.take()
            return
        if word in ("input", "output", "inout"):
            reader.take()
            msb, lsb = reader.range_or_none()
            while True:
                module.ports[reader.identifier()] = (word, msb, lsb)
                if reader.take() == ";":
                    break
        elif word == "wire":
            reader.take()
            msb, lsb = reader.range_or_none()
            while True:
                module.wires[reader.identifier(keep_escape=True)] = (msb, lsb)
                if reader.take() == ";":
                    break
        elif word == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns.append((left, right))
        else:
            cell = reader.identifier()
            if reader.peek() == "#":
                raise ValueError(f"parameters on instance of {cell} are not read")
            name = reader.identifier()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


# --------------------------------------------------------------------------
# Cell pin directions from the kit's simulation models
# --------------------------------------------------------------------------
def read_cell_outputs(paths):
    outputs = {}
    pattern = re.compile(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in pattern.findall(text):
            names = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", body, re.MULTILINE):
                names.update(part.strip() for part in declaration.split(","))
            outputs[name] = names
    return outputs


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------
class Graph:
    """Bit-level nets of one module, with assigns merged into one net."""

    def __init__(self, module, cell_outputs, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)

        self.ports = {}
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in module.bits_of(name):
                self.ports.setdefault(self.find(bit), []).append((direction, bit))

        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for cell, instance, pins in module.instances:
            if cell in blocks:
                outputs = {pin for pin, spec in blocks[cell].ports.items() if spec[0] == "output"}
            else:
                outputs = cell_outputs.get(cell, set())
            entry = {}
            for pin, nets in pins.items():
                if cell in blocks:
                    names = blocks[cell].bits_of(pin)
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for pin_bit, net in zip(names, nets):
                    root = self.find(net)
                    entry[pin_bit] = root
                    side = self.drivers if pin in outputs else self.loads
                    side.setdefault(root, []).append((instance, cell, pin_bit))
            self.pins[instance] = (cell, entry)

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b

    def net_of(self, instance, pin):
        return self.pins[instance][1].get(pin)

    def input_port(self, net):
        for direction, bit in self.ports.get(net, []):
            if direction == "input":
                return bit
        return None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_plain_flop(cell):
    return cell.startswith("DFF")


def buffer_kind(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if re.match(r"(BUF|HB\d|CKBUF)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


# --------------------------------------------------------------------------
# Clock and chain tracing
# --------------------------------------------------------------------------
def clock_source(graph, net):
    """The input port behind a clock net, through buffers and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        port = graph.input_port(net)
        if port is not None:
            return port
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return f"<{len(drivers)} drivers>"
        instance, cell, pin = drivers[0]
        if cell.startswith("ICG"):
            net = graph.net_of(instance, "CLK")
        elif buffer_kind(cell) is not None:
            net = graph.net_of(instance, "A")
        else:
            return f"<{cell} {instance}>"
    return "<loop>"


def next_links(graph, net, blocks):
    """Scan elements and scan outputs that a net reaches through buffers and
    inverters, as (kind, instance or port, pin, inversions)."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        net, inversions = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        drivers = [instance for instance, cell, pin in graph.drivers.get(net, [])]
        drivers += [bit for direction, bit in graph.ports.get(net, []) if direction == "input"]
        if len(drivers) > 1:
            found.append(("drivers", net, drivers, inversions))
        for direction, bit in graph.ports.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("out", bit, None, inversions))
        for instance, cell, pin in graph.loads.get(net, []):
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, cell, inversions))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
            else:
                kind = buffer_kind(cell)
                if kind is not None:
                    stack.append((graph.net_of(instance, "Y"), inversions + kind))
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.clocks = {}       # clock port -> flop count
        self.elements = []
        self.error = None


def trace_chains(graph, chain_count, blocks, block_chains):
    """Follows every scan_in[k] to scan_out[k]. block_chains gives, per block
    module, its chains by index, with clocks named by the block's own ports."""
    chains = []
    on_chain = set()
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        net = graph.find(f"scan_in[{index}]")
        while True:
            links = next_links(graph, net, blocks)
            last = chain.elements[-1] if chain.elements else f"scan_in[{index}]"
            clashes = [link for link in links if link[0] == "drivers"]
            if clashes:
                kind, name, drivers, inversions = clashes[0]
                shown = graph.ports[name][0][1] if name in graph.ports else name
                chain.error = f"net {shown} after {last} has {len(drivers)} drivers ({', '.join(drivers[:4])})"
                break
            if len(links) != 1:
                chain.error = (f"ends after {last}" if not links else
                               f"forks after {last} into " + ", ".join(link[1] for link in links[:4]))
                break

            kind, name, detail, inversions = links[0]
            chain.inversions += inversions
            if kind == "out":
                if name != f"scan_out[{index}]":
                    chain.error = f"reaches {name}"
                break
            if kind == "flop" and name in on_chain:
                chain.error = f"passes {name} twice"
                break
            chain.elements.append(name)

            if kind == "flop":
                on_chain.add(name)
                chain.length += 1
                chain.inversions += 1
                clock = clock_source(graph, graph.net_of(name, "CLK"))
                chain.clocks[clock] = chain.clocks.get(clock, 0) + 1
                net = graph.net_of(name, "QN")
            else:
                cell = graph.pins[name][0]
                inner = block_chains[cell][int(detail[len("scan_in["):-1])]
                if inner.error is not None:
                    chain.error = f"{name} chain {inner.index} {inner.error}"
                    break
                chain.length += inner.length
                chain.inversions += inner.inversions
                for clock, count in inner.clocks.items():
                    outer = graph.net_of(name, clock) if not clock.startswith("<") else None
                    outer_clock = clock_source(graph, outer) if outer else clock
                    chain.clocks[outer_clock] = chain.clocks.get(outer_clock, 0) + count
                net = graph.net_of(name, "scan_out" + detail[len("scan_in"):])
            if net is None:
                chain.error = f"output of {name} is open"
                break
    return chains, on_chain
