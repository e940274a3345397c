#!/usr/bin/env python3
"""Cell area of a netlist or placed DEF, by unit and by kind.

Reads the instances of a synthesis netlist (write_verilog) or a DEF, takes each cell's area from the ASAP7
Liberty views at SS, and prints two tables: area by unit (from the flat instance path) and area by kind
(full-adder cell, flip-flops, clock gates, buffers and inverters, other logic), each split into LVT and SLVT.
Macros and physical cells (tap, fill, tie) are listed apart. The run fails on a cell with no area.

    area_account.py NETLIST_OR_DEF [--csv OUT]
"""

import argparse
import gzip
import os
import re
import signal
import sys

# Units by instance path, first match wins; the order puts nested units before their parents
UNITS = [
    ("input and history", r"u_input\."),
    ("tap loader", r"u_taps\."),
    # The pair sums are flattened into u_fir, so its cells outside the lanes are theirs
    ("tap pairs", r"u_fir\.(?!g_lane\[)"),
    ("FIR lanes", r"u_fir\."),
    ("CORDIC", r"g_lane\[\d+\]\.u_cordic\."),
    ("arccos", r"g_lane\[\d+\]\.u_arccos\."),
    ("arm drives", r"g_lane\[\d+\]\.u_drive\."),
    ("unwrap and turn count", r"u_unwrap\."),
    ("configuration", r"u_config\."),
    ("ring node", r"u_ring_node\."),
    ("resets", r"u_(clk|ring)_reset\."),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


def liberty_areas():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    areas = {}
    for name in sorted(os.listdir(lib_dir)):
        if "_SS_" not in name or not ("LVT" in name or "SLVT" in name) or "FAKE" in name:
            continue
        if not name.startswith("asap7sc7p5t_") or "SRAM" in name:
            continue
        path = os.path.join(lib_dir, name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    # Physical cells without Liberty take their area from the cell abstracts
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for tag in ("L", "SL"):
        with open(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")) as handle:
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", handle.read(), re.S | re.M):
                size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
                if size and match.group(1) not in areas:
                    areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    for macro in ("fakeram7_256x32", "fakeram7_64x28"):
        with open(os.path.join(lib_dir, macro + ".lib")) as handle:
            match = re.search(r"area\s*:\s*([0-9.eE+-]+)", handle.read())
            areas[macro] = float(match.group(1))
    return areas


def read_instances(path):
    instances = []
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if section is None:
            sys.exit(f"area_account: no COMPONENTS section in {path}")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            instances.append((match.group(1).replace("\\", ""), match.group(2)))
    else:
        for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
            cell, name = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            instances.append((name.lstrip("\\"), cell))
    if not instances:
        sys.exit(f"area_account: no instances read from {path}")
    return instances


def kind_of(cell):
    if cell.startswith("fakeram7"):
        return "SRAM macros"
    if PHYSICAL.match(cell):
        return "physical and tie"
    if cell.startswith("FAx1"):
        return "full-adder cell"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffers and inverters"
    return "other logic"


def vt_of(cell):
    if cell.endswith("_75t_SL"):
        return "SLVT"
    if cell.endswith("_75t_L"):
        return "LVT"
    return "-"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    if re.match(r"(u_|g_lane)", name):
        return "top (other)"
    return "top and repair"


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--csv")
    args = parser.parse_args()
    areas = liberty_areas()
    instances = read_instances(args.design)
    by_unit = {}
    by_kind = {}
    missing = set()
    for name, cell in instances:
        if cell not in areas:
            missing.add(cell)
            continue
        area = areas[cell]
        kind = kind_of(cell)
        vt = vt_of(cell)
        if kind in ("SRAM macros", "physical and tie"):
            unit = kind
        else:
            unit = unit_of(name)
        entry = by_unit.setdefault(unit, {"cells": 0, "area": 0.0, "LVT": 0.0, "SLVT": 0.0, "-": 0.0})
        entry["cells"] += 1
        entry["area"] += area
        entry[vt] += area
        entry = by_kind.setdefault(kind, {"cells": 0, "area": 0.0, "LVT": 0.0, "SLVT": 0.0, "-": 0.0})
        entry["cells"] += 1
        entry["area"] += area
        entry[vt] += area
    if missing:
        sys.exit("area_account: no area for " + " ".join(sorted(missing)))
    rows = []
    print(f"{args.design}")
    for title, table, order in (("unit", by_unit, [u for u, _ in UNITS] + ["top (other)", "top and repair", "physical and tie", "SRAM macros"]),
                                ("kind", by_kind, ["full-adder cell", "other logic", "buffers and inverters", "flip-flops", "clock gates", "physical and tie", "SRAM macros"])):
        print(f"{title:<24} {'cells':>8} {'um2':>10} {'LVT um2':>10} {'SLVT um2':>10}")
        total = {"cells": 0, "area": 0.0}
        for key in order:
            if key not in table:
                continue
            entry = table[key]
            print(f"{key:<24} {entry['cells']:>8d} {entry['area']:>10.1f} {entry['LVT']:>10.1f} {entry['SLVT']:>10.1f}")
            rows.append((title, key, entry["cells"], round(entry["area"], 3), round(entry["LVT"], 3), round(entry["SLVT"], 3)))
            if key not in ("SRAM macros", "physical and tie"):
                total["cells"] += entry["cells"]
                total["area"] += entry["area"]
        print(f"{'standard cells':<24} {total['cells']:>8d} {total['area']:>10.1f}")
        print()
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("table,key,cells,area_um2,lvt_um2,slvt_um2\n")
            for row in rows:
                handle.write(",".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
