# ------------------------------------------------------------------
# wiring_diff.py  Routed wiring of two DEFs compared net by net
# ------------------------------------------------------------------
# python3 checks/wiring_diff.py check BASE_DEF ECO_DEF REPORT NET_LIST LEF...
#     Compares the routed wiring of every net of ECO_DEF with that of
#     BASE_DEF and fails (exit 1) if a clock net or a supply net differs.
#     NET_LIST receives the signal nets whose wiring differs, and those
#     given other pins on the same wiring.
# python3 checks/wiring_diff.py move-clock DEF OUT_DEF
#     Copy of DEF with one wire segment of a clock net moved by one
#     track, for the self-test.
#
# Clock nets are the nets marked USE CLOCK, the nets in the fan-out of
# the clk and pclk ports through buffers, inverters and clock gates,
# and every net on a pin that the LEF marks USE CLOCK, in either DEF.
# Supply nets are the special nets and any regular net marked USE POWER
# or GROUND. A net whose text is the same in both DEFs has the same
# wiring. Any other net is compared as a set of wire segments, vias and
# patches: a star takes the coordinate before it, collinear segments of
# one layer and width are joined, and the order of the statements does
# not count.

import re
import sys

CLOCK_PORTS = ("clk", "pclk")
PASS_ON = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
TRACK = 36
GENERATOR = "checks/wiring_diff.py"


class WiringError(Exception):
    pass


