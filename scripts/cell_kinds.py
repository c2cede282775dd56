#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_kinds.py : cells added after synthesis, by kind
# ----------------------------------------------------------------------------
"""Counts the cells of a layout netlist that synthesis did not make, by the
kind that the layout steps give them in their names, and the synthesized
cells that the steps removed. Taps, fill and decap cells are left out."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

# name patterns of the layout steps, first match wins
KINDS = [
    ("scan-enable tree", None, "buffers of scan_en to every scan flop and clock gate"),
    ("timing repair buffers", r"^rebuffer", "setup repair in placement and after the clock tree"),
    ("logic rebuilt by timing repair", r"^remap", "cones that setup repair wrote anew"),
    ("electrical repair", r"^(load_slew|max_cap|max_fanout)", "slew, load and fanout limits"),
    ("clock trees", r"^clkbuf", "clock buffers under the roots and gates"),
    ("shift delay chains", r"^(clk_smp|pclk)_delay", "clk_smp and pclk roots at the core's mean arrival"),
    ("hold buffers", r"^hold", "hold repair"),
    ("port buffers", r"^(input|output)\d", "a buffer at each functional port"),
    ("scan port buffers", r"^scan_(in|out)_buffer", "a buffer at each scan port"),
    ("macro pin buffers", r"predriver$", "a buf_8 behind each macro address inverter"),
    ("tie cells", r"(^|\.)u_macro_\d+$|tie$|^tie", "constant inputs, one tie each"),
    ("antenna diodes", r"^(ANTENNA|antenna_eco)", "diodes from antenna repair"),
    ("antenna repeaters", r"^ant(buf|load)", "repeaters from antenna repair"),
]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cell_kinds: cannot read {path}: {error}")
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        cells[name.lstrip("\\")] = (master, PIN.findall(body))
    if not cells:
        sys.exit(f"cell_kinds: no cells in {path}")
    return cells


def physical(master, patterns):
    return any(pattern in master for pattern in patterns)


def scan_enable_tree(cells):
    """Buffers and inverters reached from the scan_en port."""
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUTS:
                outputs[name] = net
            else:
                loads[net].append(name)
    tree = set()
    frontier = ["scan_en"]
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            master = cells[name][0]
            if name in tree or not re.search(r"__(buf|clkbuf|inv|clkinv|bufinv)_\d+$", master):
                continue
            tree.add(name)
            if name in outputs:
                frontier.append(outputs[name])
    return tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical", default="tapvpwrvgnd,__fill_,__decap_")
    options = parser.parse_args()
    patterns = options.physical.split(",")

    synth = read_netlist(options.synth)
    layout = read_netlist(options.netlist)
    scan_tree = scan_enable_tree(layout)

    counts = collections.Counter()
    unknown = collections.Counter()
    for name, (master, _) in layout.items():
        if name in synth or physical(master, patterns):
            continue
        leaf = name.split(".")[-1]
        if name in scan_tree:
            counts["scan-enable tree"] += 1
            continue
        for kind, pattern, _ in KINDS:
            if pattern and (re.search(pattern, leaf) or re.search(pattern, name)):
                counts[kind] += 1
                break
        else:
            unknown[re.sub(r"\d+", "#", leaf)] += 1
    removed = sum(1 for name, (master, _) in synth.items()
                  if name not in layout and not physical(master, patterns))
    synth_cells = sum(1 for master, _ in synth.values() if not physical(master, patterns))
    layout_cells = sum(1 for master, _ in layout.values() if not physical(master, patterns))

    print(f"{'kind':34s} {'cells':>7s}  cause")
    print(f"{'synthesized':34s} {synth_cells:7d}  {options.synth}")
    for kind, _, cause in KINDS:
        print(f"{kind:34s} {counts[kind]:7d}  {cause}")
    for pattern, count in unknown.most_common():
        print(f"{'other ' + pattern:34s} {count:7d}  names of no known step")
    print(f"{'synthesized cells removed':34s} {-removed:7d}  buffers taken out, cells rebuilt")
    total = synth_cells + sum(counts.values()) + sum(unknown.values()) - removed
    print(f"{'layout':34s} {layout_cells:7d}  {options.netlist}")
    if total != layout_cells:
        sys.exit(f"cell_kinds: the kinds add up to {total}, the layout has {layout_cells}")


if __name__ == "__main__":
    main()
