import argparse
import re
import sys
from fractions import Fraction

from cells import direction, pins, read_cells, used_masters

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|\S")

# The testbench drives scan_in 20 ns and samples scan_out 1 ns before a rising edge, in a 50 ns
# cycle. Times below are in cycles, with the rising edges on whole numbers.
DRIVE = Fraction(-2, 5)
SAMPLE = Fraction(-1, 50)
HALF = Fraction(1, 2)


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.spans = {}
        self.alias = {}
        self.parse()

    def parse(self):
        items = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        items = [item for item in items if not item[0].startswith("//")]
        position = 0
        while position < len(items):
            word = items[position][0]
            if word in ("module", "input", "output", "inout", "wire", "endmodule"):
                while position < len(items) and items[position][0] not in (";", "endmodule"):
                    position += 1
                position += 1
                continue
            if word == "assign":
                left, position = self.reference(items, position + 1)
                right, position = self.reference(items, position + 1)
                self.alias[left] = right
                position += 1
                continue
            master, name = word, items[position + 1][0].lstrip("\\")
            start = items[position][1]
            position += 3
            connections = {}
            while items[position][0] != ")":
                if items[position][0] == ",":
                    position += 1
                    continue
                pin = items[position + 1][0]
                position += 3
                if items[position][0] == ")":
                    connections[pin] = None
                else:
                    connections[pin], position = self.reference(items, position)
                position += 1
            position += 2
            self.instances[name] = (master, connections)
            self.spans[name] = (start, items[position - 1][2])

    def reference(self, items, position):
        word = items[position][0]
        if word == "{":
            bits = []
            position += 1
            while items[position][0] != "}":
                if items[position][0] != ",":
                    bit, position = self.reference(items, position)
                    bits.append(bit)
                else:
                    position += 1
            return tuple(bits), position + 1
        name = word.lstrip("\\")
        position += 1
        if items[position][0] == "[":
            name += " [" + items[position + 1][0] + "]"
            position += 3
        return name, position

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# CELL ROLES
class Library:
    def __init__(self, cells):
        self.cells = cells
        self.inputs = {}
        self.outputs = {}
        for name, cell in cells.items():
            cell_pins = pins(cell)
            self.inputs[name] = [pin for pin, group in cell_pins.items() if direction(group) == "input"]
            self.outputs[name] = {pin: (group.get("function") or group.get("state_function") or "")
                                  for pin, group in cell_pins.items() if direction(group) == "output"}

    def test_pins(self, master):
        """Scan in and scan out pins of a scan flop, or None."""
        cell = self.cells.get(master)
        if cell is None or not cell.find("test_cell"):
            return None
        roles = {}
        for pin in cell.find("test_cell")[0].find("pin"):
            roles[pin.get("signal_type")] = pin.args[0]
        return roles["test_scan_in"], roles["test_scan_out"]

    def latch(self, master):
        cell = self.cells.get(master)
        if cell is None or not cell.find("latch"):
            return None
        group = cell.find("latch")[0]
        output = [pin for pin, function in self.outputs[master].items() if function == group.args[0]]
        return group.get("data_in"), group.get("enable"), output[0]

    def follow(self, master):
        """Input, output and inversion of a cell that passes one input through."""
        if master not in self.cells or len(self.outputs[master]) != 1:
            return None
        output, function = next(iter(self.outputs[master].items()))
        function = function.replace("(", "").replace(")", "").strip()
        gating = self.cells[master].get("clock_gating_integrated_cell")
        if gating:
            clock = [pin for pin, group in pins(self.cells[master]).items()
                     if group.get("clock_gate_clock_pin") == "true"]
            return clock[0], output, False
        if len(self.inputs[master]) != 1:
            return None
        source = self.inputs[master][0]
        if function == source:
            return source, output, False
        if function == "!" + source:
            return source, output, True
        return None


