#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_case.py : faulty netlist copies for the gate-level checks
# ----------------------------------------------------------------------------
"""Write a copy of a flat netlist with one deliberate fault."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

FLOP      = re.compile(r"__s?e?df\w+_\d+$")
BUFFER    = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+)_\d+$")
INVERTER  = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
OUTPUTS   = ("Q", "Q_N", "X", "Y")
RESET_PIN = {"RESET_B": "1'b1", "SET_B": "1'b1"}


def net_name(text):
    return text.strip()


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = {}
        self.driver = {}
        self.assigns = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2)
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                pins[pin.group(1)] = net_name(pin.group(2))
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for match in ASSIGN.finditer(text):
            self.assigns[net_name(match.group(1))] = net_name(match.group(2))

    def is_flop(self, name):
        return bool(FLOP.search(self.instances[name]["cell"]))

    def chain(self, scan_input):
        """Flops of the chain that starts at a scan input, in shift order.

        Buffers without a connected output (antenna loads) end a branch.
        """
        order = []
        pending = [scan_input]
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name]["cell"]
                if pin == "SCD" and self.is_flop(name):
                    order.append(name)
                    pending.append(self.instances[name]["pins"]["Q"])
                elif pin == "A" and BUFFER.search(cell) and "X" in self.instances[name]["pins"]:
                    pending.append(self.instances[name]["pins"]["X"])
                elif pin == "A" and INVERTER.search(cell) and "Y" in self.instances[name]["pins"]:
                    pending.append(self.instances[name]["pins"]["Y"])
        return order

    def output_source(self, port):
        """The flop behind an output port, through buffers and inverters."""
        net = self.assigns.get(port, port)
        for _ in range(64):
            if net not in self.driver:
                net = self.assigns.get(net)
                if net is None:
                    return None
                continue
            name, _pin = self.driver[net]
            cell = self.instances[name]["cell"]
            if self.is_flop(name):
                return name
            if not (BUFFER.search(cell) or INVERTER.search(cell)):
                return None
            net = self.instances[name]["pins"]["A"]
        return None


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def reconnect(netlist, edits):
    """Apply (instance, pin, net) edits to the text of the instances."""
    by_start = {}
    for name, pin, net in edits:
        by_start.setdefault(netlist.instances[name]["span"], []).append((pin, net))
    pieces = []
    position = 0
    for (start, end) in sorted(by_start):
        body = netlist.text[start:end]
        for pin, net in by_start[(start, end)]:
            if net.startswith("\\"):
                net += " "
            body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin,
                                  lambda match: ".%s(%s)" % (pin, net), body)
            if count != 1:
                sys.exit("netlist_case: pin %s not found once" % pin)
        pieces.append(netlist.text[position:start])
        pieces.append(body)
        position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def skip_link(netlist, chain, position):
    order = netlist.chain("scan_in[%d]" % chain)
    if position < 1 or position >= len(order):
        sys.exit("netlist_case: chain %d has %d flops, no position %d" % (chain, len(order), position))
    bypassed = order[position - 1]
    victim = order[position]
    source = netlist.instances[bypassed]["pins"]["SCD"]
    print("chain %d traced: %d flops" % (chain, len(order)))
    print("bypassed %s, %s now takes SCD from %s" % (bypassed, victim, source))
    return reconnect(netlist, [(victim, "SCD", source)])


def swap_inputs(netlist, first, second):
    names = ("scan_in[%d]" % first, "scan_in[%d]" % second)
    edits = []
    for net, other in (names, names[::-1]):
        for name, pin in netlist.loads.get(net, []):
            edits.append((name, pin, other))
    if not edits:
        sys.exit("netlist_case: no loads on %s or %s" % names)
    print("swapped %s and %s at %d pins" % (names[0], names[1], len(edits)))
    return reconnect(netlist, edits)


def untie_reset(netlist, pattern, port):
    expression = re.compile(pattern)
    edits = []
    for name, instance in netlist.instances.items():
        if not expression.search(name):
            continue
        for pin, tie in RESET_PIN.items():
            if pin in instance["pins"]:
                edits.append((name, pin, tie))
    if port:
        source = netlist.output_source(port)
        if source is None or not expression.search(source):
            sys.exit("netlist_case: flop behind %s is %s, not matched by %s" % (port, source, pattern))
        print("flop behind %s: %s" % (port, source))
    if not edits:
        sys.exit("netlist_case: no flop with a reset matches %s" % pattern)
    for name, pin, _tie in edits:
        print("tied %s of %s inactive" % (pin, name))
    return reconnect(netlist, edits)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("skip-link", help="bypass one flop of a chain, which makes it one shorter")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)

    command = commands.add_parser("swap-inputs", help="exchange two scan inputs")
    command.add_argument("--chains", type=int, nargs=2, required=True)

    command = commands.add_parser("untie-reset", help="tie the reset or set of matching flops inactive")
    command.add_argument("--match", required=True)
    command.add_argument("--port", default="")

    options = parser.parse_args()
    with open(options.netlist) as handle:
        netlist = Netlist(handle.read())
    if not netlist.instances:
        sys.exit("netlist_case: no cell instances in %s" % options.netlist)

    if options.command == "skip-link":
        text = skip_link(netlist, options.chain, options.position)
    elif options.command == "swap-inputs":
        text = swap_inputs(netlist, *options.chains)
    else:
        text = untie_reset(netlist, options.match, options.port)

    if text == netlist.text:
        sys.exit("netlist_case: the copy is unchanged")
    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
