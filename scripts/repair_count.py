#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repair_count.py : repair buffers and inverters of a layout netlist
# ----------------------------------------------------------------------------
"""Counts the buffers and inverters that the layout added after synthesis,
whatever their instance names, apart from the kinds whose count their cause
fixes, and the synthesized netlist's own buffers and inverters, and checks
both against their bounds (Lanai-RXM Specification, section 4.8).

The kinds left out are found by their connections where the netlist shows
them: the clock networks (every buffer, inverter and clock gate reached from
a clock port through buffers, inverters and clock gates, which takes in the
trunks, the leaves, the balance and shift delay chains), the scan-enable
tree, the port and scan-port buffers (a buffer whose input is an input port
or whose output is an output port, directly or
through hold buffers), and the macro pin drivers (an inverter
of the floorplan's driver cell on SRAM address or mask pins alone, and a
buffer of the predriver cell whose loads are such inverters alone). Hold
buffers and antenna repeaters are known by the names that hold repair and
antenna repair give them, since nothing in their connections tells them
apart. Tie cells and diodes are no buffers. Every other buffer or inverter
that synthesis did not make is counted, by its name's pattern."""

import argparse
import collections
import re
import sys

import cell_kinds

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CLOCK_PORTS = ("clk_core", "clk_smp", "pclk")
MACRO = re.compile(r"sky130_sram_")
MACRO_PINS = re.compile(r"^(addr[01]|wmask0)$")
# names that hold repair and antenna repair give their cells
NAMED_KINDS = [("hold buffers", re.compile(r"^hold\d+$")),
               ("antenna repeaters", re.compile(r"^ant(buf|load)\d+$"))]


def read_ports(path):
    """Input and output port names of the top module."""
    text = open(path).read()
    inputs, outputs = set(), set()
    for direction, body in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
        names = {name.strip().lstrip("\\") for name in body.split(",") if name.strip()}
        (inputs if direction == "input" else outputs).update(names)
    if not inputs or not outputs:
        sys.exit(f"repair_count: no ports read from {path}")
    return inputs, outputs


def base(net):
    """A bus bit's port name, or the net itself."""
    return re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\"))


def split_nets(connection):
    """The nets of a pin's connection, a concatenation in braces included."""
    return [net.strip().lstrip("\\") for net in connection.strip("{}").split(",") if net.strip()]


def read_aliases(path):
    """Nets that an assign joins to a port: net -> port bit."""
    aliases = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", open(path).read(), re.M):
        aliases[net.lstrip("\\")] = port.lstrip("\\")
    return aliases


def connections(cells):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, connection in pins:
            for net in split_nets(connection):
                if pin in cell_kinds.OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_net(cells, name):
    for pin, connection in cells[name][1]:
        if pin in cell_kinds.OUTPUTS and connection:
            return split_nets(connection)[0]
    return None


def input_nets(cells, name):
    return [net for pin, connection in cells[name][1] if pin not in cell_kinds.OUTPUTS
            for net in split_nets(connection)]


def clock_network(cells, loads):
    seen = set()
    frontier = list(CLOCK_PORTS)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if name in seen:
                continue
            if BUFFER.search(master) or (CLOCK_GATE.search(master) and pin == "CLK"):
                seen.add(name)
                out = output_net(cells, name)
                if out:
                    frontier.append(out)
    return seen


def macro_drivers(cells, loads, driver_cell, predriver_cell):
    drivers = set()
    for name, (master, _) in cells.items():
        if not master.endswith("__" + driver_cell):
            continue
        net = output_net(cells, name)
        sinks = loads.get(net, [])
        if sinks and all(MACRO.search(cells[s][0]) and MACRO_PINS.match(p) for s, p in sinks):
            drivers.add(name)
    predrivers = set()
    for name, (master, _) in cells.items():
        if not master.endswith("__" + predriver_cell):
            continue
        sinks = loads.get(output_net(cells, name), [])
        if sinks and all(s in drivers for s, _ in sinks):
            predrivers.add(name)
    return drivers | predrivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--max-repair", type=int, required=True, help="bound on the repair buffers and inverters")
    parser.add_argument("--max-synth", type=int, required=True, help="bound on the synthesized buffers and inverters")
    parser.add_argument("--driver", default="clkinv_8", help="cell of the macro pin drivers")
    parser.add_argument("--predriver", default="buf_8", help="cell of the buffers behind them")
    parser.add_argument("--list", help="file to write each counted cell to, with its master")
    options = parser.parse_args()

    synth = cell_kinds.read_netlist(options.synth)
    layout = cell_kinds.read_netlist(options.netlist)
    inputs, outputs = read_ports(options.netlist)
    aliases = read_aliases(options.netlist)
    drivers, loads = connections(layout)

    excluded = collections.OrderedDict()
    excluded["clock networks"] = clock_network(layout, loads)
    excluded["scan-enable tree"] = cell_kinds.scan_enable_tree(layout)
    excluded["macro pin drivers"] = macro_drivers(layout, loads, options.driver, options.predriver)
    port_buffers = set()
    for name, (master, _) in layout.items():
        if not BUFFER.search(master):
            continue
        ins = input_nets(layout, name)
        out = output_net(layout, name)
        # hold repair may stand between an output buffer and its port
        for _ in range(len(layout)):
            sinks = loads.get(out, [])
            if out in aliases or len(sinks) != 1 or not NAMED_KINDS[0][1].match(sinks[0][0].split(".")[-1]):
                break
            out = output_net(layout, sinks[0][0])
        if any(base(net) in inputs for net in ins) or (out and base(aliases.get(out, out)) in outputs):
            port_buffers.add(name)
    excluded["port and scan-port buffers"] = port_buffers

    synth_buffers = sum(1 for master, _ in synth.values() if BUFFER.search(master))
    kinds = collections.Counter()
    counted = collections.Counter()
    listed = []
    for name, (master, _) in layout.items():
        if name in synth or not BUFFER.search(master):
            continue
        leaf = name.split(".")[-1]
        kind = next((kind for kind, pattern in NAMED_KINDS if pattern.match(leaf)), None) \
            or next((kind for kind, members in excluded.items() if name in members), None)
        if kind:
            kinds[kind] += 1
        else:
            counted[re.sub(r"\d+", "#", leaf)] += 1
            listed.append((name, master))

    total = sum(counted.values())
    print(f"{'buffers and inverters added after synthesis':48s} {sum(kinds.values()) + total:7d}")
    for kind in [kind for kind, _ in NAMED_KINDS] + list(excluded):
        print(f"  {'left out: ' + kind:46s} {kinds[kind]:7d}")
    for pattern, count in counted.most_common():
        print(f"  {'counted: ' + pattern:46s} {count:7d}")
    if options.list:
        with open(options.list, "w") as channel:
            for name, master in sorted(listed):
                channel.write(f"{name} {master}\n")
    failed = 0
    for label, value, bound in (("repair buffers and inverters", total, options.max_repair),
                                ("synthesized buffers and inverters", synth_buffers, options.max_synth)):
        verdict = "PASS" if value <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {label:44s} {value:7d}  bound {bound}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
