#!/usr/bin/env python3
# ----------------------------------------------------------------------
# memory_reset_check.py  Core reset pin against the kept memories' ports
# ----------------------------------------------------------------------

"""Usage: memory_reset_check.py --top TOP [--parameter NAME=VALUE]...
                                 --cells CELLS.v --work DIR RTL...

The top is elaborated in functional mode (test_mode and scan_en tied to
0) and flattened. A net moves with the reset pin when the pin reaches it
through combinational cells, latches, clock gates, or the clock or
asynchronous set, reset or load of a register. Only a register's data
input stops it, because the register then changes on its own clock
edge. No input of the coefficient or twiddle memory may move with the
pin, and each memory clock must come from a clock gate.
"""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict, deque

RESET_PIN = "core_rst_n"
CLOCK_PIN = "clk_core"
TIED_PINS = ("test_mode", "scan_en")
MEMORIES = ("u_fir_coef", "u_twiddle")
MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_GATE = "sg13g2_slgcp_1"
YOSYS_SECONDS = 300

# ======================================================================
# Cell types
# ======================================================================

# Output bit i depends on input bit i of each operand
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos"}

# Every output bit depends on every input bit
WHOLE_WORD = {
    "$add", "$sub", "$mul", "$neg", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux",
}

# Registers and the inputs that change their output between edges
REGISTERS = {
    "$dff":    ("CLK",),
    "$dffe":   ("CLK",),
    "$sdff":   ("CLK",),
    "$sdffe":  ("CLK",),
    "$sdffce": ("CLK",),
    "$adff":   ("CLK", "ARST"),
    "$adffe":  ("CLK", "ARST"),
    "$aldff":  ("CLK", "ALOAD", "AD"),
    "$aldffe": ("CLK", "ALOAD", "AD"),
    "$dffsr":  ("CLK", "SET", "CLR"),
    "$dffsre": ("CLK", "SET", "CLR"),
}
ASYNC_PORTS = ("ARST", "ALOAD", "AD", "SET", "CLR")

# Transparent latches pass every input
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}

IGNORED = {"$scopeinfo"}


def fail(message):
    print(f"FAIL memory-reset {message}")
    sys.exit(1)


# ======================================================================
# Elaboration
# ======================================================================

