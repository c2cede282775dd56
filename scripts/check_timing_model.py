#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_timing_model.py : timing models against the flat routed block
# ----------------------------------------------------------------------------
import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT   = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "check_timing_model.tcl")

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# 20 ps is under half the 50 ps hold uncertainty, so a model error within it
# can't use up the top's hold margin. A share of the figure would not do:
# 2% of a 4.5 ns insertion delay is 90 ps.
TOLERANCE = 0.020

# asynchronous resets, timed in the flat block as the model times them
RESET_PORTS = ["rst_core_n", "rst_smp_n", "presetn"]

GROUPS = [
    ("sample inputs",  r"smp_i\[\d+\]|smp_q\[\d+\]|smp_valid"),
    ("APB inputs",     r"apb_psel|apb_penable|apb_pwrite|apb_paddr\[\d+\]|apb_pwdata\[\d+\]"),
    ("APB outputs",    r"apb_prdata\[\d+\]|apb_pready|apb_pslverr|apb_irq"),
    ("stream outputs", r"rx_tdata\[\d+\]|rx_tvalid|rx_tlast|rx_detect"),
    ("rx_tready",      r"rx_tready"),
    ("scan ports",     r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|scan_mode"),
    ("resets",         "|".join(RESET_PORTS)),
    ("clocks",         r"clk_core|clk_smp|pclk"),
]

CHECKS = {
    "setup":       "setup",
    "hold":        "hold",
    "output_max":  "clock to output max",
    "output_min":  "clock to output min",
    "latency_min": "insertion min",
    "latency_max": "insertion max",
}

FIGURE = re.compile(r"^(" + "|".join(CHECKS) + r") (\S+) (rise|fall) (\S+) (-?\d+\.\d+)$")


class Failure(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def write_wrapper(netlist, path):
    """One instance of the model cell rxm, with the block's ports."""
    with open(netlist, encoding="ascii", errors="replace") as source:
        text = source.read()
    start = re.search(r"\bmodule\s+rxm\s*\(", text)
    if not start:
        raise Failure(f"{netlist}: no module rxm")
    body = text[start.end():text.find("endmodule", start.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;", body, re.M)
    if not declarations:
        raise Failure(f"{netlist}: no port declarations of rxm")
    names = [name for _, _, name in declarations]
    lines = [f"module rxm_model_top ({', '.join(names)});"]
    lines += ["  " + " ".join(word for word in (kind, bits, name) if word) + ";" for kind, bits, name in declarations]
    lines.append(f"  rxm u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def read_figures(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} was not written")
    figures = {}
    lines = open(path).read().splitlines()
    if not lines or not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 1:
        raise Failure(f"{path}: no closing count, or it differs from the {len(lines) - 1} lines")
    for line in lines[:-1]:
        match = FIGURE.match(line)
        if not match:
            raise Failure(f"{path}: unparsed line '{line}'")
        kind, port, edge, clock, value = match.groups()
        figures[(kind, port, edge, clock)] = float(value)
    if not figures:
        raise Failure(f"{path}: no figures")
    return figures


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(name, environment, folder, timeout):
    log = os.path.join(folder, f"{name}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", SCRIPT]
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name}: no end after {timeout} s, log {log}")
    except OSError as error:
        raise Failure(f"{name}: {error}")
    seconds = time.time() - start
    if result.returncode != 0:
        text = open(log).read().splitlines()
        reason = [line for line in text if "FAIL" in line or line.startswith("Error")] or text[-3:]
        raise Failure(f"{name}: exit {result.returncode}, {' / '.join(reason)[:600]}, log {log}")
    return seconds


def run_corner(corner, model, args, kit_lib, wrapper, threads):
    folder = os.path.join(args.work, corner)
    os.makedirs(folder, exist_ok=True)
    port_sdc = os.path.join(folder, "ports.sdc")
    flat_figures = os.path.join(folder, "flat.txt")
    model_figures = os.path.join(folder, "model.txt")
    for path in (port_sdc, flat_figures, model_figures):
        if os.path.exists(path):
            os.remove(path)

    common = {"TIMING_MODEL_THREADS": str(threads), "TIMING_MODEL_PORT_SDC": port_sdc}
    flat_seconds = run_session(f"{corner}_flat", {
        **common,
        "TIMING_MODEL_SIDE":    "flat",
        "TIMING_MODEL_LIBS":    " ".join([kit_lib] + args.sram_libs),
        "TIMING_MODEL_NETLIST": os.path.join(args.views, "rxm.v"),
        "TIMING_MODEL_SPEF":    os.path.join(args.views, f"rxm_{corner}.spef"),
        "TIMING_MODEL_SDC":     args.sdc,
        "TIMING_MODEL_RESET_PORTS": " ".join(RESET_PORTS),
        "TIMING_MODEL_OUT":     flat_figures,
    }, folder, args.timeout)
    model_seconds = run_session(f"{corner}_model", {
        **common,
        "TIMING_MODEL_SIDE":    "model",
        "TIMING_MODEL_LIBS":    kit_lib,
        "TIMING_MODEL_LIB":     model,
        "TIMING_MODEL_WRAPPER": wrapper,
        "TIMING_MODEL_OUT":     model_figures,
    }, folder, args.timeout)
    return read_figures(flat_figures), read_figures(model_figures), flat_seconds, model_seconds


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(corner, flat, model, tolerance):
    """Print the corner's table; return ({group: (difference, where)}, failed groups, misses)."""
    rows = {}
    misses = []
    for key in sorted(set(flat) | set(model), key=lambda key: (key[1], key[0], key[2], key[3])):
        kind, port, edge, clock = key
        group = group_of(port)
        if group is None:
            misses.append(f"{corner}  port {port} is in no group")
            continue
        row = rows.setdefault((group, kind), {"count": 0, "worst": None, "only": []})
        if key not in model or key not in flat:
            side = "flat block" if key in flat else "model"
            row["only"].append(f"{port} {edge} ({clock}) only in the {side}")
            continue
        row["count"] += 1
        difference = model[key] - flat[key]
        if row["worst"] is None or abs(difference) > abs(row["worst"][0]):
            row["worst"] = (difference, f"{CHECKS[kind]} {port} {edge}", flat[key], model[key])

    group_names = [name for name, _ in GROUPS]
    print(f"\n{corner}: difference is model minus flat block, tolerance {tolerance * 1000:.0f} ps")
    print(f"  {'group':16} {'check':20} {'figures':>7}  {'largest difference at':22} {'flat ns':>9} {'model ns':>9} {'diff ps':>8}")
    largest = {}
    for group, kind in sorted(rows, key=lambda row: (group_names.index(row[0]), list(CHECKS).index(row[1]))):
        row = rows[(group, kind)]
        if row["worst"]:
            difference, where, flat_value, model_value = row["worst"]
            place = where[len(CHECKS[kind]) + 1:]
            print(f"  {group:16} {CHECKS[kind]:20} {row['count']:7d}  {place:22} {flat_value:9.3f} {model_value:9.3f} "
                  f"{difference * 1000:8.1f}")
            if group not in largest or abs(difference) > abs(largest[group][0]):
                largest[group] = (difference, where)
        if row["only"]:
            print(f"  {group:16} {CHECKS[kind]:20} {len(row['only']):7d}  figures in one side only")
            misses += [f"{corner}  {group:16} {CHECKS[kind]} at {text}" for text in row["only"]]

    for group in group_names:
        if group not in largest:
            misses.append(f"{corner}  {group:16} no figure in both the model and the flat block")
            continue
        difference, where = largest[group]
        if abs(difference) > tolerance:
            misses.append(f"{corner}  {group:16} {difference * 1000:+.1f} ps at {where}, over {tolerance * 1000:.0f} ps")
    failed = {group for group in group_names if any(miss.startswith(f"{corner}  {group:16} ") for miss in misses)}
    return largest, failed, misses


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's timing model with the flat routed block.")
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "rxm_func.sdc"))
    parser.add_argument("--kit-libs", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref",
                                                           "sky130_fd_sc_hd", "lib"))
    parser.add_argument("--sram-libs", nargs="+", default=sorted(glob.glob(os.path.join(ROOT, "build", "lib", "sram", "*.lib"))))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="take this Liberty as the corner's model instead of the view")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "view_checks", "timing_model"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns")
    args = parser.parse_args()

    started = time.time()
    try:
        overrides = dict(item.split("=", 1) for item in args.model)
        for corner in list(overrides) + args.corners:
            if corner not in CORNERS:
                raise Failure(f"{corner} is not one of {CORNERS}")
        if not args.sram_libs:
            raise Failure("no SRAM Liberty given")
        for path in [args.sdc, os.path.join(args.views, "rxm.v")] + args.sram_libs:
            readable(path)
        models = {}
        kit_libs = {}
        for corner in args.corners:
            models[corner] = readable(os.path.abspath(overrides.get(corner, os.path.join(args.views, f"rxm_{corner}.lib"))))
            kit_libs[corner] = readable(os.path.join(args.kit_libs, f"sky130_fd_sc_hd__{corner}.lib"))
            readable(os.path.join(args.views, f"rxm_{corner}.spef"))
        args.views = os.path.abspath(args.views)
        args.sdc = os.path.abspath(args.sdc)
        args.sram_libs = [os.path.abspath(path) for path in args.sram_libs]
        os.makedirs(args.work, exist_ok=True)
        wrapper = os.path.join(args.work, "rxm_model_top.v")
        write_wrapper(os.path.join(args.views, "rxm.v"), wrapper)

        jobs = max(1, min(args.threads, len(args.corners)))
        threads = max(1, args.threads // jobs)
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {corner: pool.submit(run_corner, corner, models[corner], args, kit_libs[corner], wrapper, threads)
                       for corner in args.corners}
            failures = []
            for corner, future in futures.items():
                try:
                    results[corner] = future.result()
                except Failure as error:
                    failures.append(str(error))
            if failures:
                raise Failure("; ".join(failures))
    except (Failure, OSError, ValueError) as error:
        print(f"check_timing_model: FAIL {error}")
        sys.exit(1)

    misses = []
    largest = {}
    failed = {}
    for corner in args.corners:
        flat, model, flat_seconds, model_seconds = results[corner]
        print(f"\n{corner}: model {models[corner]}, flat block {flat_seconds:.0f} s, model {model_seconds:.0f} s")
        largest[corner], failed[corner], corner_misses = compare(corner, flat, model, args.tolerance)
        misses += corner_misses

    print(f"\nLargest difference by group, model minus flat block, in ps (tolerance {args.tolerance * 1000:.0f} ps)")
    print(f"  {'group':16}" + "".join(f" {corner:>14}" for corner in args.corners))
    for group, _ in GROUPS:
        cells = []
        for corner in args.corners:
            value = f"{largest[corner][group][0] * 1000:+.1f}" if group in largest[corner] else "none"
            cells.append(f"{value + (' MISS' if group in failed[corner] else ' pass'):>14}")
        print(f"  {group:16} " + " ".join(cells))

    print()
    for miss in misses:
        print(f"MISS  {miss}")
    status = "FAIL" if misses else "PASS"
    print(f"check_timing_model: {status} {len(misses)} misses, {len(args.corners)} corners in {time.time() - started:.0f} s")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
