#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_list.py : approved standard-cell list from the kit Liberty
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

KIT = "sky130_fd_sc_hd"
LIB_DIR = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
LEF_FILE = "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
SLOW = "sky130_fd_sc_hd__ss_100C_1v60.lib"
OTHERS = ["sky130_fd_sc_hd__ff_n40C_1v95.lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"]

# removal rules, in the order of the technology change
RULES = [
    ("drive 12 or 16", re.compile(r"_(12|16)$")),
    ("delay cell", re.compile(r"^(dlygate|dlymetal)")),
    ("a2111/o2111/a311/o311/a222 family", re.compile(r"^(a2111|o2111|a311|o311|a222)[a-z]*_\d+$")),
    ("lpflow cell", re.compile(r"^lpflow_")),
]

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
LATCH_GROUP = re.compile(r"^\s*latch(_bank)?\s*\(")
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")


# ----------------------------------------------------------------------------
# Liberty and LEF readers
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Return {cell: kind} with kind 'latch', 'clock_gate' or 'cell'."""
    cells = {}
    name = None
    depth = 0
    cell_depth = 0
    with open(path, encoding="ascii", errors="replace") as liberty:
        for line in liberty:
            code = line.split("/*")[0]
            if name is None:
                match = CELL_START.match(code)
                if match:
                    name = match.group(1)
                    cells[name] = "cell"
                    cell_depth = depth
            elif CLOCK_GATE.match(code):
                cells[name] = "clock_gate"
            elif LATCH_GROUP.match(code) and cells[name] == "cell":
                cells[name] = "latch"
            depth += code.count("{") - code.count("}")
            if name is not None and depth <= cell_depth:
                name = None
    return cells


def read_physical_cells(path, liberty_cells):
    """Spacer and well-tap cells of the cell LEF, which have no Liberty view."""
    physical = []
    with open(path, encoding="ascii", errors="replace") as lef:
        text = lef.read()
    for match in re.finditer(r"^MACRO\s+(\S+)\s+CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;", text, re.M):
        if match.group(1) not in liberty_cells:
            physical.append(match.group(1))
    return sorted(physical)


def removal_reason(cell, kind):
    short = cell[len(KIT) + 2:]
    for reason, pattern in RULES:
        if pattern.search(short):
            return reason
    if kind == "latch":
        return "latch"
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the approved cell list.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--out", default="build/lib")
    args = parser.parse_args()
    if not args.pdk_root:
        sys.exit("cell_list: PDK_ROOT is not set")

    lib_dir = os.path.join(args.pdk_root, LIB_DIR)
    slow = read_liberty(os.path.join(lib_dir, SLOW))
    if not slow:
        sys.exit(f"cell_list: no cells read from {SLOW}")

    approved = []
    removed = []
    for cell in sorted(slow):
        reason = removal_reason(cell, slow[cell])
        if reason is None:
            approved.append(cell)
        else:
            removed.append((cell, reason))

    # the fast and typical corners must offer the same cells
    for other in OTHERS:
        corner = read_liberty(os.path.join(lib_dir, other))
        missing = [cell for cell in approved if cell not in corner]
        extra = [cell for cell in corner if cell not in slow]
        if missing or extra:
            sys.exit(f"cell_list: {other} differs from {SLOW}: "
                     f"missing {missing[:5]}, extra {extra[:5]}")
        for cell in approved:
            if corner[cell] != slow[cell]:
                sys.exit(f"cell_list: {cell} is a {corner[cell]} in {other}, a {slow[cell]} in {SLOW}")

    physical = read_physical_cells(os.path.join(args.pdk_root, LEF_FILE), slow)
    physical = [cell for cell in physical if removal_reason(cell, "cell") is None]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved_cells.txt"), "w") as out:
        out.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "physical_cells.txt"), "w") as out:
        out.write("\n".join(physical) + "\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write("\n".join(cell for cell, _ in removed) + "\n")
    with open(os.path.join(args.out, "dont_use_reasons.txt"), "w") as out:
        for cell, reason in removed:
            out.write(f"{cell:48s} {reason}\n")
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as out:
        out.write("# dont_use.tcl : cells outside the approved list, generated\n")
        out.write("set dont_use_cells {\n")
        for cell, _ in removed:
            out.write(f"    {cell}\n")
        out.write("}\n")

    clock_gates = [cell for cell in approved if slow[cell] == "clock_gate"]
    print(f"cell_list: {len(approved)} approved, {len(removed)} removed, "
          f"{len(physical)} physical-only, clock gates {' '.join(clock_gates)}")


if __name__ == "__main__":
    main()
