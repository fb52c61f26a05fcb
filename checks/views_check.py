# ------------------------------------------------------------------
# views_check.py  Hand-off views agree with the routed netlist
# ------------------------------------------------------------------
# Run from the checkout root with the Python that holds the klayout module:
#   $PYTHON_EXE checks/views_check.py VIEW_DIR REPORT

import fnmatch
import hashlib
import os
import re
import sys
import glob
import tomllib

TOP = "rhea_atu"
LIMITS = "signoff/rhea_atu.limits.toml"
MODES = ("func", "shift")
CLOCKS = ("clk", "pclk")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}

ROUTING_LAYERS  = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
ABOVE_M7_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
EDGE_LAYERS     = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYER    = "M7"
SUPPLY_PINS     = {"VDD": "POWER", "VSS": "GROUND"}
BLACK_BOXES     = ("fakeram_256x64", "fakeram_256x128")
KIT_COPIES      = ("kit/derive_kit.tcl", "tests/kit/check_kit.tcl")
MANIFEST        = "MANIFEST.txt"
GENERATOR       = "checks/views_manifest.py"
EPSILON         = 1e-6


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path} could not be read ({error.strerror})")


# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
def corners_by_role():
    with open(LIMITS, "rb") as handle:
        limits = tomllib.load(handle)
    roles = {}
    for corner in limits.get("corner", []):
        roles[corner["role"]] = corner["name"]
    for role in ("slow", "typical", "fast"):
        if role not in roles:
            raise ViewError(f"{LIMITS} names no {role} corner")
    return roles