# TRACING
class Design:
    def __init__(self, netlist, library, chains):
        self.netlist = netlist
        self.library = library
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in netlist.instances.items():
            outputs = library.outputs.get(master, {})
            for pin, net in connections.items():
                if not isinstance(net, str):
                    continue
                net = netlist.net(net)
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.scan_outputs = {self.pad(f"scan_out [{chain}]") for chain in range(chains)}

    def pad(self, port):
        """The pad cell whose pad pin is on a port."""
        for name, (master, connections) in self.netlist.instances.items():
            if master.startswith("sg13g2_IOPad") and self.netlist.net(connections.get("pad") or "") == self.netlist.net(port):
                return name
        raise ValueError(f"no pad cell on {port}")

    def clock(self, net):
        """Clock port that a net traces back to, and whether it is inverted on the way."""
        inverted = False
        for _ in range(64):
            net = self.netlist.net(net)
            if net not in self.drivers:
                return net, inverted
            name, pin = self.drivers[net]
            master, connections = self.netlist.instances[name]
            if master.startswith("sg13g2_IOPadIn"):
                return self.netlist.net(connections["pad"]), inverted
            follow = self.library.follow(master)
            if follow is None:
                raise ValueError(f"clock net {net} is driven by {name} ({master})")
            inverted ^= follow[2]
            net = connections[follow[0]]
        raise ValueError(f"clock net {net} does not reach a port")

    def receivers(self, net):
        """Scan inputs reached from a net through buffers and inverters, with their inversion."""
        found = []
        pending = [(self.netlist.net(net), False)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in self.loads.get(net, []):
                master, connections = self.netlist.instances[name]
                test = self.library.test_pins(master)
                latch = self.library.latch(master)
                follow = self.library.follow(master)
                if test and pin == test[0]:
                    found.append((name, "flop", inverted))
                elif latch and pin == latch[0]:
                    found.append((name, "latch", inverted))
                elif name in self.scan_outputs:
                    found.append((name, "pad", inverted))
                elif follow and pin == follow[0] and not self.library.cells[master].get("clock_gating_integrated_cell"):
                    pending.append((self.netlist.net(connections[follow[1]]), inverted ^ follow[2]))
        return found

    def trace(self, chain):
        """Elements from scan_in[chain] to scan_out[chain], as (name, kind, phase, clock port).
        The phase of a flop is its capturing edge and that of a latch the edge that opens it."""
        start = self.pad(f"scan_in [{chain}]")
        end = self.pad(f"scan_out [{chain}]")
        elements = []
        net = self.netlist.instances[start][1]["p2c"]
        seen = set()
        while True:
            found = self.receivers(net)
            if len(found) != 1:
                where = elements[-1][0] if elements else start
                names = ", ".join(name for name, _, _ in found) or "no scan input"
                raise ValueError(f"chain {chain}: {where} reaches {names}")
            name, kind, inverted = found[0]
            if inverted:
                raise ValueError(f"chain {chain}: the path into {name} inverts")
            if name in seen:
                raise ValueError(f"chain {chain}: loops back to {name}")
            seen.add(name)
            master, connections = self.netlist.instances[name]
            if kind == "pad":
                if name != end:
                    raise ValueError(f"chain {chain} ends on {name}, not on scan_out[{chain}]")
                return elements
            if kind == "flop":
                clock_pin = re.findall(r"\w+", self.library.cells[master].find("ff")[0].get("clocked_on"))[0]
                port, phase_inverted = self.clock(connections[clock_pin])
                elements.append((name, kind, HALF if phase_inverted else Fraction(0), port))
                net = connections[self.library.test_pins(master)[1]]
            else:
                _, enable, output = self.library.latch(master)
                gate_pin = re.findall(r"\w+", enable)[0]
                port, phase_inverted = self.clock(connections[gate_pin])
                open_high = not enable.strip().startswith("!")
                # A latch open while its clock is high opens on the rising edge.
                opening = Fraction(0) if open_high != phase_inverted else HALF
                elements.append((name, kind, opening, port))
                net = connections[output]

    def scan_flops(self):
        return {name for name, (master, _) in self.netlist.instances.items() if self.library.test_pins(master)}


def shift_cycles(elements):
    """Cycles from driving a bit on scan_in to sampling it on scan_out."""
    time = DRIVE
    for _, kind, phase, _ in elements:
        if kind == "flop":
            time = next_edge(time, phase)
        elif (time - phase) % 1 >= HALF:
            time = next_edge(time, phase)
    return next_edge(time, SAMPLE % 1) - SAMPLE


def next_edge(time, phase):
    """First edge of a phase strictly after a time."""
    edge = (time - phase) // 1 + phase
    while edge <= time:
        edge += 1
    return edge


# ALTERED COPY
def swap(netlist, first, second, path):
    """Writes the netlist with the scan inputs of two flops exchanged."""
    text = netlist.text
    nets = {}
    for name in (first, second):
        start, end = netlist.spans[name]
        nets[name] = re.search(r"\.SCD\(([^()]*)\)", text[start:end]).group(1)
    for name, other in ((first, second), (second, first)):
        start, end = netlist.spans[name]
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({nets[other]})", text[start:end])
        text = text[:start] + body + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--report", required=True)
    parser.add_argument("--swap", nargs=3, metavar=("CHAIN", "POSITION", "NETLIST"),
                        help="write a copy with flops POSITION and POSITION+1 of CHAIN exchanged")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    library = Library(read_cells(options.liberty, used_masters(options.netlist)))
    design = Design(netlist, library, options.chains)

    lines = []
    failed = False
    chained = set()
    for chain in range(options.chains):
        try:
            elements = design.trace(chain)
        except ValueError as error:
            lines.append(f"chain {chain} FAIL {error}")
            failed = True
            continue
        flops = [element for element in elements if element[1] == "flop"]
        latches = [element for element in elements if element[1] == "latch"]
        chained.update(name for name, _, _, _ in flops)
        lines.append(f"chain {chain} flops {len(flops)} latches {len(latches)} shift {shift_cycles(elements)}")

        # Segments by clock
        segments = []
        for name, kind, phase, port in elements:
            edge = "falling" if phase else "rising"
            if kind == "latch":
                segments.append([f"lockup {name} on {port}, open from the {edge} edge", None, 0])
            elif not segments or segments[-1][1] != (port, edge):
                segments.append([f"from {name}", (port, edge), 1])
            else:
                segments[-1][2] += 1
        for text, key, count in segments:
            lines.append(f"  {text}" + (f": {count} flops on {' '.join(key)}" if key else ""))

        if options.swap and int(options.swap[0]) == chain:
            position = int(options.swap[1])
            first, second = flops[position][0], flops[position + 1][0]
            swap(netlist, first, second, options.swap[2])
            lines.append(f"  altered copy {options.swap[2]}: scan inputs of {first} and {second} exchanged")

    unchained = design.scan_flops() - chained
    lines.append(f"scan flops {len(design.scan_flops())} on chains {len(chained)} off chains {len(unchained)}")
    for name in sorted(unchained)[:10]:
        lines.append(f"  off chain: {name}")
    if unchained:
        failed = True

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
