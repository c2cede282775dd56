#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sample_branch_resets.py : core reset of every sample and detector register
# ----------------------------------------------------------------------------
# Usage: sample_branch_resets.py RTL_FOLDER OUT_FOLDER
#
# Elaborates rxm from RTL_FOLDER, finds the clock gates whose enables are
# gate_control's sample_enable and detector_enable and follows each output
# through buffers and inverters to every register it clocks. With scan_mode
# and scan_en at 0, a SAT proof is run for each register:
#   reset      its asynchronous reset (or set) is active exactly when the
#              internal core reset rst_n is;
#   hold       a register without one keeps its value on any edge while
#              rst_n is low, the other registers reading their reset values.
# Each gate's enable register must also load 0 on any core edge in reset,
# with its own reset taken out of the netlist, so that the proof holds
# whether or not it is reset.
# Exit 0 when every proof holds, 1 when one finds a counterexample, 2 when a
# step could not run or a proof was not decided.
import json
import os
import re
import subprocess
import sys

YOSYS = os.environ.get("YOSYS", "yosys")
HERE = os.path.dirname(os.path.abspath(__file__))
SAT_TIMEOUT = 120

# Each proof takes the logic cone of its check, up to register outputs, which
# are free. async2sync leaves every register a $dff or $dffe.
CONE = "%ci*:-$dff,$dffe"

# branch name and the gate_control register that enables its gate
BRANCHES = (("sample", "u_gate_control.sample_enable"),
            ("detector", "u_gate_control.detector_enable"))
CORE_RESET = "rst_n"
SCAN_INPUTS = ("scan_mode", "scan_en")

# buffers and inverters a clock may pass: type -> (input, output)
CLOCK_PATH = {"$buf": ("A", "Y"), "$pos": ("A", "Y"), "$not": ("A", "Y"), "$_BUF_": ("A", "Y"), "$_NOT_": ("A", "Y")}
CLOCK_PATH_CELL = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")

RESET_FLOPS = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
PLAIN_FLOPS = {"$dff", "$dffe"}


class Failure(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("time-out after %d s: %s" % (timeout, log_path))
    if result.returncode != 0:
        raise Failure("%s exited with %d (%s)" % (command[0], result.returncode, log_path))


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
def elaborate(rtl, out):
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv"))
    if not sources:
        raise Failure("no .sv files in %s" % rtl)
    script = "; ".join([
        "read_verilog -lib %s" % os.path.join(HERE, "cell_boxes.v"),
        "read_slang %s --top rxm" % " ".join(sources),
        "hierarchy -top rxm",
        "proc",
        "flatten",
        "opt_clean",
        "memory_collect",
        "opt_clean",
        "write_json %s" % os.path.join(out, "flat.json"),
    ])
    run([YOSYS, "-p", script], os.path.join(out, "elaborate.log"), 300)
    return json.load(open(os.path.join(out, "flat.json")))


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design):
        self.design = design
        self.module = design["modules"]["rxm"]
        self.cells = self.module["cells"]
        self.names = {}
        self.wires = self.module["netnames"]
        for name, net in self.wires.items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))
        for bits in self.names.values():
            bits.sort(key=lambda item: (item[0].startswith("$"), len(item[0]), item[0]))
        self.drivers = {}
        self.sinks = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                if direction is None:
                    raise Failure("cell %s has no direction for port %s" % (cell_name, port))
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, port))
        self.largest_bit = max(list(self.names) + list(self.drivers) + list(self.sinks))

    def bits(self, wire):
        if wire not in self.wires:
            raise Failure("net %s not found in the elaborated design" % wire)
        return self.wires[wire]["bits"]

    def label(self, bits):
        # name a cell port by the public nets that carry it
        parts = []
        for bit in bits:
            if not isinstance(bit, int):
                parts.append((None, bit))
                continue
            name, index = self.names.get(bit, [("$%d" % bit, 0)])[0]
            parts.append((name, index))
        groups = []
        for name, index in parts:
            if groups and groups[-1][0] == name and name is not None and groups[-1][2] == index - 1:
                groups[-1][2] = index
            else:
                groups.append([name, index, index])
        text = []
        for name, low, high in groups:
            if name is None:
                text.append("const")
                continue
            width = len(self.wires[name]["bits"]) if name in self.wires else 1
            if width == 1:
                text.append(name)
            elif low == high:
                text.append("%s[%d]" % (name, low))
            else:
                text.append("%s[%d:%d]" % (name, high, low))
        return ", ".join(text)


def find_gate(netlist, enable_name):
    enable = netlist.bits(enable_name)
    gates = [name for name, cell in netlist.cells.items()
             if "sdlclkp" in cell["type"] and cell["connections"]["GATE"] == enable]
    if len(gates) != 1:
        raise Failure("%d clock gates take %s, expected exactly one" % (len(gates), enable_name))
    return gates[0]


