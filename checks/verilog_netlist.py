# ------------------------------------------------------------------
# verilog_netlist.py  Reader of flat structural Verilog netlists
# ------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

# ------------------------------------------------------------------
# Cell classes of the kit
# ------------------------------------------------------------------
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")

# Output pins of the cells that a trace passes through
OUTPUTS = {"Y", "QN", "Q", "GCLK"}


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, instances with their pin nets, and assigns."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.loads = {}
        self.drivers = {}
        self.assigned_from = {}
        self._read()
        self._connect()

    # ------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------
    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            tokens.append(match.group(kind))

        statement = []
        modules = 0
        for token in tokens:
            if token == "endmodule":
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] == "module":
                modules += 1
                self.name = statement[1]
            elif statement:
                self._statement(statement)
            statement = []
        if modules != 1:
            raise NetlistError(f"{self.path}: {modules} modules, expected one flat module")

    def _statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            self._declaration(words)
        elif head == "assign":
            if "=" not in words:
                raise NetlistError(f"unparsed assign: {' '.join(words)}")
            split = words.index("=")
            left = self._expression(words[1:split])
            right = self._expression(words[split + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
            for target, source in zip(left, right):
                self.assigns[target] = source
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            self._instance(words)
        else:
            raise NetlistError(f"unparsed statement: {' '.join(words[:12])}")

    def _declaration(self, words):
        names = words[1:]
        width = None
        if names and names[0] == "[":
            close = names.index("]")
            msb, lsb = int(names[1]), int(names[3])
            width = (msb, lsb)
            names = names[close + 1:]
        for name in [word for word in names if word != ","]:
            bits = [name] if width is None else [f"{name}[{index}]" for index in self._range(*width)]
            if words[0] == "input":
                self.inputs.update(bits)
            elif words[0] == "output":
                self.outputs.update(bits)

    @staticmethod
    def _range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def _expression(self, words):
        """Bits of a net reference, a constant or a concatenation, MSB first."""
        if not words:
            return []
        if words[0] == "{" and words[-1] == "}":
            bits = []
            part = []
            for word in words[1:-1] + [","]:
                if word == ",":
                    bits.extend(self._expression(part))
                    part = []
                else:
                    part.append(word)
            return bits
        if len(words) == 1:
            return [words[0].rstrip()]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{words[0]}[{words[2]}]"]
        raise NetlistError(f"unparsed net reference: {' '.join(words)}")

    def _instance(self, words):
        cell, name = words[0], words[1]
        pins = {}
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name}: unparsed pin list near {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self._expression(body[index + 3:end])
            pins[pin] = bits[0] if len(bits) == 1 else bits
            index = end + 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # ------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------
    def _connect(self):
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                if pin in OUTPUTS:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns.items():
            self.assigned_from.setdefault(source, []).append(target)

    def cell(self, instance):
        return self.instances[instance][0]

    def pin(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def source(self, net):
        """Steps back over assigns, buffers and inverters from NET.

        Returns the first net that none of them drives, the cells
        passed and the number of inversions on the way."""
        passed = []
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                break
            instance, pin = driver
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                passed.append(instance)
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin(instance, "A")
                continue
            break
        return net, passed, inversions


def plain(name):
    """An instance or net name without the escape of Verilog."""
    return name[1:] if name.startswith("\\") else name
