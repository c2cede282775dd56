#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_floor.py : clk_core insertion floor from the slow Liberty
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys

PREFIX = "sky130_fd_sc_hd__"


class FloorError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
COMPLEX = re.compile(r'(\w+)\s*\(([^()]*)\)\s*;?')
SIMPLE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
BLANK = re.compile(r'(\s|\\\n|/\*.*?\*/)+', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.name == name)]


def parse_body(text, position, group):
    while True:
        blank = BLANK.match(text, position)
        if blank:
            position = blank.end()
        if position >= len(text):
            raise FloorError(f"group {group.kind} ({group.name}) is not closed")
        if text[position] == "}":
            return position + 1
        match = GROUP.match(text, position)
        if match:
            child = Group(match.group(1), match.group(2).strip().strip('"'))
            group.children.append(child)
            position = parse_body(text, match.end(), child)
            continue
        match = SIMPLE.match(text, position)
        if match:
            group.attributes[match.group(1)] = match.group(2).strip('"')
            position = match.end()
            continue
        match = COMPLEX.match(text, position)
        if match:
            group.attributes[match.group(1)] = match.group(2)
            position = match.end()
            continue
        line = text.count("\n", 0, position) + 1
        raise FloorError(f"cannot parse Liberty text at line {line} of the cell block: {text[position:position + 40]!r}")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace("\\", " "))]


class Library:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path, encoding="ascii", errors="replace").read()
        except OSError as error:
            raise FloorError(f"cannot read the Liberty {path}: {error.strerror}")
        self.cells = {}
        self.read_units()
        self.read_templates()

    def read_units(self):
        time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', self.text)
        capacitance = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(ff|pf)"?\s*\)', self.text, re.I)
        resistance = re.search(r'pulling_resistance_unit\s*:\s*"1(ohm|kohm)"', self.text)
        if not (time and capacitance and resistance):
            raise FloorError(f"{self.path} gives no time, capacitance or resistance unit")
        self.time_to_ns = 1.0 if time.group(1) == "ns" else 1e-3
        self.capacitance_to_ff = float(capacitance.group(1)) * (1000.0 if capacitance.group(2).lower() == "pf" else 1.0)
        self.resistance_to_ohm = 1000.0 if resistance.group(1) == "kohm" else 1.0
        lower = re.search(r"slew_lower_threshold_pct_rise\s*:\s*([0-9.]+)", self.text)
        upper = re.search(r"slew_upper_threshold_pct_rise\s*:\s*([0-9.]+)", self.text)
        derate = re.search(r"slew_derate_from_library\s*:\s*([0-9.]+)", self.text)
        if not (lower and upper):
            raise FloorError(f"{self.path} gives no slew thresholds")
        self.slew_lower = float(lower.group(1)) / 100.0
        self.slew_upper = float(upper.group(1)) / 100.0
        self.slew_derate = float(derate.group(1)) if derate else 1.0

    def read_templates(self):
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", self.text, re.S):
            variables = dict(re.findall(r"(variable_\d)\s*:\s*\"?(\w+)\"?\s*;", match.group(2)))
            self.templates[match.group(1)] = variables

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', self.text)
        if not match:
            raise FloorError(f"cell {name} is missing from {self.path}")
        cell = Group("cell", name)
        parse_body(self.text, match.end(), cell)
        self.cells[name] = cell
        return cell

    def pin(self, cell_name, pin_name):
        pins = self.cell(cell_name).find("pin", pin_name)
        if not pins:
            raise FloorError(f"cell {cell_name} has no pin {pin_name} in {self.path}")
        return pins[0]

    def input_capacitance(self, cell_name, pin_name, edge):
        pin = self.pin(cell_name, pin_name)
        value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
        if value is None:
            raise FloorError(f"pin {cell_name}/{pin_name} has no capacitance")
        return float(value) * self.capacitance_to_ff

    def arc(self, cell_name, input_pin, output_pin):
        pin = self.pin(cell_name, output_pin)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if timing.attributes.get("related_pin") == input_pin and kind in ("combinational", "combinational_rise"):
                return Arc(self, cell_name, input_pin, output_pin, timing)
        raise FloorError(f"cell {cell_name} has no timing arc {input_pin} to {output_pin}")


