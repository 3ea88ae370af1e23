"""Flat netlist of a routed layout, with pin directions from the cells' LEF."""

import re
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
CLOCK_PINS = {"CLK", "clk"}
FREE_PORTS = ("clk", "hclk")


class NetlistError(Exception):
    pass


def read_lef_directions(paths):
    """Each macro's pins and their directions, from LEF files."""
    directions = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no LEF file {path}")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    if not directions:
        raise NetlistError(f"no MACRO in {', '.join(str(path) for path in paths)}")
    return directions


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    """The nets of one connection, a name or a concatenation."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [strip_name(part) for part in re.findall(r"\\\S+|[^\s,]+", text)]


def read_connections(body, where):
    """The pin connections of one instance, taken apart with escaped names kept whole."""
    connections = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        open_paren = body.find("(", start)
        if open_paren < 0:
            raise NetlistError(f"{where}: pin without a connection")
        pin = body[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while index < len(body):
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise NetlistError(f"{where}: unbalanced connection of pin {pin}")
        connections[pin] = split_nets(body[open_paren + 1:index])
        position = index + 1
    return connections


class Netlist:
    """Instances, their cells and connections, and each net's driver and loads."""

    def __init__(self, path, lef_paths):
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no netlist {path}")
        self.directions = read_lef_directions(lef_paths)
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, one flat module expected")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", words[1].split("]")[-1]):
                    self.ports[strip_name(name)] = words[0]
                continue
            if words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    raise NetlistError(f"{path}: assign statement not expected in a routed netlist: {statement[:60]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: statement not understood: {statement[:80]!r}")
            cell, name = match.group(1), strip_name(match.group(2))
            if cell not in self.directions:
                raise NetlistError(f"{path}: cell {cell} of {name} is in no LEF given")
            self.cells[name] = cell
            self.connections[name] = read_connections(match.group(3), f"{path}: {name}")
        if not self.cells:
            raise NetlistError(f"{path} has no instances")
        self.index_nets()

    def index_nets(self):
        for name, connections in self.connections.items():
            pins = self.directions[self.cells[name]]
            for pin, nets in connections.items():
                direction = pins.get(pin, pins.get(f"{pin}[0]"))
                if direction is None:
                    raise NetlistError(f"pin {pin} of {name} is not a pin of {self.cells[name]}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def direction(self, name, pin):
        pins = self.directions[self.cells[name]]
        return pins.get(pin, pins.get(f"{pin}[0]"))

    def output_nets(self, name):
        return [net for pin, nets in self.connections[name].items() if self.direction(name, pin) == "output" for net in nets]

    def input_nets(self, name, skip_clock=True):
        return [net for pin, nets in self.connections[name].items()
                if self.direction(name, pin) == "input" and not (skip_clock and pin in CLOCK_PINS) for net in nets]

    def net_of(self, name, pin):
        nets = self.connections[name].get(pin, [])
        return nets[0] if nets else None

    def clock_network(self):
        """Cells of the clock trees from the clock ports: buffers and inverters, clock gates, and the sinks' clock pins."""
        network = set()
        sinks = {}
        frontier = [(net, net) for net in FREE_PORTS if net in self.loads]
        if not frontier:
            raise NetlistError("neither clock port clk nor hclk drives a load")
        while frontier:
            next_frontier = []
            for net, port in frontier:
                for name, pin in self.loads.get(net, []):
                    cell = self.cells[name]
                    if CLOCK_GATE.match(cell) and pin == "CLK":
                        network.add(name)
                        next_frontier += [(out, port) for out in self.output_nets(name)]
                    elif pin in CLOCK_PINS:
                        sinks[name] = net
                    elif BUFFER.match(cell) and name not in network:
                        network.add(name)
                        next_frontier += [(out, port) for out in self.output_nets(name)]
            frontier = next_frontier
        return network, sinks

    def clock_ancestors(self, net, network):
        """Cells of the clock network above a clock net, nearest first."""
        chain = []
        while net in self.driver:
            name, _ = self.driver[net]
            if name not in network:
                break
            chain.append(name)
            input_pin = "CLK" if CLOCK_GATE.match(self.cells[name]) else None
            if input_pin is None:
                inputs = self.input_nets(name, skip_clock=False)
                if len(inputs) != 1:
                    break
                net = inputs[0]
            else:
                net = self.net_of(name, input_pin)
        return chain
