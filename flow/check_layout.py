#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION           = 46.0
UTILIZATION_TOLERANCE = 0.5
ASPECT                = 1.6
ASPECT_TOLERANCE      = 0.01
BANK                  = "sky130_sram_2kbyte_1rw1r_32x512_8"
STORE                 = "sky130_sram_1kbyte_1rw1r_32x256_8"
STORE_CLEAR           = 30.0
BANK_REACH            = 100.0
PIN_LAYERS            = {"met2", "met3"}
SIGNAL_LAYERS         = "met1-met4"
SUPPLY_NETS           = {"VPWR", "VGND"}
CLOCKS                = ["clk_core"] * 6 + ["clk_smp", "pclk"]

SIDES = {
    "west":  [r"smp_.*", r"clk_smp", r"rst_smp_n"],
    "east":  [r"rx_.*"],
    "north": [r"apb_.*", r"pclk", r"presetn"],
    "south": [r"clk_core", r"rst_core_n", r"scan_.*"],
}

# DEF orientations: N is R0, FN is MY, FS is MX, S is R180
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"FS", "S"}
MIRRORED      = {"FN", "S"}

KIT_REF = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
LEFS = [
    os.path.join(KIT_REF, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(KIT_REF, "sky130_sram_macros", "lef", BANK + ".lef"),
    os.path.join(KIT_REF, "sky130_sram_macros", "lef", STORE + ".lef"),
]

BUFFER     = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+)_\d+$")
INVERTER   = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_PASS = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
FLOP       = re.compile(r"__s?e?df[a-z]+_\d+$")
SCAN_FLOP  = re.compile(r"__se?df[a-z]+_\d+$")
TIE        = re.compile(r"__conb_\d+$")
FIRST      = re.compile(r"\.stage1(\\?\[\d+\\?\])?(\$|$)")

misses = []


