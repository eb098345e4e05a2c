#!/usr/bin/env python3
"""Reset assertions that cross between clock domains, on the elaborated RTL."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
from collections import defaultdict, deque

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Cells that hold state, with the pins that clock them, clear them at once, or reset them at an edge
CLOCK_PINS = {"CLK", "WR_CLK", "RD_CLK"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR", "RD_ARST"}
RESET_PINS = {"SRST", "RD_SRST"}
STATE_PREFIXES = ("$dff", "$adff", "$sdff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$sr", "$ff",
                  "$memrd", "$memwr", "$meminit", "$mem")

# Combinational cells whose output bit i depends only on bit i of each input
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$mux", "$pmux", "$bmux", "$demux", "$lut", "$sop", "$tribuf", "$concat", "$slice"}


def elaborate(design, models, work):
    """Read the RTL with the macro models, flatten it and extract synchronous resets."""
    yosys = shutil.which("yosys")
    if yosys is None:
        raise RuntimeError("yosys is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / name) for name in design["files"]] + [str(ROOT / name) for name in models]
    includes = " ".join(f"-I {ROOT / name}" for name in design.get("inc") or [])
    defines = " ".join(f"-D {name}" for name in design.get("defines") or [])
    netlist = work / "elaborated.json"
    script = work / "elaborate.ys"

    # Keep enables in the data logic, so that only a reset to a constant stands apart.
    # opt_dff leaves the reset's multiplexer in front of D with an undefined input, which
    # opt_expr then removes.
    script.write_text(
        f"read_slang -D SYNTHESIS {defines} {includes} --top {design['top']} {' '.join(files)}\n"
        f"hierarchy -top {design['top']}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"tee -q -o {work / 'registers.txt'} select -list t:$dff t:$adff t:$aldff t:$dlatch\n"
        "opt_dff -nodffe\n"
        "opt_expr -mux_undef\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    if netlist.exists():
        netlist.unlink()
    print(f"elaborating {design['top']} from {len(files)} files")
    result = subprocess.run([yosys, "-q", "-l", str(work / "elaborate.log"), str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"yosys failed (exit {result.returncode}), see {work / 'elaborate.log'}")
    modules = json.loads(netlist.read_text())["modules"]
    if design["top"] not in modules:
        raise RuntimeError(f"the netlist has no module {design['top']}")

    # Name registers as the front end did, before opt_dff splits them
    registers = set()
    for line in (work / "registers.txt").read_text().splitlines():
        cell = line.split("/", 1)[-1]
        if cell.startswith("$driver$"):
            registers.add(cell[len("$driver$"):])
    return modules[design["top"]], registers


class Netlist:
    """Bit-level connections of the flattened top."""

    def __init__(self, module, registers):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.readers = defaultdict(list)
        self.input_bit = {}
        self.output_bits = []
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.input_bit[bit] = name
                else:
                    self.output_bits.append((bit, f"{name}[{index}]" if len(port["bits"]) > 1 else name))
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith(STATE_PREFIXES) and kind not in COMBINATIONAL:
                raise RuntimeError(f"cell {name} has type {kind}, which the check does not know")
            for pin, bits in cell["connections"].items():
                output = cell["port_directions"][pin] == "output"
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))
        # Name each bit after the register that drives it, else after its shortest public net
        self.names = {}
        order = sorted(module["netnames"].items(),
                       key=lambda item: (item[0] not in registers, item[1]["hide_name"], len(item[0])))
        for name, net in order:
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and bit not in self.names:
                    self.names[bit] = (name, index if len(net["bits"]) > 1 else None)

    def state(self, name):
        kind = self.cells[name]["type"]
        if kind.startswith("$memrd"):
            return bool(self.cells[name]["parameters"].get("CLK_ENABLE", "0").strip("0") != "")
        return kind.startswith(STATE_PREFIXES)

    def inputs_of(self, name, pin, index):
        """Input bits of a combinational cell that output bit (pin, index) depends on."""
        cell = self.cells[name]
        kind = cell["type"]
        found = []
        for other, bits in cell["connections"].items():
            if cell["port_directions"][other] != "input":
                continue
            if kind in BITWISE and len(bits) == len(cell["connections"][pin]):
                found.append(bits[index])
            elif kind == "$mux" and other in ("A", "B"):
                found.append(bits[index])
            else:
                found.extend(bits)
        return [bit for bit in found if not isinstance(bit, str)]

    def outputs_of(self, name, pin, index):
        """Output bits of a combinational cell that input bit (pin, index) reaches."""
        cell = self.cells[name]
        kind = cell["type"]
        found = []
        for other, bits in cell["connections"].items():
            if cell["port_directions"][other] != "output":
                continue
            if kind in BITWISE and len(bits) == len(cell["connections"][pin]):
                found.append(bits[index])
            elif kind == "$mux" and pin in ("A", "B"):
                found.append(bits[index])
            else:
                found.extend(bits)
        return [bit for bit in found if not isinstance(bit, str)]

    def backward(self, bits):
        """Top inputs and state cells that reach the bits through combinational cells."""
        seen = set()
        ports = set()
        cells = set()
        queue = deque(bit for bit in bits if not isinstance(bit, str))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.input_bit:
                ports.add(self.input_bit[bit])
                continue
            if bit not in self.driver:
                continue
            name, pin, index = self.driver[bit]
            if self.state(name):
                cells.add(name)
                continue
            queue.extend(self.inputs_of(name, pin, index))
        return ports, cells

    def label(self, bit):
        return self.names.get(bit, (f"net {bit}", None))


def pins_of(cell, pins):
    return [bit for pin in pins if pin in cell["connections"] for bit in cell["connections"][pin]]


def clock_pins(cell):
    if cell["type"].startswith(("$dlatch", "$adlatch")):
        return ["EN"]
    return [pin for pin in cell["connections"] if pin in CLOCK_PINS]


def analyse(netlist, clocks, own_reset, ports_at_once=()):
    """Faults of every reset that asserts asynchronously to a clock domain and reaches its logic.

    A reset asserts asynchronously to domain C when it is another domain's reset pin, or comes
    from a synchronizer of another clock. It may reach the data or enable of one bit of C through
    logic, the flop that takes it in. Elsewhere it may only clear flops at once or reset them to a
    constant, because flops that use it as data can see the assertion at different edges.
    Output ports count as flops of the domains whose state drives them, except the ports that
    the specification withdraws at once on a reset (ports_at_once), which no flop of the block reads.
    """
    resets = set(own_reset.values())
    faults = []

    # Clock domain of every cell that holds state
    domain = {}
    for name, cell in netlist.cells.items():
        if not netlist.state(name) or cell["type"].startswith("$meminit"):
            continue
        ports, _ = netlist.backward(pins_of(cell, clock_pins(cell)))
        found = ports & set(clocks)
        if len(found) != 1:
            raise RuntimeError(f"cell {name} ({cell['type']}) is clocked by {sorted(found) or 'no clock port'}")
        domain[name] = found.pop()

    # Cells cleared at once, and the reset pins that clear them, through other such cells too
    direct = {}
    cleared = {}
    for name in domain:
        bits = pins_of(netlist.cells[name], ASYNC_PINS)
        if not bits:
            continue
        ports, cells = netlist.backward(bits)
        direct[name] = ports & resets
        cleared[name] = (set(direct[name]), cells)
    changed = True
    while changed:
        changed = False
        for name, (pins, cells) in cleared.items():
            for other in cells:
                extra = cleared.get(other, (set(), ()))[0] - pins
                if extra:
                    pins |= extra
                    changed = True
    synchronizers = {name for name, pins in direct.items() if pins}
    sources = {name: pins for name, (pins, _) in cleared.items() if pins}

    for clock in clocks:
        members = [name for name, where in domain.items() if where == clock]
        own = [name for name in synchronizers if domain[name] == clock and own_reset[clock] in direct[name]]
        print(f"{clock}: {len(members)} cells that hold state, {len(own)} synchronizer flops cleared by "
              f"{own_reset[clock]}")
        if not members:
            raise RuntimeError(f"no cell is clocked by {clock}")
        if not own:
            raise RuntimeError(f"no reset synchronizer of {clock} is cleared by {own_reset[clock]}")

    # Output ports belong to the domains of the state that drives them
    port_domain = {}
    for bit, label in netlist.output_bits:
        _, cells = netlist.backward([bit])
        port_domain[bit] = (label, {domain[name] for name in cells if name in domain})

    # Follow each source's output through combinational cells to the pins that use it
    uses = defaultdict(set)
    for source in sorted(sources):
        where = domain[source]
        print(f"reset source {describe(netlist, source)}: {where}, cleared by {', '.join(sorted(sources[source]))}")
        seen = set()
        queue = deque(bit for bit in netlist.cells[source]["connections"]["Q"] if not isinstance(bit, str))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            reached = []
            if bit in port_domain:
                label, domains = port_domain[bit]
                if label.split("[")[0] in ports_at_once:
                    print(f"port {label} follows {describe(netlist, source)} at once, as specified")
                else:
                    reached += [(clock, "data", f"port {label}") for clock in domains]
            for name, pin, index in netlist.readers[bit]:
                cell = netlist.cells[name]
                if not netlist.state(name):
                    queue.extend(netlist.outputs_of(name, pin, index))
                    continue
                if name in synchronizers or pin in ASYNC_PINS or pin in RESET_PINS:
                    continue
                if name not in domain:
                    continue
                what = "clock" if pin in clock_pins(cell) else "data"
                reached.append((domain[name], what, sink_label(netlist, name, index)))
            for clock, what, label in reached:
                for pin in sources[source]:
                    if clock != where or pin != own_reset[clock]:
                        uses[(pin, clock)].add((what, label, describe(netlist, source)))

    # One flop of the domain may take the assertion in; any other use sees it at its own edge
    for (pin, clock), found in sorted(uses.items()):
        takers = sorted({label for what, label, _ in found})
        clocked = [label for what, label, _ in found if what == "clock"]
        if len(takers) <= 1 and not clocked:
            print(f"{pin} enters {clock} at one bit: {takers[0]}")
            continue
        froms = sorted({origin for _, _, origin in found})
        faults.append(f"{pin} asserts asynchronously to {clock} and reaches {len(takers)} bits of its logic "
                      f"(from {', '.join(froms)}): {summarize(takers)}")
    return faults


def describe(netlist, name):
    bits = netlist.cells[name]["connections"].get("Q") or netlist.cells[name]["connections"].get("DATA") or []
    labels = sorted({netlist.label(bit)[0] for bit in bits if not isinstance(bit, str)})
    return ", ".join(labels) or name


def sink_label(netlist, name, index):
    """Name of the state bit that a pin belongs to: the flop's output bit, or the memory."""
    cell = netlist.cells[name]
    if cell["type"].startswith("$mem"):
        memory = cell["parameters"].get("MEMID", name).lstrip("\\")
        return f"memory {memory}"
    bits = cell["connections"].get("Q")
    if bits and index < len(bits) and not isinstance(bits[index], str):
        label, position = netlist.label(bits[index])
        return label if position is None else f"{label}[{position}]"
    return name