# ----------------------------------------------------------------------------
# NLDM tables
# ----------------------------------------------------------------------------
class Table:
    def __init__(self, library, label, group):
        self.label = label
        variables = library.templates.get(group.name)
        if variables is None:
            raise FloorError(f"{label} uses the unknown template {group.name}")
        if variables.get("variable_1") != "input_net_transition" or \
                variables.get("variable_2") != "total_output_net_capacitance":
            raise FloorError(f"{label}: template {group.name} is not indexed by slew, then load")
        for key in ("index_1", "index_2", "values"):
            if key not in group.attributes:
                raise FloorError(f"{label} has no {key}")
        self.slews = [value * library.time_to_ns for value in numbers(group.attributes["index_1"])]
        self.loads = [value * library.capacitance_to_ff for value in numbers(group.attributes["index_2"])]
        values = [value * library.time_to_ns for value in numbers(group.attributes["values"])]
        if len(values) != len(self.slews) * len(self.loads):
            raise FloorError(f"{label} has {len(values)} values for a {len(self.slews)} x {len(self.loads)} index")
        self.values = [values[row * len(self.loads):(row + 1) * len(self.loads)] for row in range(len(self.slews))]

    def lookup(self, slew, load, notes, clamp_slew=False):
        if not self.slews[0] <= slew <= self.slews[-1]:
            if not clamp_slew:
                raise FloorError(f"{self.label}: input slew {slew:.4f} ns is outside the index "
                                 f"{self.slews[0]:.4f} to {self.slews[-1]:.4f} ns")
            clamped = min(max(slew, self.slews[0]), self.slews[-1])
            notes.add(f"{self.label}: input slew {slew:.4f} ns clamped to the index end {clamped:.4f} ns")
            slew = clamped
        if not self.loads[0] <= load <= self.loads[-1]:
            raise FloorError(f"{self.label}: load {load:.2f} fF is outside the index "
                             f"{self.loads[0]:.2f} to {self.loads[-1]:.2f} fF")
        row = segment(self.slews, slew)
        column = segment(self.loads, load)
        x = (slew - self.slews[row]) / (self.slews[row + 1] - self.slews[row])
        y = (load - self.loads[column]) / (self.loads[column + 1] - self.loads[column])
        corners = self.values
        return ((1 - x) * (1 - y) * corners[row][column] + x * (1 - y) * corners[row + 1][column]
                + (1 - x) * y * corners[row][column + 1] + x * y * corners[row + 1][column + 1])


def segment(index, value):
    for position in range(len(index) - 2):
        if value < index[position + 1]:
            return position
    return len(index) - 2


class Arc:
    def __init__(self, library, cell_name, input_pin, output_pin, timing):
        label = f"{cell_name} {input_pin}->{output_pin}"
        sense = timing.attributes.get("timing_sense")
        if sense not in ("positive_unate", "negative_unate"):
            raise FloorError(f"{label} is {sense or 'without a timing sense'}, so its output edge is not fixed")
        self.inverting = sense == "negative_unate"
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            groups = timing.find(kind)
            if not groups:
                raise FloorError(f"{label} has no {kind} table")
            self.tables[kind] = Table(library, f"{label} {kind}", groups[0])
        output = library.pin(cell_name, output_pin)
        self.max_capacitance = float(output.attributes.get("max_capacitance", "inf")) * library.capacitance_to_ff
        self.label = label

    def output_edge(self, input_edge):
        if not self.inverting:
            return input_edge
        return "fall" if input_edge == "rise" else "rise"


# ----------------------------------------------------------------------------
# Platform wire values
# ----------------------------------------------------------------------------
def read_layers(path, library, names):
    try:
        text = open(path, encoding="ascii", errors="replace").read()
    except OSError as error:
        raise FloorError(f"cannot read the wire values {path}: {error.strerror}")
    layers = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        layers[options["-layer"]] = options
    values = {}
    for name in names:
        options = layers.get(name, {})
        if "-capacitance" not in options or "-resistance" not in options:
            raise FloorError(f"{path} gives no capacitance and resistance for {name}")
        values[name] = (float(options["-capacitance"]) * library.capacitance_to_ff,
                        float(options["-resistance"]) * library.resistance_to_ohm)
    return values


# ----------------------------------------------------------------------------
# Path from the pin to the farthest sink
# ----------------------------------------------------------------------------
class Stage:
    def __init__(self, name, cell, input_pin, output_pin, wire, loads, port_driver=False):
        self.name = name
        self.cell = cell
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.wire = wire
        self.loads = loads
        self.port_driver = port_driver


def output_pin(library, cell_name):
    for name in ("Y", "X"):
        if library.cell(cell_name).find("pin", name):
            return name
    raise FloorError(f"cell {cell_name} has neither a Y nor an X output")


