#!/usr/bin/env python3
"""Scan shift simulation of a laid-out level."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_MODELS = [
    "verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "verilog/stdcell/empty.v",
]
PROJECT_MODELS = "tb/models"
SHIFT_PERIOD_NS = 10
WARM_UP_CYCLES = 4
CHAIN_PINS = ("SI", "A")

# Cells that a chain may pass through, and whether they invert
PASS_CELLS = [
    (re.compile(r"^(INV|CKINV)"), True),
    (re.compile(r"^(BUF|HB)"), False),
]
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^((?:DFF|ICG|DHL|DLL|ASYNC)\w*)_ASAP7_75t_(?:R|L|SL)$")

# Statements of a netlist as the layout writes it
PORT = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;"
INSTANCE = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$"
CONNECTION = r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)"


class ScanError(Exception):
    pass


class Netlist:
    """One flat module as written by the layout: cells, their pins and the loads of each net."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
        if not header:
            raise ScanError(f"{path} holds no module")
        self.name = header.group(1)
        body = text[header.end():]
        for kind, msb, lsb, name in re.findall(PORT, body, re.M):
            self.ports[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
        for statement in re.finditer(INSTANCE, body, re.M | re.S):
            master, name, connections = statement.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(CONNECTION, connections):
                bits = expand(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net is not None and (pin in CHAIN_PINS or pin.startswith("scan_in[")):
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source_net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.loads.setdefault(source_net.lstrip("\\"), []).append(("assign", target.lstrip("\\")))

    def width(self, port):
        kind, msb, lsb = self.ports.get(port, (None, None, None))
        if kind is None:
            return 0
        return 1 if msb is None else abs(msb - lsb) + 1

    def masters(self):
        return {master for master, _ in self.cells.values()}


def expand(expression):
    """Bits of a connection, most significant first; None for a constant or an open pin."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += expand(part)
        return bits
    if not expression or "'" in expression:
        return [None]
    return [expression.lstrip("\\").rstrip()]


def pass_cell(master):
    for pattern, inverts in PASS_CELLS:
        if pattern.match(master):
            return inverts
    return None


def successors(netlist, net, index):
    """Chain elements that a net reaches through buffers and inverters, with their inversion."""
    found, seen, pending = [], set(), [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{index}]":
            found.append(("port", current, inverted))
        for cell, pin in netlist.loads.get(current, []):
            if cell == "assign":
                pending.append((pin, inverted))
                continue
            master, pins = netlist.cells[cell]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", cell, inverted))
            elif pin.startswith("scan_in["):
                if pin != f"scan_in[{index}]":
                    raise ScanError(f"chain {index} enters {cell} at {pin}")
                found.append(("block", cell, inverted))
            elif pin == "A":
                inverts = pass_cell(master)
                if inverts is not None and pins.get("Y"):
                    pending.append((pins["Y"], inverted ^ inverts))
    return found


def trace(netlist, index, blocks):
    """Follow chain index from scan_in to scan_out: its flops, blocks passed, inversion and order."""
    net = f"scan_in[{index}]"
    flops, passed, inverted, order = [], [], False, []
    visited = set()
    while True:
        found = successors(netlist, net, index)
        if len(found) != 1:
            raise ScanError(f"chain {index} splits or stops after {len(flops)} flops "
                            f"({len(found)} successors of net {net})")
        kind, name, inversion = found[0]
        inverted ^= inversion
        if kind == "port":
            return flops, passed, inverted, order
        if name in visited:
            raise ScanError(f"chain {index} loops at {name}")
        visited.add(name)
        master, pins = netlist.cells[name]
        if kind == "block":
            if master not in blocks:
                raise ScanError(f"chain {index} enters {name}, a {master} with no traced chains")
            length, block_inverted = blocks[master][index]
            passed.append((name, length))
            order.append((name, length))
            inverted ^= block_inverted
            net = pins.get(f"scan_out[{index}]")
            if net is None:
                raise ScanError(f"chain {index} ends in {name}, whose scan_out[{index}] is open")
            continue
        flops.append(name)
        if order and order[-1][0] is None:
            order[-1] = (None, order[-1][1] + 1)
        else:
            order.append((None, 1))
        inverted ^= True
        net = pins.get("QN")
        if net is None:
            raise ScanError(f"chain {index} ends at {name}, whose QN is open")


def trace_all(netlist, blocks):
    chains = []
    for index in range(netlist.width("scan_in")):
        flops, passed, inverted, order = trace(netlist, index, blocks)
        length = len(flops) + sum(length for _, length in passed)
        chains.append({"flops": flops, "passed": passed, "length": length, "inverted": inverted, "order": order})
    return chains


def check_coverage(netlist, chains):
    """Every scan flop of the level sits on exactly one chain."""
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    chained = [name for chain in chains for name in chain["flops"]]
    missing = flops - set(chained)
    if missing:
        raise ScanError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if len(chained) != len(set(chained)):
        raise ScanError("a scan flop sits on two chains")
    return len(flops)


def off_chain(netlist):
    """Sequential cells that are not scan flops, counted by master without its threshold flavour."""
    counts = {}
    for master, _ in netlist.cells.values():
        found = SEQUENTIAL.match(master)
        if found:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"


def mutate(netlist_path, chains, kind, chain, output):
    """Write a copy of a netlist with one fault on a chain, halfway along it."""
    if chain >= len(chains):
        raise ScanError(f"there is no chain {chain} to break")
    flops = chains[chain]["flops"]
    if not flops:
        raise ScanError(f"chain {chain} has no flops of this level to break")
    victim = flops[len(flops) // 2]
    pin = {"cut": "SI", "enable": "SE"}[kind]
    with open(netlist_path) as source:
        text = source.read()
    escaped = re.escape(victim)
    statement = re.compile(rf"^(\s*\S+\s+\\?{escaped}\s*\(.*?\.{pin}\()([^)]*)(\))", re.M | re.S)
    text, count = statement.subn(lambda found: found.group(1) + "1'b0" + found.group(3), text, count=1)
    if count != 1:
        raise ScanError(f"cannot find pin {pin} of {victim} in {netlist_path}")
    with open(output, "w") as target:
        target.write(text)
    print(f"bad netlist: {pin} of {victim} (flop {len(flops) // 2} of chain {chain}) tied low, "
          f"written to {output}")


def kit_modules():
    """Module name and port text of every cell model of the kit."""
    modules = {}
    for path in KIT_MODELS:
        with open(os.path.join(PLATFORM, path)) as source:
            text = source.read()
        for found in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, _, ports, body = found.groups()
            ports = [port.strip() for port in ports.split(",")] if ports else []
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            modules[name] = (ports, directions)
    return modules


def write_cell_aliases(masters, path):
    """Models of the LVT and SLVT cells, each a shell around its RVT twin."""
    modules = kit_modules()
    project = set()
    for model in glob.glob(os.path.join(PROJECT_MODELS, "*.v")):
        with open(model) as source:
            project.update(re.findall(r"^module\s+(\w+)", source.read(), re.M))
    lines, missing = [], []
    for master in sorted(masters):
        if master in modules or master in project:
            continue
        found = re.match(r"^(\w+_ASAP7_75t)_(L|SL)$", master)
        twin = f"{found.group(1)}_R" if found else None
        if twin not in modules:
            missing.append(master)
            continue
        ports, directions = modules[twin]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise ScanError(f"no simulation model for {' '.join(missing[:5])}")
    with open(path, "w") as target:
        target.write("// Other threshold flavours of the kit's cells\n\n" + "\n".join(lines))
    return len([line for line in lines if line.startswith("module")])


def write_testbench(netlist, chains, cycles, seed, path):
    """A testbench that holds shift mode and checks every scan_out bit on every cycle."""
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    clocks = [port for port in ("clk_core", "clk_host") if port in netlist.ports]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_core_n": "1'b1", "rst_host_n": "1'b1"}
    connections = []
    for port, (kind, _, _) in sorted(netlist.ports.items()):
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in held:
            connections.append(f".{port}({held[port]})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    half = SHIFT_PERIOD_NS / 2
    text = f"""// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit history [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  {netlist.name} dut (
    {ports}
  );

  // Step each chain's own xorshift generator
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Pulse the shift clock once
  task automatic pulse();
    #{half} clock = 1'b1;
    #{half} clock = 1'b0;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) + {seed};
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Open the clock gates' latches before the pattern starts
    repeat ({WARM_UP_CYCLES}) pulse();
    $display("shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = next_bit(chain);
        scan_in[chain] = history[chain][cycle];
      end
      pulse();

      // Compare each output with the bit shifted in LENGTH cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      if (cycle % 2048 == 2047) $display("cycle %0d of %0d", cycle + 1, CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length=%0d checked=%0d errors=%0d first_error=%0d",
               chain, LENGTH[chain], checked[chain], errors[chain], first_error[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as target:
        target.write(text)


def run(command, log_path, label):
    """Run a command into a log, showing the bench's progress lines as they come."""
    print(f"{label}: {' '.join(shlex.quote(word) for word in command)}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("shifting", "cycle")):
                print(f"  {line.rstrip()}", flush=True)
        code = process.wait()
    print(f"  {label} took {time.time() - started:.0f} s, log in {log_path}")
    if code != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        print("".join(tail), end="")
        raise ScanError(f"{label} failed with exit code {code}")


def simulate(simulator, files, work):
    file_list = os.path.join(work, "files.f")
    command = shlex.split(simulator)
    if file_list not in command:
        raise ScanError(f"the simulator command does not read {file_list}")
    with open(file_list, "w") as target:
        target.write("\n".join(files) + "\n")
    log_path = os.path.join(work, "shift.log")
    run(command, log_path, "simulation")
    with open(log_path) as log:
        text = log.read()
    if "SHIFT DONE" not in text:
        raise ScanError("the simulation ended before the shift finished")
    results = {}
    for index, length, checked, errors, first in re.findall(
            r"^CHAIN (\d+) length=(\d+) checked=(\d+) errors=(\d+) first_error=(-?\d+)", text, re.M):
        results[int(index)] = (int(length), int(checked), int(errors), int(first))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="layout netlist of the level")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--work", required=True, help="folder for the testbench and the build")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs WORK/files.f with top scan_shift_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=("cut", "enable"),
                        help="check a copy of the netlist with one fault on a chain, which must fail there")
    parser.add_argument("--fault-chain", type=int, default=3)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    level = os.path.basename(os.path.dirname(os.path.abspath(args.netlist)))
    step = "setup"

    try:
        # Read and trace the hardened blocks first
        blocks, files, masters = {}, [], set()
        for path in args.block_netlist:
            if not os.path.exists(path):
                raise ScanError(f"no netlist {path}")
            print(f"reading {path}")
            block = Netlist(path)
            block_chains = trace_all(block, {})
            check_coverage(block, block_chains)
            blocks[block.name] = [(chain["length"], chain["inverted"]) for chain in block_chains]
            masters |= block.masters()
            print(f"  {block.name}: {len(block_chains)} chains of "
                  f"{', '.join(str(chain['length']) for chain in block_chains)} flops")
            files.append(path)

        # Read the level and trace its chains
        if not os.path.exists(args.netlist):
            raise ScanError(f"no netlist {args.netlist}")
        print(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        level = netlist.name
        print(f"  {level}: {len(netlist.cells)} cells, {netlist.width('scan_in')} scan inputs")
        if netlist.width("scan_in") == 0 or netlist.width("scan_in") != netlist.width("scan_out"):
            raise ScanError("the level has no matching scan_in and scan_out buses")
        path = args.netlist
        if args.fault:
            path = os.path.join(args.work, f"{level}.bad.v")
            mutate(args.netlist, trace_all(netlist, blocks), args.fault, args.fault_chain, path)
            netlist = Netlist(path)
        step = "trace"
        chains = trace_all(netlist, blocks)
        flops = check_coverage(netlist, chains)
        step = "simulation"
        print(f"  {flops} scan flops of the level, every one on a chain")
        print(f"  sequential cells off the chains: {off_chain(netlist)}")
        for index, chain in enumerate(chains):
            steps = " + ".join(f"{count} flops" if name is None else f"{name} ({count})"
                               for name, count in chain["order"]) or "no flops"
            print(f"  chain {index}: {steps}, "
                  f"{chain['length']} in all, {'inverting' if chain['inverted'] else 'not inverting'}")
        files.append(path)

        # Write the cell shells and the testbench
        masters = (masters | netlist.masters()) - set(blocks)
        aliases = os.path.join(args.work, "cells.v")
        count = write_cell_aliases(masters, aliases)
        print(f"wrote {count} cell shells to {aliases}")
        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + 32
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        write_testbench(netlist, chains, cycles, args.seed, bench)
        print(f"wrote {bench}: {cycles} shift cycles")

        # Read the kit's models as libraries, so that the project's clock gate model stands
        models = sorted(glob.glob(os.path.join(PROJECT_MODELS, "*.v")))
        kit = [f"-v {os.path.join(PLATFORM, path)}" for path in KIT_MODELS]
        results = simulate(args.simulator, models + [aliases] + files + [bench] + kit, args.work)
    except (ScanError, OSError) as error:
        print(f"error: {error}")
        print(f"scan shift {level}: FAIL")
        return judge_fault(args, level, [step])

    # Report each chain
    print(f"{'chain':>5} {'length':>7} {'inverts':>7} {'checked':>8} {'errors':>7} {'first':>7}  result")
    failed = []
    for index, chain in enumerate(chains):
        if index not in results:
            print(f"{index:>5} {chain['length']:>7} {'':>7} {'':>8} {'':>7} {'':>7}  FAIL (no result)")
            failed.append(index)
            continue
        length, checked, errors, first = results[index]
        good = errors == 0 and checked >= length and length == chain["length"]
        if not good:
            failed.append(index)
        print(f"{index:>5} {length:>7} {'yes' if chain['inverted'] else 'no':>7} {checked:>8} {errors:>7} "
              f"{first if first >= 0 else '-':>7}  {'PASS' if good else 'FAIL'}")
    print(f"run time {time.time() - started:.0f} s")
    print(f"scan shift {level}: {'FAIL' if failed else 'PASS'} ({len(chains) - len(failed)} of {len(chains)} chains)")
    if args.fault:
        return judge_fault(args, level, failed)
    return 1 if failed else 0


def judge_fault(args, level, failed):
    """A fault case passes only where the check failed at the broken chain and nowhere else."""
    if not args.fault:
        return 1
    expected = ["trace"] if args.fault == "cut" else [args.fault_chain]
    good = failed == expected
    where = {"trace": "the chain trace", "setup": "its setup", "simulation": "the simulation's start"}
    where = where.get(failed[0], f"chains {failed}") if failed else "no chain"
    print(f"fault {args.fault} on chain {args.fault_chain}: the check failed at {where}, "
          f"{'as it must' if good else 'which is wrong'}")
    print(f"scan shift fault case {level} {args.fault}: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
