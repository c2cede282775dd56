#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : final DEF merged with the kit layouts into one GDS
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE     = 16
DRAWING_DATATYPE = 20
LABEL_DATATYPE   = 5
CUT_DATATYPE     = 44
OUTLINE          = (235, 4)

# layer numbers of the kit
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS   = {"via": 68, "via2": 69, "via3": 70, "via4": 71}

failures = []


def item(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL':4}  {name:16} {detail}")
    if not ok:
        failures.append(name)


def stop():
    if failures:
        print(f"GDS FAIL: {', '.join(failures)}")
        sys.exit(1)


# ----------------------------------------------------------------------------
# DEF scanning
# ----------------------------------------------------------------------------
def def_sections(path):
    """Return {section: [tokens]} for the sections that the checks read."""
    wanted = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    sections = {"DIEAREA": []}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DIEAREA":
                    sections["DIEAREA"] = words[1:]
                elif words[0] in wanted:
                    current = words[0]
                    sections[current] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            sections[current].extend(words)
    return sections


def die_area(tokens):
    numbers = [int(word) for word in tokens if re.fullmatch(r"-?\d+", word)]
    xs = numbers[0::2]
    ys = numbers[1::2]
    return db.Box(min(xs), min(ys), max(xs), max(ys))


def statements(tokens):
    """Split a section into its '- name ... ;' statements."""
    statement = []
    for word in tokens:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)


def components(tokens):
    """Return {instance: master} of the placed components."""
    placed = {}
    for statement in statements(tokens):
        if statement[0] != "-" or len(statement) < 3:
            continue
        if {"PLACED", "FIXED", "COVER"} & set(statement):
            placed[statement[1]] = statement[2]
    return placed


# A via in a wire follows the closing bracket of its point, after an optional
# MASK, and may be an array of DO columns BY rows. Every name there counts,
# whether or not a LEF that was read defines it.
WIRE_WORDS = {"(", "NEW", "+", "RECT", "VIRTUAL", "-", ";"}


def via_uses(tokens):
    """Return {via name: placements} of the wiring."""
    uses = {}
    for index in range(1, len(tokens) - 1):
        if tokens[index] != ")":
            continue
        at = index + 1
        if tokens[at] == "MASK":
            at += 2
        if at >= len(tokens) or tokens[at] in WIRE_WORDS:
            continue
        columns = 1
        rows = 1
        if at + 4 < len(tokens) and tokens[at + 1] == "DO" and tokens[at + 3] == "BY":
            columns = int(tokens[at + 2])
            rows = int(tokens[at + 4])
        uses[tokens[at]] = uses.get(tokens[at], 0) + columns * rows
    return uses


def pin_count(tokens):
    return sum(1 for statement in statements(tokens) if statement[0] == "-")


# ----------------------------------------------------------------------------
# Layout helpers
# ----------------------------------------------------------------------------
def layer_index(layout, number, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == datatype:
            return index
    return None


def shape_count(cell, index):
    if index is None:
        return 0
    return cell.shapes(index).size()


def signature(cell):
    """Return the cell's box, its own shape count and its child count."""
    shapes = sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())
    return cell.bbox(), shapes, cell.child_instances()


def top_instances(top):
    """Return {cell name: placements} of the instances directly in the top."""
    counts = {}
    layout = top.layout()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.cell_inst.size()
    return counts


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Merge the final DEF with the kit GDS.")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
parser.add_argument("--lyt", required=True, help="technology file with the layer map")
parser.add_argument("--lef", action="append", required=True, help="LEF file, technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="kit GDS of cells and macros")
parser.add_argument("--top", required=True, help="name of the top cell")
parser.add_argument("--out", required=True, help="GDS to write")
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.lyt] + arguments.lef + arguments.gds:
    if not os.path.isfile(path):
        item("inputs", False, f"{path} is missing")
stop()

# ----------------------------------------------------------------------------
# Kit layouts
# ----------------------------------------------------------------------------
kit_layouts = []
kit_cells = {}
for path in arguments.gds:
    kit = db.Layout()
    kit.read(path)
    kit_layouts.append(kit)
    for cell in kit.each_cell():
        if not cell.is_empty():
            kit_cells.setdefault(cell.name, cell)

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder and reads
# every LEF found beside the DEF. Streamed from elsewhere it loses the vias
# with only a warning, so the LEF files are given here and nothing else is read.
# Cells and macros take their layout from the kit GDS alone; a master that
# has none is left empty and fails the checks below.
technology = db.Technology()
technology.load(os.path.abspath(arguments.lyt))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = kit_layouts
via_prefix = lefdef.via_cellname_prefix
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(os.path.abspath(arguments.def_file), options)

