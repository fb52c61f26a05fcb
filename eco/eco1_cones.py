#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco1_cones.py  Netlist patch of ECO 1 for the 1.0 layout
# ------------------------------------------------------------------
"""Writes the cells and connections that turn the 1.0 layout into ECO 1.

usage: eco1_cones.py ECO_NETLIST LAYOUT_NETLIST PATCH_FILE

The registers of the new netlist that the 1.0 layout lacks are added with
their input cones, copied back to registers that both netlists hold. The
read data and error flag of the APB handshake keep their 1.0 logic, and
the new register is ORed into the read data in front of each flop.

Each line of PATCH_FILE is one of:
  flop NAME MASTER GROUP      new scan flop, clocked and chained as GROUP
  cell NAME MASTER GROUP      new logic cell placed with GROUP
  conn INST PIN REF           pin of a new cell to REF
  rewire INST PIN REF         pin of a 1.0 cell moved to REF
  ungated NAME                1.0 register on the ungated clock
REF is new:NET (a net of the patch), out:INST/PIN (the output of a 1.0
register or named cell, or a buffered copy of it) or pin:INST/PIN (the
net on a 1.0 pin before the patch).
"""

import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
GROUPS = ("u_bank0/", "u_bank1/", "u_config/")

# ------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"eco1_cones: no cell read from {path}")
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def function(master):
    return re.sub(r"x[0-9p]+_ASAP7_75t_\w+$", "", master)


def is_named(name):
    return re.fullmatch(r"_\d+_", name.split("/")[-1]) is None


# ------------------------------------------------------------------
# Cones of the new registers
# ------------------------------------------------------------------
def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in found:
                    sys.exit(f"eco1_cones: net {net} has two drivers")
                found[net] = (name, pin)
    return found