def build_path(library, arguments):
    inverter = PREFIX + "clkinv_8"
    buffer = PREFIX + "clkbuf_8"
    gate = PREFIX + "sdlclkp_4"
    trunk_cell = PREFIX + arguments.trunk_cell
    trunk_output = output_pin(library, trunk_cell)
    sink = PREFIX + arguments.sink

    # pin to the gate row
    half = arguments.pin_to_row / 2.0
    path = [
        Stage("port driver", buffer, "A", "X", arguments.port_wire, [(inverter, "A", 1)], port_driver=True),
        Stage("pin pair 1", inverter, "A", "Y", half, [(inverter, "A", 1)]),
        Stage("pin pair 2", inverter, "A", "Y", half + arguments.root_net,
              [(gate, "CLK", arguments.gates), (buffer, "A", 1)]),
        Stage("root gate", gate, "CLK", "GCLK", arguments.gate_wire, [(trunk_cell, "A", 1)]),
    ]

    # trunk, an even count of stages when they invert
    length = arguments.along + arguments.across
    shortest = math.ceil(length / arguments.stage_length - 1e-9)
    count = shortest
    if library.arc(trunk_cell, "A", trunk_output).inverting and count % 2:
        count += 1
    for number in range(1, count + 1):
        following = (trunk_cell, "A", 1) if number < count else (buffer, "A", 1)
        path.append(Stage(f"trunk {number}", trunk_cell, "A", trunk_output, length / count, [following]))

    # leaves
    path.append(Stage("leaf 1", buffer, "A", "X", arguments.cluster_wire, [(buffer, "A", arguments.cluster_buffers)]))
    path.append(Stage("leaf 2", buffer, "A", "X", arguments.leaf_wire, [(sink, "CLK", arguments.leaf_pins)]))
    return path, length, shortest, count


