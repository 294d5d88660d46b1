import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
CELL = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
EXPRESSION = re.compile(r"^[A-Za-z0-9_!*+^() ]+$")

# Outputs of flops and latches change this long after their clock or gate, so that a zero-delay
# clock tree cannot race the data it clocks.
SEQUENTIAL_DELAY = "0.1"


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text, start):
    for match in TOKEN.finditer(text, start):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_body(stream, group):
    pending = None
    for token in stream:
        if token == "}":
            return group
        if token == ";":
            continue
        if pending is None:
            pending = token
            continue
        if token == ":":
            group.attributes[pending] = next(stream)
        elif token == "(":
            values = []
            for value in stream:
                if value == ")":
                    break
                if value != ",":
                    values.append(value)
            after = next(stream)
            if after == "{":
                group.groups.append(parse_body(stream, Group(pending, values)))
            else:
                group.attributes[pending] = values
                if after == "}":
                    return group
                if after != ";":
                    pending = after
                    continue
        else:
            raise ValueError(f"unexpected {token!r} after {pending!r}")
        pending = None
    raise ValueError(f"group {group.kind} is not closed")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                stream = tokens(text, match.end())
                cells[name] = parse_body(stream, Group("cell", [name]))
    return cells


def used_masters(netlist):
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\(", line)
            if match:
                names.add(match.group(1))
    return names - {"module", "input", "output", "inout", "wire", "assign"}


# CELL ROLES
def pins(cell):
    return {pin.args[0]: pin for pin in cell.find("pin")}


def direction(pin):
    return pin.get("direction", "").strip('"')


def expression(text):
    if not EXPRESSION.match(text):
        raise ValueError(f"function {text!r} uses syntax the models do not cover")
    return text.replace("*", "&").replace("+", "|")


def edge(text):
    """Edge and condition of a clock, clear or preset given as a pin or its complement."""
    text = text.strip().strip("()")
    match = re.fullmatch(r"!\s*\(?\s*(\w+)\s*\)?", text)
    if match:
        return "negedge " + match.group(1), "!" + match.group(1)
    if re.fullmatch(r"\w+", text):
        return "posedge " + text, text
    raise ValueError(f"clock or reset {text!r} is not a single pin")


def signals(text):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", text)))


# MODELS
def model(name, cell):
    cell_pins = pins(cell)
    ports = [pin for pin in cell_pins if direction(cell_pins[pin]) in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {direction(cell_pins[pin])} {pin};")

    flops = cell.find("ff")
    latches = cell.find("latch")
    gating = cell.get("clock_gating_integrated_cell")
    if flops:
        lines += flop_body(flops[0])
    elif latches:
        lines += latch_body(latches[0])
    elif gating:
        lines += gate_body(gating, cell_pins)
    elif cell.find("statetable"):
        raise ValueError(f"{name} has a state table that the models do not cover")

    for pin in ports:
        function = cell_pins[pin].get("function") or cell_pins[pin].get("state_function")
        if direction(cell_pins[pin]) in ("output", "inout") and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return lines


def flop_body(flop):
    state, inverse = flop.args
    clock_edge, _ = edge(flop.get("clocked_on"))
    events = [clock_edge]
    branches = []
    clear = flop.get("clear")
    preset = flop.get("preset")
    if clear and preset:
        both = "1'b1" if flop.get("clear_preset_var1", "L").strip('"') == "H" else "1'b0"
        branches.append((f"{edge(clear)[1]} && {edge(preset)[1]}", both))
    if clear:
        events.append(edge(clear)[0])
        branches.append((edge(clear)[1], "1'b0"))
    if preset:
        events.append(edge(preset)[0])
        branches.append((edge(preset)[1], "1'b1"))
    lines = [f"  reg {state};", f"  wire {inverse} = !{state};", f"  always @({' or '.join(events)})"]
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {state} <= #{SEQUENTIAL_DELAY} {value};")
        keyword = "else if"
    prefix = "    else " if branches else "    "
    lines.append(f"{prefix}{state} <= #{SEQUENTIAL_DELAY} {expression(flop.get('next_state'))};")
    return lines


def latch_body(latch):
    state, inverse = latch.args
    enable = expression(latch.get("enable"))
    data = expression(latch.get("data_in"))
    inputs = signals(latch.get("enable") + " " + latch.get("data_in"))
    branches = []
    clear = latch.get("clear")
    preset = latch.get("preset")
    if clear:
        inputs += signals(clear)
        branches.append((expression(clear), "1'b0"))
    if preset:
        inputs += signals(preset)
        branches.append((expression(preset), "1'b1"))
    branches.append((enable, data))
    lines = [f"  reg {state};", f"  wire {inverse} = !{state};",
             f"  always @({' or '.join(sorted(set(inputs)))})"]
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {state} <= #{SEQUENTIAL_DELAY} {value};")
        keyword = "else if"
    return lines


def gate_body(gating, cell_pins):
    if gating.strip('"') not in ("latch_posedge", "latch_posedge_precontrol"):
        raise ValueError(f"clock gate style {gating} is not covered")
    clock = [pin for pin, group in cell_pins.items() if group.get("clock_gate_clock_pin") == "true"]
    enables = [pin for pin, group in cell_pins.items()
               if group.get("clock_gate_enable_pin") == "true" or group.get("clock_gate_test_pin") == "true"]
    state = [pin for pin, group in cell_pins.items() if direction(group) == "internal"]
    if len(clock) != 1 or not enables or len(state) != 1:
        raise ValueError("clock gate pins are not recognized")
    return [f"  reg {state[0]};",
            f"  always @({' or '.join([clock[0]] + enables)})",
            f"    if (!{clock[0]}) {state[0]} <= #{SEQUENTIAL_DELAY} {' | '.join(enables)};"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    masters = used_masters(options.netlist)
    cells = read_cells(options.liberty, masters)
    lines = ["`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        lines += model(name, cells[name])
        lines.append("")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    missing = sorted(masters - set(cells))
    print(f"cells: {len(cells)} models written to {options.out}")
    print(f"cells: not in the Liberty files: {' '.join(missing) if missing else 'none'}")


if __name__ == "__main__":
    sys.exit(main())