sections = def_sections(arguments.def_file)
die = die_area(sections["DIEAREA"])
placed = components(sections.get("COMPONENTS", []))
vias = via_uses(sections.get("SPECIALNETS", []) + sections.get("NETS", []))
via_count = sum(vias.values())
pins = pin_count(sections.get("PINS", []))

# ----------------------------------------------------------------------------
# Top cell and cell layouts
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
item("top cell", tops == [arguments.top], f"top cells {tops}")
stop()
top = layout.cell(arguments.top)

masters = sorted(set(placed.values()))
missing = [name for name in masters if name not in kit_cells]
item("cell layouts", not missing,
     f"{len(masters)} masters, {len(missing)} without layout {missing[:8]}")

via_cells = {via_prefix + name for name in vias}
placements = top_instances(top)
empty = [name for name in placements if name not in via_cells and layout.cell(name).is_empty()]
item("empty cells", not empty, f"{len(empty)} placed cells without shapes {empty[:8]}")

cell_total = sum(count for name, count in placements.items() if name not in via_cells)
item("cell count", cell_total == len(placed), f"{cell_total} in the GDS, {len(placed)} placed in the DEF")

via_total = sum(count for name, count in placements.items() if name in via_cells)
item("via count", via_count > 0 and via_total == via_count,
     f"{via_total} in the GDS, {via_count} in the DEF wiring, {len(vias)} kinds")
lost = sorted(name for name in vias if via_prefix + name not in placements)
item("via kinds", not lost, f"{len(lost)} kinds missing {lost[:8]}")
stop()

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# The decks read metal from datatype 20, and a wire of the next level up can
# stop short of a pin drawn on 16 alone.
for name, number in METALS.items():
    source = layer_index(layout, number, PIN_DATATYPE)
    if source is None or top.shapes(source).is_empty():
        continue
    target = layer_index(layout, number, DRAWING_DATATYPE)
    if target is None:
        target = layout.layer(number, DRAWING_DATATYPE)
    top.shapes(target).insert(top.shapes(source))

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
partial = arguments.out + ".part"
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(partial, save)

# ----------------------------------------------------------------------------
# Checks of the written file
# ----------------------------------------------------------------------------
written = db.Layout()
written.read(partial)
tops = [cell.name for cell in written.top_cells()]
item("written top", tops == [arguments.top], f"top cells {tops}")
if failures:
    os.remove(partial)
    stop()
top = written.cell(arguments.top)

changed = [name for name in masters if signature(written.cell(name)) != signature(kit_cells[name])]
item("kit layouts", not changed, f"{len(changed)} masters differ from the kit GDS {changed[:8]}")

box = top.bbox()
item("die box", box == die, f"top cell {box}, DIEAREA {die}")

boundary = layer_index(written, *OUTLINE)
item("outline", shape_count(top, boundary) == 1,
     f"{shape_count(top, boundary)} outline shapes on {OUTLINE[0]}/{OUTLINE[1]}")

# cut shapes in the via cells, times their placements in the top
placements = top_instances(top)
for name, number in CUTS.items():
    index = layer_index(written, number, CUT_DATATYPE)
    cuts = 0
    for cell_name, count in placements.items():
        if cell_name in via_cells and index is not None:
            cuts += written.cell(cell_name).shapes(index).size() * count
    item(f"{name} cuts", cuts > 0, f"{cuts} shapes on {number}/{CUT_DATATYPE}")

pin_shapes = 0
uncovered = 0
for name, number in METALS.items():
    source = layer_index(written, number, PIN_DATATYPE)
    if source is None or top.shapes(source).is_empty():
        continue
    target = layer_index(written, number, DRAWING_DATATYPE)
    pin_region = db.Region(top.shapes(source))
    drawn = db.Region(top.shapes(target)) if target is not None else db.Region()
    pin_shapes += pin_region.count()
    uncovered += (pin_region - drawn).count()
labels = sum(shape_count(top, layer_index(written, number, LABEL_DATATYPE)) for number in METALS.values())
item("pins on 20", pin_shapes >= pins and uncovered == 0,
     f"{pin_shapes} pin shapes for {pins} DEF pins, {uncovered} not on datatype {DRAWING_DATATYPE}")
item("pin labels", labels >= pins, f"{labels} labels for {pins} DEF pins")

if failures:
    os.remove(partial)
    stop()
os.replace(partial, arguments.out)
print(f"gds: {arguments.out}, {cell_total} cells, {len(masters)} masters, {via_total} vias")