def propagate(library, path, layer, slew_shape, sink_edge):
    capacitance_per_um, resistance_per_um = layer
    arcs = [library.arc(stage.cell, stage.input_pin, stage.output_pin) for stage in path]
    inversions = sum(arc.inverting for arc in arcs)
    if inversions % 2:
        raise FloorError(f"the path passes {inversions} inverting stages, an odd count")
    edge = sink_edge
    slew = 0.0
    notes = set()
    rows = []
    for stage, arc in zip(path, arcs):
        output_edge = arc.output_edge(edge)
        pin_load = sum(count * library.input_capacitance(cell, pin, output_edge) for cell, pin, count in stage.loads)
        wire_capacitance = stage.wire * capacitance_per_um
        load = wire_capacitance + pin_load
        if load > arc.max_capacitance:
            raise FloorError(f"{stage.name}: load {load:.1f} fF exceeds {arc.label} max_capacitance "
                             f"{arc.max_capacitance:.1f} fF")
        delay_table = arc.tables["cell_" + output_edge]
        slew_table = arc.tables[output_edge + "_transition"]
        cell_delay = delay_table.lookup(slew, load, notes, stage.port_driver)
        driver_slew = slew_table.lookup(slew, load, notes, stage.port_driver)

        # The timer counts only what the port's load adds to the driving
        # cell's delay, so its delay into no load is taken off.
        if stage.port_driver:
            cell_delay -= delay_table.lookup(slew, delay_table.loads[0], notes, True)
            notes.add(f"{stage.name}: delay counted above its delay into {delay_table.loads[0]:.2f} fF, "
                      f"the table's first load")

        # wire as a uniform line into its far-end pins (Elmore)
        elmore = resistance_per_um * stage.wire * (wire_capacitance / 2.0 + pin_load) * 1e-6
        output_slew = math.hypot(driver_slew, slew_shape * elmore)
        rows.append((stage, output_edge, load, slew, output_slew, cell_delay + elmore))
        edge = output_edge
        slew = output_slew
    return rows, notes


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="clk_core insertion floor from NLDM tables and wire values")
    parser.add_argument("liberty", help="slow-corner Liberty of the standard cells")
    parser.add_argument("wires", help="platform layer values (setRC.tcl)")
    parser.add_argument("--layers", nargs=2, default=["met4", "met3"], help="main and second wire layer")
    parser.add_argument("--pin-to-row", type=float, default=460.0, help="um from the pin to the gate row")
    parser.add_argument("--port-wire", type=float, default=10.0, help="um from the pin to the first inverter")
    parser.add_argument("--root-net", type=float, default=150.0, help="um along the gate row")
    parser.add_argument("--gates", type=int, default=12, help="root gates on the root net")
    parser.add_argument("--gate-wire", type=float, default=50.0, help="um from a gate to its first trunk stage")
    parser.add_argument("--along", type=float, default=1600.0, help="trunk um along the band")
    parser.add_argument("--across", type=float, default=1170.0, help="trunk um across the band")
    parser.add_argument("--stage-length", type=float, default=400.0, help="longest trunk stage in um")
    parser.add_argument("--trunk-cell", default="clkinv_8")
    parser.add_argument("--cluster-buffers", type=int, default=4, help="second-level buffers per first-level one")
    parser.add_argument("--cluster-wire", type=float, default=100.0, help="um of first-level leaf wire")
    parser.add_argument("--leaf-pins", type=int, default=24, help="clock pins per second-level buffer")
    parser.add_argument("--leaf-wire", type=float, default=100.0, help="um of second-level leaf wire")
    parser.add_argument("--sink", default="sdfxtp_1", help="register cell of the clock pins")
    parser.add_argument("--sink-edge", choices=["rise", "fall"], default="rise")
    parser.add_argument("--derate", type=float, default=1.05, help="late derate")
    parser.add_argument("--slew-aim", type=float, default=0.2, help="tree builder's slew aim in ns")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        layers = read_layers(arguments.wires, library, arguments.layers)
        path, length, shortest, stages = build_path(library, arguments)

        # threshold-to-threshold time of a single-pole step, for wire slew
        shape = math.log((1.0 - library.slew_lower) / (1.0 - library.slew_upper)) / library.slew_derate
        results = {}
        notes = {}
        for layer in arguments.layers:
            results[layer], layer_notes = propagate(library, path, layers[layer], shape, arguments.sink_edge)
            for note in layer_notes:
                notes.setdefault(note, []).append(layer)
    except FloorError as error:
        sys.exit(f"clock floor: FAIL: {error}")

    # inputs
    main_layer, second_layer = arguments.layers
    print(f"Liberty   {arguments.liberty}")
    print(f"wires     {arguments.wires}")
    for layer in arguments.layers:
        capacitance, resistance = layers[layer]
        print(f"{layer:9s} {capacitance:.4f} fF/um  {resistance:.4f} ohm/um")
    sink = PREFIX + arguments.sink
    sink_capacitance = library.input_capacitance(sink, "CLK", arguments.sink_edge)
    print(f"sinks     {sink} CLK {sink_capacitance:.3f} fF ({arguments.sink_edge}), "
          f"{arguments.leaf_pins} a leaf buffer")
    trunk_text = f"{stages} stages of {length / stages:.1f} um over {length:.0f} um"
    if stages != shortest:
        trunk_text += f" ({shortest} rounded up to an even count)"
    print(f"trunk     {PREFIX + arguments.trunk_cell}, {trunk_text}")
    print("port      clkbuf_8 driving cell of the constraints, no input transition")
    print(f"edges     fixed at every stage by the {arguments.sink_edge} edge at the sinks and each arc's sense")
    print()

    # stage table
    header = (f"{'stage':12s} {'cell':10s} {'edge':4s} {'wire um':>7s}  {'load fF':>7s} {'slew in':>7s} "
              f"{'slew out':>8s} {'delay ns':>8s}  {'load fF':>7s} {'delay ns':>8s}")
    print(f"{'':43s}{main_layer:-^34s}  {second_layer:-^17s}")
    print(header)
    print("-" * len(header))
    for main_row, second_row in zip(results[main_layer], results[second_layer]):
        stage, edge, load, slew, output_slew, delay = main_row
        short = stage.cell.replace(PREFIX, "")
        print(f"{stage.name:12s} {short:10s} {edge:4s} {stage.wire:7.0f}  {load:7.1f} {slew:7.3f} "
              f"{output_slew:8.3f} {delay:8.3f}  {second_row[2]:7.1f} {second_row[5]:8.3f}")
    print("-" * len(header))

    # floor
    for label, first, last in (("port driver", 0, 1), ("pin to gate row", 1, 3), ("root gate", 3, 4),
                               ("trunk", 4, 4 + stages), ("leaves", 4 + stages, len(path))):
        parts = [sum(row[5] for row in results[layer][first:last]) for layer in arguments.layers]
        print(f"{label:32s} {parts[0]:8.3f} ns {parts[1]:8.3f} ns")
    totals = [sum(row[5] for row in results[layer]) for layer in arguments.layers]
    print(f"{'floor':32s} {totals[0]:8.3f} ns {totals[1]:8.3f} ns")
    print(f"{'floor with the late derate ' + format(arguments.derate, '.2f'):32s} "
          f"{totals[0] * arguments.derate:8.3f} ns {totals[1] * arguments.derate:8.3f} ns")
    slews = [max(row[4] for row in results[layer]) for layer in arguments.layers]
    print(f"{'largest slew':32s} {slews[0]:8.3f} ns {slews[1]:8.3f} ns")
    for layer, slew in zip(arguments.layers, slews):
        if slew > arguments.slew_aim:
            notes[f"a slew of {slew:.3f} ns exceeds the aim of {arguments.slew_aim:.3f} ns"] = [layer]
    for note, where in sorted(notes.items()):
        print(f"note ({', '.join(where)}): {note}")


if __name__ == "__main__":
    main()
