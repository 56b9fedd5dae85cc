#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
KIT_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|lpflow_clkbufkapwr)")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)")
AND_GATE = re.compile(r"sky130_fd_sc_hd__and2_")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)")
FLOP = re.compile(r"sky130_fd_sc_hd__e?s?df")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


# NETLIST
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise SystemExit(f"cannot read the netlist at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "symbol" and value == ";":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule":
            statement = []
        else:
            statement.append((kind, value))


# A bus slice, a concatenation or a constant has no single net.
def net_name(items):
    if len(items) == 1 and items[0][0] in ("name", "escaped"):
        return items[0][1].lstrip("\\")
    if len(items) == 4 and items[0][0] == "name" and items[1][1] == "[" and items[2][0] == "number" and items[3][1] == "]":
        return f"{items[0][1]}[{items[2][1]}]"
    return None


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        alias = {}
        text = open(path).read()
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                continue
            if head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equal = [i for i, item in enumerate(statement) if item[1] == "="][0]
                left = net_name(statement[1:equal])
                right = net_name(statement[equal + 1:])
                if left and right:
                    alias[left] = right
            else:
                self.instance(statement)
        self.resolve(alias)

    def declare(self, statement):
        direction = statement[0][1]
        width = None
        rest = statement[1:]
        if rest and rest[0][1] == "[":
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for kind, value in rest:
            if kind not in ("name", "escaped"):
                continue
            name = value.lstrip("\\")
            if width is None:
                self.ports[name] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self, statement):
        cell = statement[0][1]
        name = statement[1][1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index][1] != ".":
                index += 1
                continue
            pin = statement[index + 1][1]
            depth = 0
            start = index + 3
            end = start
            while True:
                symbol = statement[end][1]
                if symbol == "(":
                    depth += 1
                elif symbol == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = net_name(statement[start:end])
            index = end + 1
        self.cells[name] = cell
        self.pins[name] = pins

    def resolve(self, alias):
        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = root(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        self.port_nets = {}
        for port, direction in self.ports.items():
            self.port_nets[root(port)] = port


# TRACING
# The input port behind a net through buffers, and for a clock also through inverters and clock
# gates.
def source_port(netlist, net, clock=False):
    for _ in range(64):
        if net is None:
            return None
        port = netlist.port_nets.get(net)
        if port and netlist.ports[port] == "input":
            return port
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver = drivers[0][0]
        cell = netlist.cells[driver]
        if BUFFER.match(cell) or (clock and INVERTER.match(cell)):
            net = netlist.pins[driver].get("A")
        elif clock and CLOCK_GATE.match(cell):
            net = netlist.pins[driver].get("CLK")
        else:
            return None
    return None


# Scan data inputs and scan outputs reached from a net through buffers and inverters, each with
# the inversion on the way. An AND gate whose other input is scan_mode passes the data too, as
# one that holds a scan output low in functional mode would.
def follow(netlist, net):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, invert = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = netlist.port_nets.get(net)
        if port and port.startswith("scan_out["):
            reached.append(("port", port, invert))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SCD":
                reached.append(("flop", name, invert))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((netlist.pins[name].get("X"), invert))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((netlist.pins[name].get("Y"), invert ^ 1))
            elif pin in ("A", "B") and AND_GATE.match(cell):
                other = netlist.pins[name].get("B" if pin == "A" else "A")
                if source_port(netlist, other) == "scan_mode":
                    pending.append((netlist.pins[name].get("X"), invert))
    return reached


# Flops in shift order, the chain's inversion and an error message.
def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    nets = [net for net, port in netlist.port_nets.items() if port == start]
    if not nets:
        return None, 0, f"no net on {start}"
    order = []
    on_chain = set()
    reached = follow(netlist, nets[0])
    while True:
        if len(reached) != 1:
            where = order[-1] if order else start
            found = ", ".join(item[1] for item in reached) or "nothing"
            return order, 0, f"after {where} the chain reaches {found}"
        kind, name, invert = reached[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return order, 0, f"ends on {name}"
            return order, invert, None
        if name in on_chain:
            return order, 0, f"loops back to {name}"
        order.append(name)
        on_chain.add(name)
        pins = netlist.pins[name]
        reached = []
        for pin, flip in (("Q", 0), ("Q_N", 1)):
            if pins.get(pin):
                reached += [(kind, target, (invert + step + flip) % 2) for kind, target, step in follow(netlist, pins[pin])]


# SIMULATION
def simulate(netlist_path, lengths, inverts, build, timeout):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_MODELS)
    executable = os.path.join(build, "scan_flush.vvp")

    # Flops get one unit of delay: with none, a register behind a clock gate or buffer can take the
    # value its driver has just loaded at the same edge.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_flush_tb",
                       "-o", executable, "tb/scan_flush_tb.sv", *SRAM_MODELS, netlist_path,
                       f"{kit}/primitives.v", f"{kit}/sky130_fd_sc_hd.v"]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None

    arguments = []
    for chain, length in lengths.items():
        arguments += [f"+length{chain}={length}", f"+invert{chain}={inverts[chain]}"]
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", executable, *arguments], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"shift simulation stopped after {timeout} s")
        return None
    print(f"shift simulated in {time.time() - start:.0f} s")
    with open(os.path.join(build, "scan_flush_sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if "SHIFT DONE" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    return dict(re.findall(r"^CHAIN (\d+) (.*)$", result.stdout, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/dft")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)

    netlist = Netlist(options.netlist)
    scan_flops = {name for name, pins in netlist.pins.items() if "SCD" in pins}
    plain_flops = sorted(name for name, cell in netlist.cells.items() if FLOP.match(cell) and name not in scan_flops)

    # CHAINS
    lengths = {}
    inverts = {}
    domains = {}
    errors = defaultdict(list)
    owner = {}
    for chain in range(CHAINS):
        order, invert, error = trace(netlist, chain)
        if error:
            errors[chain].append(error)
        for name in order or []:
            if name in owner:
                errors[chain].append(f"{name} is also on chain {owner[name]}")
            owner[name] = chain
        seen = sorted({source_port(netlist, netlist.pins[name].get("CLK"), clock=True) or "unknown"
                       for name in order or []})
        domains[chain] = "/".join(seen) or "none"
        if len(seen) > 1 or "unknown" in seen:
            errors[chain].append(f"clocks {domains[chain]}")
        if not errors[chain]:
            lengths[chain] = len(order)
            inverts[chain] = invert

    left_over = sorted(scan_flops - set(owner))
    general = []
    if left_over:
        general.append(f"{len(left_over)} scan flops on no chain (first {left_over[0]})")
    if plain_flops:
        general.append(f"{len(plain_flops)} flops without scan (first {plain_flops[0]})")
    for message in general:
        print(f"FAIL {message}")
    print(f"{len(scan_flops)} scan flops, {len(owner)} on chains")

    # SHIFT
    results = {}
    traced = {chain: length for chain, length in lengths.items() if length > 0}
    if traced:
        results = simulate(options.netlist, traced, inverts, options.build, options.timeout)
        if results is None:
            print("FAIL shift simulation did not complete")
            results = {}

    passed = 0
    failed = len(general)
    polarity = ["not inverted", "inverted"]
    for chain in range(CHAINS):
        label = f"chain {chain} scan_in[{chain}] -> scan_out[{chain}]"
        outcome = results.get(str(chain), "")
        if errors[chain]:
            print(f"FAIL {label}: {'; '.join(errors[chain])}")
            failed += 1
        elif outcome == "PASS":
            print(f"PASS {label}: {lengths[chain]} flops, {domains[chain]}, {polarity[inverts[chain]]}, shift matches")
            passed += 1
        else:
            print(f"FAIL {label}: {lengths[chain]} flops, {domains[chain]}, {outcome or 'no shift result'}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