def elaborate(args):
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, f"{args.top}.json")
    log = os.path.join(args.work, f"{args.top}.yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    parameters = " ".join(f"-G {value}" for value in args.parameter)
    ports = " ".join(f"{args.top}/{pin}" for pin in TIED_PINS)
    script = "\n".join([
        f"read_verilog -lib {args.cells}",
        f"read_slang --top {args.top} {parameters} {' '.join(args.rtl)}",
        f"hierarchy -top {args.top}",
        "proc",
        "flatten",
        f"delete -port {ports}",
        *(f"connect -set {pin} 1'b0" for pin in TIED_PINS),
        "opt_expr -mux_undef",
        "opt_clean",
        "opt_dff",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ])
    script_file = os.path.join(args.work, f"{args.top}.ys")
    with open(script_file, "w") as handle:
        handle.write(script + "\n")

    try:
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-s", script_file], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"elaboration ran past {YOSYS_SECONDS} s, log {log}")
    if result.returncode != 0 or not os.path.exists(netlist):
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.writelines(tail)
        fail(f"elaboration of {args.top} failed, log {log}")
    return netlist


# ======================================================================
# Netlist graph
# ======================================================================

class Design:
    def __init__(self, netlist, top):
        with open(netlist) as handle:
            data = json.load(handle)
        if top not in data.get("modules", {}):
            fail(f"no module {top} in {netlist}")
        module = data["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Readable name of each bit, public names first
        self.name = {}
        for public in (True, False):
            for net, info in sorted(module["netnames"].items(), key=lambda item: (item[0].count("."), len(item[0]))):
                if bool(info.get("hide_name")) == public:
                    continue
                width = len(info["bits"])
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int) and bit not in self.name:
                        self.name[bit] = net if width == 1 else f"{net}[{index}]"

        # A register keeps the name that elaboration gave its cell
        for name, cell in self.cells.items():
            if cell["type"] in REGISTERS and name.startswith("$driver$"):
                outputs = cell["connections"]["Q"]
                for index, bit in enumerate(outputs):
                    if isinstance(bit, int):
                        self.name[bit] = name[8:] if len(outputs) == 1 else f"{name[8:]}[{index}]"

        # Inputs of each output bit, with the kind of dependence
        self.driver = {}
        self.fanin = defaultdict(list)
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            self.add_cell(name, cell)

        self.fanout = defaultdict(list)
        for bit, inputs in self.fanin.items():
            for source, kind in inputs:
                self.fanout[source].append((bit, kind))

    def label(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.name.get(bit, f"net {bit}")

    def connect(self, cell, outputs, *groups):
        """Each group is a list of input bits and the kind of dependence."""
        for bit in outputs:
            if not isinstance(bit, int):
                continue
            if bit in self.driver:
                fail(f"net {self.label(bit)} has two drivers ({self.driver[bit][1]}, {cell})")
            self.driver[bit] = ("cell", cell)
            for inputs, kind in groups:
                self.fanin[bit].extend((source, kind) for source in inputs if isinstance(source, int))

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({kind}) has no port directions")

        if kind in IGNORED:
            return
        if kind in BITWISE or kind in ("$mux", "$bwmux", "$pmux"):
            self.add_bitwise(name, kind, cell)
        elif kind in WHOLE_WORD:
            inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
            self.connect(name, pins["Y"], (inputs, "logic"))
        elif kind in REGISTERS:
            groups = [(pins[pin], "clock" if pin == "CLK" else "reset") for pin in REGISTERS[kind]]
            self.connect(name, pins["Q"], *groups)
        elif kind in LATCHES:
            inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
            self.connect(name, pins["Q"], (inputs, "latch"))
        elif kind == CLOCK_GATE:
            self.connect(name, pins["GCLK"], (pins["CLK"], "clock"), (pins["GATE"] + pins["SCE"], "enable"))
        elif kind.startswith(MACRO_PREFIX):
            inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
            outputs = [bit for pin, bits in pins.items() if directions[pin] == "output" for bit in bits]
            self.connect(name, outputs, (inputs, "memory"))
        else:
            fail(f"cell type {kind} of {name} is not understood")

    def add_bitwise(self, name, kind, cell):
        pins = cell["connections"]
        width = len(pins["Y"])
        parameters = cell.get("parameters", {})

        # Operands narrower than the output are extended by their sign bit or by 0
        def operand(pin, index):
            bits = pins.get(pin, [])
            if index < len(bits):
                return [bits[index]]
            signed = int(str(parameters.get(f"{pin}_SIGNED", "0")), 2)
            return [bits[-1]] if bits and signed else []

        for index, bit in enumerate(pins["Y"]):
            if kind == "$mux":
                inputs = operand("A", index) + operand("B", index) + pins["S"]
            elif kind == "$bwmux":
                inputs = operand("A", index) + operand("B", index) + operand("S", index)
            elif kind == "$pmux":
                inputs = operand("A", index) + pins["B"][index::width] + pins["S"]
            else:
                inputs = operand("A", index) + operand("B", index)
            self.connect(name, [bit], (inputs, "logic"))

    # ------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------

    def cell_of(self, bit):
        driver = self.driver.get(bit)
        return driver[1] if driver and driver[0] == "cell" else None

    def is_logic(self, bit):
        cell = self.cell_of(bit)
        if cell is None:
            return False
        kind = self.cells[cell]["type"]
        return kind in BITWISE or kind in WHOLE_WORD or kind in ("$mux", "$bwmux", "$pmux")

    def sources(self, bits):
        """Registers, gates, memories and ports behind bits through logic."""
        found = set()
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.driver:
                fail(f"net {self.label(bit)} has no driver")
            if self.is_logic(bit):
                queue.extend(source for source, _ in self.fanin[bit])
            else:
                found.add(bit)
        return found

    def moves_with(self, pin):
        """Every bit that the pin can change between clock edges."""
        parent = {}
        queue = deque()
        for bit in self.ports[pin]["bits"]:
            parent[bit] = None
            queue.append(bit)
        while queue:
            bit = queue.popleft()
            for target, kind in self.fanout[bit]:
                if target in parent:
                    continue
                parent[target] = (bit, kind)
                queue.append(target)
        return parent

    def source_line(self, bit):
        cell = self.cell_of(bit)
        if cell is None:
            return ""
        place = self.cells[cell].get("attributes", {}).get("src", "")
        return os.path.basename(place).rsplit(".", 1)[0] if place else ""

    def path(self, parent, bit):
        """The pin's way to bit, named at each register, gate or latch."""
        steps = []
        while parent.get(bit) is not None:
            source, kind = parent[bit]
            if kind != "logic":
                cell = self.cells[self.cell_of(bit)]
                steps.append(f"{self.label(bit)} ({kind} of {register_kind(cell['type'])})")
            bit = source
        steps.append(self.label(bit))
        return " <- ".join(steps)


def register_kind(kind):
    if kind in REGISTERS:
        return "register"
    if kind in LATCHES:
        return "latch"
    if kind == CLOCK_GATE:
        return "clock gate"
    if kind.startswith(MACRO_PREFIX):
        return "memory"
    return kind


def base_name(label):
    return label.split("[")[0] if label.endswith("]") else label


# ======================================================================
# Check of one memory
# ======================================================================

def describe_source(design, moving, bit):
    """Name, clock and asynchronous controls of one source bit."""
    driver = design.driver[bit]
    if driver[0] == "port":
        return "port", "", ""
    cell = design.cells[driver[1]]
    kind = cell["type"]
    pins = cell["connections"]
    if kind in REGISTERS:
        clocks = sorted({gate_name(design, source) for source in design.sources(pins["CLK"])})
        resets = sorted({base_name(design.label(source))
                         for pin in ASYNC_PORTS if pin in pins
                         for source in design.sources(pins[pin])})
        return "register", ", ".join(clocks), ", ".join(resets) or "none"
    return register_kind(kind), "", ""


def gate_name(design, bit):
    cell = design.cell_of(bit)
    if cell is not None and design.cells[cell]["type"] == CLOCK_GATE:
        return cell.rsplit(".u_cell", 1)[0]
    return design.label(bit)


def check_memory(design, moving, top, memory, cell_name):
    cell = design.cells[cell_name]
    pins = cell["connections"]
    directions = cell["port_directions"]
    failures = 0

    print(f"memory {cell_name} ({cell['type']})")

    # Clock gate of the memory clock
    clock_pins = [pin for pin in pins if pin.endswith("_CLK") and "BIST" not in pin]
    for pin in clock_pins:
        sources = design.sources(pins[pin])
        gates = [bit for bit in sources if design.cell_of(bit)
                 and design.cells[design.cell_of(bit)]["type"] == CLOCK_GATE]
        if len(sources) != 1 or len(gates) != 1:
            names = ", ".join(sorted(design.label(bit) for bit in sources))
            print(f"FAIL memory-reset {top} clock/{memory}: {pin} does not come from one clock gate ({names})")
            failures += 1
            continue
        gate = gate_name(design, gates[0])
        gate_pins = design.cells[design.cell_of(gates[0])]["connections"]
        roots = sorted(design.label(bit) for bit in design.sources(gate_pins["CLK"]))
        enables = design.sources(gate_pins["GATE"] + gate_pins["SCE"])
        print(f"  {pin} from {gate} on {', '.join(roots)}, enable from:")
        print_sources(design, moving, enables)
        if CLOCK_PIN not in roots or len(roots) != 1:
            print(f"FAIL memory-reset {top} clock/{memory}: {pin} gate {gate} is not clocked by {CLOCK_PIN} alone")
            failures += 1
        failures += report_moving(design, moving, f"{top} gate/{memory}", f"{pin} gate enable", {bit: [] for bit in enables})

    # Every other input
    feeds = defaultdict(set)
    tied = 0
    for pin, bits in pins.items():
        if directions[pin] != "input" or pin in clock_pins:
            continue
        tied += sum(not isinstance(bit, int) for bit in bits)
        for source in design.sources(bits):
            feeds[source].add(pin)
    print(f"  other inputs ({tied} bits tied) from:")
    print_sources(design, moving, feeds)
    failures += report_moving(design, moving, f"{top} ports/{memory}", "", feeds)
    for bit in feeds:
        if design.driver[bit][0] == "port":
            print(f"FAIL memory-reset {top} ports/{memory}: input driven by the port {design.label(bit)}")
            failures += 1

    # The ports alone, apart from the gate that clocks their registers
    direct = {base_name(design.label(bit)) for bit in feeds
              if design.driver[bit][0] == "port" or (bit in moving and moving[bit][1] != "clock")}
    if not direct:
        registers = len({base_name(design.label(bit)) for bit in feeds})
        print(f"PASS memory-reset {top} ports/{memory}: {len(feeds)} bits of {registers} registers on its inputs, "
              f"none cleared or set by {RESET_PIN} between clock edges")

    if failures == 0:
        registers = len({base_name(design.label(bit)) for bit in feeds})
        print(f"PASS memory-reset {memory}, {len(feeds)} bits of {registers} registers on its inputs, "
              f"neither they nor its clock gate enable move with {RESET_PIN}")
    return failures


def report_moving(design, moving, key, what, feeds):
    """One failure for each register with a bit that moves with the pin.

    A register clocked by a gate whose enable moves is named once, without
    its path, because the failure of that gate enable is reported itself.
    """
    failures = 0
    rows = {}
    for bit in sorted(feeds, key=design.label):
        if bit not in moving:
            continue
        name = base_name(design.label(bit))
        row = rows.setdefault(name, {"bit": bit, "pins": set()})
        row["pins"].update(feeds[bit])

    clocked = []
    for name, row in rows.items():
        bit = row["bit"]
        into = f" into {', '.join(sorted(row['pins']))}" if row["pins"] else ""
        source, kind = moving[bit]
        if kind == "clock" and what:
            clocked.append(name)
            continue
        if kind == "clock":
            gate = gate_name(design, next(iter(design.sources([source]))))
            print(f"FAIL memory-reset {key.replace('ports/', 'gate/')}: {name}{into} is clocked by {gate}, "
                  f"whose enable moves with {RESET_PIN}")
        else:
            line = design.source_line(bit)
            print(f"FAIL memory-reset {key}: {what + ' ' if what else ''}{name}{into} ({line}) moves with {RESET_PIN}, "
                  f"{design.path(moving, bit)}")
        failures += 1
    if clocked:
        print(f"  (also on the enable, clocked by a gate that moves with {RESET_PIN}: {', '.join(clocked)})")
    return failures


def print_sources(design, moving, bits):
    """One line per register, its bits gathered."""
    rows = {}
    for bit in bits:
        name = base_name(design.label(bit))
        kind, clock, reset = describe_source(design, moving, bit)
        row = rows.setdefault(name, [kind, clock, reset, 0, 0])
        row[3] += 1
        row[4] += bit in moving
    width = max((len(name) for name in rows), default=8)
    print(f"    {'source':<{width}}  {'kind':<10} {'bits':>4} {'moving':>6}  {'clock':<34} asynchronous reset")
    for name in sorted(rows):
        kind, clock, reset, count, moving_bits = rows[name]
        print(f"    {name:<{width}}  {kind:<10} {count:>4} {moving_bits:>6}  {clock:<34} {reset}")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Core reset pin against the kept memories' ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    for path in [args.cells] + args.rtl:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    design = Design(elaborate(args), args.top)
    for pin in (RESET_PIN, CLOCK_PIN):
        if pin not in design.ports:
            fail(f"no port {pin} on {args.top}")
    moving = design.moves_with(RESET_PIN)

    failures = 0
    for memory in MEMORIES:
        cells = [name for name, cell in design.cells.items()
                 if cell["type"].startswith(MACRO_PREFIX) and f".{memory}." in f".{name}"]
        if len(cells) != 1:
            fail(f"{len(cells)} macros found for {memory}, expected 1")
        failures += check_memory(design, moving, args.top, memory, cells[0])

    if failures:
        print(f"memory-reset {args.top}: {failures} failures")
        sys.exit(1)
    print(f"PASS memory-reset {args.top}")


if __name__ == "__main__":
    main()
