# ------------------------------------------------------------------
# spare_reserve.py  Reserve of spare cells in a final DEF
# ------------------------------------------------------------------
# python3 checks/spare_reserve.py check DEF RECORD CHAINS_JSON REPORT [--used CSV] LEF...
#     Judges the reserve of the spare-cell base against the block
#     specification (reserve section): the clusters and their contents,
#     the connection of every spare pin, each spare cell's master and
#     place against the record of the insertion (RECORD), the spare
#     flops on their scan chains (CHAINS_JSON of the scan shift run),
#     and the largest distance from a standard-cell row to a complete
#     cluster, for clk and for pclk. Exit 1 on any failed item. With
#     --used, the spares that a metal-only fix connects (CSV, one row
#     each) are judged by their rows and the rest by the pin rule, and
#     the distances count only clusters that still have a free spare.
# python3 checks/spare_reserve.py table DEF RECORD CSV [--used CSV] LEF...
#     Writes the hand-off table of the spare cells; with the table of a
#     metal-only change, a last column marks each used cell.
# python3 checks/spare_reserve.py untie DEF OUT_DEF
#     Copy of DEF with the first spare gate input taken off its tie net.
# python3 checks/spare_reserve.py drop DEF CLUSTER OUT_DEF
#     Copy of DEF without the cells of one cluster (spare_cNN).
# python3 checks/spare_reserve.py used-selftest DEF RECORD CHAINS_JSON OUT_DIR LEF...
#     Connects one spare gate in a copy of DEF and runs the check with
#     --used three times: it must pass with the gate's row, and fail on
#     the row with DEF unchanged and on the copy with an empty table.
#
# Pin rule: every gate input goes to the cluster's TIEHI (NAND2, AND2,
# AOI22, AO22) or TIELO (the other gates) and every spare D to its
# TIELO; every gate output stays open; each tie output drives its
# cluster's tied pins and nothing else; each spare flop's CLK is on a
# leaf net of its clock's tree (buffers and inverters back to the clock
# port, no clock gate), SE on the scan enable tree, SI driven by a scan
# flop's QN or a scan input through buffers, and QN drives an SI or a
# scan output through buffers.
#
# Used spares: a row's pins named with a net must be on that net, which
# is no tie net; pins named "tie" stay on the cluster's tie net as the
# rule says, and an output may be named "open". A gate's row names every
# pin. A spare flop's row names D at least; its CLK, SE and SI keep the
# rule, and its QN still reaches the next scan input besides its new
# loads.

import contextlib
import csv
import json
import math
import os
import re
import sys

SUFFIX = "_ASAP7_75t_L"
# Cluster contents of the specification: type -> count
GATES = {"INVx2": 2, "BUFx4": 2, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1, "AOI22x1": 1,
         "OAI22x1": 1, "AO22x1": 1, "XOR2x1": 1, "XNOR2x1": 1}
TIES = {"TIELOx1": 1, "TIEHIx1": 1}
TIE_HIGH = {"NAND2x1", "AND2x2", "AOI22x1", "AO22x1"}
FLOP = "SDFHx1"
FLOPS = {"clk": 2}
STRIP_FLOPS = {"pclk": 2}
CLUSTERS = 55
# Largest distance from a point of a standard-cell row to the centre of
# a complete cluster: straight line and along the routing axes (um).
BOUNDS = {"clk": (15.5, 21.5), "pclk": (15.5, 21.5)}
ROW_STEP_UM = 1.0
# Cells that pass a signal on: buffers, inverters and delay cells
PASS_ON = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
CLUSTER_NAME = re.compile(r"^spare_c(\d+)_(.+)$")
USED_HEADER = ["instance", "master", "cluster", "role", "gate", "connections", "wire_um", "slack_computed_ps",
               "slack_measured_ps"]
ROLES = {"patch", "repair"}
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "MXR90": "FW", "MYR90": "FE", "R270": "E"}


class ReserveError(Exception):
    pass


