# ------------------------------------------------------------------
# eco2_patch.py  Netlist patch of ECO 2 in spare gate types
# ------------------------------------------------------------------
# python3 eco/eco2_patch.py LIB_DIR BASE_NETLIST ECO_NETLIST PATCH REPORT [--break GATE]
#
# The patch is the RTL difference of ECO 2 written in the reserve's gate
# types. The script finds the base nets that the patch reads by their
# function, simulated over the shared registers, applies the patch to a
# model of the base's cones of the changed registers and compares every
# patched cone with the cone of the resynthesized ECO netlist. Exit 1 if
# a net is not found, a patched cone differs, or a moved pin reaches a
# register outside the changed ones. --break GATE ties one input of a
# patch gate to a constant, and the comparison must then fail.

import glob
import gzip
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from verilog_netlist import Netlist  # noqa: E402

WORDS = 512
SEED = 20261224
CHANGED = "u_config/location["
RESET_CELL = "u_rst_clk/u_bypass"
ADDRESS = 0x164

# ------------------------------------------------------------------
# Patch in the reserve's gate types
# ------------------------------------------------------------------
# Roles are base nets found by function; eco2_* nets are new. A pin
# not named stays on its tie. The address match of the location
# register is replaced, at the pins where the location logic reads it
# inverted, by the match of a write with data bit 0 set, which turns the
# location clear into the valid clear. The lost bit takes its own next
# state:
#   lost_next = (lost_next_base & found) | (!reset & lost & !lost_clear)
#   lost_clear = match & execute & write & data[1] & !valid
PATCH = [
    ("g1", "NOR2x1", {"A": "write_n", "B": "data0_n"}, "eco2_write_data0"),
    ("g2", "NAND2x1", {"A": "match", "B": "eco2_write_data0"}, "eco2_valid_clear_n"),
    ("g3", "NOR2x1", {"A": "write_n", "B": "data1_n"}, "eco2_write_data1"),
    ("g4", "AND2x2", {"A": "match", "B": "eco2_write_data1"}, "eco2_lost_write"),
    ("g5", "NOR2x1", {"A": "execute_n", "B": "valid"}, "eco2_execute_empty"),
    ("g6", "AOI22x1", {"A1": "lost_n", "B1": "eco2_lost_write", "B2": "eco2_execute_empty"}, "eco2_lost_kept"),
    ("g7", "INVx2", {"A": "found_n"}, "eco2_found"),
    ("g8", "AO22x1", {"A1": "lost_next_base", "A2": "eco2_found", "B1": "reset_n", "B2": "eco2_lost_kept"},
     "eco2_lost_next"),
]
TIE_HIGH = {"NAND2x1", "AND2x2", "AOI22x1", "AO22x1"}
GATE_PINS = {"INVx2": ("A",), "NOR2x1": ("A", "B"), "NAND2x1": ("A", "B"), "AND2x2": ("A", "B"),
             "AOI22x1": ("A1", "A2", "B1", "B2"), "AO22x1": ("A1", "A2", "B1", "B2")}


