#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_job.py : eqcheck job of a netlist against the RTL
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

CLOCKS = ["clk_core", "clk_smp", "pclk"]

# cells without logic that a placed netlist may hold
NO_LOGIC = re.compile(r"^sky130_fd_sc_hd__(decap_\d+|diode_\d+|fill_\d+|tap\w*)$")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def netlist_cells(text):
    return set(re.findall(r"^\s*(sky130_\w+)\s+\S", text, re.M))


def remove_scan_outputs(text):
    """Turn the scan_out port of module rxm into a wire."""
    header = re.search(r"module\s+rxm\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("write_job: no module rxm header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("write_job: the netlist has no scan_out port")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("write_job: no 'output [7:0] scan_out;' declaration in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="real working folder, with in/ref.v and in/stages")
    parser.add_argument("--scan", choices=["0", "1"], default="0")
    parser.add_argument("--physical", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    if folder != os.path.abspath(args.folder):
        sys.exit(f"write_job: {args.folder} is reached through a link")
    for needed in ("in/ref.v", "in/stages", "in/findings.txt"):
        if not os.path.exists(os.path.join(folder, needed)):
            sys.exit(f"write_job: {needed} is missing in {folder}")

    with open(args.netlist) as source:
        text = source.read()
    if args.scan == "1":
        text = remove_scan_outputs(text)
    with open(os.path.join(folder, "in", "net.v"), "w") as netlist:
        netlist.write(text)

    boxes = "in/ref.v.boxes"
    if not os.path.exists(os.path.join(folder, boxes)):
        open(os.path.join(folder, boxes), "w").close()

    # An x of the RTL may take any value in the netlist: findings of x,
    # undriven nets or case pragmas need dont_care, else the check would ask
    # the netlist to match every value of that x.
    with open(os.path.join(folder, "in", "findings.txt")) as findings:
        unknowns = [line.strip() for line in findings
                    if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")]
    golden_x = "dont_care" if unknowns else "free"
    for line in unknowns:
        print(f"write_job: finding '{line}', so golden_x is dont_care")

    with open(args.physical) as names:
        physical = {line.strip() for line in names if line.strip()}
    ignored = sorted(cell for cell in netlist_cells(text) if cell in physical or NO_LOGIC.match(cell))

    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        "verilog_design1_top: 'rxm'",
        "verilog_design2_top: 'rxm'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # three clock domains: glitches and crossings are left to the crossing check
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.scan == "1":
        job.append("constants: {scan_en: 0}")
    if ignored:
        job.append(f"ignored_cells: {quoted(ignored)}")

    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")
    print(f"write_job: {folder}/job.yaml, scan {args.scan}, {len(ignored)} cell types ignored")


if __name__ == "__main__":
    main()