# ------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------
def read_lefs(paths):
    """master -> {"size": (w, h), "pins": {pin: direction}}"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise ReserveError("no MACRO in the LEF files given")
    return masters


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise ReserveError(f"the DEF has no {name} section")
    return found.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReserveError(f"{path} has no UNITS line")
    dbu = int(units.group(1))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"- (\S+) (\S+)(.*)$", entry, re.S)
        if not found:
            raise ReserveError(f"cannot read the component '{entry[:60]}'")
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) if place else None,
                            "y": int(place.group(3)) if place else None,
                            "orient": place.group(4) if place else None}
    ports = {}
    for entry in section(text, "PINS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\S+)", entry, re.S)
        if not found:
            raise ReserveError(f"cannot read the pin '{entry[:60]}'")
        ports[found.group(1)] = (found.group(2), found.group(3))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"- (\S+)(.*)$", entry, re.S)
        if not found:
            raise ReserveError(f"cannot read the net '{entry[:60]}'")
        name, rest = found.groups()
        head = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in found.groups())
        rows.append((x, y, x + count * step))
    if not rows:
        raise ReserveError(f"{path} has no ROW lines")
    return {"dbu": dbu, "components": components, "ports": ports, "nets": nets, "rows": rows, "text": text}


# ------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------
class Graph:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
        self.port_of_net = {}
        for port, (net, direction) in design["ports"].items():
            self.port_of_net.setdefault(net, []).append((port, direction))

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        master = self.design["components"][inst]["master"]
        if master not in self.masters or pin not in self.masters[master]["pins"]:
            raise ReserveError(f"no LEF pin {master}/{pin} for {inst}")
        return self.masters[master]["pins"][pin]

    def driver(self, net):
        """('port', name) or (inst, pin) driving the net, or None"""
        drivers = []
        for port, direction in self.port_of_net.get(net, []):
            if direction == "INPUT":
                drivers.append(("port", port))
        for inst, pin in self.design["nets"].get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                drivers.append((inst, pin))
        if len(drivers) != 1:
            return None
        return drivers[0]

    def loads(self, net):
        found = []
        for port, direction in self.port_of_net.get(net, []):
            if direction == "OUTPUT":
                found.append(("port", port))
        for inst, pin in self.design["nets"].get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "INPUT":
                found.append((inst, pin))
        return found

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def input_pin(self, inst):
        pins = [pin for pin, direction in self.masters[self.master(inst)]["pins"].items() if direction == "INPUT"]
        return pins[0] if len(pins) == 1 else None

    def output_pin(self, inst):
        pins = [pin for pin, direction in self.masters[self.master(inst)]["pins"].items() if direction == "OUTPUT"]
        return pins[0] if len(pins) == 1 else None

    def trace_back(self, net):
        """Follows buffers and inverters back from a net: (source, inversions, stages)"""
        inversions = 0
        stages = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return None, inversions, stages
            if source[0] == "port":
                return source, inversions, stages
            inst, pin = source
            if not PASS_ON.match(self.master(inst)):
                return source, inversions, stages
            stages += 1
            if self.master(inst).startswith(("INV", "CKINV")):
                inversions += 1
            pin_in = self.input_pin(inst)
            net = self.net_of.get((inst, pin_in)) if pin_in else None
        return None, inversions, stages

    def trace_forward(self, net, depth=0):
        """Every final load reached through buffers and inverters"""
        if depth > 64:
            return [None]
        found = []
        for load in self.loads(net):
            if load[0] != "port" and PASS_ON.match(self.master(load[0])):
                pin_out = self.output_pin(load[0])
                out = self.net_of.get((load[0], pin_out)) if pin_out else None
                found += self.trace_forward(out, depth + 1) if out else [None]
            else:
                found.append(load)
        return found


# ------------------------------------------------------------------
# Expected reserve
# ------------------------------------------------------------------
def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ReserveError(f"cannot read the record line '{line.strip()}'")
            name, master, x, y, orient, clock = words
            record[name] = {"master": master, "x": int(x), "y": int(y), "orient": ORIENTS.get(orient, orient),
                            "clock": None if clock == "-" else clock}
    if not record:
        raise ReserveError(f"{path} lists no spare cell")
    return record


def read_used(path):
    """instance -> row of the table of used spares, with connections as {pin: net}"""
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != USED_HEADER:
        raise ReserveError(f"{path}: the header is not {','.join(USED_HEADER)}")
    used = {}
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(USED_HEADER):
            raise ReserveError(f"{path}: row {number} has {len(fields)} fields, not {len(USED_HEADER)}")
        row = dict(zip(USED_HEADER, (field.strip() for field in fields)))
        connections = {}
        for part in row["connections"].split(";"):
            pin, equals, net = (word.strip() for word in part.partition("="))
            if not equals or not pin or not net or pin in connections:
                raise ReserveError(f"{path}: cannot read the connection '{part}' of {row['instance']}")
            connections[pin] = net
        if row["instance"] in used:
            raise ReserveError(f"{path}: {row['instance']} has two rows")
        row["connections"] = connections
        used[row["instance"]] = row
    return used


def macro_span(design, masters):
    boxes = []
    for name, cell in design["components"].items():
        if cell["master"].startswith("fakeram"):
            width, height = masters[cell["master"]]["size"]
            dbu = design["dbu"]
            boxes.append((cell["x"], cell["y"], cell["x"] + width * dbu, cell["y"] + height * dbu))
    if not boxes:
        raise ReserveError("the DEF has no macros")
    return min(box[1] for box in boxes), max(box[3] for box in boxes), boxes


def spare_cells(design):
    clusters = {}
    for name, cell in design["components"].items():
        found = CLUSTER_NAME.match(name)
        if found:
            clusters.setdefault(int(found.group(1)), {})[name] = cell
        elif name.startswith("spare_"):
            clusters.setdefault(-1, {})[name] = cell
    return clusters


def expected_contents(region):
    contents = {f"{kind}{SUFFIX}": count for kind, count in {**GATES, **TIES}.items()}
    flops = sum(FLOPS.values()) + (sum(STRIP_FLOPS.values()) if region == "south" else 0)
    contents[f"{FLOP}{SUFFIX}"] = flops
    return contents


def cluster_box(cells, masters, dbu):
    x0 = min(cell["x"] for cell in cells.values())
    y0 = min(cell["y"] for cell in cells.values())
    x1 = max(cell["x"] + masters[cell["master"]]["size"][0] * dbu for cell in cells.values())
    y1 = max(cell["y"] + masters[cell["master"]]["size"][1] * dbu for cell in cells.values())
    return x0, y0, x1, y1


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def check(def_path, record_path, chains_path, report_path, lef_paths, used_path=None):
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    record = read_record(record_path)
    used = read_used(used_path) if used_path else {}
    graph = Graph(design, masters)
    dbu = design["dbu"]
    span_y0, span_y1, _ = macro_span(design, masters)
    with open(chains_path) as handle:
        chains = json.load(handle)
    rows = []
    failures = []

    def item(name, ok, text):
        rows.append(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            failures.append(name)

    # ---------------------------------------------------------------- clusters
    clusters = spare_cells(design)
    stray = sorted(clusters.pop(-1, {}))
    item("names", not stray, f"spare cells outside a cluster name: {len(stray)} {' '.join(stray[:4])}")
    item("clusters", len(clusters) == CLUSTERS, f"{len(clusters)} clusters, the specification's grid has {CLUSTERS}")

    region_of = {}
    centre_of = {}
    wrong = []
    for index, cells in sorted(clusters.items()):
        box = cluster_box(cells, masters, dbu)
        centre_y = (box[1] + box[3]) / 2
        region = "south" if centre_y < span_y0 else "north" if centre_y > span_y1 else "span"
        region_of[index] = region
        counts = {}
        for cell in cells.values():
            counts[cell["master"]] = counts.get(cell["master"], 0) + 1
        want = expected_contents(region)
        clocks = {}
        for name in cells:
            if record.get(name, {}).get("clock"):
                clocks[record[name]["clock"]] = clocks.get(record[name]["clock"], 0) + 1
        want_clocks = dict(FLOPS, **(STRIP_FLOPS if region == "south" else {}))
        if counts != want or clocks != want_clocks:
            missing = {m: want[m] - counts.get(m, 0) for m in want if counts.get(m, 0) < want[m]}
            extra = {m: counts[m] - want.get(m, 0) for m in counts if counts[m] > want.get(m, 0)}
            wrong.append(f"spare_c{index:02d} ({region}) missing {missing} extra {extra} flops by clock {clocks}")
            continue
        centre_of[index] = ((box[0] + box[2]) / 2 / dbu, centre_y / dbu)
    item("contents", not wrong, f"{len(clusters) - len(wrong)} of {len(clusters)} clusters complete"
         + (f"; {wrong[0]}" if wrong else ""))

    # ---------------------------------------------------------------- masters and places
    cells = {name: cell for group in clusters.values() for name, cell in group.items()}
    allowed = {f"{kind}{SUFFIX}" for kind in list(GATES) + list(TIES) + [FLOP]}
    bad_masters = sorted(name for name, cell in cells.items()
                         if cell["master"] not in allowed or "xp" in cell["master"] or not cell["master"].endswith(SUFFIX))
    item("masters", not bad_masters, f"{len(cells)} spare cells, LVT at x1 or more: "
         f"{len(bad_masters)} others {' '.join(bad_masters[:4])}")
    moved = []
    for name, want in record.items():
        cell = design["components"].get(name)
        if cell is None:
            moved.append(f"{name} removed")
        elif (cell["master"], cell["x"], cell["y"], cell["orient"], cell["status"]) != \
                (want["master"], want["x"], want["y"], want["orient"], "FIXED"):
            moved.append(f"{name} {cell['master']} ({cell['x']} {cell['y']}) {cell['orient']} {cell['status']}")
    added = sorted(set(cells) - set(record))
    item("places", not moved and not added, f"{len(record) - len(moved)} of {len(record)} inserted cells keep "
         f"master, place and orientation, fixed; {len(added)} not inserted"
         + (f"; {moved[0]}" if moved else "") + (f"; {added[0]}" if added else ""))

    # ---------------------------------------------------------------- pins
    tie_nets = {net for net, pins in design["nets"].items()
                if re.match(r"^spare_c\d+_(lo|hi)$", net)
                or any(inst != "PIN" and inst in design["components"]
                       and design["components"][inst]["master"].startswith("TIE") for inst, _ in pins)}
    used_faults = []
    unlisted = []
    pin_faults = []
    tied = 0
    opened = 0
    for index, group in sorted(clusters.items()):
        prefix = f"spare_c{index:02d}_"
        ties = {}
        for name, cell in group.items():
            kind = cell["master"][:-len(SUFFIX)]
            if kind in TIES:
                net = graph.net_of.get((name, graph.output_pin(name)))
                ties["high" if kind == "TIEHIx1" else "low"] = net
        if set(ties) != {"high", "low"} or None in ties.values():
            pin_faults.append(f"{prefix}: tie cells or tie nets missing")
            continue
        expected = {"high": set(), "low": set()}
        for name, cell in group.items():
            kind = cell["master"][:-len(SUFFIX)]
            pins = masters[cell["master"]]["pins"]
            level = "high" if kind in TIE_HIGH else "low"
            if name in used:
                for pin, net in used[name]["connections"].items():
                    if net == "tie" and pins.get(pin) == "INPUT" and (kind in GATES or (kind == FLOP and pin == "D")):
                        expected[level].add((name, pin))
                continue
            off_rule = False
            if kind in GATES:
                for pin, direction in pins.items():
                    if direction == "INPUT":
                        expected[level].add((name, pin))
                        off_rule |= graph.net_of.get((name, pin)) != ties[level]
                    elif direction == "OUTPUT":
                        if (name, pin) in graph.net_of:
                            pin_faults.append(f"{name}/{pin} is connected, not open")
                            off_rule = True
                        else:
                            opened += 1
            elif kind == FLOP:
                expected["low"].add((name, "D"))
                off_rule = graph.net_of.get((name, "D")) != ties["low"]
            if off_rule:
                unlisted.append(name)
        for level, net in ties.items():
            loads = set(graph.loads(net))
            if loads != expected[level] or graph.driver(net) is None or graph.driver(net)[0] not in group:
                missing = sorted(expected[level] - loads)
                extra = sorted(loads - expected[level])
                pin_faults.append(f"tie net {net} ({level}): missing {['/'.join(p) for p in missing[:3]]} "
                                  f"extra {['/'.join(p) for p in extra[:3]]}")
            tied += len(loads & expected[level])

        for name in sorted(set(used) & set(group)):
            used_faults += used_spare_faults(name, group[name], used[name], index, ties, tie_nets, record, masters,
                                             graph)
    for name in sorted(set(used) - set(cells)):
        used_faults.append(f"{name} is no spare cell of the DEF")

    flop_faults = []
    in_chain = {}
    for chain in chains:
        for flop in chain["flops"]:
            plain = flop.lstrip("\\")
            if plain.startswith("spare_"):
                in_chain.setdefault(plain, []).append((chain["index"], chain["clock"]))
    flops = {name: cell for name, cell in cells.items() if cell["master"] == f"{FLOP}{SUFFIX}"}
    for name in sorted(flops):
        clock = record.get(name, {}).get("clock")
        source, inversions, stages = graph.trace_back(graph.net_of.get((name, "CLK")))
        if source != ("port", clock) or inversions % 2 or stages == 0:
            flop_faults.append(f"{name}/CLK: reaches {source} through {stages} buffers ({inversions} inverting), "
                               f"not a leaf net of {clock}")
        source, inversions, stages = graph.trace_back(graph.net_of.get((name, "SE")))
        if source != ("port", "scan_en") or inversions % 2:
            flop_faults.append(f"{name}/SE: reaches {source}, not scan_en")
        source, _, _ = graph.trace_back(graph.net_of.get((name, "SI")))
        if source is None or not ((source[0] == "port" and source[1].startswith("scan_in"))
                                  or (source[0] != "port" and graph.master(source[0]).startswith("SDFH")
                                      and source[1] == "QN")):
            flop_faults.append(f"{name}/SI: driven by {source}, not a scan flop's QN or a scan input")
        out = graph.net_of.get((name, "QN"))
        ends = graph.trace_forward(out) if out else [None]
        scan_ends = [end is not None and ((end[0] == "port" and end[1].startswith("scan_out"))
                                          or (end[0] != "port" and end[1] == "SI"
                                              and graph.master(end[0]).startswith("SDFH"))) for end in ends]
        if not ends or not (any(scan_ends) if name in used else all(scan_ends)):
            flop_faults.append(f"{name}/QN: reaches {ends[:3]}, not one scan input")
        links = in_chain.get(name, [])
        wanted = "pclk" if clock == "pclk" else "clk"
        if len(links) != 1 or links[0][1] != wanted:
            flop_faults.append(f"{name}: on chains {links}, not one {wanted} chain")
    item("tied pins", not pin_faults, f"{tied} gate inputs and spare D pins on their cluster's tie nets, "
         f"{opened} gate outputs open" + (f"; {len(pin_faults)} faults: {pin_faults[0]}" if pin_faults else ""))
    item("flop pins", not flop_faults, f"{len(flops)} spare flops with CLK on a leaf net of their clock, SE on "
         f"scan_en, SI and QN on the scan links" + (f"; {len(flop_faults)} faults: {flop_faults[0]}" if flop_faults else ""))
    counts = {}
    for links in in_chain.values():
        for index, _ in links:
            counts[index] = counts.get(index, 0) + 1
    item("chains", len(in_chain) == len(flops), f"{len(in_chain)} spare flops in the traced chains: "
         + " ".join(f"{index}:{count}" for index, count in sorted(counts.items())))
    if used_path:
        roles = {role: sum(1 for row in used.values() if row["role"] == role) for role in sorted(ROLES)}
        item("used spares", not used_faults and not unlisted,
             f"{len(used)} spares in {used_path} ({', '.join(f'{count} {role}' for role, count in roles.items())}): "
             f"{len(used_faults)} faults, {len(unlisted)} spares off the pin rule with no row"
             + (f"; {used_faults[0]}" if used_faults else "")
             + (f"; no row: {' '.join(unlisted[:4])}" if unlisted else ""))
        rows += [f"      {fault}" for fault in used_faults[1:]]

    # ---------------------------------------------------------------- distances
    free = {}
    for index in centre_of:
        for name, cell in clusters[index].items():
            kind = cell["master"][:-len(SUFFIX)]
            spare_type = kind if kind in GATES else record.get(name, {}).get("clock") if kind == FLOP else None
            if spare_type and name not in used:
                free.setdefault(spare_type, set()).add(index)
    measured = {}

    def farthest(clock, indexes):
        key = (clock == "pclk", frozenset(indexes))
        if key not in measured:
            measured[key] = largest_distance(design["rows"], [centre_of[index] for index in sorted(indexes)],
                                             span_y0 if clock == "pclk" else None, dbu)
        return measured[key]

    for clock in ("clk", "pclk"):
        centres = free.get(clock, set())
        worst_straight, worst_routing = farthest(clock, centres)
        bound_straight, bound_routing = BOUNDS[clock]
        where = "rows of the south strip" if clock == "pclk" else "all rows"
        ok = bool(centres) and worst_straight[0] <= bound_straight and worst_routing[0] <= bound_routing
        item(f"distance {clock}", ok, f"{len(centres)} complete clusters with {'free ' if used_path else ''}{clock} "
             f"flops; largest distance from "
             f"{where}: {worst_straight[0]:.1f} um straight at ({worst_straight[1][0] if worst_straight[1] else 0:.1f}, "
             f"{worst_straight[1][1] if worst_straight[1] else 0:.1f}) (limit {bound_straight}), "
             f"{worst_routing[0]:.1f} um along the axes (limit {bound_routing})")
    figures = {kind: farthest(kind, free.get(kind, set())) for kind in list(GATES) + ["clk"]}
    overall_straight = max(figures, key=lambda kind: figures[kind][0][0])
    overall_routing = max(figures, key=lambda kind: figures[kind][1][0])
    over = [kind for kind in figures if not free.get(kind) or figures[kind][0][0] > BOUNDS["clk"][0]
            or figures[kind][1][0] > BOUNDS["clk"][1]]
    rows.append(f"INFO  {'distance types':<14} largest distance from all rows to a complete cluster with a free "
                f"spare of the type, straight/along the axes (um): "
                + ", ".join(f"{kind} {figures[kind][0][0]:.1f}/{figures[kind][1][0]:.1f}" for kind in figures)
                + f"; overall {figures[overall_straight][0][0]:.1f} straight ({overall_straight}), "
                f"{figures[overall_routing][1][0]:.1f} along the axes ({overall_routing}); "
                f"beyond {BOUNDS['clk'][0]}/{BOUNDS['clk'][1]}: {' '.join(over) if over else 'none'}")

    verdict = "PASS" if not failures else "FAIL"
    rows.append(f"reserve check: {verdict}, {len(clusters)} clusters, {len(cells)} spare cells, "
                f"{len(failures)} failed items{': ' + ' '.join(failures) if failures else ''}")
    with open(report_path, "w") as handle:
        handle.write(f"# Reserve check of {def_path} (checks/spare_reserve.py)\n")
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0 if not failures else 1


def largest_distance(rows, centres, below_y, dbu):
    """((straight, point), (along the axes, point)) over the rows, or those under below_y"""
    worst_straight = (0.0, None)
    worst_routing = (0.0, None)
    if not centres:
        return worst_straight, worst_routing
    for x0, y, x1 in rows:
        if below_y is not None and y >= below_y:
            continue
        yc = (y + 0.135 * dbu) / dbu
        steps = max(1, int((x1 - x0) / dbu / ROW_STEP_UM))
        for step in range(steps + 1):
            x = (x0 + (x1 - x0) * step / steps) / dbu
            straight = min(math.hypot(x - cx, yc - cy) for cx, cy in centres)
            routing = min(abs(x - cx) + abs(yc - cy) for cx, cy in centres)
            if straight > worst_straight[0]:
                worst_straight = (straight, (x, yc))
            if routing > worst_routing[0]:
                worst_routing = (routing, (x, yc))
    return worst_straight, worst_routing


def used_spare_faults(name, cell, row, index, ties, tie_nets, record, masters, graph):
    """Faults of one used spare against its row of the table"""
    faults = []
    kind = cell["master"][:-len(SUFFIX)]
    pins = {pin: direction for pin, direction in masters[cell["master"]]["pins"].items()
            if direction in ("INPUT", "OUTPUT")}
    found = re.search(r"(\d+)$", row["cluster"])
    if not found or int(found.group(1)) != index:
        faults.append(f"{name}: cluster '{row['cluster']}' in the row, spare_c{index:02d} in the DEF")
    if row["master"] not in (cell["master"], kind) or record.get(name, {}).get("master") != cell["master"]:
        faults.append(f"{name}: master {row['master']} in the row, {cell['master']} in the DEF, "
                      f"{record.get(name, {}).get('master')} inserted")
    if row["role"] not in ROLES:
        faults.append(f"{name}: role '{row['role']}', not {' or '.join(sorted(ROLES))}")
    if kind in TIES:
        faults.append(f"{name}: a tie cell is no spare to connect")
        return faults
    named = row["connections"]
    unknown = sorted(set(named) - set(pins))
    if unknown:
        faults.append(f"{name}: no pin {' '.join(unknown)} on {cell['master']}")
    required = set(pins) if kind in GATES else {"D"}
    absent = sorted(required - set(named))
    if absent:
        faults.append(f"{name}: pins {' '.join(absent)} not in the row")
    level = "high" if kind in TIE_HIGH else "low"
    for pin in sorted(set(named) & set(pins)):
        net = graph.net_of.get((name, pin))
        want = named[pin]
        if want == "tie":
            if pins[pin] != "INPUT" or not (kind in GATES or pin == "D"):
                faults.append(f"{name}/{pin}: only a gate input or D can stay tied")
            elif net != ties[level]:
                faults.append(f"{name}/{pin}: on {net or 'no net'}, not on its tie net {ties[level]}")
        elif want == "open":
            if pins[pin] != "OUTPUT" or net is not None:
                faults.append(f"{name}/{pin}: on {net}, the row says open")
        elif net != want:
            faults.append(f"{name}/{pin}: on {net or 'no net'}, the row says {want}")
        elif net in tie_nets:
            faults.append(f"{name}/{pin}: on the tie net {net}")
    return faults


# ------------------------------------------------------------------
# Hand-off table
# ------------------------------------------------------------------
def table(def_path, record_path, csv_path, lef_paths, used_path=None):
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    record = read_record(record_path)
    used = read_used(used_path) if used_path else None
    dbu = design["dbu"]
    lines = ["# Spare cells of rhea_atu_spare, from the final DEF; generated by checks/spare_reserve.py",
             "# x and y are the lower left corner in um; clock is the clock of a spare flop",
             "name,cluster,type,x_um,y_um,orient,width_um,clock"]
    if used is not None:
        lines[0] = f"# Spare cells of the base in {def_path}; generated by checks/spare_reserve.py"
        lines.append("# used names the role and gate of a spare that the metal-only change connects, else free")
        lines[2] += ",used"
    for name in sorted(record):
        cell = design["components"].get(name)
        if cell is None:
            raise ReserveError(f"{name} is not in {def_path}")
        width = masters[cell["master"]]["size"][0]
        line = (f"{name},{CLUSTER_NAME.match(name).group(1)},{cell['master']},{cell['x'] / dbu:.3f},"
                f"{cell['y'] / dbu:.3f},{cell['orient']},{width:.3f},{record[name]['clock'] or '-'}")
        if used is not None:
            row = used.get(name)
            line += f",{row['role']} {row['gate']}" if row else ",free"
        lines.append(line)
    if used is not None:
        missing = sorted(set(used) - set(record))
        if missing:
            raise ReserveError(f"the table of used spares names cells outside the reserve: {missing[:3]}")
    with open(csv_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare table: {len(record)} cells in {csv_path}")
    return 0


# ------------------------------------------------------------------
# Bad inputs for the self-test
# ------------------------------------------------------------------
def untie(def_path, out_path):
    with open(def_path) as handle:
        text = handle.read()
    net = re.search(r"^\s*- (spare_c\d+_lo)\s(.*?)(?=\+|;)", text, re.M | re.S)
    if not net:
        raise ReserveError("no spare tie net found")
    for pin in re.finditer(r"\( (\S+) (\S+) \) ?", net.group(2)):
        if not pin.group(1).endswith("_tielo"):
            start = net.start(2) + pin.start()
            text = text[:start] + text[net.start(2) + pin.end():]
            with open(out_path, "w") as handle:
                handle.write(text)
            print(f"untie: {pin.group(1)}/{pin.group(2)} taken off {net.group(1)}")
            return 0
    raise ReserveError(f"{net.group(1)} has no load to take off")


def drop(def_path, cluster, out_path):
    with open(def_path) as handle:
        text = handle.read()
    prefix = re.escape(cluster) + "_"
    lines = text.split("\n")
    kept = []
    removed = 0
    for line in lines:
        if re.match(rf"^\s*- {prefix}\S+ \S+ \+ ", line) and "( " in line and "FIXED" in line:
            removed += 1
            continue
        kept.append(line)
    text = "\n".join(kept)
    text = re.sub(rf"\( {prefix}\S+ \S+ \) ?", "", text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - removed} ;")
    if not removed:
        raise ReserveError(f"no cell of {cluster} found")
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"drop: {removed} cells of {cluster} removed")
    return 0


def used_selftest(def_path, record_path, chains_path, out_dir, lef_paths):
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    graph = Graph(design, masters)
    os.makedirs(out_dir, exist_ok=True)
    gates = sorted(name for name, cell in design["components"].items()
                   if CLUSTER_NAME.match(name) and cell["master"] == f"NAND2x1{SUFFIX}")
    if not gates:
        raise ReserveError("no spare NAND2x1 found")
    gate = gates[0]
    tie = graph.net_of.get((gate, "A"))
    signal = next((net for net in sorted(design["nets"]) if not net.startswith("spare_")
                   and graph.driver(net) and graph.driver(net)[0] != "port"
                   and not design["components"][graph.driver(net)[0]]["master"].startswith(("TIE", "SDFH"))), None)
    if tie is None or signal is None:
        raise ReserveError(f"{gate}/A is on no net, or no signal net was found")
    output = f"{gate}_y_selftest"

    # Spare gate connected: A to a signal net, Y to a new net, B left tied
    text = design["text"]
    entry = re.search(rf"^\s*- {re.escape(tie)}\s(.*?)(?=\+|;)", text, re.M | re.S)
    pin = re.search(rf"\( {re.escape(gate)} A \) ?", entry.group(1))
    text = text[:entry.start(1) + pin.start()] + text[entry.start(1) + pin.end():]
    entry = re.search(rf"^(\s*- {re.escape(signal)} )", text, re.M)
    text = text[:entry.end()] + f"( {gate} A ) " + text[entry.end():]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = (text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n    - {output} ( {gate} Y ) + USE SIGNAL ;"
            + text[count.end():])
    connected = os.path.join(out_dir, "connected.def")
    with open(connected, "w") as handle:
        handle.write(text)
    cluster = CLUSTER_NAME.match(gate).group(1)
    row = f"{gate},NAND2x1{SUFFIX},{cluster},patch,nand,A={signal};B=tie;Y={output},0.0,,"
    tables = {"listed": [row], "empty": []}
    for name, lines in tables.items():
        with open(os.path.join(out_dir, f"{name}.csv"), "w") as handle:
            handle.write("\n".join([",".join(USED_HEADER)] + lines) + "\n")

    # The check with the table: one pass, two failures
    cases = {"listed": (connected, "listed", 0), "untouched": (def_path, "listed", 1),
             "unlisted": (connected, "empty", 1)}
    results = {}
    for case, (path, table_name, want) in cases.items():
        report = os.path.join(out_dir, f"{case}.txt")
        with open(os.path.join(out_dir, f"{case}.log"), "w") as log, contextlib.redirect_stdout(log):
            table_path = os.path.join(out_dir, f"{table_name}.csv")
            status = check(path, record_path, chains_path, report, lef_paths, table_path)
        with open(report) as handle:
            lines = handle.read().splitlines()
        used_line = next((line for line in lines if line.startswith(("PASS  used spares", "FAIL  used spares"))), "")
        ok = status == want and used_line.startswith("FAIL" if want else "PASS")
        results[case] = (ok, [line for line in lines if line.startswith("FAIL") or line.startswith("reserve check")])
    verdict = "PASS" if all(ok for ok, _ in results.values()) else "FAIL"
    outcome = "passed with its row and failed" if verdict == "PASS" else "did not pass with its row and fail"
    lines = [f"used-spare self-test: {verdict}, {gate} connected (A on {signal}, Y on {output}): the check with --used "
             f"{outcome} with the row on the unchanged DEF and with an empty table"]
    for case, (ok, found) in results.items():
        lines += [f"{case}: {'as required' if ok else 'NOT as required'}"] + [f"{case}: {line}" for line in found]
    with open(os.path.join(out_dir, "selftest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def main(argv):
    try:
        if len(argv) >= 2 and argv[1] == "check":
            words = argv[2:]
            used = None
            if "--used" in words:
                at = words.index("--used")
                if at + 1 >= len(words):
                    raise ReserveError("--used needs a CSV file")
                used = words[at + 1]
                del words[at:at + 2]
            if len(words) >= 5:
                return check(words[0], words[1], words[2], words[3], words[4:], used)
        if len(argv) >= 7 and argv[1] == "used-selftest":
            return used_selftest(argv[2], argv[3], argv[4], argv[5], argv[6:])
        if len(argv) >= 6 and argv[1] == "table":
            words = argv[2:]
            used = None
            if "--used" in words:
                at = words.index("--used")
                if at + 1 >= len(words):
                    raise ReserveError("--used needs a CSV file")
                used = words[at + 1]
                del words[at:at + 2]
            return table(words[0], words[1], words[2], words[3:], used)
        if len(argv) == 4 and argv[1] == "untie":
            return untie(argv[2], argv[3])
        if len(argv) == 5 and argv[1] == "drop":
            return drop(argv[2], argv[3], argv[4])
    except (ReserveError, OSError, KeyError, ValueError) as error:
        print(f"reserve check: FAIL, {error}")
        return 1
    print(__doc__ if __doc__ else "usage: see the head of checks/spare_reserve.py")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