def trace_branch(netlist, gate, branch_name):
    start = netlist.cells[gate]["connections"]["GCLK"][0]
    branch = {start}
    frontier = [start]
    path_cells = []
    registers = []
    while frontier:
        bit = frontier.pop()
        for cell_name, port in netlist.sinks.get(bit, []):
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            if kind in CLOCK_PATH or CLOCK_PATH_CELL.match(kind):
                in_port, out_port = CLOCK_PATH.get(kind, ("A", "X" if "X" in cell["connections"] else "Y"))
                if port != in_port:
                    raise Failure("%s branch reaches %s.%s" % (branch_name, cell_name, port))
                out = cell["connections"][out_port][0]
                if out not in branch:
                    branch.add(out)
                    frontier.append(out)
                    path_cells.append(cell_name)
            elif (kind in RESET_FLOPS or kind in PLAIN_FLOPS) and port == "CLK":
                registers.append(cell_name)
            else:
                raise Failure("%s branch reaches %s.%s (%s), which the proof does not cover"
                              % (branch_name, cell_name, port, kind))
    top_outputs = [name for name, port in netlist.module["ports"].items()
                   if port["direction"] != "input" and set(port["bits"]) & branch]
    if top_outputs:
        raise Failure("%s branch reaches output ports %s" % (branch_name, ", ".join(top_outputs)))
    return path_cells, sorted(set(registers))


# ----------------------------------------------------------------------------
# Check cells, added to the netlist
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.next_bit = netlist.largest_bit + 1
        self.count = 0

    def wire(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, kind, inputs, width_y):
        self.count += 1
        y = self.wire(width_y)
        parameters = {"Y_WIDTH": width_y}
        connections = {"Y": y}
        directions = {"Y": "output"}
        for port, bits in inputs.items():
            parameters[port + "_WIDTH"] = len(bits)
            parameters[port + "_SIGNED"] = 0
            connections[port] = bits
            directions[port] = "input"
        self.netlist.cells["$reset_check_%d" % self.count] = {
            "hide_name": 1, "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {}, "port_directions": directions, "connections": connections,
        }
        return y

    def equal(self, a, b):
        return self.cell("$eq", {"A": a, "B": b}, 1)

    def invert(self, a):
        return self.cell("$not", {"A": a}, len(a))

    def either(self, a, b):
        return self.cell("$or", {"A": a, "B": b}, 1)

    def name(self, label, bits):
        self.netlist.wires[label] = {"hide_name": 0, "bits": bits, "attributes": {}}


def register_name(netlist, cell_name):
    # the front end names each register cell after the variable it drives
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    return netlist.label(netlist.cells[cell_name]["connections"]["Q"])


def remove_reset(cell):
    kind = cell["type"]
    if kind not in RESET_FLOPS:
        return
    cell["type"] = "$dffe" if kind.endswith("e") else "$dff"
    for port in ("ARST", "ALOAD", "AD"):
        cell["connections"].pop(port, None)
        cell["port_directions"].pop(port, None)
    for parameter in ("ARST_POLARITY", "ARST_VALUE", "ALOAD_POLARITY"):
        cell["parameters"].pop(parameter, None)


def polarity(cell, parameter):
    return int(cell["parameters"][parameter], 2) & 1


def build_checks(netlist, checks, branch_name, registers, enable_register):
    core_reset = netlist.bits(CORE_RESET)
    core_reset_active = checks.invert(core_reset)
    entries = []
    for number, cell_name in enumerate(registers):
        index = "%s_%d" % (branch_name, number)
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections["Q"])
        label = register_name(netlist, cell_name)
        signal = "reset_check_%s" % index
        if kind in RESET_FLOPS:
            control = connections[RESET_FLOPS[kind]]
            if kind.startswith("$aldff") and any(isinstance(bit, int) for bit in connections["AD"]):
                raise Failure("%s loads a signal asynchronously, not a constant" % label)
            active = control if polarity(cell, RESET_FLOPS[kind] + "_POLARITY") else checks.invert(control)
            checks.name(signal, checks.equal(active, core_reset_active))
            value = "".join(str(bit) for bit in reversed(connections.get("AD", []))) or \
                cell["parameters"].get("ARST_VALUE", "")[-width:]
            entries.append(dict(signal=signal, label=label, width=width, kind="reset", branch=branch_name,
                                note=("cleared by %s" if int(value, 2) == 0 else "set to 'h%x by %%s" % int(value, 2))
                                % netlist.label(control)))
        elif kind in PLAIN_FLOPS:
            same = checks.equal(connections["D"], connections["Q"])
            if kind == "$dffe":
                enable = connections["EN"]
                if not polarity(cell, "EN_POLARITY"):
                    enable = checks.invert(enable)
                same = checks.either(checks.invert(enable), same)
            checks.name(signal, same)
            entries.append(dict(signal=signal, label=label, width=width, kind="hold", branch=branch_name,
                                note="holds, no reset"))
        else:
            raise Failure("register %s is a %s, which the proof does not cover" % (cell_name, kind))

    # enable register of the gate, its own reset left out (mutant 103)
    cell = netlist.cells[enable_register]
    remove_reset(cell)
    data = cell["connections"]["D"]
    signal = "reset_check_%s_enable" % branch_name
    checks.name(signal, checks.equal(data, ["0"] * len(data)))
    entries.append(dict(signal=signal, label=register_name(netlist, enable_register), width=len(data),
                        kind="enable", branch=branch_name, note="loads 0 in reset, with or without its own reset"))
    return entries