# ------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------
def read_liberty(lib_dir):
    cells = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "*_TT_nldm*.lib*")))
    if not paths:
        raise SystemExit(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell \((\w+)\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"in": [], "out": {}}
                    pin = None
                    continue
                match = re.match(r"\s*pin \((\w+)\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction : (\w+);", line)
                if match and cell and pin:
                    if match.group(1) == "input":
                        cells[cell]["in"].append(pin)
                    else:
                        cells[cell]["out"].setdefault(pin, None)
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell and pin in cells[cell]["out"]:
                    cells[cell]["out"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return compile(expression, text, "eval")


def is_sequential(cell):
    return re.match(r"(DFF|SDF|ICG|DLL|DHL|fakeram)", cell) is not None


def register_name(instance):
    name = instance.lstrip("\\")
    return name.split("$")[0]


# ------------------------------------------------------------------
# Cones of the changed registers
# ------------------------------------------------------------------
class Design:
    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.gates = {}
        self.driver = {}
        self.registers = {}
        for name, (cell, pins) in self.netlist.instances.items():
            info = cells.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                if pin in info["out"] and isinstance(net, str):
                    self.driver[net] = (name, pin)
            if re.match(r"(DFF|SDF)", cell):
                self.registers[register_name(name)] = name

    def resolve(self, net):
        while net in self.netlist.assigns:
            net = self.netlist.assigns[net]
        return net

    def cone(self, nets):
        """Gates behind NETS in order from the leaves, and the leaf nets."""
        order, leaves, seen = [], set(), set()
        stack = [(self.resolve(net), False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(self.driver[net][0])
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or is_sequential(self.netlist.instances[driver[0]][0]):
                leaves.add(net)
                continue
            stack.append((net, True))
            cell, pins = self.netlist.instances[driver[0]]
            for pin in self.cells[cell]["in"]:
                stack.append((self.resolve(pins[pin]), False))
        return order, leaves

    def leaf_name(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "port:" + net.lstrip("\\")
        return register_name(driver[0]) + "/" + driver[1]


def evaluate(design, order, values, extra=()):
    """Values of every net of ORDER (and EXTRA gates) from the leaf values."""
    compiled = evaluate.compiled
    for name in order:
        cell, pins = design.netlist.instances[name]
        info = design.cells[cell]
        inputs = {pin: values[design.resolve(pins[pin])] for pin in info["in"]}
        inputs["ONES"] = evaluate.ones
        inputs["ZERO"] = evaluate.zero
        for pin, text in info["out"].items():
            if pin in pins and text:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(text)
                values[design.resolve(pins[pin])] = eval(compiled[key], {"v": inputs, "ONES": evaluate.ones,
                                                                          "ZERO": evaluate.zero})
    for output, function, inputs in extra:
        values[output] = function(*[values[net] for net in inputs])
    return values


evaluate.compiled = {}
evaluate.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
evaluate.zero = numpy.zeros(WORDS, dtype=numpy.uint64)


# ------------------------------------------------------------------
# Stimulus over the shared leaves
# ------------------------------------------------------------------
def stimulus(names, rng, forced=None):
    """Random leaf values (register outputs are QN), biased so that the
    location decode, finds and finds of the held word all occur."""
    values = {}
    draw = lambda: rng.integers(0, 2**63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
        + rng.integers(0, 2, size=WORDS, dtype=numpy.uint64)
    ones = evaluate.ones
    decode = draw() & draw()
    again = draw() & draw()
    rare = lambda: draw() & draw() & draw()
    for name in names:
        base = name.rsplit("/", 1)[0]
        value = draw()
        match = re.match(r"u_config/access_word\[(\d+)\]$", base)
        if match:
            bit = (ADDRESS >> int(match.group(1))) & 1
            value = (value & ~decode) | ((ones if bit else 0) & decode)
            value = ~value
        elif re.match(r"u_bank\d/u_read/uncorrectable\[\d\]$", base):
            value = ~rare()
        elif base == "port:rst_n":
            value = ~(draw() & draw() & draw())
        elif base == "port:test_mode":
            value = draw() & draw() & draw()
        values[name] = value & ones
    for name in names:
        base = name.rsplit("/", 1)[0]
        match = re.match(r"u_bank(\d)/u_read/uncorrectable_place\[(\d+)\]$", base)
        if match:
            bit = int(match.group(2))
            source = {**{b: b + 3 for b in range(4, 12)}, 3: 5, 2: 4, 1: 3}.get(bit)
            if source is not None:
                held = values.get(f"u_config/location[{source}]/QN")
                if held is not None:
                    values[name] = (values[name] & ~again) | (held & again)
    for name, value in (forced or {}).items():
        if name in values:
            values[name] = ones.copy() if value else evaluate.zero.copy()
    return values


# ------------------------------------------------------------------
# Roles in the base
# ------------------------------------------------------------------
def find_role(design, cone_nets, values, target, mask, support_free, supports):
    """Nets of the cone equal to TARGET (or its complement) where MASK is set."""
    same, inverse = [], []
    for net in cone_nets:
        if support_free & supports[net]:
            continue
        value = values[net] & mask
        if numpy.array_equal(value, target & mask):
            same.append(net)
        elif numpy.array_equal(value, ~target & mask):
            inverse.append(net)
    return same, inverse


def supports_of(design, order, leaves):
    support = {net: {net} for net in leaves}
    for name in order:
        cell, pins = design.netlist.instances[name]
        info = design.cells[cell]
        joined = set()
        for pin in info["in"]:
            joined |= support.get(design.resolve(pins[pin]), set())
        for pin in info["out"]:
            if pin in pins:
                support[design.resolve(pins[pin])] = joined
    return support


def fanout_registers(design, net, limit=2000):
    """Register instances reached from NET through combinational cells."""
    reached, stack, seen = set(), [net], set()
    loads = design.netlist.loads
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = design.netlist.instances[name]
            if is_sequential(cell):
                reached.add(register_name(name))
                continue
            info = design.cells.get(cell)
            if info is None:
                continue
            for out in info["out"]:
                if out in pins:
                    stack.append(design.resolve(pins[out]))
    return reached


def main(argv):
    args = [a for a in argv[1:] if not a.startswith("--")]
    broken = None
    if "--break" in argv:
        broken = argv[argv.index("--break") + 1]
        args.remove(broken)
    if len(args) != 5:
        print(__doc__ if __doc__ else "usage: eco2_patch.py LIB_DIR BASE ECO PATCH REPORT [--break GATE]")
        return 2
    lib_dir, base_path, eco_path, patch_path, report_path = args
    cells = read_liberty(lib_dir)
    base = Design(base_path, cells)
    eco = Design(eco_path, cells)
    lines, failures = [], []

    # ---------------------------------------------------------------- cones
    changed = sorted((n for n in base.registers if n.startswith(CHANGED)),
                     key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1)))
    if len(changed) != 15:
        raise SystemExit(f"{len(changed)} location registers in the base, expected 15")
    missing = [n for n in changed if n not in eco.registers]
    if missing:
        raise SystemExit(f"registers missing in the ECO netlist: {missing}")
    d_base = {n: base.resolve(base.netlist.instances[base.registers[n]][1]["D"]) for n in changed}
    d_eco = {n: eco.resolve(eco.netlist.instances[eco.registers[n]][1]["D"]) for n in changed}
    reset_cell = next((n for n in base.netlist.instances if n.lstrip("\\") == RESET_CELL), None)
    if reset_cell is None:
        raise SystemExit(f"no cell {RESET_CELL} in the base")
    reset_net = base.resolve(base.netlist.instances[reset_cell][1]["Y"])
    base_order, base_leaves = base.cone(list(d_base.values()) + [reset_net])
    eco_order, eco_leaves = eco.cone(list(d_eco.values()))
    base_names = {base.leaf_name(n): n for n in base_leaves}
    eco_names = {eco.leaf_name(n): n for n in eco_leaves}
    lines.append(f"cones: base {len(base_order)} gates on {len(base_leaves)} leaves, "
                 f"ECO {len(eco_order)} gates on {len(eco_leaves)} leaves")
    names = sorted(set(base_names) | set(eco_names) | {
        "u_config/access_write/QN", "u_config/access_data[0]/QN", "u_config/access_data[1]/QN"})
    for name in ("u_config/access_write/QN", "u_config/access_data[0]/QN", "u_config/access_data[1]/QN"):
        register = name.rsplit("/", 1)[0]
        if register not in base.registers:
            raise SystemExit(f"no register {register} in the base")
        net = base.resolve(base.netlist.instances[base.registers[register]][1]["QN"])
        base_names[name] = net
    supports = supports_of(base, base_order, set(base_leaves) | set(base_names.values()))
    cone_nets = [base.resolve(base.netlist.instances[g][1][p]) for g in base_order
                 for p in cells[base.netlist.instances[g][0]]["out"] if p in base.netlist.instances[g][1]]
    rng = numpy.random.default_rng(SEED)

    def base_values(leaf_values):
        values = {base_names[n]: v for n, v in leaf_values.items() if n in base_names}
        return evaluate(base, base_order, values)

    # ---------------------------------------------------------------- roles
    roles = {}
    copies = {}
    for role, register in (("write_n", "u_config/access_write"), ("data0_n", "u_config/access_data[0]"),
                           ("data1_n", "u_config/access_data[1]"), ("valid_n", "u_config/location[0]"),
                           ("lost_n", "u_config/location[1]")):
        roles[role] = base_names[register + "/QN"]
    roles["lost_next_base"] = d_base["u_config/location[1]"]

    stim = stimulus(names, rng)
    values = base_values(stim)
    reset = values[reset_net]
    found_leaves = {base_names[n] for n in base_names if re.match(r"u_bank\d/u_read/uncorrectable\[", n)}
    reset_leaves = {base_names[n] for n in base_names
                    if n in ("port:rst_n", "port:test_mode") or n.startswith("u_rst_clk/")}
    found = evaluate.zero.copy()
    for net in found_leaves:
        found |= ~values[net]

    same, inverse = find_role(base, cone_nets, values, ~reset, evaluate.ones, set(), supports)
    if not same:
        failures.append("no net of the location logic carries the inverted reset")
    else:
        roles["reset_n"] = same[-1]
        copies["reset_n"] = same
    same, inverse = find_role(base, cone_nets, values, found, evaluate.ones, set(), supports)
    lines.append(f"find nets: {len(same)} true, {len(inverse)} inverted")
    if not inverse:
        failures.append("no net of the location logic carries the inverted find of either bank")
    else:
        roles["found_n"] = inverse[-1]
        copies["found_n"] = inverse
    same, inverse = find_role(base, cone_nets, values, ~values[roles["valid_n"]], evaluate.ones, set(), supports)
    if not same:
        failures.append("no net of the location logic carries valid")
    else:
        roles["valid"] = same[-1]
        copies["valid"] = same

    # The address match is read from the address register. The execute
    # term is what the location clear adds to it: with no find, valid set
    # and no reset, valid's next state is !(match & execute).
    match = evaluate.ones.copy()
    for name, net in base_names.items():
        hit = re.match(r"u_config/access_word\[(\d+)\]/QN$", name)
        if hit:
            bit = (ADDRESS >> int(hit.group(1))) & 1
            match &= values[net] if not bit else ~values[net]
    address_bits = [n for n in base_names if re.match(r"u_config/access_word\[\d+\]/QN$", n)]
    if len(address_bits) != 10:
        failures.append(f"{len(address_bits)} address bits in the location logic, expected 10")
    match_same, match_inverse = find_role(base, cone_nets, values, match, evaluate.ones, set(), supports)
    if not match_same:
        failures.append("no net of the location logic carries the address match")
    else:
        roles["match"] = match_same[-1]
        copies["match"] = match_same
    forced = {n: 1 for n in names if re.match(r"u_bank\d/u_read/uncorrectable\[\d\]/QN$", n)}
    forced["u_config/location[0]/QN"] = 0
    stim_forced = stimulus(names, rng, forced)
    values_forced = base_values(stim_forced)
    mask = ~values_forced[reset_net] & evaluate.ones
    match_forced = evaluate.ones.copy()
    for name in address_bits:
        bit = (ADDRESS >> int(re.search(r"\[(\d+)\]", name).group(1))) & 1
        match_forced &= values_forced[base_names[name]] if not bit else ~values_forced[base_names[name]]
    valid_next = values_forced[d_base["u_config/location[0]"]]
    held = found_leaves | reset_leaves | {roles["valid_n"]} | {base_names[n] for n in address_bits}
    execute_n = []
    for net in cone_nets:
        if supports[net] & held:
            continue
        if numpy.array_equal(~(match_forced & ~values_forced[net]) & mask, valid_next & mask):
            execute_n.append(net)
    if not execute_n:
        failures.append("no net of the location logic carries the inverted execute term")
    else:
        roles["execute_n"] = execute_n[-1]
        copies["execute_n"] = execute_n
    match_nets = {n: 0 for n in match_same} | {n: 1 for n in match_inverse}
    sinks = []
    for name in base_order:
        cell, pins = base.netlist.instances[name]
        info = cells[cell]
        outputs = [base.resolve(pins[p]) for p in info["out"] if p in pins]
        if any(o in match_nets for o in outputs):
            continue
        for pin in info["in"]:
            net = base.resolve(pins[pin])
            if net in match_nets:
                sinks.append((name, pin, net, match_nets[net]))
    lines.append("roles:")
    for role in ("write_n", "data0_n", "data1_n", "valid_n", "valid", "lost_n", "match", "execute_n", "found_n",
                 "reset_n", "lost_next_base"):
        extra = len(copies.get(role, [])) - 1
        lines.append(f"  {role:<15} {roles.get(role, 'NOT FOUND')}" + (f" and {extra} buffered copies" if extra > 0 else ""))
    lines.append(f"address match nets: {len(match_same)} true, {len(match_inverse)} inverted; "
                 f"pins of the location logic that read it: {len(sinks)}")
    if failures:
        return finish(report_path, lines, failures)

    # Every moved pin must reach only the changed registers.
    for name, pin, net, inverted in sinks:
        cell, pins = base.netlist.instances[name]
        outputs = [base.resolve(pins[p]) for p in cells[cell]["out"] if p in pins]
        reached = set()
        for output in outputs:
            reached |= fanout_registers(base, output)
        outside = sorted(r for r in reached if not r.startswith(CHANGED))
        if outside:
            failures.append(f"pin {name}/{pin} reaches registers outside the changed ones: {outside[:4]}")
        lines.append(f"  moved {register_name(name)}/{pin} ({cell}) from {net}: "
                     f"{'inverted' if inverted else 'true'} match, reaches {len(reached)} changed registers")
    if [sink for sink in sinks if sink[3] == 0]:
        failures.append("a pin reads the address match uninverted; the patch gives only its inverted form")
    if failures:
        return finish(report_path, lines, failures)

    # ---------------------------------------------------------------- patch model
    # The valid clear depends only on nets ahead of the moved pins, so it
    # is computed on the base's values; the lost gates read the cone after
    # the moved pins.
    def apply_gates(values, gates):
        for gate, master, pins, output in gates:
            inputs = {pin: values[roles[ref]] if ref in roles else values[ref] for pin, ref in pins.items()}
            for pin in GATE_PINS[master]:
                if pin not in inputs:
                    inputs[pin] = evaluate.ones if master in TIE_HIGH else evaluate.zero
            if gate == broken:
                first = sorted(pins)[0]
                inputs[first] = evaluate.zero if master in TIE_HIGH else evaluate.ones
            values[output] = gate_function(master, inputs)

    def patched_values(leaf_values):
        values = base_values(leaf_values)
        apply_gates(values, PATCH[:2])
        overrides = {(name, pin): values["eco2_valid_clear_n"] for name, pin, net, inverted in sinks}
        patched = {base_names[n]: v for n, v in leaf_values.items() if n in base_names}
        for name in base_order:
            cell, pins = base.netlist.instances[name]
            info = cells[cell]
            inputs = {p: overrides.get((name, p), patched.get(base.resolve(pins[p]))) for p in info["in"]}
            for pin, text in info["out"].items():
                if pin in pins and text:
                    key = (cell, pin)
                    if key not in evaluate.compiled:
                        evaluate.compiled[key] = compile_function(text)
                    patched[base.resolve(pins[pin])] = eval(evaluate.compiled[key],
                                                            {"v": inputs, "ONES": evaluate.ones,
                                                             "ZERO": evaluate.zero})
        patched["eco2_valid_clear_n"] = values["eco2_valid_clear_n"]
        patched["eco2_write_data0"] = values["eco2_write_data0"]
        apply_gates(patched, PATCH[2:])
        result = {n: patched[d_base[n]] for n in changed}
        result["u_config/location[1]"] = patched["eco2_lost_next"]
        return result

    def eco_values(leaf_values):
        values = {eco_names[n]: v for n, v in leaf_values.items() if n in eco_names}
        values = evaluate(eco, eco_order, values)
        return {n: values[d_eco[n]] for n in changed}

    # ---------------------------------------------------------------- comparison
    lines.append("comparison of the changed registers' next state, base before and after the patch "
                 f"against the resynthesized netlist ({WORDS * 64} vectors a set, 4 sets):")
    counts_before = {n: 0 for n in changed}
    counts_after = {n: 0 for n in changed}
    for draw in range(4):
        leaf_values = stimulus(names, rng, forced if draw == 3 else None)
        reference = eco_values(leaf_values)
        plain = base_values(leaf_values)
        before = {n: plain[d_base[n]] for n in changed}
        after = patched_values(leaf_values)
        for n in changed:
            counts_before[n] += int(sum(bin(int(x)).count("1") for x in (before[n] ^ reference[n])))
            counts_after[n] += int(sum(bin(int(x)).count("1") for x in (after[n] ^ reference[n])))
    for n in changed:
        lines.append(f"  {n:<24} differ before {counts_before[n]:>6}  after {counts_after[n]:>3}")
        if counts_after[n]:
            failures.append(f"{n}: the patched cone differs from the resynthesized one in {counts_after[n]} vectors")
    if not any(counts_before.values()):
        failures.append("no changed register differs before the patch: the stimulus does not reach the change")

    # ---------------------------------------------------------------- patch file
    with open(patch_path, "w") as handle:
        handle.write("# ECO 2 patch: gate NAME TYPE PIN=NET... OUT=NET (roles resolved), move INSTANCE PIN NET\n")
        for gate, master, pins, output in PATCH:
            words = [f"{pin}={'|'.join(copies.get(ref, [roles.get(ref, ref)]))}" for pin, ref in sorted(pins.items())]
            handle.write(f"gate {gate} {master} {' '.join(words)} Y={output}\n")
        for name, pin, net, inverted in sinks:
            handle.write(f"move {name.lstrip(chr(92))} {pin} eco2_valid_clear_n\n")
        handle.write(f"move {base.registers['u_config/location[1]'].lstrip(chr(92))} D eco2_lost_next\n")
    lines.append(f"patch: {len(PATCH)} gates, {len(sinks) + 1} moved pins, written to {patch_path}")
    return finish(report_path, lines, failures)


def gate_function(master, v):
    """Function of a reserve gate type."""
    kind = master.split("x")[0]
    if kind == "INV":
        return ~v["A"]
    if kind == "NOR2":
        return ~(v["A"] | v["B"])
    if kind == "NAND2":
        return ~(v["A"] & v["B"])
    if kind == "AND2":
        return v["A"] & v["B"]
    if kind == "AOI22":
        return ~((v["A1"] & v["A2"]) | (v["B1"] & v["B2"]))
    if kind == "AO22":
        return (v["A1"] & v["A2"]) | (v["B1"] & v["B2"])
    raise ValueError(f"no function for {master}")


def finish(report_path, lines, failures):
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"ECO 2 patch: {verdict}, {len(failures)} failed items")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
