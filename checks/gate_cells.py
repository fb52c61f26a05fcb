# ------------------------------------------------------------------
# gate_cells.py  Kit cell models for untimed netlist simulation
# ------------------------------------------------------------------
# python3 checks/gate_cells.py OUT_DIR NETLIST [NETLIST ...]

import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(\s*(\)?)", re.MULTILINE)

# Every flop output gets this delay (ns, in the models' 1ns/10ps). The
# clock trees and gates switch in zero time, so the delay keeps each
# capture ahead of the new data whatever the depth of the tree.
FLOP_DELAY = "0.01"


def untimed(text):
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.DOTALL)
    text = re.sub(r"\n\s*// Additional timing wires.*?(?=\nendmodule)", "", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`(end)?celldefine\s*$", "", text, flags=re.MULTILINE)

    # The timing checks drove the delayed copies of the inputs.
    lines = []
    for line in text.split("\n"):
        if re.match(r"\s*wire\s+delayed_", line):
            line = re.sub(r"\bdelayed_([A-Za-z0-9]+)\b", r"delayed_\1 = \1", line)
        lines.append(line)
    return "\n".join(lines)


def delayed_flops(text):
    modules = re.split(r"(?=^module\s)", text, flags=re.MULTILINE)
    out = []
    for module in modules:
        if re.match(r"module\s+(DFF|SDF)", module):
            module, count = re.subn(r"^(\s*)buf \((Q|QN), (int_fwire_\w+)\);",
                                    rf"\1buf #({FLOP_DELAY}) (\2, \3);", module, flags=re.MULTILINE)
            if count != 1:
                name = module.split("(")[0].split()[1]
                raise ValueError(f"flop {name}: {count} output buffers, expected one")
        out.append(module)
    return "".join(out)


def main():
    if len(sys.argv) < 3:
        print("gate cells: FAIL, usage: gate_cells.py OUT_DIR NETLIST [NETLIST ...]")
        return 1
    out_dir, netlists = sys.argv[1], sys.argv[2:]
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

    # ------------------------------------------------------------------
    # Flavor copies
    # ------------------------------------------------------------------
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) != 5:
        print(f"gate cells: FAIL, expected five RVT model files in {model_dir}, found {len(sources)}")
        return 1
    os.makedirs(out_dir, exist_ok=True)
    files = []
    defined = set()
    for source in sources:
        with open(source) as handle:
            text = untimed(handle.read())
        try:
            text = delayed_flops(text)
        except ValueError as error:
            print(f"gate cells: FAIL, {error}")
            return 1
        for flavor in FLAVORS:
            name = os.path.basename(source).replace("_RVT_", "_" + {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavor] + "_")
            flavored = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text)
            defined.update(re.findall(r"^module\s+(\w+)", flavored, flags=re.MULTILINE))
            path = os.path.join(out_dir, name)
            with open(path, "w") as handle:
                handle.write(flavored)
            files.append(path)

    # ------------------------------------------------------------------
    # Cells without pins and cells without a model
    # ------------------------------------------------------------------
    physical = set()
    missing = set()
    for netlist in netlists:
        try:
            with open(netlist) as handle:
                text = handle.read()
        except OSError as error:
            print(f"gate cells: FAIL, {error}")
            return 1
        for cell, instance, empty in CELL.findall(text):
            if empty:
                physical.add(cell)
            elif cell not in defined:
                missing.add(cell)
    if missing:
        print(f"gate cells: FAIL, no model for {' '.join(sorted(missing))}")
        return 1
    path = os.path.join(out_dir, "physical_cells.v")
    with open(path, "w") as handle:
        for cell in sorted(physical - defined):
            handle.write(f"module {cell};\nendmodule\n")
    files.append(path)

    with open(os.path.join(out_dir, "cells.f"), "w") as handle:
        for path in files:
            handle.write(f"-v {os.path.abspath(path)}\n")
    print(f"gate cells: {len(files)} model files in {out_dir}, {len(physical)} cells without pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
