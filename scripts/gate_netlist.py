import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed", "tri", "supply0", "supply1"}
DIRECTIONS = {"input", "output", "inout"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

NON_INVERTING = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def base_cell(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


# CELL PIN DIRECTIONS
def read_directions(paths):
    """Output pins of every module in the given Verilog model files."""
    outputs = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = COMMENT.sub(" ", stream.read())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            tokens = [match.group(0) for match in TOKEN.finditer(body.group(2))]
            index = 0
            while index < len(tokens):
                if tokens[index] != "output":
                    index += 1
                    continue
                index += 1
                while index < len(tokens) and tokens[index] not in {";", ")"} and tokens[index] not in DIRECTIONS:
                    token = tokens[index]
                    if token == "[":
                        while index < len(tokens) and tokens[index] != "]":
                            index += 1
                    elif token not in KEYWORDS and re.match(r"[A-Za-z_]", token):
                        names.add(token)
                    index += 1
            outputs[body.group(1)] = names
    return outputs


def model_files(flow_home, project):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = sorted(os.path.join(stdcell, name) for name in os.listdir(stdcell)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    macros = os.path.join(project, "tb", "macros")
    paths += sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".sv"))
    if not paths:
        raise NetlistError(f"no cell models under {stdcell}")
    return paths


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        try:
            self._parse()
        except IndexError:
            raise NetlistError("the netlist ends inside a statement") from None

    def _parse(self):
        text = self.text
        if "/*" in text:
            raise NetlistError("block comments are not expected in a written netlist")
        self.tokens = []
        offsets = []
        for line_start, line in self._lines_without_comments(text):
            for match in TOKEN.finditer(line):
                self.tokens.append(match.group(0))
                offsets.append((line_start + match.start(), line_start + match.end()))
        tokens = self.tokens
        position = 0
        count = len(tokens)

        def line(index):
            index = min(index, count - 1)
            return text.count("\n", 0, offsets[index][0]) + 1 if count else 1

        def expect(value):
            nonlocal position
            if position >= count or tokens[position] != value:
                found = tokens[position] if position < count else "end of file"
                raise NetlistError(f"line {line(position)}: expected '{value}', found '{found}'")
            position += 1

        def name_at(index):
            token = tokens[index]
            return token[1:] if token.startswith("\\") else token

        def net_reference():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    bits.extend(net_reference())
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return bits
            if re.match(r"\d+'", token):
                position += 1
                return [constant_bits(token)]
            if token.startswith("\\"):
                position += 1
                return ["\\" + token[1:]]
            if not re.match(r"[A-Za-z_]", token):
                raise NetlistError(f"line {line(position)}: unexpected '{token}' in a connection")
            position += 1
            if position < count and tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] == ":":
                    high, low = int(index), int(tokens[position + 3])
                    expect_close = position + 4
                    if tokens[expect_close] != "]":
                        raise NetlistError(f"line {line(position)}: bad part select")
                    position = expect_close + 1
                    step = -1 if high >= low else 1
                    return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                if tokens[position + 2] != "]":
                    raise NetlistError(f"line {line(position)}: bad bit select")
                position += 3
                return [f"{token}[{int(index)}]"]
            width = self.widths.get(token)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            return [token]

        def constant_bits(token):
            size, value = token.split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if int(size) != 1 or base not in "bdh" or digits not in {"0", "1", "x", "z"}:
                raise NetlistError(f"line {line(position)}: constant {token} is not a single bit")
            return f"'{digits}"

        expect("module")
        self.top = name_at(position)
        position += 1
        while tokens[position] != ";":
            position += 1
        position += 1

        ended = False
        while position < count:
            token = tokens[position]
            if token == "endmodule":
                position += 1
                ended = True
                break
            if token in DIRECTIONS or token == "wire":
                kind = token
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                        raise NetlistError(f"line {line(position)}: bad range")
                    position += 5
                while True:
                    name = name_at(position)
                    position += 1
                    if width:
                        self.widths[name] = width
                    if kind in DIRECTIONS:
                        self.ports[name] = (kind, width)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if token == "assign":
                position += 1
                left = net_reference()
                expect("=")
                right = net_reference()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line(position)}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            cell_index = position
            cell = tokens[position]
            if not re.match(r"[A-Za-z_]", cell):
                raise NetlistError(f"line {line(position)}: unexpected '{cell}'")
            position += 1
            if tokens[position] == "#":
                raise NetlistError(f"line {line(position)}: parameterized instance of {cell} is not expected")
            name = name_at(position)
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = name_at(position)
                position += 1
                expect("(")
                if tokens[position] == ")":
                    bits = []
                else:
                    bits = net_reference()
                expect(")")
                pins[pin] = bits
            expect(")")
            expect(";")
            self.instances.append(Instance(cell, name, pins, offsets[cell_index][0], offsets[position - 1][1]))
        if not ended:
            raise NetlistError("the module has no endmodule")
        if position < count:
            raise NetlistError(f"line {line(position)}: text after endmodule, '{tokens[position]}'")
        self._resolve_aliases()

    @staticmethod
    def _lines_without_comments(text):
        start = 0
        for line in text.splitlines(keepends=True):
            cut = line.find("//")
            yield start, line if cut < 0 else line[:cut] + "\n"
            start += len(line)

    def _resolve_aliases(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for target, source in self.aliases.items():
            left, right = find(target), find(source)
            if left != right:
                # Keep a port or constant as the name of the joined net.
                if left in self.port_bits() or left.startswith("'"):
                    parent[right] = left
                else:
                    parent[left] = right
        self.canonical = {net: find(net) for net in parent}

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            bits = {}
            for name, (kind, width) in self.ports.items():
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        bits[f"{name}[{bit}]"] = kind
                else:
                    bits[name] = kind
            self._port_bits = bits
        return self._port_bits

    def net(self, bit):
        return self.canonical.get(bit, bit)


# CONNECTIVITY
class Graph:
    """Drivers and loads of every net, with pin directions from the cell models."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.by_name = {}
        self.drivers = {}
        self.loads = {}
        self.port_of = {}
        unknown = set()
        for instance in netlist.instances:
            self.by_name[instance.name] = instance
            if not instance.pins:
                continue
            model = outputs.get(base_cell(instance.cell))
            if model is None:
                unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                for bit in bits:
                    net = netlist.net(bit)
                    if pin in model:
                        if net in self.drivers and not net.startswith("'"):
                            other = self.drivers[net]
                            raise NetlistError(f"net {net} has two drivers, {other[0].name} and {instance.name}")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        if unknown:
            raise NetlistError("no model gives the pins of " + ", ".join(sorted(unknown)))
        for bit, kind in netlist.port_bits().items():
            self.port_of[netlist.net(bit)] = self.port_of.get(netlist.net(bit), []) + [(bit, kind)]

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.netlist.net(bits[0])

    def input_port(self, net):
        for bit, kind in self.port_of.get(net, []):
            if kind == "input":
                return bit
        return None

    def output_ports(self, net):
        return [bit for bit, kind in self.port_of.get(net, []) if kind == "output"]

    def source(self, net):
        """The driving pin behind buffers and inverters, and the number of inversions on the way."""
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inversions
            instance, pin = driver
            if NON_INVERTING.match(instance.cell) or INVERTING.match(instance.cell):
                if INVERTING.match(instance.cell):
                    inversions += 1
                net = self.pin_net(instance, "A")
                if net is None:
                    return driver, net, inversions
                continue
            return driver, net, inversions
        raise NetlistError(f"loop of buffers behind net {net}")

    def clock_root(self, instance):
        """The input port behind a clock pin through buffers, inverters and clock gates, and its inversions."""
        net = self.pin_net(instance, "CLK")
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions
            port = self.input_port(net)
            if port is not None:
                return port, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            cell = driver[0]
            if CLOCK_GATE.match(cell.cell):
                net = self.pin_net(cell, "CLK")
            elif NON_INVERTING.match(cell.cell):
                net = self.pin_net(cell, "A")
            elif INVERTING.match(cell.cell):
                inversions += 1
                net = self.pin_net(cell, "A")
            else:
                return None, inversions
        raise NetlistError(f"loop in the clock network of {instance.name}")


def load(path, project, flow_home):
    netlist = Netlist(path)
    outputs = read_directions(model_files(flow_home, project))
    return netlist, Graph(netlist, outputs)


# SIMULATION COPY
def write_simulation_copy(netlist, target, known_cells=None, rename_vt=False):
    """The netlist without its physical-only cells, with every cell named as its model is."""
    pieces = []
    cursor = 0
    missing = set()
    for instance in netlist.instances:
        cell = instance.cell
        if not instance.pins:
            pieces.append(netlist.text[cursor:instance.start])
            cursor = instance.end
            continue
        name = base_cell(cell) if rename_vt else cell
        if known_cells is not None and name not in known_cells:
            missing.add(name)
        if name != cell:
            pieces.append(netlist.text[cursor:instance.start])
            pieces.append(name)
            cursor = instance.start + len(cell)
    pieces.append(netlist.text[cursor:])
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(sorted(missing)))
    with open(target, "w") as stream:
        stream.write("".join(pieces))


def main(arguments):
    import argparse

    parser = argparse.ArgumentParser(description="Simulation copy of a layout netlist.")
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files that must define every cell")
    parser.add_argument("--rename-vt", action="store_true", help="name every cell by its RVT twin")
    options = parser.parse_args(arguments)
    try:
        netlist = Netlist(options.netlist)
        known = set(read_directions(options.models)) if options.models else None
        write_simulation_copy(netlist, options.target, known, options.rename_vt)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"gate_netlist: {options.netlist}: {error}")
        return 1
    print(f"gate_netlist: {len(netlist.instances)} instances of {netlist.top} read, {options.target} written")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