def enable_register(netlist, gate):
    bit = netlist.cells[gate]["connections"]["GATE"][0]
    while True:
        if bit not in netlist.drivers:
            raise Failure("the gate %s has an enable without a driver" % gate)
        cell_name, port = netlist.drivers[bit]
        cell = netlist.cells[cell_name]
        if cell["type"] in ("$buf", "$pos", "$_BUF_"):
            bit = cell["connections"]["A"][0]
            continue
        if cell["type"] in RESET_FLOPS or cell["type"] in PLAIN_FLOPS:
            return cell_name
        raise Failure("the gate %s has an enable driven by %s (%s), not a register" % (gate, cell_name, cell["type"]))


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
def prove(netlist, entries, out):
    patched = os.path.join(out, "checks.json")
    json.dump(netlist.design, open(patched, "w"))
    scan_off = " ".join("-set %s 0" % name for name in SCAN_INPUTS)
    commands = ["read_json %s" % patched, "chformal -remove", "async2sync"]
    # constraints alone must be satisfiable, or every proof would hold
    commands.append("log -- proof sanity")
    commands.append("sat -ignore_unknown_cells %s -set %s 0 -timeout %d w:%s %s"
                    % (scan_off, CORE_RESET, SAT_TIMEOUT, CORE_RESET, CONE))
    for entry in entries:
        in_reset = "" if entry["kind"] == "reset" else "-set %s 0" % CORE_RESET
        commands.append("log -- proof %s" % entry["signal"])
        commands.append("sat -ignore_unknown_cells %s %s -prove %s 1 -timeout %d w:%s %s"
                        % (scan_off, in_reset, entry["signal"], SAT_TIMEOUT, entry["signal"], CONE))
    script = os.path.join(out, "proofs.ys")
    open(script, "w").write("\n".join(commands) + "\n")
    log_path = os.path.join(out, "proofs.log")
    run([YOSYS, "-s", script], log_path, 60 + SAT_TIMEOUT * (len(entries) + 1))

    sections = re.split(r"^(?:-- )?proof (\S+)$", open(log_path).read(), flags=re.M)
    results = dict(zip(sections[1::2], sections[2::2]))
    sanity = results.get("sanity", "")
    if "SAT solving finished - model found" not in sanity:
        raise Failure("the scan-off and reset constraints have no solution (%s)" % log_path)
    for entry in entries:
        text = results.get(entry["signal"], "")
        if "SAT proof finished - no model found: SUCCESS" in text:
            entry["result"] = "proved"
        elif "SAT proof finished - model found: FAIL" in text:
            entry["result"] = "FAILS"
        else:
            entry["result"] = "UNDECIDED"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sample_branch_resets.py RTL_FOLDER OUT_FOLDER")
    rtl, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    try:
        netlist = Netlist(elaborate(rtl, out))
        checks = Checks(netlist)
        gates = []
        entries = []
        for branch_name, enable_name in BRANCHES:
            gate = find_gate(netlist, enable_name)
            path_cells, registers = trace_branch(netlist, gate, branch_name)
            enable = enable_register(netlist, gate)
            gates.append((branch_name, gate, enable_name, len(path_cells)))
            entries += build_checks(netlist, checks, branch_name, registers, enable)
        prove(netlist, entries, out)
    except Failure as failure:
        print("sample_branch_resets: %s" % failure)
        return 2

    print("RTL folder %s" % rtl)
    for branch_name, gate, enable_name, buffers in gates:
        print("%s gate %s, enable %s, %d buffers and inverters on the branch"
              % (branch_name, gate, enable_name, buffers))
    for branch_name, _, _, _ in gates:
        print()
        print("%-4s  %-58s  %5s  %-9s  %s" % ("", "%s branch register" % branch_name, "bits", "proof", "in reset"))
        branch_entries = [entry for entry in entries if entry["branch"] == branch_name]
        for number, entry in enumerate(branch_entries, 1):
            print("%-4s  %-58s  %5d  %-9s  %s" % (number if entry["kind"] != "enable" else "",
                                                  entry["label"], entry["width"], entry["result"], entry["note"]))
    print()
    for branch_name, _, _, _ in gates:
        branch = [entry for entry in entries if entry["branch"] == branch_name and entry["kind"] != "enable"]
        reset = [entry for entry in branch if entry["kind"] == "reset"]
        print("registers on the %s branch: %d (%d bits), %d with the core reset (%d bits), %d without reset (%d bits)"
              % (branch_name, len(branch), sum(entry["width"] for entry in branch), len(reset),
                 sum(entry["width"] for entry in reset), len(branch) - len(reset),
                 sum(entry["width"] for entry in branch) - sum(entry["width"] for entry in reset)))
    undecided = [entry for entry in entries if entry["result"] == "UNDECIDED"]
    failed = [entry for entry in entries if entry["result"] == "FAILS"]
    print("proofs: %d proved, %d counterexamples, %d undecided"
          % (len(entries) - len(undecided) - len(failed), len(failed), len(undecided)))
    if undecided:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