def group_of(name):
    for index, prefix in enumerate(GROUPS):
        if name.startswith(prefix):
            return ("bank0", "bank1", "config")[index]
    sys.exit(f"eco1_cones: register {name} lies in no group of the patch")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    eco = read_netlist(sys.argv[1])
    layout = read_netlist(sys.argv[2])
    driver = drivers(eco)

    layout_registers = {name for name, (master, _) in layout.items() if is_register(master)}
    layout_named = {name for name, (master, _) in layout.items()
                    if is_named(name) and not master.startswith(("BUF", "INV"))}
    new_registers = sorted(name for name, (master, _) in eco.items()
                           if is_register(master) and name not in layout_registers)
    gone = sorted(name for name in layout_registers
                  if name not in eco or not is_register(eco[name][0]))
    if gone:
        sys.exit(f"eco1_cones: {len(gone)} registers of the layout are not in the new netlist, "
                 f"such as {gone[0]}")
    if not new_registers:
        sys.exit("eco1_cones: the new netlist adds no register")

    lines = []
    net_names = {}

    def new_net(net):
        return "new:" + net_names.setdefault(net, "eco1_net_" + net.strip("_").replace("/", "_"))

    # Every comb cell behind a new register is copied, back to the QN of a
    # register that the layout holds.
    copied = {}
    queue = deque((name, group_of(name)) for name in new_registers)
    for name in new_registers:
        copied[name] = group_of(name)
    while queue:
        name, group = queue.popleft()
        master, pins = eco[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            if net not in driver:
                sys.exit(f"eco1_cones: {name}/{pin} is driven by a port or nothing ({net})")
            source, source_pin = driver[net]
            source_master = eco[source][0]
            if source in layout_named and is_named(source):
                if not is_register(source_master) and function(source_master) != function(layout[source][0]):
                    sys.exit(f"eco1_cones: {source} is a {source_master} here and a {layout[source][0]} in the layout")
                continue
            if source_master.startswith(("fakeram", "ICG")):
                sys.exit(f"eco1_cones: the cone of {name} reaches {source}, which the patch cannot copy")
            if source_master.startswith("BUF"):
                queue.append((source, group))
                continue
            if source not in copied:
                copied[source] = group
                queue.append((source, group))

    # Buffers of the new netlist are left out: their loads take the
    # buffer's input, and layout repair buffers again where needed.
    def unbuffered(net):
        while net in driver and eco[driver[net][0]][0].startswith("BUF") and driver[net][0] not in layout_named:
            net = eco[driver[net][0]][1]["A"]
        return net

    counter = 0
    cell_names = {}
    for name in sorted(copied):
        master, pins = eco[name]
        if name in new_registers:
            if not master.startswith("DFFHQN"):
                sys.exit(f"eco1_cones: new register {name} is a {master}, which has no scan twin here")
            lines.append(f"flop {name} {SCAN_FLOP} {copied[name]}")
            cell_names[name] = name
        else:
            counter += 1
            cell_names[name] = f"eco1_cell_{counter}"
            lines.append(f"cell {cell_names[name]} {master} {copied[name]}")

    for name in sorted(copied):
        master, pins = eco[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin not in OUTPUT_PINS:
                net = unbuffered(net)
            source, source_pin = driver.get(net, (None, None))
            if pin not in OUTPUT_PINS and source not in copied:
                ref = f"out:{source}/{source_pin}"
            else:
                ref = new_net(net)
            lines.append(f"conn {cell_names[name]} {pin} {ref}")

    # ------------------------------------------------------------------
    # Read data and error flag of the handshake
    # ------------------------------------------------------------------
    # At 0x164 the 1.0 logic reads 0 with error 1 in the execute cycle, so
    # ORing the fields into the read data and clearing the error there is
    # exact. The access is decoded from the 1.0 registers' QN outputs:
    # execute is state 1 with the request seen, and the word address is 0x59.
    def q(register):
        return f"out:{register}/QN"

    config = "u_config/"
    state = [f"{config}state[{bit}]$_SDFFE_PP0P_" for bit in (0, 1)]
    request = f"{config}u_sync_request/data_out$_DFF_P_"
    write = f"{config}access_write$_DFFE_PP_"
    word = {bit: f"{config}access_word[{bit}]$_DFFE_PP_" for bit in range(2, 12)}
    for register in state + [request, write] + list(word.values()):
        if register not in layout_registers:
            sys.exit(f"eco1_cones: the decode of 0x164 needs {register}, which the layout lacks")
    ones = [bit for bit in range(2, 12) if (0x164 >> bit) & 1]
    zeros = [bit for bit in range(2, 12) if not (0x164 >> bit) & 1]

    def gate(master, inputs, output):
        nonlocal counter
        counter += 1
        cell = f"eco1_cell_{counter}"
        lines.append(f"cell {cell} {master} config")
        for pin, ref in zip(("A", "B", "C", "D", "E"), inputs):
            lines.append(f"conn {cell} {pin} {ref}")
        lines.append(f"conn {cell} Y new:{output}")
        return f"new:{output}"

    # A true literal is the NOR of QN outputs, a false one the AND of them.
    true_refs = [q(state[0]), q(request)] + [q(word[bit]) for bit in ones]
    false_refs = [q(state[1])] + [q(word[bit]) for bit in zeros]
    assert len(true_refs) == 6 and len(false_refs) == 7
    high_a = gate("NOR3x1_ASAP7_75t_L", true_refs[0:3], "eco1_decode_high_a")
    high_b = gate("NOR3x1_ASAP7_75t_L", true_refs[3:6], "eco1_decode_high_b")
    low_a = gate("AND4x1_ASAP7_75t_L", false_refs[0:4], "eco1_decode_low_a")
    low_b = gate("AND3x1_ASAP7_75t_L", false_refs[4:7], "eco1_decode_low_b")
    access = gate("AND4x1_ASAP7_75t_L", [high_a, high_b, low_a, low_b], "eco1_location_access")
    access_n = gate("INVx1_ASAP7_75t_L", [access], "eco1_location_access_n")
    read_n = gate("NAND2x1_ASAP7_75t_L", [access, q(write)], "eco1_location_read_n")

    error = f"{config}cfg_error$_DFFE_PP_"
    kept_error = gate("AND2x2_ASAP7_75t_SL", [f"pin:{error}/D", access_n], "eco1_cfg_error_next")
    lines.append(f"rewire {error} D {kept_error}")

    # Read data bit, location bit
    fields = {0: 0, 1: 1, 4: 3, 5: 2, 8: 4, 9: 5, 12: 6}
    fields.update({16 + bit: 7 + bit for bit in range(8)})
    for data_bit, location_bit in sorted(fields.items()):
        flop = f"{config}location[{location_bit}]$_SDFFE_PP0P_"
        if flop not in new_registers:
            sys.exit(f"eco1_cones: {flop} is not among the new registers")
        location_qn = new_net(eco[flop][1]["QN"])
        target = f"{config}cfg_read_data[{data_bit}]$_DFFE_PP_"
        if target not in layout_registers:
            sys.exit(f"eco1_cones: {target} is not in the layout")
        field = gate("NOR2x1_ASAP7_75t_L", [read_n, location_qn], f"eco1_read_field_{data_bit}")
        # The 1.0 read data arrives late, so the merge is a low-Vt gate
        merged = gate("OR2x2_ASAP7_75t_SL", [f"pin:{target}/D", field], f"eco1_read_data_next_{data_bit}")
        lines.append(f"rewire {target} D {merged}")

    # Registers of the layout on the ungated clock, where new flops take
    # their clock and join a scan chain
    for name in sorted(layout_registers):
        if eco[name][1].get("CLK") == "clk":
            lines.append(f"ungated {name}")
    for name in new_registers:
        if eco[name][1].get("CLK") != "clk":
            sys.exit(f"eco1_cones: new register {name} is not on the ungated clock")

    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    flops = sum(line.startswith("flop ") for line in lines)
    logic = sum(line.startswith("cell ") for line in lines)
    print(f"eco1_cones: {flops} flops and {logic} logic cells added, "
          f"{sum(line.startswith('rewire ') for line in lines)} pins of 1.0 cells moved")


if __name__ == "__main__":
    main()
