#!/usr/bin/env python3
# ======================================================================
# scan_chains.py
# Scan chains traced through a stitched netlist
# ======================================================================

import argparse
import math
import re
import sys

CHAINS = 16
CLOCK_PORTS = ("clk", "hclk", "tck")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}

# Cells that pass a signal unchanged or inverted, by input pin
PASS_CELLS = {
    "sg13g2_buf_": ("A", False),
    "sg13g2_dlygate": ("A", False),
    "sg13g2_inv_": ("A", True),
}

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$")


# ======================================================================
# Netlist
# ======================================================================

class Netlist:

    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)

        # Escaped names end at white space, so the text is split on
        # semicolons only outside them
        for statement in split_statements(text):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("module", "wire", "endmodule")):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            assign = ASSIGN.match(statement)
            if assign:
                target, source = (net_name(name) for name in assign.groups())
                self.add_instance(f"assign {target}", "assign", {"A": source, "X": target})
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name, body = instance.groups()
                pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
                self.add_instance(net_name(name), master, pins)

    def add_instance(self, name, master, pins):
        self.masters[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def pass_through(self, name):
        master = self.masters[name]
        if master == "assign":
            return "A", False
        for prefix, entry in PASS_CELLS.items():
            if master.startswith(prefix):
                return entry
        return None


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            escaped = not character.isspace()
        elif character == "\\":
            current.append(character)
            escaped = True
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def net_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_latch(master):
    return master.startswith(("sg13g2_dll", "sg13g2_dlh"))


# ======================================================================
# Clocks
# ======================================================================

def clock_of(netlist, name, pin):
    """Clock port and inversion behind a clock pin."""
    net = netlist.pins[name].get(pin)
    inverted = False
    for _ in range(1000):
        if net in netlist.ports:
            if net not in CLOCK_PORTS:
                raise ValueError(f"{name} is clocked from port {net}")
            return net, inverted
        if net not in netlist.drivers:
            raise ValueError(f"the clock of {name} has no driver")
        driver, _ = netlist.drivers[net]
        master = netlist.masters[driver]
        entry = netlist.pass_through(driver)
        if entry:
            input_pin, inverting = entry
            inverted ^= inverting
            net = netlist.pins[driver][input_pin]
        elif "lgcp" in master:
            net = netlist.pins[driver]["CLK"]
        else:
            raise ValueError(f"the clock of {name} passes {master} {driver}")
    raise ValueError(f"the clock of {name} loops")


# ======================================================================
# Chains
# ======================================================================

def next_stage(netlist, net, chain):
    """Next scan flop, lockup latch or scan output after a net."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
            found.append(("port", current, inverted))
        for load, pin in netlist.loads.get(current, []):
            master = netlist.masters[load]
            entry = netlist.pass_through(load)
            if is_scan_flop(master) and pin == "SCD":
                found.append(("flop", load, inverted))
            elif is_latch(master) and pin == "D":
                found.append(("latch", load, inverted))
            elif entry and pin == entry[0]:
                output = netlist.pins[load].get("X", netlist.pins[load].get("Y"))
                if output:
                    pending.append((output, inverted ^ entry[1]))
    if len(found) != 1:
        names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
        raise ValueError(f"chain {chain}: net {net} leads to {names}")
    return found[0]


def trace(netlist, chain):
    stages = []
    net = f"scan_in[{chain}]"
    inverted = False
    while True:
        kind, name, inverting = next_stage(netlist, net, chain)
        inverted ^= inverting
        if kind == "port":
            return stages, name, inverted
        if len(stages) > 100000:
            raise ValueError(f"chain {chain} does not end")
        pin = "CLK" if kind == "flop" else "GATE_N"
        clock, clock_inverted = clock_of(netlist, name, pin)
        stages.append((kind, name, clock, clock_inverted))
        if "Q" in netlist.pins[name]:
            net = netlist.pins[name]["Q"]
        else:
            net = netlist.pins[name]["Q_N"]
            inverted = not inverted


def shift_cycles(stages):
    """Shift cycles from scan_in to scan_out with every clock on one source.

    Times are in clock periods after a rising edge. A bit is driven onto
    scan_in a quarter period after an edge and read at scan_out three
    quarters after one, as the bench does. A value that reaches a node at
    an edge arrives just after that edge, so a flop clocked by the same
    edge still takes the old one.
    """
    time = 0.25
    for kind, name, clock, inverted in stages:
        if kind == "flop":
            edge = 0.5 if inverted else 0.0
            time = math.floor(time - edge) + 1 + edge
        else:
            # GATE_N low opens the latch: the second half of each period for
            # a true clock, the first half for an inverted one
            opens = 0.0 if inverted else 0.5
            phase = (time - opens) % 1.0
            if phase >= 0.5:
                time = time + (1.0 - phase)
    return math.floor(time - 0.75) + 1


# ======================================================================
# Flow report
# ======================================================================

def read_report(path):
    """Flops and lockup latches of each chain, as the flow reports them."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return lengths


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain report of the flow to compare with")
    parser.add_argument("--expected", help="file of expected shift cycles for the bench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    reported = read_report(arguments.report) if arguments.report else None
    errors = []

    print(f"{'chain':<6} {'flops':>6} {'latches':>8} {'cycles':>7} {'inverted':>9}  clocks")
    expected = []
    on_chains = 0
    for chain in range(CHAINS):
        try:
            stages, port, inverted = trace(netlist, chain)
        except ValueError as error:
            errors.append(str(error))
            expected.append(0)
            continue
        if port != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: scan_in[{chain}] reaches {port}")
        flops = sum(1 for stage in stages if stage[0] == "flop")
        latches = len(stages) - flops
        cycles = shift_cycles(stages)
        on_chains += flops
        clocks = []
        for kind, name, clock, clock_inverted in stages:
            label = f"{clock}/{int(clock_inverted)}"
            if kind == "flop" and (not clocks or clocks[-1] != label):
                clocks.append(label)
        print(f"{chain:<6} {flops:>6} {latches:>8} {cycles:>7} {int(inverted):>9}  {','.join(clocks)}")
        expected.append(cycles | (int(inverted) << 16))
        if reported is not None:
            if chain not in reported:
                errors.append(f"chain {chain}: missing from the flow report")
            elif reported[chain] != (flops, latches):
                errors.append(f"chain {chain}: {flops} flops and {latches} latches traced, "
                              f"{reported[chain][0]} and {reported[chain][1]} reported")

    # Every scan flop of the netlist lies on a chain
    scan_flops = sum(1 for master in netlist.masters.values() if is_scan_flop(master))
    print(f"scan flops in the netlist: {scan_flops}, on chains: {on_chains}")
    if scan_flops != on_chains:
        errors.append(f"{scan_flops - on_chains} scan flops lie on no chain")

    if arguments.expected:
        with open(arguments.expected, "w") as handle:
            for value in expected:
                handle.write(f"{value:08x}\n")

    for error in errors:
        print(f"SCAN CHAINS FAIL: {error}")
    if errors:
        return 1
    print(f"SCAN CHAINS PASS: {CHAINS} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
