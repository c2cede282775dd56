#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_area.py : hold-buffer area against the cell area
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Decap cells hold no logic, so they count with the physical cells.
PHYSICAL_PREFIXES = ("sky130_fd_sc_hd__decap_",)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="ascii", errors="replace").read()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_components(path):
    text = open(path, encoding="ascii", errors="replace").read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"hold area: {path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"hold area: {path} declares {section.group(1)} components, {len(components)} were read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--physical", required=True, help="list of physical-only cells")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names of the hold buffers")
    parser.add_argument("--limit", type=float, default=8.0, help="percent of the cell area")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    physical = {line.strip() for line in open(args.physical) if line.strip()}
    pattern = re.compile(args.pattern)

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in read_components(args.def_file):
        if master not in sizes:
            sys.exit(f"hold area: no LEF size for {master} ({name})")
        if master in physical or master.startswith(PHYSICAL_PREFIXES) or "sram" in master:
            continue
        cell_area += sizes[master]
        if pattern.match(name.replace("\\", "")):
            hold_area += sizes[master]
            hold_count += 1

    if cell_area == 0.0:
        sys.exit("hold area: no standard cells found")
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{'cell area um2':<28} {cell_area:14.1f}")
    print(f"{'hold buffers':<28} {hold_count:14d}")
    print(f"{'hold buffer area um2':<28} {hold_area:14.1f}")
    print(f"{'share of cell area %':<28} {share:14.2f}")
    print(f"hold area: {verdict}, {share:.2f}% against at most {args.limit:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