# ------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------
def expand(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(path):
    text = read_text(path)
    header = re.search(r"^module\s+" + TOP + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise ViewError(f"{path} has no module {TOP}")
    names = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ViewError(f"{path}: module {TOP} has no endmodule")
    body = text[header.end():end]
    declared = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, high, low, listed in re.findall(pattern, body, re.M):
        for name in listed.split(","):
            declared[name.strip()] = (direction, high or None, low or None)
    ports = {}
    for name in names:
        if name not in declared:
            raise ViewError(f"{path}: port {name} has no direction")
        direction, high, low = declared[name]
        for bit in expand(name, high, low):
            ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: module {TOP} has no ports")
    return ports


# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------
class Pin:
    def __init__(self, direction, use, shapes):
        self.direction = direction
        self.use = use
        self.shapes = shapes


class Abstract:
    def __init__(self, width, height, pins, obstructions):
        self.width = width
        self.height = height
        self.pins = pins
        self.obstructions = obstructions


SKIPPED_STATEMENTS = ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS")


def lef_shapes(text, label):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in SKIPPED_STATEMENTS or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if layer is None or len(numbers) != 4:
                raise ViewError(f"{label}: unreadable rectangle '{line.strip()}'")
            x0, y0, x1, y1 = (float(number) for number in numbers)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise ViewError(f"{label}: unparsed line '{line.strip()}'")
    return shapes


def lef_abstract(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != TOP:
        raise ViewError(f"{path} has no MACRO {TOP}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {TOP} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin)
        use = re.search(r"USE\s+(\w+)\s*;", pin)
        pins[name] = Pin(direction.group(1).lower() if direction else "",
                         use.group(1).upper() if use else "SIGNAL",
                         lef_shapes(pin, f"{path}: pin {name}"))
    if not pins:
        raise ViewError(f"{path}: MACRO {TOP} has no pins")
    obstructions = {}
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    for block in blocks:
        for layer, *box in lef_shapes(block, f"{path}: OBS"):
            obstructions.setdefault(layer, []).append(tuple(box))
    return Abstract(float(size.group(1)), float(size.group(2)), pins, obstructions)


# Edge and span of every signal port, as the floorplan constrains them.
# The halves of the west and east edges stand 0.5 um apart, and the
# first 12 um of the south edge are kept for clk and rst_n.
def port_sides(width, height):
    upper = (height / 2.0 + 0.5, height)
    lower = (0.0, height / 2.0 - 0.5)
    south = (12.0, width)
    return (
        ("req0_*",                 "west",  upper),
        ("req1_*",                 "west",  lower),
        ("rsp0_*",                 "east",  upper),
        ("rsp1_*",                 "east",  lower),
        ("fill_req_* fill_rsp_*",  "north", (0.0, width)),
        ("clk rst_n",              "south", (0.0, 10.0)),
        ("cpl0_* cpl1_*",          "south", south),
        ("pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr",
                                   "south", south),
        ("scan_en scan_in scan_out test_mode",
                                   "south", south),
    )


def side_of(name, sides):
    base = re.sub(r"\[\d+\]$", "", name)
    for patterns, edge, span in sides:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns.split()):
            return edge, span
    return None, None


def edges_touched(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 < -EPSILON or y0 < -EPSILON or x1 > width + EPSILON or y1 > height + EPSILON:
        return ["outside"]
    touched = []
    if abs(x0) < EPSILON:
        touched.append("west")
    if abs(x1 - width) < EPSILON:
        touched.append("east")
    if abs(y0) < EPSILON:
        touched.append("south")
    if abs(y1 - height) < EPSILON:
        touched.append("north")
    return touched


def describe(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0:g} {y0:g} {x1:g} {y1:g})"


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ViewError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif punctuation is not None:
            yield ("mark", punctuation)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ViewError("Liberty text ends inside a group")
        token = stream[index]
        index += 1
        return token

    def arguments():
        values = []
        while True:
            kind, value = take()
            if (kind, value) == ("mark", ")"):
                return values
            if kind == "word":
                values.append(value)
            elif value != ",":
                raise ViewError(f"unexpected '{value}' in a Liberty argument list")

    def index_back():
        nonlocal index
        index -= 1

    def body(group):
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return group
            if kind != "word":
                raise ViewError(f"unexpected '{name}' in Liberty group {group.kind}")
            kind, mark = take()
            if mark == ":":
                values = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("mark", ";"):
                        break
                    values.append(value)
                group.attributes[name] = " ".join(values)
            elif mark == "(":
                values = arguments()
                kind, after = take()
                if after == "{":
                    group.groups.append(body(Group(name, values)))
                elif after == ";":
                    group.complex.append((name, values))
                else:
                    index_back()
                    group.complex.append((name, values))
            else:
                raise ViewError(f"unexpected '{mark}' after {name} in Liberty group {group.kind}")

    kind, name = take()
    if name != "library" or take() != ("mark", "("):
        raise ViewError("Liberty text does not begin with library (")
    values = arguments()
    if take() != ("mark", "{"):
        raise ViewError("Liberty library group has no body")
    return body(Group("library", values))


def table_values(group):
    numbers = []
    for name, values in group.complex:
        if name == "values":
            for row in values:
                numbers.extend(float(value) for value in row.split(","))
    return numbers


def liberty_view(path):
    library = parse_liberty(read_text(path))
    unit = library.attributes.get("time_unit", "").replace(" ", "")
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit '{unit}' not understood")
    scale = TIME_UNITS[unit]
    cells = [cell for cell in library.find("cell") if cell.args == [TOP]]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {TOP}")
    cell = cells[0]
    pin_groups = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    pins = {}
    arcs = 0
    launches = {}
    periods = {}
    for pin in pin_groups:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction", "")
        for timing in pin.find("timing"):
            arcs += 1
            kind = timing.attributes.get("timing_type", "combinational")
            if kind == "minimum_period":
                tables = ("rise_constraint", "fall_constraint")
                found = periods
            elif pins[name] == "output" and kind in ("rising_edge", "falling_edge"):
                tables = ("cell_rise", "cell_fall")
                found = launches
            else:
                continue
            numbers = []
            for table in timing.groups:
                if table.kind in tables:
                    numbers.extend(table_values(table))
            if not numbers:
                raise ViewError(f"{path}: {kind} arc of {name} has no table")
            # The writer puts early times in the groups with an sdf_cond.
            side = "early" if "sdf_cond" in timing.attributes else "late"
            key = (name, timing.attributes.get("related_pin", ""), kind, side)
            found[key] = min(numbers) * scale
    voltage = library.attributes.get("nom_voltage", "?")
    temperature = library.attributes.get("nom_temperature", "?")
    return pins, arcs, launches, periods, f"{voltage} V {temperature} C"


# ------------------------------------------------------------------
# SPEF, SDC and GDS
# ------------------------------------------------------------------
def spef_nets(path):
    design = None
    nets = 0
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            first = handle.readline()
            if not first.startswith("*SPEF"):
                raise ViewError(f"{path} does not begin with *SPEF")
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
    except OSError as error:
        raise ViewError(f"{path} could not be read ({error.strerror})")
    if design != TOP:
        raise ViewError(f"{path} names design {design}, not {TOP}")
    return nets


def sdc_clocks(path):
    text = read_text(path)
    return set(re.findall(r"^\s*create_clock\s.*?-name\s+\{?(\w+)\}?", text, re.M))


def gds_header(path):
    try:
        with open(path, "rb") as handle:
            head = handle.read(4)
    except OSError as error:
        raise ViewError(f"{path} could not be read ({error.strerror})")
    return head[2:4] == b"\x00\x02"


# The layer numbers above M7 come from the final layout's own check.
def gds_layout(path):
    try:
        import gds_layers
    except ImportError as error:
        raise ViewError(f"the GDS cannot be read without the klayout module ({error})")
    try:
        layout = gds_layers.kdb.Layout()
        layout.read(path)
    except Exception as error:
        raise ViewError(f"{path} could not be read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        raise ViewError(f"{path} has top cells {' '.join(cell.name for cell in tops) or 'none'}, not {TOP} alone")
    top = tops[0]
    above = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in gds_layers.ABOVE_M7:
            count = gds_layers.shape_count(top, index)
            if count:
                above[f"{gds_layers.ABOVE_M7[info.layer]} ({info.layer}/{info.datatype})"] = count
    cells = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in BLACK_BOXES)
    return len(cells), above, empty


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ViewError(f"{path} could not be read ({error.strerror})")
    return digest.hexdigest()


def read_bytes(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path} could not be read ({error.strerror})")


def read_manifest(path):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith(f"Generated by {GENERATOR}"):
        raise ViewError(f"{path} does not begin with 'Generated by {GENERATOR}'")
    revision = None
    entries = {}
    in_table = False
    for line in lines[1:]:
        if line.startswith("commit "):
            revision = line.split()[-1]
        elif line.startswith("file "):
            in_table = True
        elif in_table and line.strip():
            entry = re.match(r"^(\S+)\s{2,}.*\s([0-9a-f]{64})$", line)
            if not entry:
                raise ViewError(f"{path}: unparsed line '{line}'")
            if entry.group(1) in entries:
                raise ViewError(f"{path} lists {entry.group(1)} twice")
            entries[entry.group(1)] = entry.group(2)
    if revision is None or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", revision):
        raise ViewError(f"{path} gives no commit")
    if not entries:
        raise ViewError(f"{path} lists no views")
    return revision, entries


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def listed(names):
    return f"{' '.join(names[:8])}{' ...' if len(names) > 8 else ''}"


def check_signal_pins(abstract, failures, rows):
    sides = port_sides(abstract.width, abstract.height)
    faults = []
    counts = {edge: 0 for edge in EDGE_LAYERS}
    signals = {name: pin for name, pin in abstract.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        edge, span = side_of(name, sides)
        if edge is None:
            faults.append(f"{name} has no edge in the pin plan")
            continue
        layer = EDGE_LAYERS[edge]
        wrong = []
        for shape in pin.shapes:
            touched = edges_touched(shape, abstract.width, abstract.height)
            low, high = (shape[2], shape[4]) if edge in ("west", "east") else (shape[1], shape[3])
            if touched != [edge]:
                wrong.append(f"{describe(shape)} on the {' and '.join(touched) or 'inside'} edge, not {edge}")
            elif shape[0] != layer:
                wrong.append(f"{describe(shape)} on {shape[0]}, not {layer}")
            elif low < span[0] - EPSILON or high > span[1] + EPSILON:
                wrong.append(f"{describe(shape)} outside {span[0]:g} to {span[1]:g} um of the {edge} edge")
        if wrong:
            faults.append(f"{name} {wrong[0]}")
        elif pin.shapes:
            counts[edge] += 1
    placed = sum(counts.values())
    summary = ", ".join(f"{edge} {count} {EDGE_LAYERS[edge]}" for edge, count in counts.items())
    rows.append(f"{'lef signal pins':<18} {placed:5d} of {len(signals)} on their edge, layer and span: {summary}  "
                f"{'FAIL' if faults else 'PASS'}")
    for fault in faults[:8]:
        failures.append(f"lef signal pin {fault}")
    if len(faults) > 8:
        failures.append(f"lef signal pins: {len(faults) - 8} more misplaced")


def check_supply_pins(abstract, failures, rows):
    faults = []
    summary = []
    others = sorted(name for name, pin in abstract.pins.items()
                    if pin.use in ("POWER", "GROUND") and name not in SUPPLY_PINS)
    if others:
        faults.append(f"supply pins other than VDD and VSS: {listed(others)}")
    for name, use in SUPPLY_PINS.items():
        pin = abstract.pins.get(name)
        if pin is None or pin.use != use:
            faults.append(f"{name}: no pin of use {use}")
            continue
        ends = {"north": 0, "south": 0}
        for shape in pin.shapes:
            touched = edges_touched(shape, abstract.width, abstract.height)
            if shape[0] != SUPPLY_LAYER:
                faults.append(f"{name} {describe(shape)} on {shape[0]}, not {SUPPLY_LAYER}")
            elif touched not in (["north"], ["south"]):
                faults.append(f"{name} {describe(shape)} on the {' and '.join(touched) or 'inside'} edge, "
                              f"not north or south")
            else:
                ends[touched[0]] += 1
        # Every M7 strap ends in a pin at both edges.
        if not ends["north"] or ends["north"] != ends["south"]:
            faults.append(f"{name}: {ends['north']} pins on the north edge and {ends['south']} on the south")
        summary.append(f"{name} {ends['north']} north {ends['south']} south")
    rows.append(f"{'lef supply pins':<18} {', '.join(summary) or 'none'}, on {SUPPLY_LAYER}  "
                f"{'FAIL' if faults else 'PASS'}")
    failures.extend(f"lef supply {fault}" for fault in faults[:8])


def check_obstructions(abstract, failures, rows):
    die = (0.0, 0.0, abstract.width, abstract.height)

    def covers(box):
        return (box[0] <= die[0] + EPSILON and box[1] <= die[1] + EPSILON
                and box[2] >= die[2] - EPSILON and box[3] >= die[3] - EPSILON)

    missing = [layer for layer in ROUTING_LAYERS if layer not in abstract.obstructions]
    partial = [layer for layer in ROUTING_LAYERS
               if layer in abstract.obstructions and not any(covers(box) for box in abstract.obstructions[layer])]
    above = [layer for layer in ABOVE_M7_LAYERS if layer in abstract.obstructions]
    pinned = sorted({shape[0] for pin in abstract.pins.values() for shape in pin.shapes} & set(ABOVE_M7_LAYERS))
    faults = []
    if missing:
        faults.append(f"no obstruction on {' '.join(missing)}")
    if partial:
        faults.append(f"obstruction short of the die on {' '.join(partial)}")
    if above:
        faults.append(f"obstruction above M7 on {' '.join(above)}")
    if pinned:
        faults.append(f"pin shapes above M7 on {' '.join(pinned)}")
    blocked = [layer for layer in ROUTING_LAYERS if layer not in missing and layer not in partial]
    rows.append(f"{'lef obstructions':<18} {len(blocked)} of {len(ROUTING_LAYERS)} of M1 to M7 over the die, "
                f"{len(above) + len(pinned)} layers above M7  {'FAIL' if faults else 'PASS'}")
    failures.extend(f"lef: {fault}" for fault in faults)


def check_gds(view_dir, attempt, failures, rows):
    found = attempt("gds layout", lambda: gds_layout(f"{view_dir}/{TOP}.gds"))
    if found is None:
        return
    cells, above, empty = found
    faults = []
    if above:
        faults.append("shapes above M7: " + ", ".join(f"{count} on {layer}" for layer, count in above.items()))
    if empty:
        faults.append(f"{len(empty)} cells without layout: {listed(empty)}")
    shapes = sum(above.values())
    rows.append(f"{'gds layout':<18} top {TOP}, {shapes} shapes above M7, {cells - len(empty)} of {cells} cells "
                f"drawn or black boxes  {'FAIL' if faults else 'PASS'}")
    failures.extend(f"gds: {fault}" for fault in faults)


def check_kit_copies(view_dir, attempt, failures, rows):
    same = 0
    for name in KIT_COPIES:
        copy = attempt(f"kit {name}", lambda: read_bytes(os.path.join(view_dir, name)))
        committed = attempt(f"kit {name}", lambda: read_bytes(name))
        if copy is None or committed is None:
            continue
        if copy == committed:
            same += 1
        else:
            failures.append(f"kit: {view_dir}/{name} differs from {name}")
    rows.append(f"{'kit scripts':<18} {same} of {len(KIT_COPIES)} copies equal to {' and '.join(KIT_COPIES)}  "
                f"{'PASS' if same == len(KIT_COPIES) else 'FAIL'}")


def check_manifest(view_dir, views, attempt, failures, rows):
    found = attempt("manifest", lambda: read_manifest(os.path.join(view_dir, MANIFEST)))
    if found is None:
        return
    revision, entries = found
    missing = [name for name in views if name not in entries]
    extra = [name for name in entries if name not in views]
    absent = [name for name in views if name in entries and not os.path.isfile(os.path.join(view_dir, name))]
    changed = [name for name in views if name in entries and name not in absent
               and sha256(os.path.join(view_dir, name)) != entries[name]]
    faults = (missing, extra, absent, changed)
    matched = len(views) - len(missing) - len(absent) - len(changed)
    rows.append(f"{'manifest':<18} {matched} of {len(views)} views listed with their sha256, commit {revision}  "
                f"{'FAIL' if any(faults) else 'PASS'}")
    labels = ("not listed", "listed but not a view", "listed but missing", "changed since the manifest")
    for label, names in zip(labels, faults):
        if names:
            failures.append(f"manifest: {label}: {listed(names)}")


def compare_pins(view, found, ports, failures, rows):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(ports) & set(found) if found[name] != ports[name])
    verdict = "PASS" if not (missing or extra or turned) else "FAIL"
    rows.append(f"{view:<18} {len(found):5d} pins, {len(missing)} missing, {len(extra)} extra, "
                f"{len(turned)} of other direction  {verdict}")
    for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            failures.append(f"{view}: {label} {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")


def compare_corners(figure, faster, slower, by_corner, failures, rows):
    if not by_corner.get(faster) or not by_corner.get(slower):
        failures.append(f"{figure} {faster} against {slower}: not compared, a view is missing")
        return
    fast, slow = by_corner[faster], by_corner[slower]
    common = set(fast) & set(slow)
    unmatched = set(fast) ^ set(slow)
    behind = sorted(key for key in common if fast[key] >= slow[key])
    ratio = max(fast[key] / slow[key] for key in common) if common else 0.0
    verdict = "PASS" if common and not behind and not unmatched else "FAIL"
    rows.append(f"{figure:<18} {faster} below {slower} on {len(common) - len(behind)} of {len(common)} arcs, "
                f"highest ratio {ratio:.3f}, {len(unmatched)} unmatched  {verdict}")
    for key in behind[:8]:
        name, related, kind, side = key
        failures.append(f"{figure} {faster} not below {slower}: {name} from {related} ({side}) "
                        f"{fast[key]:.1f} ps against {slow[key]:.1f} ps")
    if unmatched:
        failures.append(f"{figure} {faster} against {slower}: {len(unmatched)} arcs in one view only")


def run(view_dir):
    failures = []
    rows = []
    roles = corners_by_role()
    corners = [roles["slow"], roles["typical"], roles["fast"]]

    expected = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.gds"]
    expected += [f"{TOP}_{mode}.sdc" for mode in MODES]
    expected += [f"{TOP}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    expected += list(KIT_COPIES)
    present = []
    for name in expected:
        try:
            with open(f"{view_dir}/{name}", "rb") as handle:
                empty = not handle.read(1)
        except OSError:
            failures.append(f"{name}: missing")
            continue
        if empty:
            failures.append(f"{name}: empty")
        else:
            present.append(name)
    rows.append(f"{'files':<18} {len(present)} of {len(expected)} present  "
                f"{'PASS' if len(present) == len(expected) else 'FAIL'}")

    def attempt(label, work):
        try:
            return work()
        except (ViewError, ValueError, IndexError) as error:
            failures.append(f"{label}: {error}")
            rows.append(f"{label:<18} unreadable  FAIL")
            return None

    ports = attempt("netlist", lambda: netlist_ports(f"{view_dir}/{TOP}.v"))
    if ports is not None:
        rows.append(f"{'netlist':<18} {len(ports):5d} port bits  PASS")

    abstract = attempt("lef", lambda: lef_abstract(f"{view_dir}/{TOP}.lef"))
    if abstract is not None:
        if ports is not None:
            signals = {name: pin.direction for name, pin in abstract.pins.items()
                       if pin.use not in ("POWER", "GROUND")}
            compare_pins("lef", signals, ports, failures, rows)
        bare = sorted(name for name, pin in abstract.pins.items() if not pin.shapes)
        if bare:
            failures.append(f"lef: pins without shapes {listed(bare)}")
        check_signal_pins(abstract, failures, rows)
        check_supply_pins(abstract, failures, rows)
        check_obstructions(abstract, failures, rows)

    figures = {"clock-to-output": {}, "minimum period": {}}
    for corner in corners:
        label = f"liberty {corner}"
        view = attempt(label, lambda: liberty_view(f"{view_dir}/{TOP}_{corner}.lib"))
        if view is None:
            continue
        found, arcs, launches, periods, conditions = view
        figures["clock-to-output"][corner] = launches
        figures["minimum period"][corner] = periods
        if ports is not None:
            compare_pins(label, found, ports, failures, rows)
        verdict = "PASS" if arcs and launches and periods else "FAIL"
        rows.append(f"{'':<18} {arcs:5d} arcs, {len(launches)} clock-to-output, {len(periods)} minimum period, "
                    f"{conditions}  {verdict}")
        if not arcs:
            failures.append(f"{label}: no timing arcs")
        for figure, values in (("clock-to-output", launches), ("minimum period", periods)):
            if arcs and not values:
                failures.append(f"{label}: no {figure} arcs")

    # A model written with several corners loaded can carry slow-corner
    # figures into the fast one, which hides hold at the top.
    pairs = ((roles["fast"], roles["slow"]), (roles["fast"], roles["typical"]), (roles["typical"], roles["slow"]))
    for figure, by_corner in figures.items():
        for faster, slower in pairs:
            compare_corners(figure, faster, slower, by_corner, failures, rows)

    for corner in corners:
        label = f"spef {corner}"
        nets = attempt(label, lambda: spef_nets(f"{view_dir}/{TOP}_{corner}.spef"))
        if nets is not None:
            rows.append(f"{label:<18} {nets:5d} nets  {'PASS' if nets else 'FAIL'}")
            if not nets:
                failures.append(f"{label}: no nets")

    for mode in MODES:
        label = f"sdc {mode}"
        clocks = attempt(label, lambda: sdc_clocks(f"{view_dir}/{TOP}_{mode}.sdc"))
        if clocks is not None:
            absent = [clock for clock in CLOCKS if clock not in clocks]
            rows.append(f"{label:<18} clocks {' '.join(sorted(clocks)) or 'none'}  {'FAIL' if absent else 'PASS'}")
            if absent:
                failures.append(f"{label}: no create_clock for {' '.join(absent)}")

    # Each timing model is made from copies of the func and common SDC,
    # which must hold no driving cell.
    for corner in corners:
        label = f"model sdc {corner}"
        drivers = 0
        # The func SDC of a grade has the grade's name.
        func_names = sorted(os.path.basename(path) for path in glob.glob(f"{view_dir}/sdc/{corner}/*func.sdc"))
        func_name = func_names[0] if len(func_names) == 1 else f"{TOP}_func.sdc"
        for name in (func_name, f"{TOP}_common.sdc"):
            text = attempt(label, lambda: read_text(f"{view_dir}/sdc/{corner}/{name}"))
            if text is None:
                break
            drivers += len(re.findall(r"^\s*set_driving_cell\s", text, re.M))
        else:
            rows.append(f"{label:<18} {drivers} set_driving_cell lines  {'FAIL' if drivers else 'PASS'}")
            if drivers:
                failures.append(f"{label}: {drivers} set_driving_cell lines")

    header = attempt("gds", lambda: gds_header(f"{view_dir}/{TOP}.gds"))
    if header is not None:
        rows.append(f"{'gds':<18} {'GDSII header' if header else 'no GDSII header'}  {'PASS' if header else 'FAIL'}")
        if not header:
            failures.append("gds: no GDSII header record")
    check_gds(view_dir, attempt, failures, rows)

    check_kit_copies(view_dir, attempt, failures, rows)
    check_manifest(view_dir, expected, attempt, failures, rows)
    return rows, failures


def main():
    if len(sys.argv) != 3:
        print("views check: FAIL, usage: views_check.py VIEW_DIR REPORT")
        return 1
    view_dir, report = sys.argv[1:]
    try:
        rows, failures = run(view_dir)
    except (ViewError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        rows, failures = [], [f"check stopped: {error}"]
    lines = rows + [f"FAIL  {failure}" for failure in failures]
    lines.append(f"views check: {'PASS' if not failures else 'FAIL'}, {len(failures)} failures")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