def summarize(labels):
    """Bits grouped by their register, with a count each."""
    groups = defaultdict(int)
    for label in labels:
        groups[label.split("[")[0]] += 1
    return ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(groups.items()))


def main():
    parser = argparse.ArgumentParser(description="Check that each reset reaches another clock domain's "
                                                 "logic only through one flop of that domain.")
    parser.add_argument("--design", required=True, help="design description (JSON) with top, files and clocks")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET",
                        help="a clock port and the reset port of its own domain")
    parser.add_argument("--work", required=True, help="folder for the elaborated netlist and its log")
    parser.add_argument("--port-at-once", action="append", default=[], metavar="PORT",
                        help="an output port that the specification withdraws at once on a reset")
    parser.add_argument("--expect", help="file of the faults that a bad case must show")
    options = parser.parse_args()

    faults = []
    try:
        design = json.loads((ROOT / options.design).read_text())
        own_reset = dict(item.split("=", 1) for item in options.domain)
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
        if sorted(own_reset) != sorted(clocks) or sorted(own_reset.values()) != sorted(resets):
            raise RuntimeError(f"--domain pairs {own_reset} do not cover the clocks {clocks} and resets {resets}")
        netlist = Netlist(*elaborate(design, options.models, pathlib.Path(options.work)))
        for port in options.port_at_once:
            if port not in netlist.ports or netlist.ports[port]["direction"] != "output":
                raise RuntimeError(f"--port-at-once {port} is not an output port of {design['top']}")
        faults = analyse(netlist, clocks, own_reset, set(options.port_at_once))
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    for fault in faults:
        print(f"FAIL {fault}")
    if options.expect:
        wanted = [line.strip() for line in open(ROOT / options.expect) if line.strip()]
        missing = [item for item in wanted if not any(fault.startswith(item) for fault in faults)]
        extra = [fault for fault in faults if not any(fault.startswith(item) for item in wanted)]
        if missing or extra or not faults:
            print(f"FAIL the bad case did not show: {', '.join(missing) or 'any fault'}"
                  + (f"; and showed more: {len(extra)}" if extra else ""))
            return 1
        print("the bad case failed as expected")
        return 0
    if faults:
        return 1
    print("every reset enters another clock domain through one flop of that domain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
