#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_table.py : unit size table against the flat netlist
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

UNIT_FIELDS = ["instance", "module", "cells", "registers", "macros", "cell_area", "macro_area", "branches"]

# data-flow order of the specification's unit list, then the rest
MODULE_ORDER = [
    "sample_fifo", "stf_detector", "ltf_timing", "capture_writer", "capture_bank",
    "replay_sequencer", "derotator", "fft64", "joint_estimator", "equalizer",
    "stream_out", "apb_regs", "gate_control", "clock_gate", "reset_sync", "rxm",
]

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")
FLIP_FLOP = re.compile(r"^\s*ff(_bank)?\s*\(")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_liberty(path, cells, is_macro):
    """Add {cell: [area, is_flip_flop, is_macro]} of one Liberty file to cells."""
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
                    cells[name] = [None, False, is_macro]
                    cell_depth = depth
            elif depth == cell_depth + 1 and AREA.match(code):
                cells[name][0] = float(AREA.match(code).group(1))
            elif FLIP_FLOP.match(code):
                cells[name][1] = True
            depth += code.count("{") - code.count("}")
            if name is not None and depth <= cell_depth:
                if cells[name][0] is None:
                    raise TableError(f"{path}: cell {name} has no area")
                name = None


def read_units(path):
    units = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != UNIT_FIELDS:
            raise TableError(f"{path}: header {header} is not {UNIT_FIELDS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(UNIT_FIELDS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(UNIT_FIELDS)}")
            unit = dict(zip(UNIT_FIELDS, fields))
            try:
                for key in ("cells", "registers", "macros"):
                    unit[key] = int(unit[key])
                for key in ("cell_area", "macro_area"):
                    unit[key] = float(unit[key])
                branches = collections.Counter()
                if unit["branches"] != "-":
                    for item in unit["branches"].split(","):
                        branch, count = item.rsplit("=", 1)
                        branches[branch] += int(count)
            except ValueError as error:
                raise TableError(f"{path}:{number}: {error}")
            if sum(branches.values()) != unit["registers"]:
                raise TableError(f"{path}:{number}: branch counts do not add up to the registers")
            unit["branches"] = branches
            units.append(unit)
    if not units:
        raise TableError(f"{path}: no units")
    return units


def flat_counts(path, cells, units):
    """Cells, registers, macros and standard-cell area of the flat netlist, and registers by unit."""
    instances = [unit["instance"] for unit in units if unit["instance"] != "rxm"]
    instances.sort(key=len, reverse=True)
    totals = collections.Counter()
    area = 0.0
    unit_registers = collections.Counter()
    ended = False
    with open(path, encoding="ascii", errors="replace") as netlist:
        for line in netlist:
            ended = ended or line.startswith("endmodule")
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell not in cells:
                raise TableError(f"{path}: instance {name} of {cell}, which no Liberty file defines")
            cell_area, is_flip_flop, is_macro = cells[cell]
            totals["cells"] += 1
            if is_macro:
                totals["macros"] += 1
                continue
            area += cell_area
            if is_flip_flop:
                totals["registers"] += 1
                unit = next((instance for instance in instances if name.startswith(instance + ".")), "rxm")
                unit_registers[unit] += 1
    if not ended:
        raise TableError(f"{path}: no endmodule, the netlist is cut short")
    if totals["cells"] == 0:
        raise TableError(f"{path}: no cell instances")
    return totals, area, unit_registers


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
def indexed(text):
    return re.sub(r"\[\d+\]", "[b]", re.sub(r"(?<=bank )\d+", "b", text))


def group_rows(units):
    """One row per module instantiated once, and one per module of several."""
    groups = collections.OrderedDict()
    for unit in units:
        groups.setdefault(unit["module"], []).append(unit)
    order = {module: index for index, module in enumerate(MODULE_ORDER)}
    rows = []
    for module in sorted(groups, key=lambda module: order.get(module, len(order))):
        members = groups[module]
        names = sorted({indexed(unit["instance"]) for unit in members})
        if len(members) == 1:
            label = members[0]["instance"]
        elif len(names) == 1:
            label = names[0].replace("[b]", f"[0..{len(members) - 1}]")
        else:
            label = f"{len(members)} instances"
        if module == "rxm":
            label = "top level"
        branches = collections.Counter()
        for unit in members:
            branches.update(unit["branches"])
        branch_names = []
        for branch, _ in branches.most_common():
            name = indexed(branch) if len(members) > 1 else branch
            if name not in branch_names:
                branch_names.append(name)
        rows.append({
            "label": label,
            "module": module if len(members) == 1 else f"{module} (x{len(members)})",
            "branches": ", ".join(branch_names) if branch_names else "none",
            "cells": sum(unit["cells"] for unit in members),
            "registers": sum(unit["registers"] for unit in members),
            "macros": sum(unit["macros"] for unit in members),
            "cell_area": sum(unit["cell_area"] for unit in members),
        })
    return rows


