# ------------------------------------------------------------------
# views_check.py  Hand-off views agree with the routed netlist
# ------------------------------------------------------------------
# python3 checks/views_check.py VIEW_DIR REPORT

import re
import sys
import tomllib

TOP = "rhea_atu"
LIMITS = "signoff/rhea_atu.limits.toml"
MODES = ("func", "shift")
CLOCKS = ("clk", "pclk")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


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
def lef_pins(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != TOP:
        raise ViewError(f"{path} has no MACRO {TOP}")
    body = macro.group(2)
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", body, re.M):
        raise ViewError(f"{path}: MACRO {TOP} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin)
        use = re.search(r"USE\s+(\w+)\s*;", pin)
        shapes = len(re.findall(r"^\s*(RECT|POLYGON)\s", pin, re.M))
        pins[name] = (direction.group(1).lower() if direction else "",
                      use.group(1).upper() if use else "SIGNAL", shapes)
    if not pins:
        raise ViewError(f"{path}: MACRO {TOP} has no pins")
    return pins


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


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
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

    pins = attempt("lef", lambda: lef_pins(f"{view_dir}/{TOP}.lef"))
    if pins is not None and ports is not None:
        signals = {name: value[0] for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
        compare_pins("lef", signals, ports, failures, rows)
        bare = sorted(name for name, value in pins.items() if value[2] == 0)
        if bare:
            failures.append(f"lef: pins without shapes {' '.join(bare[:8])}")
        for use in ("POWER", "GROUND"):
            if not any(value[1] == use for value in pins.values()):
                failures.append(f"lef: no {use.lower()} pin")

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
        for name in (f"{TOP}_func.sdc", f"{TOP}_common.sdc"):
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