# ------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------
def read_lefs(paths):
    """master -> {pin: (direction, use)}"""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {}
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name][pin] = [None, "SIGNAL"]
                elif name and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    masters[name][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise WiringError("no MACRO in the LEF files given")
    return masters


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        raise WiringError(f"{path} has no {name} section")
    return int(found.group(1)), found.group(2)


def entries(body, count, name, path):
    """The statements of a DEF section, '- NAME ...' each, without the closing semicolon"""
    found = [entry.strip() for entry in re.split(r";[ \t]*\n", body) if entry.strip()]
    for entry in found:
        if not entry.startswith("- "):
            raise WiringError(f"{path}: cannot read the {name} entry '{entry[:60]}'")
    if len(found) != count:
        raise WiringError(f"{path}: {name} says {count}, {len(found)} read")
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    count, body = section(text, "COMPONENTS", path)
    for entry in entries(body, count, "COMPONENTS", path):
        words = entry.split(None, 3)
        masters[words[1]] = words[2]
    ports = {}
    count, body = section(text, "PINS", path)
    for entry in entries(body, count, "PINS", path):
        found = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not found:
            raise WiringError(f"{path}: cannot read the pin '{entry[:60]}'")
        ports[found.group(1)] = found.group(2)
    nets = {}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        count, body = section(text, name, path)
        for entry in entries(body, count, name, path):
            net = entry.split(None, 2)[1]
            if net in nets:
                raise WiringError(f"{path}: net {net} is given twice")
            head = entry.split(" + ", 1)[0]
            use = re.search(r"\+ USE (\S+)", entry)
            nets[net] = {"text": entry, "special": special, "use": use.group(1) if use else "SIGNAL",
                         "pins": re.findall(r"\( (\S+) (\S+) \)", head)}
    return {"masters": masters, "ports": ports, "nets": nets}


# ------------------------------------------------------------------
# Wiring of one net
# ------------------------------------------------------------------
def parse_net(entry, special):
    """(net options that shape the wiring, list of wiring elements)"""
    tokens = entry.split()
    options = []
    elements = []
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            position = tokens.index(")", position) + 1
        elif token == "+" and position + 1 < len(tokens):
            key = tokens[position + 1]
            position += 2
            if key == "SHIELD":
                options.append(("SHIELD", tokens[position]))
                position = read_wiring(tokens, position + 1, special, elements)
            elif key in WIRING:
                position = read_wiring(tokens, position, special, elements)
            elif special and key == "RECT":
                layer, box = tokens[position], tokens[position + 1:position + 9]
                elements.append(("rect", layer, "", *box_of(box)))
                position += 9
            elif special and key == "POLYGON":
                layer, end = tokens[position], position + 1
                while end < len(tokens) and tokens[end] == "(":
                    end += 4
                elements.append(("polygon", layer, tuple(tokens[position + 1:end])))
                position = end
            else:
                end = position
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                if key in ("NONDEFAULTRULE", "SHIELDNET"):
                    options.append((key, *tokens[position:end]))
                position = end
        else:
            raise WiringError(f"unexpected '{token}' in net {tokens[1]}")
    return tuple(sorted(options)), elements


def box_of(words):
    """( x0 y0 ) ( x1 y1 ) -> x0 y0 x1 y1 in order"""
    if len(words) != 8 or [words[0], words[3], words[4], words[7]] != ["(", ")", "(", ")"]:
        raise WiringError(f"cannot read the box {' '.join(words)}")
    numbers = [int(word) for word in words if word not in ("(", ")")]
    x0, y0, x1, y1 = numbers
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_wiring(tokens, position, special, elements):
    """Reads statements from 'layer ...' through their NEWs; returns the position after them"""
    while True:
        layer = tokens[position]
        position += 1
        shape = []
        if special:
            shape.append(("width", tokens[position]))
            position += 1
        while tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[position] == "TAPER":
                shape.append(("TAPER",))
                position += 1
            else:
                shape.append((tokens[position], tokens[position + 1]))
                position += 2
        while special and tokens[position] == "+" and tokens[position + 1] in SPECIAL_WIRE_OPTIONS:
            shape.append((tokens[position + 1], tokens[position + 2]))
            position += 3
        shape = tuple(shape)
        point = None
        mask = ""
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3):
                    raise WiringError(f"cannot read the point {' '.join(values)} in net {tokens[1]}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) == 3 else ""
                new = (x, y, extension)
                if point is not None:
                    elements.append(("wire", layer, shape, mask, *sorted((point, new))))
                point = new
                mask = ""
                position = end + 1
            elif token == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif token == "RECT":
                x0, y0, x1, y1 = (int(value) for value in tokens[position + 2:position + 6])
                elements.append(("rect", layer, mask, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                mask = ""
                position += 7
            elif token == "VIRTUAL":
                x, y = tokens[position + 2:position + 4]
                point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y), "")
                position += 5
            elif token == "NEW":
                position += 1
                break
            elif token == "+":
                return position
            else:
                if point is None:
                    raise WiringError(f"via {token} before any point in net {tokens[1]}")
                orient = ""
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                    orient = tokens[position + 1]
                    position += 1
                elements.append(("via", token, orient, mask, point[0], point[1]))
                mask = ""
                position += 1
        else:
            return position


def normal_form(elements):
    """Joins collinear wires of one layer and shape; returns a sorted tuple"""
    lines = {}
    others = set()
    for element in elements:
        if element[0] == "wire":
            _, layer, shape, mask, (x0, y0, e0), (x1, y1, e1) = element
            if not e0 and not e1 and (x0 == x1) != (y0 == y1):
                if y0 == y1:
                    lines.setdefault((layer, shape, mask, "y", y0), []).append((min(x0, x1), max(x0, x1)))
                else:
                    lines.setdefault((layer, shape, mask, "x", x0), []).append((min(y0, y1), max(y0, y1)))
                continue
        others.add(element)
    for key, spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                others.add(("line", *key, start, end))
                start, end = low, high
        others.add(("line", *key, start, end))
    return tuple(sorted(others, key=repr))


def wiring_of(net):
    options, elements = parse_net(net["text"], net["special"])
    return options, normal_form(elements)


# ------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------
def clock_nets(design, masters):
    nets = design["nets"]
    net_of = {}
    for name, net in nets.items():
        if net["special"]:
            continue
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name

    def pin_info(inst, pin):
        master = design["masters"].get(inst)
        if master is None:
            raise WiringError(f"net pin of {inst}, which is no component")
        if master not in masters or pin not in masters[master]:
            raise WiringError(f"no LEF pin {master}/{pin} for {inst}")
        return master, masters[master][pin]

    found = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    marked = set(found)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if not net["special"] and inst != "PIN" and pin_info(inst, pin)[1][1] == "CLOCK":
                found.add(name)
    traced = set()
    queue = [design["ports"][port] for port in CLOCK_PORTS if port in design["ports"]]
    if len(queue) != len(CLOCK_PORTS):
        raise WiringError(f"the DEF lacks a port of {' '.join(CLOCK_PORTS)}")
    while queue:
        name = queue.pop()
        if name in traced or name not in nets:
            continue
        traced.add(name)
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN":
                continue
            master, (direction, _) = pin_info(inst, pin)
            if direction != "INPUT":
                continue
            if PASS_ON.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                for out, (out_direction, _) in masters[master].items():
                    if out_direction == "OUTPUT" and (inst, out) in net_of:
                        queue.append(net_of[(inst, out)])
    return found | traced, len(marked), len(traced)


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
def compare_net(base, eco):
    """None if the wiring is the same, else (change, base elements, ECO elements, removed, added)"""
    if base is not None and eco is not None and base["text"] == eco["text"]:
        return None
    before = wiring_of(base) if base is not None else ((), ())
    after = wiring_of(eco) if eco is not None else ((), ())
    if before == after:
        return None
    change = "added" if base is None else "removed" if eco is None else "rerouted"
    removed = len(set(before[1]) - set(after[1]))
    added = len(set(after[1]) - set(before[1]))
    return change, len(before[1]), len(after[1]), removed, added


def check(base_path, eco_path, report_path, list_path, lef_paths):
    masters = read_lefs(lef_paths)
    base = read_def(base_path)
    eco = read_def(eco_path)
    rows = []
    failures = []

    def item(name, ok, text):
        rows.append(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            failures.append(name)

    clocks_base, marked_base, traced_base = clock_nets(base, masters)
    clocks_eco, _, _ = clock_nets(eco, masters)
    clocks = clocks_base | clocks_eco
    supplies = {name for design in (base, eco) for name, net in design["nets"].items()
                if net["special"] or net["use"] in SUPPLY_USES}
    names = sorted(set(base["nets"]) | set(eco["nets"]))
    changed = {}
    for name in names:
        result = compare_net(base["nets"].get(name), eco["nets"].get(name))
        if result:
            changed[name] = result

    def pins_changed(name):
        before = base["nets"].get(name, {}).get("pins", [])
        after = eco["nets"].get(name, {}).get("pins", [])
        return sorted(before) != sorted(after)

    clock_changes = sorted(name for name in changed if name in clocks)
    clock_pins = sorted(name for name in clocks if pins_changed(name))
    item("clock nets", not clock_changes,
         f"{len(clocks)} clock nets ({marked_base} marked USE CLOCK, {traced_base} in the fan-out of "
         f"{' and '.join(CLOCK_PORTS)} in the base): {len(clock_changes)} with wiring changed"
         + (f": {' '.join(clock_changes[:5])}" if clock_changes else "")
         + f"; {len(clock_pins)} with pins changed" + (f": {' '.join(clock_pins[:5])}" if clock_pins else ""))
    supply_changes = sorted(name for name in changed if name in supplies)
    item("supply nets", not supply_changes,
         f"{len(supplies)} supply nets ({' '.join(sorted(supplies)[:4])}): {len(supply_changes)} with wiring changed"
         + (f": {' '.join(supply_changes)}" if supply_changes else ""))
    signals = sorted(name for name in changed if name not in clocks and name not in supplies)
    kinds = {kind: sum(1 for name in signals if changed[name][0] == kind) for kind in ("rerouted", "added", "removed")}
    # A net given new pins with its old wiring is probably left open, so it is listed too
    unrouted = sorted(name for name in names if name not in changed and name not in clocks and name not in supplies
                      and pins_changed(name))
    rows.append(f"INFO  {'signal nets':<14} {len(signals)} of {len(names) - len(clocks | supplies)} signal nets with "
                f"wiring changed ({kinds['rerouted']} rerouted, {kinds['added']} added, {kinds['removed']} removed), "
                f"{len(unrouted)} with pins changed and the same wiring, listed in {list_path}")

    lines = [f"# Signal nets whose wiring or pins differ between {base_path} and {eco_path}; generated by {GENERATOR}",
             "# net change base_elements eco_elements removed added pins_changed"]
    for name in signals:
        change, before, after, removed, added = changed[name]
        lines.append(f"{name} {change} {before} {after} {removed} {added} {'yes' if pins_changed(name) else 'no'}")
    for name in unrouted:
        size = len(wiring_of(eco["nets"][name])[1]) if name in eco["nets"] else 0
        lines.append(f"{name} same_wiring {size} {size} 0 0 yes")
    with open(list_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    verdict = "PASS" if not failures else "FAIL"
    rows.append(f"wiring diff: {verdict}, {len(names)} nets, {len(signals)} signal nets rerouted, "
                f"{len(failures)} failed items{': ' + ' '.join(failures) if failures else ''}")
    with open(report_path, "w") as handle:
        handle.write(f"# Wiring comparison of {eco_path} with {base_path} ({GENERATOR})\n")
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0 if not failures else 1


# ------------------------------------------------------------------
# Bad input for the self-test
# ------------------------------------------------------------------
def move_clock(def_path, out_path):
    with open(def_path) as handle:
        text = handle.read()
    segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ (?:TAPER )?)\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)[ \t]*$",
                         re.M)
    for net in re.finditer(r"^\s*- (\S+) [^\n]*\+ USE CLOCK.*?;[ \t]*$", text, re.M | re.S):
        found = segment.search(text, net.start(), net.end())
        if not found:
            continue
        x, y = int(found.group(2)), int(found.group(3))
        if found.group(4) == "*":
            moved = f"( {x + TRACK} {y} ) ( * {found.group(5)} )"
        elif found.group(5) == "*":
            moved = f"( {x} {y + TRACK} ) ( {found.group(4)} * )"
        else:
            continue
        text = text[:found.start()] + found.group(1) + moved + text[found.end():]
        with open(out_path, "w") as handle:
            handle.write(text)
        print(f"move-clock: one segment of clock net {net.group(1)} moved by {TRACK} units")
        return 0
    raise WiringError("no clock net with a straight segment found")


def main(argv):
    try:
        if len(argv) >= 7 and argv[1] == "check":
            return check(argv[2], argv[3], argv[4], argv[5], argv[6:])
        if len(argv) == 4 and argv[1] == "move-clock":
            return move_clock(argv[2], argv[3])
    except (WiringError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"wiring diff: FAIL, {error}")
        return 1
    print("usage: see the head of checks/wiring_diff.py")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