def item(name, ok, detail):
    print(f"{'pass' if ok else 'MISS':4}  {name:22} {detail}")
    if not ok:
        misses.append(name)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Return {macro: (width, height, {pin: direction})} in microns."""
    macros = {}
    for path in paths:
        text = open(path, encoding="ascii", errors="replace").read()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", match.group(2)))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_settings(path):
    """Return the simple 'set name value' lines of the flow settings."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    position = 0
    for match in re.finditer(r"^set (\S+)\s+", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            value = " ".join(text[start + 1:index].split())
            position = index
        else:
            value = text[start:].split("\n", 1)[0].strip()
        settings[match.group(1)] = value
    return settings


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(int(x), int(y), int(count), int(step))
                      for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ \w+ [^+;]*?)*?\s+\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section("COMPONENTS"), re.M):
        components[name] = (master, int(x), int(y), orient)
    design["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        head = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        port_direction = re.search(r"\+ DIRECTION (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[head.group(1)] = {
            "net": head.group(2),
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "special": "+ SPECIAL" in entry,
            "direction": port_direction.group(1) if port_direction else None,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = {}
    for entry in section("NETS").split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])
        nets[head.group(1)] = members
        routed_layers[head.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = {}
    for entry in section("SPECIALNETS").split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            special_layers[head.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", entry))
    design["special_layers"] = special_layers

    design["blockages"] = [(int(a), int(b), int(c), int(d), "SOFT" in kind)
                           for kind, a, b, c, d in re.findall(
                               r"- PLACEMENT([^;(]*)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section("BLOCKAGES"))]
    return design


def read_netlist_area(path, lef):
    """Area of the cells of a gate netlist, counted from the LEF sizes."""
    text = open(path).read()
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*(sky130_\w+)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", text, re.M):
        if master not in lef:
            unknown.add(master)
            continue
        width, height, _ = lef[master]
        if master in (BANK, STORE):
            macro_area += width * height
        else:
            cell_area += width * height
    return cell_area, macro_area, unknown


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="placed design against floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    lef = read_lef(LEFS)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    nets = design["nets"]

    def microns(value):
        return value / units

    def box(name):
        master, x, y, orient = components[name]
        width, height, _ = lef[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return microns(x), microns(y), microns(x) + width, microns(y) + height

    # core: the extent of the rows
    core_lx = microns(min(row[0] for row in design["rows"]))
    core_ly = microns(min(row[1] for row in design["rows"]))
    core_ux = microns(max(row[0] + row[2] * row[3] for row in design["rows"]))
    core_uy = microns(max(row[1] for row in design["rows"])) + lef["sky130_fd_sc_hd__tapvpwrvgnd_1"][1]
    core_area = (core_ux - core_lx) * (core_uy - core_ly)

    # ---- utilization and outline
    cell_area, macro_area, unknown = read_netlist_area(args.netlist, lef)
    item("netlist cells", not unknown and cell_area > 0,
         f"{cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros" + (f", unknown {sorted(unknown)[:3]}" if unknown else ""))
    start = 100.0 * (cell_area + macro_area) / core_area
    item("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
         f"{start:.2f} %, target {UTILIZATION} % (synthesized cells and macros over the core)")
    placed = sum(lef[master][0] * lef[master][1] for master, *_ in components.values() if master in lef)
    item("final utilization", placed > 0, f"{100.0 * placed / core_area:.2f} % with taps, scan and repair")
    aspect = (core_ux - core_lx) / (core_uy - core_ly)
    item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
         f"{aspect:.3f} ({core_ux - core_lx:.2f} x {core_uy - core_ly:.2f} um core), target {ASPECT}")

    # ---- macros
    banks = {}
    stores = []
    for name, (master, *_rest) in components.items():
        if master == BANK:
            index = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
            banks[int(index.group(1)) if index else name] = name
        elif master == STORE:
            stores.append(name)
    item("macros", sorted(banks) == list(range(8)) and len(stores) == 1,
         f"banks {sorted(banks, key=str)}, {len(stores)} store")
    if sorted(banks) != list(range(8)) or len(stores) != 1:
        return

    middle = (core_ly + core_uy) / 2
    north = sorted((name for name in banks.values() if box(name)[1] > middle), key=lambda name: box(name)[0])
    south = sorted((name for name in banks.values() if box(name)[1] <= middle), key=lambda name: box(name)[0])
    orients = [components[name][3] for name in north + south]
    item("macro rows", len(north) == 4 and len(south) == 4,
         f"{len(north)} banks along the north edge, {len(south)} along the south edge")
    item("macro orientation",
         all(components[name][3] in NORTH_ORIENTS for name in north)
         and all(components[name][3] in SOUTH_ORIENTS for name in south),
         f"north {[components[name][3] for name in north]}, south {[components[name][3] for name in south]}")
    pairs_ok = len(north) == 4 and len(south) == 4
    for row in (north, south):
        for west, east in zip(row[0::2], row[1::2]):
            pairs_ok &= components[west][3] in MIRRORED and components[east][3] not in MIRRORED
    item("mirrored pairs", pairs_ok, "western bank of each pair mirrored, port-0 edges facing the inner gap")

    store = stores[0]
    store_box = box(store)
    bank_ux = max(box(name)[2] for name in banks.values())
    south_top = max(box(name)[3] for name in south)
    north_bottom = min(box(name)[1] for name in north)
    clear = min(core_ux - store_box[2], store_box[1] - south_top, north_bottom - store_box[3])
    item("store at east end",
         store_box[2] > bank_ux - lef[BANK][0] and clear >= STORE_CLEAR - 1.0 and core_ux - store_box[2] <= 2 * STORE_CLEAR,
         f"{store_box[0]:.1f} to {store_box[2]:.1f} um, {core_ux - store_box[2]:.1f} um from the east core edge, "
         f"least clearance {clear:.1f} um")

    # capture registers beside their macro, as the half-cycle read needs
    far = []
    count = 0
    for index, macro in banks.items():
        lx, ly, ux, uy = box(macro)
        prefix = macro[:macro.index("u_capture_bank.") + len("u_capture_bank.")]
        for name, (master, x, y, _orient) in components.items():
            if name.startswith(prefix) and FLOP.search(master):
                count += 1
                dx = max(lx - microns(x), 0.0, microns(x) - ux)
                dy = max(ly - microns(y), 0.0, microns(y) - uy)
                if (dx * dx + dy * dy) ** 0.5 > BANK_REACH:
                    far.append(name)
    item("bank registers", count > 0 and not far,
         f"{count - len(far)} of {count} capture registers within {BANK_REACH:.0f} um of their macro"
         + (f", far {far[:2]}" if far else ""))

    # ---- keep-outs
    halo = float(settings.get("floorplan(halo)", "0"))
    row_hits = 0
    for name in list(banks.values()) + stores:
        lx, ly, ux, uy = box(name)
        for x, y, count, step in design["rows"]:
            row_lx, row_ly = microns(x), microns(y)
            row_ux, row_uy = row_lx + microns(count * step), row_ly + 2.72
            if row_lx < ux + halo - 0.01 and lx - halo + 0.01 < row_ux and row_ly < uy + halo - 0.01 and ly - halo + 0.01 < row_uy:
                row_hits += 1
    item("macro halos", halo > 0 and row_hits == 0, f"{halo} um kept free of rows, {row_hits} rows inside")

    soft = [tuple(microns(value) for value in blockage[:4]) for blockage in design["blockages"] if blockage[4]]

    def covered(lx, ly, ux, uy):
        return any(b[0] <= lx + 0.01 and b[1] <= ly + 0.01 and b[2] >= ux - 0.01 and b[3] >= uy - 0.01 for b in soft)

    gaps = []
    for row in (north, south):
        boxes = [box(name) for name in row]
        gaps.append((core_lx, boxes[0][1], boxes[0][0], boxes[0][3]))
        for left, right in zip(boxes, boxes[1:]):
            gaps.append((left[2], left[1], right[0], left[3]))
        gaps.append((boxes[-1][2], boxes[-1][1], core_ux, boxes[-1][3]))
    gaps.append((core_lx, max(box(name)[3] for name in north), core_ux, core_uy))
    gaps.append((core_lx, core_ly, core_ux, min(box(name)[1] for name in south)))
    gaps.append((store_box[0] - STORE_CLEAR, store_box[1] - STORE_CLEAR, store_box[0], store_box[3] + STORE_CLEAR))
    gaps.append((store_box[2], store_box[1] - STORE_CLEAR, core_ux, store_box[3] + STORE_CLEAR))
    gaps.append((store_box[0], store_box[1] - STORE_CLEAR, store_box[2], store_box[1]))
    gaps.append((store_box[0], store_box[3], store_box[2], store_box[3] + STORE_CLEAR))
    open_gaps = [gap for gap in gaps if gap[2] - gap[0] > 0.1 and gap[3] - gap[1] > 0.1 and not covered(*gap)]
    item("soft blockages", len(soft) > 0 and not open_gaps,
         f"{len(soft)} soft blockages, {len(gaps) - len(open_gaps)} of {len(gaps)} gaps, channels, strips "
         f"and store edges covered" + (f", open {[tuple(round(v, 1) for v in gap) for gap in open_gaps[:2]]}" if open_gaps else ""))

    # ---- pins
    die_lx, die_ly, die_ux, die_uy = (microns(value) for value in design["die"])
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            sides[name] = None
            continue
        x, y = (microns(value) for value in pin["location"])
        distance = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
        sides[name] = min(distance, key=distance.get)
    for side, patterns in SIDES.items():
        expected = [name for name in sides if any(re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)) for pattern in patterns)]
        wrong = [name for name in expected if sides[name] != side]
        item(f"pins {side}", expected and not wrong,
             f"{len(expected) - len(wrong)} of {len(expected)} on the {side} edge" + (f", off it {wrong[:4]}" if wrong else ""))
    strays = [name for name in sides if not any(re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))
                                                for patterns in SIDES.values() for pattern in patterns)]
    item("pins assigned", not strays, f"{len(sides)} signal pins" + (f", no side for {strays[:4]}" if strays else ""))
    layers = {name: pin["layer"] for name, pin in design["pins"].items() if not pin["special"]}
    off_layer = [name for name, layer in layers.items() if layer not in PIN_LAYERS]
    item("pin layers", not off_layer, f"signal pins on {sorted(set(layers.values()), key=str)}"
         + (f", off met2 and met3 {off_layer[:4]}" if off_layer else ""))

    # ---- layers
    item("signal layers setting", settings.get("floorplan(signal)") == SIGNAL_LAYERS,
         f"floorplan(signal) is {settings.get('floorplan(signal)')}, target {SIGNAL_LAYERS}")
    met5_signal = [name for name, found in design["routed_layers"].items() if "met5" in found]
    met5_supply = [name for name, found in design["special_layers"].items() if "met5" in found]
    supply_pins = {pin["net"]: pin["layer"] for pin in design["pins"].values() if pin["special"]}
    item("met5 power only",
         not met5_signal and set(met5_supply) <= SUPPLY_NETS and supply_pins == {net: "met5" for net in SUPPLY_NETS},
         f"met5 on {sorted(met5_supply)}, supply pins {supply_pins}" + (f", signals {met5_signal[:3]}" if met5_signal else ""))

    # ---- settings of the floorplan
    expected_settings = {
        "floorplan(utilization)": str(UTILIZATION / 100),
        "floorplan(aspect)": str(ASPECT),
        "floorplan(hor_pin)": "met3",
        "floorplan(ver_pin)": "met2",
        "scan(core_chains)": "6",
        "scan(chain_clock)": " ".join(CLOCKS),
    }
    wrong = {key: settings.get(key) for key, value in expected_settings.items() if settings.get(key) != value}
    item("flow settings", not wrong, "utilization, aspect, pin layers and chains as targeted"
         + (f", differ {wrong}" if wrong else ""))

    # ---- scan chains
    pin_net = {}
    for net, members in nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        master = components.get(component, (None,))[0]
        return lef.get(master, (0, 0, {}))[2].get(pin, "INPUT")

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return component, pin
            if component != "PIN" and direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def clock_port(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if CLOCK_PASS.search(master):
                net = pin_net.get((source[0], "A"))
            elif CLOCK_GATE.search(master):
                net = pin_net.get((source[0], "CLK"))
            else:
                return None
        return None

    def data_source(net):
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return "PORT"
            master = components[source[0]][0]
            if not BUFFER.search(master) and not INVERTER.search(master):
                return source[0]
            net = pin_net.get((source[0], "A"))
        return "PORT"

    def reached(net, depth=0, inverted=False):
        """Loads of a net, looked for through buffers and inverter pairs."""
        loads = []
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if not inverted and design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads.append(("PIN", pin))
            elif direction(component, pin) == "INPUT":
                master = components[component][0]
                if pin == "A" and depth < 64 and BUFFER.search(master):
                    loads.extend(reached(pin_net.get((component, "X")), depth + 1, inverted))
                elif pin == "A" and depth < 64 and INVERTER.search(master):
                    loads.extend(reached(pin_net.get((component, "Y")), depth + 1, not inverted))
                elif not inverted:
                    loads.append((component, pin))
        return loads

    flops = [name for name, (master, *_rest) in components.items() if FLOP.search(master)]
    scan_flops = [name for name in flops if SCAN_FLOP.search(components[name][0])]
    item("scan replacement", flops and len(scan_flops) == len(flops),
         f"{len(scan_flops)} of {len(flops)} flops are scan flops")
    domain = {name: clock_port(name) for name in scan_flops}

    enable_loads = {component for component, pin in reached(design["pins"].get("scan_en", {}).get("net", "")) if pin == "SCE"}
    missing_enable = [name for name in scan_flops if name not in enable_loads]
    item("scan enable", scan_flops and not missing_enable,
         f"{len(scan_flops) - len(missing_enable)} of {len(scan_flops)} SCE pins on scan_en"
         + (f", not {missing_enable[:3]}" if missing_enable else ""))

    in_chain = {}
    summary = []
    chain_faults = []
    domain_faults = []
    end_faults = []
    for chain, clock in enumerate(CLOCKS):
        port = design["pins"].get(f"scan_in[{chain}]")
        net = port["net"] if port else None
        order = []
        ended = False
        while net is not None and len(order) <= len(scan_flops):
            loads = reached(net)
            nexts = [component for component, pin in loads if pin == "SCD"]
            if ("PIN", f"scan_out[{chain}]") in loads and not nexts:
                ended = True
                break
            if len(nexts) != 1:
                chain_faults.append(f"chain {chain} forks or stops after {len(order)} flops at {net}, loads {loads[:3]}")
                break
            order.append(nexts[0])
            net = pin_net.get((nexts[0], "Q"))
        if not ended:
            chain_faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        foreign = [name for name in order if domain.get(name) != clock]
        if foreign:
            domain_faults.append(f"chain {chain} of {clock} holds {foreign[0]} of {domain.get(foreign[0])}")
        if order:
            last = order[-1]
            source = data_source(pin_net.get((last, "D")))
            first_stage = source == "PORT" or (source in domain and domain[source] != domain[last]) \
                or (source in components and TIE.search(components[source][0])) or FIRST.search(last)
            if first_stage:
                end_faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        for name in order:
            in_chain[name] = in_chain.get(name, 0) + 1
        summary.append(f"{chain}:{clock}:{len(order)}")
    unchained = [name for name in scan_flops if in_chain.get(name) != 1]
    item("scan chains", not chain_faults and not unchained,
         " ".join(summary) + (f"; {chain_faults[:3]}" if chain_faults else "")
         + (f"; {len(unchained)} flops not in exactly one chain" if unchained else ""))

    split = {}
    for name, clock in domain.items():
        split[clock] = split.get(clock, 0) + 1
    item("chain domains", set(split) <= set(CLOCKS) and not domain_faults,
         f"flops by clock {split}" + (f"; {domain_faults[:2]}" if domain_faults else ", no chain crosses a domain"))
    item("chain ends", not end_faults,
         "no chain ends on a synchronizer's first stage" if not end_faults else f"{end_faults[:2]}")


if __name__ == "__main__":
    main()
    print(f"check_layout: {len(misses)} misses" + (f" ({', '.join(misses)})" if misses else ""))
    sys.exit(1 if misses else 0)
