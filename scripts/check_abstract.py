#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py : LEF abstract against the routed DEF and netlist
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

SUPPLY_LAYER = "met5"
SUPPLY_USES  = {"POWER", "GROUND"}

# DEF orientation as (x, y) -> (x', y') about the pin origin
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Unparsed(Exception):
    pass


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path, encoding="ascii") as source:
            for number, line in enumerate(source, 1):
                self.words += [(number, word) for word in line.split("#", 1)[0].replace(";", " ; ").split()]
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def where(self):
        return f"{self.path}:{self.words[min(self.position, len(self.words)) - 1][0]}"

    def next(self):
        if self.done():
            raise Unparsed(f"{self.path}: ends inside a statement or block")
        self.position += 1
        return self.words[self.position - 1][1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def end(self, name):
        if self.next() != name:
            raise Unparsed(f"{self.where()}: END of another block inside {name}")


def read_lef(path, macro_name):
    """Return (width, height, {pin: {direction, use, shapes [(layer, box)]}}) in microns."""
    tokens = Tokens(path)
    while not tokens.done():
        if tokens.next() != "MACRO":
            continue
        name = tokens.next()
        if name == macro_name:
            return read_macro(tokens, name)
        while not (tokens.next() == "END" and tokens.next() == name):
            pass
    raise Unparsed(f"{path}: no MACRO {macro_name}")


def read_macro(tokens, name):
    size = None
    pins = {}
    while (word := tokens.next()) != "END":
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unparsed(f"{tokens.where()}: SIZE {' '.join(words)}")
            size = (float(words[0]), float(words[2]))
        elif word == "ORIGIN":
            words = tokens.statement()
            if [float(value) for value in words] != [0.0, 0.0]:
                raise Unparsed(f"{tokens.where()}: ORIGIN {' '.join(words)} is not 0 0")
        elif word == "PIN":
            pin_name = tokens.next()
            pins[pin_name] = read_lef_pin(tokens, pin_name)
        elif word == "OBS":
            while tokens.next() != "END":
                tokens.statement()
        else:
            tokens.statement()
    tokens.end(name)
    if size is None:
        raise Unparsed(f"{tokens.path}: MACRO {name} has no SIZE")
    return size[0], size[1], pins


def read_lef_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while (word := tokens.next()) != "END":
        if word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif word == "USE":
            pin["use"] = tokens.statement()[0]
        elif word == "PORT":
            layer = None
            while (word := tokens.next()) != "END":
                words = tokens.statement()
                if word == "LAYER":
                    layer = words[0]
                elif word in ("RECT", "POLYGON"):
                    if words and words[0] == "MASK":
                        words = words[2:]
                    values = [float(value) for value in words]
                    if layer is None or len(values) < 4 or len(values) % 2:
                        raise Unparsed(f"{tokens.where()}: {word} {' '.join(words)} in PIN {name}")
                    pin["shapes"].append((layer, box(list(zip(values[0::2], values[1::2])))))
                elif word != "CLASS":
                    raise Unparsed(f"{tokens.where()}: {word} in PIN {name} PORT")
        else:
            tokens.statement()
    tokens.end(name)
    return pin


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
def def_statements(path):
    """Yield (section, words) for DIEAREA, UNITS, DESIGN and each item of PINS and SPECIALNETS."""
    section = None
    words = []
    done = set()
    with open(path, encoding="ascii", errors="replace") as source:
        for line in source:
            parts = line.split("#", 1)[0].split()
            if not parts:
                continue
            if section is None:
                if parts[0] in ("PINS", "SPECIALNETS"):
                    section = parts[0]
                    words = []
                elif parts[0] in ("DIEAREA", "UNITS", "DESIGN"):
                    yield parts[0], parts
                continue
            if parts[0] == "END" and len(parts) > 1 and parts[1] == section:
                done.add(section)
                section = None
                if done == {"PINS", "SPECIALNETS"}:
                    return
                continue
            for word in parts:
                if word == ";":
                    yield section, words
                    words = []
                else:
                    words.append(word)
    for name in ("PINS", "SPECIALNETS"):
        if name not in done:
            raise Unparsed(f"{path}: no complete {name} section")


def points_from(words, start):
    """Read '( x y [ext] )' groups from start; '*' repeats the previous value."""
    points = []
    index = start
    previous = None
    while index < len(words) and words[index] == "(":
        closing = words.index(")", index)
        values = words[index + 1:closing]
        if len(values) < 2:
            raise Unparsed(f"point {' '.join(words[index:closing + 1])}")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        previous = (x, y)
        points.append(previous)
        index = closing + 1
    return points, index


def read_pin_item(words):
    """Return (name, {direction, use, special, shapes [(layer, box)]}) of one DEF pin."""
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise Unparsed(f"pin {name}: {word}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if keyword == "DIRECTION":
                pin["direction"] = words[index]
            elif keyword == "USE":
                pin["use"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            pending = []
        elif keyword in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = points_from(words, index)
            if (keyword == "LAYER" and len(points) != 2) or len(points) < 2:
                raise Unparsed(f"pin {name}: {keyword} {layer} with {len(points)} points")
            pending.append((layer, points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, index = points_from(words, index)
            if len(points) != 1 or index >= len(words) or words[index] not in ORIENTS:
                raise Unparsed(f"pin {name}: {keyword} without a point and orientation")
            (x, y), orient = points[0], words[index]
            index += 1
            for layer, points in pending:
                moved = [ORIENTS[orient](px, py) for px, py in points]
                pin["shapes"].append((layer, box([(x + px, y + py) for px, py in moved])))
            pending = []
        elif keyword.startswith("ANTENNA"):
            index += 1
            if index < len(words) and words[index] == "LAYER":
                index += 2
        elif keyword == "VIA":
            raise Unparsed(f"pin {name}: VIA shapes are not read")
        else:
            raise Unparsed(f"pin {name}: + {keyword}")
    if pending:
        raise Unparsed(f"pin {name}: shapes without a placement")
    return name, pin


def read_special_net(words):
    """Return (net, [(layer, box)]) of the wires and rectangles of one special net."""
    net = words[1]
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 1
            if word == "SHIELD":
                index += 1
            layer, width = words[index], int(words[index + 1])
            index += 2
            while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                if words[index] == "(":
                    found, index = points_from(words, index)
                    points.extend(found)
                else:
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                # special wiring ends flush with its points
                if y1 == y2:
                    shapes.append((layer, (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)))
                elif x1 == x2:
                    shapes.append((layer, (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))))
                else:
                    raise Unparsed(f"special net {net}: diagonal wire {x1} {y1} {x2} {y2}")
        elif word == "+" and index + 2 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            points, index = points_from(words, index + 3)
            shapes.append((layer, box(points)))
        else:
            index += 1
    return net, shapes


def read_def(path):
    units = None
    die = None
    design = None
    pins = {}
    special = collections.defaultdict(list)
    for section, words in def_statements(path):
        if section == "UNITS":
            units = int(words[3])
        elif section == "DESIGN":
            design = words[1]
        elif section == "DIEAREA":
            points, _ = points_from(words, 1)
            if len(points) != 2:
                raise Unparsed(f"{path}: DIEAREA is not a rectangle")
            die = box(points)
        elif section == "PINS" and words and words[0] == "-":
            name, pin = read_pin_item(words)
            if name in pins:
                raise Unparsed(f"{path}: pin {name} appears twice")
            pins[name] = pin
        elif section == "SPECIALNETS" and words and words[0] == "-":
            net, shapes = read_special_net(words)
            special[net].extend(shapes)
    if units is None or die is None or design is None:
        raise Unparsed(f"{path}: UNITS, DESIGN or DIEAREA missing")
    if not pins:
        raise Unparsed(f"{path}: no pins read")
    return design, units, die, pins, special


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
def read_ports(path, module):
    with open(path, encoding="ascii", errors="replace") as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise Unparsed(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end > 0 else len(text)]
    ports = {}
    for kind, declaration in re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        bits = re.match(r"\s*(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", declaration, re.S)
        names = [name.strip() for name in bits.group(4).split(",")]
        for name in names:
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise Unparsed(f"{path}: port declaration {kind}{declaration}")
            if bits.group(1):
                high, low = int(bits.group(2)), int(bits.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind.upper()
            else:
                ports[name] = kind.upper()
    if not ports:
        raise Unparsed(f"{path}: module {module} declares no ports")
    return ports


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def edge_of(shapes, width, height):
    """Die edge that the pin's shapes touch, or None where they touch none or several."""
    touched = set()
    for _, (x1, y1, x2, y2) in shapes:
        for edge, hit in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)):
            if hit:
                touched.add(edge)
    return touched.pop() if len(touched) == 1 else None


def straps(shapes, width):
    """Bands (y1, y2) of the horizontal shapes that together span 0 to width."""
    bands = collections.defaultdict(list)
    for x1, y1, x2, y2 in shapes:
        bands[(y1, y2)].append((x1, x2))
    found = set()
    for band, spans in bands.items():
        reach = None
        for x1, x2 in sorted(spans):
            if reach is None:
                if x1 > 0:
                    break
                reach = x2
            elif x1 <= reach:
                reach = max(reach, x2)
            else:
                break
        if reach is not None and reach >= width:
            found.add(band)
    return found


def inside(shape, bands, width):
    x1, y1, x2, y2 = shape
    return x1 >= 0 and x2 <= width and any(low <= y1 and y2 <= high for low, high in bands)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
misses = []


def report(kind, failures, summary):
    print(f"{'pass' if not failures else 'MISS':4}  {kind:20} {summary}")
    for failure in failures:
        print(f"MISS  {kind:20} {failure}")
    if failures:
        misses.append(kind)


def microns(value, units):
    return f"{value / units:g}"


def shape_text(shapes, units):
    if not shapes:
        return "no shape"
    layer, shape = sorted(shapes)[0]
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return f"{layer} ({' '.join(microns(value, units) for value in shape)}){more}"


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract against the routed DEF and the netlist.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        design, units, die, def_pins, special = read_def(args.def_path)
        width, height, lef_pins = read_lef(args.lef, design)
        ports = read_ports(args.netlist, design)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"check_abstract: FAIL unreadable input: {error}")
        sys.exit(1)

    die_width, die_height = die[2] - die[0], die[3] - die[1]

    def to_dbu(shape):
        layer, (x1, y1, x2, y2) = shape
        return layer, tuple(round(value * units) for value in (x1, y1, x2, y2))

    def from_die(shape):
        layer, (x1, y1, x2, y2) = shape
        return layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])

    lef_shapes = {name: [to_dbu(shape) for shape in pin["shapes"]] for name, pin in lef_pins.items()}
    def_shapes = {name: [from_die(shape) for shape in pin["shapes"]] for name, pin in def_pins.items()}

    # size
    size = (round(width * units), round(height * units))
    failures = []
    for name, lef_value, def_value in (("width", size[0], die_width), ("height", size[1], die_height)):
        if lef_value != def_value:
            failures.append(f"{name} differs from the die's by {microns(lef_value - def_value, units)} um")
    report("size", failures, f"LEF {width:g} x {height:g} um, DEF die {microns(die_width, units)} x "
           f"{microns(die_height, units)} um")

    # signal pins against the netlist
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
    failures = []
    for name in sorted(set(ports) - set(lef_signals)):
        failures.append(f"{name}: netlist port without a LEF pin")
    for name in sorted(set(lef_signals) - set(ports)):
        failures.append(f"{name}: LEF pin without a netlist port")
    matched = 0
    for name in sorted(set(ports) & set(lef_signals)):
        direction = (lef_signals[name]["direction"] or "none").split()[0]
        if direction != ports[name]:
            failures.append(f"{name}: LEF {direction}, netlist {ports[name]}")
        else:
            matched += 1
    report("signal pins", failures, f"{matched} of {len(ports)} netlist ports with a LEF pin of the same direction, "
           f"{len(lef_signals)} LEF signal pins")

    # signal pins against the DEF
    compared = sorted(set(lef_signals) & set(def_pins))
    missing = [f"{name}: no DEF pin" for name in sorted(set(lef_signals) - set(def_pins))]
    layer_failures, edge_failures, shape_failures = list(missing), list(missing), list(missing)
    edges = collections.Counter()
    for name in compared:
        lef_layers = sorted({layer for layer, _ in lef_shapes[name]})
        def_layers = sorted({layer for layer, _ in def_shapes[name]})
        if not lef_layers or lef_layers != def_layers:
            layer_failures.append(f"{name}: LEF {'/'.join(lef_layers) or 'no shape'}, DEF {'/'.join(def_layers) or 'no shape'}")

        lef_edge = edge_of(lef_shapes[name], die_width, die_height)
        def_edge = edge_of(def_shapes[name], die_width, die_height)
        edges[lef_edge or "off the edges"] += 1
        if lef_edge is None or lef_edge != def_edge:
            edge_failures.append(f"{name}: LEF {lef_edge or 'off the edges'}, DEF {def_edge or 'off the edges'}")

        if sorted(lef_shapes[name]) != sorted(def_shapes[name]):
            shape_failures.append(f"{name}: LEF {shape_text(lef_shapes[name], units)}, DEF {shape_text(def_shapes[name], units)}")

    total = len(lef_signals)
    report("pin layers", layer_failures, f"{total - len(layer_failures)} of {total} LEF signal pins on the DEF pin's layers")
    report("pin edges", edge_failures, f"{total - len(edge_failures)} of {total} on the DEF pin's edge "
           f"({', '.join(f'{edge} {edges[edge]}' for edge in sorted(edges))})")
    report("pin shapes", shape_failures, f"{total - len(shape_failures)} of {total} with exactly the DEF pin's shapes")

    # supply pins
    lef_supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES)
    def_supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in SUPPLY_USES)
    failures = []
    if not lef_supplies or lef_supplies != def_supplies:
        failures.append(f"LEF supply pins {lef_supplies}, DEF supply pins {def_supplies}")
    off_layer = 0
    for name in lef_supplies:
        for layer, shape in lef_shapes[name]:
            if layer != SUPPLY_LAYER:
                off_layer += 1
                failures.append(f"{name}: shape on {layer} ({' '.join(microns(value, units) for value in shape)})")
    report("supply pins", failures, f"{', '.join(lef_supplies) or 'none'}, {sum(len(lef_shapes[name]) for name in lef_supplies)} "
           f"shapes, {off_layer} off {SUPPLY_LAYER}")

    failures = []
    counts = []
    for name in lef_supplies:
        lef_bands = straps([shape for layer, shape in lef_shapes[name] if layer == SUPPLY_LAYER], die_width)
        def_bands = straps([shape for layer, shape in special.get(name, []) if layer == SUPPLY_LAYER], die_width)
        if not def_bands:
            failures.append(f"{name}: the DEF has no {SUPPLY_LAYER} strap across the die")
        for low, high in sorted(def_bands - lef_bands):
            failures.append(f"{name}: DEF strap at y {microns(low, units)} to {microns(high, units)} um is not a LEF pin shape")
        for low, high in sorted(lef_bands - def_bands):
            failures.append(f"{name}: LEF strap at y {microns(low, units)} to {microns(high, units)} um is no DEF strap")
        strays = [shape for layer, shape in lef_shapes[name] if layer == SUPPLY_LAYER and not inside(shape, lef_bands, die_width)]
        for shape in strays:
            failures.append(f"{name}: shape ({' '.join(microns(value, units) for value in shape)}) does not run "
                            f"the die's width and is on no strap")
        counts.append(f"{name} {len(lef_bands & def_bands)} of {len(def_bands)} DEF straps, {len(strays)} shapes off the straps")
    report("supply straps", failures, "; ".join(counts) or "no supply pins")

    if misses:
        print(f"check_abstract: {len(misses)} misses ({', '.join(misses)})")
        sys.exit(1)
    print(f"check_abstract: {args.lef} matches {args.def_path} and {args.netlist}")


if __name__ == "__main__":
    main()