def rst_table(title, header, rows, numbers_from):
    filled = [header] + [row for row in rows if row is not None]
    widths = [max(len(str(row[column])) for row in filled) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, text in enumerate(row):
            text = str(text)
            cells.append(text.rjust(widths[column]) if column >= numbers_from else text.ljust(widths[column]))
        return ("   " + "  ".join(cells)).rstrip()

    out = [f".. table:: {title}", "", "   " + rule, line(header), "   " + rule]
    for row in rows:
        out.append("" if row is None else line(row))
    out.append("   " + rule)
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Unit size table from the synthesis with the units kept.")
    parser.add_argument("--units", required=True, help="units.tsv of the synthesis with the units kept")
    parser.add_argument("--flat", required=True, help="netlist of the flat synthesis")
    parser.add_argument("--liberty", required=True, action="append", help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells, False)
        for path in args.macro_liberty:
            read_liberty(path, cells, True)
        units = read_units(args.units)
        flat, flat_area, flat_unit_registers = flat_counts(args.flat, cells, units)
    except (OSError, TableError) as error:
        print(f"unit_table: {error}", file=sys.stderr)
        return 1

    # registers keep their names, so each unit has the same count in both
    mismatched = []
    for unit in units:
        if flat_unit_registers[unit["instance"]] != unit["registers"]:
            mismatched.append(f"{unit['instance']} {unit['registers']} against {flat_unit_registers[unit['instance']]} flat")
    if mismatched:
        print("unit_table: registers by unit differ from the flat netlist: " + "; ".join(mismatched), file=sys.stderr)
        return 1

    rows = group_rows(units)
    total = {key: sum(row[key] for row in rows) for key in ("cells", "registers", "macros", "cell_area")}
    number = lambda value: f"{value:,}"
    area = lambda value: f"{value:,.1f}"
    signed = lambda value, text: ("+" if value > 0 else "") + text(value)

    header = ["Unit", "Module", "Clock branches", "Cells", "Registers", "Macros", "Cell area (um2)"]
    body = [[row["label"], row["module"], row["branches"], number(row["cells"]), number(row["registers"]),
             number(row["macros"]), area(row["cell_area"])] for row in rows]
    body.append(None)
    body.append(["Sum of the units", "", "", number(total["cells"]), number(total["registers"]),
                 number(total["macros"]), area(total["cell_area"])])
    body.append(["Flat synthesis", "rxm", "", number(flat["cells"]), number(flat["registers"]),
                 number(flat["macros"]), area(flat_area)])
    body.append(["Difference", "", "", signed(total["cells"] - flat["cells"], number),
                 signed(total["registers"] - flat["registers"], number),
                 signed(total["macros"] - flat["macros"], number),
                 signed(total["cell_area"] - flat_area, area)])

    branches = collections.Counter()
    for unit in units:
        branches.update(unit["branches"])
    branch_groups = collections.OrderedDict()
    for branch, count in sorted(branches.items(), key=lambda item: (-item[1], item[0])):
        branch_groups.setdefault(indexed(branch), []).append(count)
    branch_rows = []
    for branch, counts in branch_groups.items():
        if len(counts) > 1 and len(set(counts)) == 1:
            branch_rows.append([f"{branch}, each of {len(counts)}", number(counts[0])])
        else:
            branch_rows.extend([[branch, number(count)] for count in counts])
    branch_rows.append(None)
    branch_rows.append(["All branches", number(sum(branches.values()))])

    with open(args.out, "w") as out:
        out.write(rst_table("Synthesized size by unit", header, body, 3))
        out.write("\n")
        out.write(rst_table("Registers by clock branch", ["Branch", "Registers"], branch_rows, 1))
    print(f"unit_table: {len(units)} unit instances, {total['cells']:,} cells and {total['registers']:,} registers, "
          f"flat {flat['cells']:,} and {flat['registers']:,}; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
