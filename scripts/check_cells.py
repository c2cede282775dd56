#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py : netlist cells against the approved list
# ----------------------------------------------------------------------------
import argparse
import collections
import glob
import os
import re
import sys

KIT_PREFIX = re.compile(r"^sky130_[a-z]+_sc_[a-z]+__")
MACRO_DIR = "sky130A/libs.ref/sky130_sram_macros/lef"

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
    "genvar", "generate", "endgenerate", "timescale", "specify", "endspecify",
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_list(path):
    with open(path) as names:
        return {line.strip() for line in names if line.strip() and not line.startswith("#")}


def verilog_instances(path):
    """Yield (cell, instance) and return the modules that the file defines."""
    with open(path, encoding="ascii", errors="replace") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)

    defined = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    instances = []
    depth = 0
    statement = []
    # split on semicolons outside parentheses
    for token in re.split(r"(;|\(|\))", text):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            instances.extend(parse_statement("".join(statement)))
            statement = []
        else:
            statement.append(token)
    return instances, defined


def parse_statement(statement):
    words = statement.split()
    if not words:
        return []
    # a statement may start after 'endmodule' or 'end'
    while words and words[0] in ("endmodule", "end", "begin", "endgenerate"):
        words = words[1:]
    if not words:
        return []
    first = words[0]
    if first in VERILOG_KEYWORDS or first.startswith("`"):
        return []
    match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*(\s*\[[^\]]*\])?)\s*\(",
                     " ".join(words), re.S)
    if not match:
        return []
    return [(match.group(1), match.group(3).strip())]


def def_instances(path):
    instances = []
    inside = False
    with open(path, encoding="ascii", errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                instances.append((words[2], words[1]))
    return instances, set()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Fail on cells outside the approved list.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--approved", default="build/lib/approved_cells.txt")
    parser.add_argument("--physical", default="build/lib/physical_cells.txt")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    args = parser.parse_args()

    approved = read_list(args.approved)
    physical = read_list(args.physical)
    if not approved:
        sys.exit(f"check_cells: empty list {args.approved}")
    macros = {os.path.basename(path)[:-4] for path in glob.glob(os.path.join(args.pdk_root, MACRO_DIR, "*.lef"))}
    if not macros:
        sys.exit("check_cells: no SRAM macro LEF found under PDK_ROOT")

    failed = False
    for path in args.netlists:
        if path.endswith(".def"):
            instances, defined = def_instances(path)
        else:
            instances, defined = verilog_instances(path)
        if not instances:
            print(f"check_cells: {path}: no instances read")
            failed = True
            continue

        usage = collections.Counter(cell for cell, _ in instances)
        example = {}
        for cell, instance in instances:
            example.setdefault(cell, instance)

        offenders = []
        for cell in sorted(usage):
            if cell in approved or cell in macros or cell in defined:
                continue
            # taps and fill carry no logic and join the netlist once placed
            if cell in physical:
                continue
            kind = "unapproved" if KIT_PREFIX.match(cell) else "unknown"
            offenders.append(f"  {kind:10s} {cell:40s} {usage[cell]:6d}  e.g. {example[cell]}")

        kit_count = sum(count for cell, count in usage.items() if KIT_PREFIX.match(cell))
        if offenders:
            failed = True
            print(f"check_cells: FAIL {path}: {len(offenders)} cell types outside the approved list")
            print("\n".join(offenders))
        else:
            print(f"check_cells: PASS {path}: {kit_count} kit cells of {len(usage)} types, all approved")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
