#!/usr/bin/env python3
# Metal patch on spare cells

import argparse
import ast
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import EcoError, Netlist, plain_to_db, read_cells  # noqa: E402

SPARE_NAME = re.compile(r"(spare_[a-z][a-z_]*?\d+)_(flop\d+|nand2_\d+|nor2_\d+|aoi21|oai21|ao22|xor2|inv\d+|buf\d+|portbuf\d+)$")
SPARE_MASTERS = {"SDFHx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L",
                 "OAI21x1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L", "XOR2x1_ASAP7_75t_L", "INVx2_ASAP7_75t_L",
                 "BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"}
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
FLOP_KEPT_PINS = {"CLK", "SE", "SI"}
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"
TOP_LAYER = "M4"
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
AFTER_POINT = {"NEW", "RECT", "MASK", "VIRTUAL", "+", ";", "("}
STORED = ("true", "inverted", "copy", "inverted_copy")
SUPPORT_LIMIT = 16
IMPROVE_PASSES = 20
NET_PREFIX = "metal_"


EDIT_PROCS = """\
# Find a pin of the base, and stop where it lacks one
proc metal_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "metal edits: the base has no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal edits: $name has no pin $pin" }
  return $iterm
}

# Find the net on a pin, or on a port
proc metal_net {name {pin ""}} {
  if {$pin eq ""} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "metal edits: the base has no port $name" }
    set net [$port getNet]
  } else {
    set net [[metal_pin $name $pin] getNet]
  }
  if {$net eq "NULL"} { error "metal edits: $name $pin has no net" }
  return $net
}

# Create a net of the patch
proc metal_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "metal edits: the base has a net $name already" }
  return $net
}

# Lift dont_touch from some objects, and return those that had it
# The base holds its spares and tie nets dont_touch, and the database refuses
# any connection to them, so each edit lifts the flag for its own pin and sets
# it again afterwards.
proc metal_lift {objects} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

# Move a pin from the net that it must be on to another
proc metal_move {name pin from to} {
  set iterm [metal_pin $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} { error "metal edits: $name/$pin is not on $from" }
  set held [metal_lift [list [$iterm getInst] $net $to]]
  $iterm disconnect
  $iterm connect $to
  foreach object $held { $object setDoNotTouch 1 }
}

# Connect an open output
proc metal_drive {name pin net} {
  set iterm [metal_pin $name $pin]
  if {[$iterm getNet] ne "NULL"} { error "metal edits: $name/$pin is not open" }
  set held [metal_lift [list [$iterm getInst] $net]]
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
}
"""


class PatchError(Exception):
    pass


def say(text):
    print(f"metal patch: {text}", flush=True)


def tcl_word(text):
    return "{" + text + "}"


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Patch netlist and its tables
class Patch:
    def __init__(self, path, cells):
        self.path = path
        self.netlist = Netlist(path, cells)
        self.ports, self.registers, self.places = {}, {}, {}
        self.read_tables(Path(path).read_text())

    def read_tables(self, text):
        section = None
        for line in text.splitlines():
            if not line.startswith("//"):
                if line.strip():
                    section = None
                continue
            words = line[2:].split()
            if len(words) == 1 and words[0] in ("Ports", "Registers", "Places"):
                section = words[0]
                continue
            if not words:
                section = None
                continue
            if section == "Ports" and len(words) >= 3 and words[0] != "port":
                self.ports[words[0]] = (words[1], " ".join(words[2:]))
            elif section == "Registers" and len(words) == 3 and words[0] != "instance":
                if words[2] not in STORED:
                    raise PatchError(f"{self.path}: register {words[1]} is stored {words[2]}, not "
                                     f"{', '.join(STORED[:-1])} or {STORED[-1]}")
                self.registers[words[0]] = (words[1], words[2])
            elif section == "Places" and len(words) == 2 and words[0] != "instance":
                self.places[words[0]] = words[1]
        bits = self.netlist.inputs + self.netlist.outputs
        missing = [bit for bit in bits if bit not in self.ports]
        extra = [port for port in self.ports if port not in bits]
        if missing or extra:
            raise PatchError(f"{self.path}: ports without a row: {missing}, rows without a port: {extra}")
        for port, (kind, _) in self.ports.items():
            wanted = ("output",) if port in self.netlist.outputs else ("pin", "port", "function")
            if kind not in wanted:
                raise PatchError(f"{self.path}: port {port} is of kind {kind}, not {' or '.join(wanted)}")
        for name in self.registers:
            if name not in self.netlist.insts or self.netlist.master(name) != FLOP_MASTER:
                raise PatchError(f"{self.path}: register row {name} names no flop of the patch")
        for name in self.places:
            if name not in self.netlist.insts:
                raise PatchError(f"{self.path}: place row {name} names no cell of the patch")


# Cell sizes and placements
def read_sizes(platform):
    sizes = {}
    for lef in CELL_LEFS:
        master = None
        for line in (Path(platform) / "lef" / lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """Centres of the placed cells and of the ports in um, and the layers of each net's wiring."""

    def __init__(self, path, sizes, tech, top_layer=TOP_LAYER):
        self.order, tech_vias = tech
        if top_layer not in self.order:
            raise PatchError(f"the technology has no layer {top_layer}")
        self.top_layer = top_layer
        self.cells, self.ports, self.layers, self.listed = read_def(path, sizes, self.order, tech_vias)

    def names(self, net):
        return " ".join(sorted(self.layers.get(net, ()), key=self.order.index)) or "unrouted"

    def above(self, net):
        """The layers of a net's wiring above the top layer of the change, cut layers included."""
        limit = self.order.index(self.top_layer)
        return sorted((layer for layer in self.layers.get(net, ()) if self.order.index(layer) > limit),
                      key=self.order.index)


def read_tech(path):
    """Routing and cut layers of the technology LEF from the bottom up, and the layers of each via."""
    order, vias = [], {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if via is None and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
            order.append(layer)
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer is None and words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via and words[:2] == ["END", via]:
            via = None
    if not order or not vias:
        raise PatchError(f"{path} defines no routing layers or no vias")
    return order, vias


def read_def(path, sizes, order, tech_vias):
    cells, ports, layers = {}, {}, defaultdict(set)
    listed = set()
    vias = {name: set(found) & set(order) for name, found in tech_vias.items()}
    units = 1000.0
    section = None
    port = net = None
    routed = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "VIAS"):
                section = None
            elif section == "VIAS" and words[0] == "-":
                found = set(re.findall(r"\+ RECT (\S+)", line))
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    found.update(match.groups())
                vias[words[1]] = found & set(order)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    listed.add(net)
                    routed = False
                for index, word in enumerate(words):
                    if word in ROUTE_WORDS:
                        routed = True
                    if not routed:
                        continue
                    if word in ROUTE_WORDS or word == "NEW":
                        layers[net].add(words[index + 1])
                    elif index and words[index - 1] == ")" and word not in AFTER_POINT:
                        if word not in vias:
                            raise PatchError(f"{path}: net {net} uses via {word}, which neither the DEF nor "
                                             f"the technology defines")
                        layers[net] |= vias[word]
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    width, height = sizes.get(master, (0.0, 0.0))
                    cells[name] = (int(words[at + 1]) / units + width / 2, int(words[at + 2]) / units + height / 2)
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if ("PLACED" in words or "FIXED" in words) and port:
                    at = words.index("(")
                    ports[port] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
    unknown = sorted({layer for found in layers.values() for layer in found} - set(order))
    if unknown:
        raise PatchError(f"{path}: wiring on layers that the technology lacks: {', '.join(unknown)}")
    if not listed:
        raise PatchError(f"{path} lists no nets")
    return cells, ports, layers, listed


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Exhaustive evaluation of base nets over a few registers
def compile_function(template):
    """A cell's solver term as a function of its input tables and a mask."""
    tokens = re.findall(r"\(|\)|[^\s()]+", template)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            if token == "true":
                return lambda inputs, mask: mask
            if token == "false":
                return lambda inputs, mask: 0
            index = int(token.strip("@"))
            return lambda inputs, mask: inputs[index]
        operator = tokens[position]
        position += 1
        operands = []
        while tokens[position] != ")":
            operands.append(term())
        position += 1
        if operator == "not":
            return lambda inputs, mask: mask & ~operands[0](inputs, mask)
        if operator == "and":
            return lambda inputs, mask: operands[0](inputs, mask) & operands[1](inputs, mask)
        if operator == "or":
            return lambda inputs, mask: operands[0](inputs, mask) | operands[1](inputs, mask)
        if operator == "xor":
            return lambda inputs, mask: operands[0](inputs, mask) ^ operands[1](inputs, mask)
        raise PatchError(f"cannot evaluate {template}")

    return term()


class Bus:
    def __init__(self, bits):
        self.bits = bits

    def compare(self, value, mask):
        if value < 0 or value >> len(self.bits):
            raise PatchError(f"{value:#x} is wider than {len(self.bits)} bits")
        result = mask
        for offset, bit in enumerate(reversed(self.bits)):
            result &= bit if (value >> offset) & 1 else mask & ~bit
        return result


def evaluate(expression, names, tables, mask):
    """Evaluate a function row, with registers as truth tables over all cases."""
    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Name):
            return tables[names[node.id]] if not isinstance(names[node.id], list) \
                else Bus([tables[bit] for bit in names[node.id]])
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return mask & ~value(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in (ast.BitAnd, ast.BitOr, ast.BitXor):
            left, right = value(node.left), value(node.right)
            return {ast.BitAnd: left & right, ast.BitOr: left | right, ast.BitXor: left ^ right}[type(node.op)]
        if isinstance(node, ast.Compare) and len(node.ops) == 1 and type(node.ops[0]) in (ast.Eq, ast.NotEq):
            left, right = value(node.left), value(node.comparators[0])
            left = left if isinstance(left, Bus) else Bus([left])
            equal = left.compare(right, mask)
            return equal if isinstance(node.ops[0], ast.Eq) else mask & ~equal
        raise PatchError(f"cannot evaluate {ast.dump(node)} in {expression}")

    return value(expression)


class Functions:
    """Finds base nets by their function over a set of registers."""

    def __init__(self, base):
        self.base = base
        self.compiled = {}

    def register(self, name):
        prefix = plain_to_db(name) + "$"
        found = [inst for inst in self.base.insts if inst.startswith(prefix) and self.base.is_state(inst)]
        if len(found) != 1:
            raise PatchError(f"the base has {len(found)} registers named {name}")
        net = self.base.insts[found[0]][1].get("QN")
        if net is None:
            raise PatchError(f"register {found[0]} has no QN net")
        return found[0], net

    def parse(self, text):
        """The expression with each register replaced by a name, and the registers by bit."""
        names, registers = {}, []
        reference = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*(?:\[(\d+)(?::(\d+))?\])?")

        def replace(match):
            if re.fullmatch(r"0[xX][0-9a-fA-F]+|\d+", match[0]):
                return match[0]
            base = match[0].split("[")[0]
            if match[1] is None:
                bits = [base]
            else:
                high = int(match[1])
                low = int(match[2]) if match[2] is not None else high
                step = -1 if high >= low else 1
                bits = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            for bit in bits:
                if bit not in registers:
                    registers.append(bit)
            key = f"r{len(names)}"
            names[key] = bits if match[1] is not None and match[2] is not None else bits[0]
            return key

        code = re.sub(r"0[xX][0-9a-fA-F]+|" + reference.pattern, replace, text)
        try:
            expression = ast.parse(code, mode="eval")
        except SyntaxError as error:
            raise PatchError(f"cannot read function {text}: {error}")
        return expression, names, registers

    def tables(self, registers):
        """Truth tables of every base net whose support lies in these registers."""
        size = len(registers)
        if size > SUPPORT_LIMIT:
            raise PatchError(f"{size} registers are more than the {SUPPORT_LIMIT} that evaluation takes")
        rows = 1 << size
        mask = (1 << rows) - 1
        values = {}
        known = {}
        for index, name in enumerate(registers):
            pattern = 0
            for row in range(rows):
                if (row >> index) & 1:
                    pattern |= 1 << row
            _, net = self.register(name)
            values[name] = pattern
            known[net] = mask & ~pattern
        for net, (name, pin) in self.base.driver.items():
            if name != "<port>" and self.base.master(name) != "<assign>" and not self.base.cells[
                    self.base.master(name)].inputs:
                known[net] = self.gate_output(name, pin, [], mask)
        pending = list(known)
        while pending:
            net = pending.pop()
            for name, _ in self.base.loads.get(net, []):
                if name == "<port>" or self.base.is_state(name):
                    continue
                master, pins = self.base.insts[name]
                inputs = self.base.cells[master].inputs if master != "<assign>" else ["A"]
                nets = [pins.get(pin, "1'b0") for pin in inputs]
                if not all(other in known or other in ("1'b0", "1'b1") for other in nets):
                    continue
                tables = [known.get(other, mask if other == "1'b1" else 0) for other in nets]
                for pin, output in pins.items():
                    if self.base.direction(master, pin) == "output" and output not in known:
                        known[output] = self.gate_output(name, pin, tables, mask)
                        pending.append(output)
        return values, known, mask

    def gate_output(self, name, pin, tables, mask):
        master = self.base.master(name)
        if master == "<assign>":
            return tables[0]
        key = (master, pin)
        if key not in self.compiled:
            template = self.base.cells[master].smt.get(pin)
            if template is None:
                raise PatchError(f"{name}/{pin} ({master}) has no function")
            self.compiled[key] = compile_function(template)
        return self.compiled[key](tables, mask)

    def find(self, text):
        """Base nets with the function of a row, and the registers that it reads."""
        expression, names, registers = self.parse(text)
        values, known, mask = self.tables(registers)
        expected = evaluate(expression, names, values, mask)
        matches = [net for net, table in known.items() if table == expected and net in self.base.driver]
        return matches, registers

    def prove(self, net, text, inverted=None):
        """Evaluate a net against a row's function over every case of its registers, one of
        them inverted if asked, and stop where they differ."""
        expression, names, registers = self.parse(text)
        values, known, mask = self.tables(registers)
        if inverted is not None:
            values[inverted] = mask & ~values[inverted]
        expected = evaluate(expression, names, values, mask)
        if net not in known:
            raise PatchError(f"{net} reads more than the registers of {text}")
        if known[net] != expected:
            wrong = bin(known[net] ^ expected).count("1")
            raise PatchError(f"{net} differs from {text}{' with ' + inverted + ' inverted' if inverted else ''} "
                             f"in {wrong} of {1 << len(registers)} cases")
        return len(registers)


# Spare cells of the base
def clock_source(base, net):
    """The port that clocks a net through buffers and pairs of inverters, or None behind a
    clock gate or an odd count of inverters."""
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        source = base.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "<port>":
            return None if inverted else pin
        master, pins = base.insts[name]
        if master == "<assign>":
            net = pins["A"]
            continue
        cell = base.cells[master]
        function = cell.smt.get(pin)
        if cell.state or len(cell.inputs) != 1 or function not in ("@0@", "(not @0@)"):
            return None
        inverted ^= function == "(not @0@)"
        net = pins.get(cell.inputs[0])
    return None


def tied_low(base, net):
    """Whether a tie-low cell drives a net."""
    source = base.driver.get(net)
    if source is None or source[0] == "<port>" or base.master(source[0]) == "<assign>":
        return False
    cell = base.cells[base.master(source[0])]
    return not cell.inputs and cell.smt.get(source[1]) == "false"


def free_spares(base):
    spares, groups = [], defaultdict(list)
    for name, (master, pins) in base.insts.items():
        match = SPARE_NAME.match(name)
        if not match or master not in SPARE_MASTERS:
            continue
        groups[match[1]].append(name)
        if master == FLOP_MASTER:
            inputs = ["D"]
        else:
            inputs = [pin for pin in pins if base.direction(master, pin) == "input"]
        if master == FLOP_MASTER and clock_source(base, pins.get("CLK")) is None:
            continue
        if inputs and all(tied_low(base, pins.get(pin)) for pin in inputs):
            spares.append(name)
    return spares, groups


def gated_flops(base, groups):
    return sorted(name for group in groups.values() for name in group if base.master(name) == FLOP_MASTER
                  and clock_source(base, base.insts[name][1].get("CLK")) is None)


# Assignment of patch cells to spares
class Assignment:
    def __init__(self, patch, fixed, spares, places, base):
        self.patch = patch
        self.fixed = fixed
        self.places = places
        self.free = defaultdict(list)
        for name in spares:
            self.free[base.master(name)].append(name)
        self.nets = defaultdict(list)
        for name, (master, pins) in patch.netlist.insts.items():
            for net in pins.values():
                if net not in ("1'b0", "1'b1"):
                    self.nets[net].append(name)
        self.chosen = {}

    def points(self, name):
        """Locations of whatever a patch cell connects to: base pins and placed patch cells."""
        found = []
        for net in sorted(set(self.patch.netlist.insts[name][1].values())):
            found.extend(self.fixed.get(net, []))
            for other in self.nets.get(net, []):
                if other in self.chosen and other != name:
                    found.append(self.places[self.chosen[other]])
        return found

    def wire_length(self):
        total = 0.0
        for net, names in self.nets.items():
            points = list(self.fixed.get(net, [])) + [self.places[self.chosen[name]] for name in names
                                                        if name in self.chosen]
            if len(points) > 1:
                total += max(p[0] for p in points) - min(p[0] for p in points) + \
                    max(p[1] for p in points) - min(p[1] for p in points)
        return total

    def allowed(self, name, spare):
        group = self.patch.places.get(name)
        return group is None or SPARE_NAME.match(spare)[1].startswith(group)

    def assign(self):
        pending = [name for name in self.patch.netlist.insts]
        used = defaultdict(int)
        for name in pending:
            used[self.patch.netlist.master(name)] += 1
        for master, needed in sorted(used.items()):
            if needed > len(self.free[master]):
                raise PatchError(f"the patch takes {needed} cells of {master}, and the base has "
                                 f"{len(self.free[master])} free spares of it")
        by_group = defaultdict(int)
        for name, group in self.patch.places.items():
            by_group[(self.patch.netlist.master(name), group)] += 1
        for (master, group), needed in sorted(by_group.items()):
            free = [spare for spare in self.free[master] if SPARE_NAME.match(spare)[1].startswith(group)]
            if needed > len(free):
                raise PatchError(f"the patch places {needed} cells of {master} in groups {group}*, which have "
                                 f"{len(free)} free spares of it")

        # Place first the cells bound to a group, then the cell with the most known
        # neighbours, each on the nearest free spare that it may take
        while pending:
            pending.sort(key=lambda name: (name not in self.patch.places, -len(self.points(name)), name))
            name = pending.pop(0)
            master = self.patch.netlist.master(name)
            points = self.points(name)
            target = centroid(points) if points else centroid([self.places[spare] for spare in self.free[master]])
            free = [spare for spare in self.free[master] if self.allowed(name, spare)]
            spare = min(free, key=lambda spare: (distance(self.places[spare], target), spare))
            self.free[master].remove(spare)
            self.chosen[name] = spare
        greedy = self.wire_length()

        # Swap pairs and move onto free spares while the wire length falls
        for _ in range(IMPROVE_PASSES):
            improved = False
            for name in sorted(self.chosen):
                master = self.patch.netlist.master(name)
                current = self.wire_length()
                options = [("free", spare) for spare in self.free[master] if self.allowed(name, spare)] + \
                    [("swap", other) for other in self.chosen if other != name
                     and self.patch.netlist.master(other) == master
                     and self.allowed(name, self.chosen[other]) and self.allowed(other, self.chosen[name])]
                best = None
                for kind, option in options:
                    old = self.chosen[name]
                    if kind == "free":
                        self.chosen[name] = option
                    else:
                        self.chosen[name], self.chosen[option] = self.chosen[option], old
                    length = self.wire_length()
                    if length < current - 1e-6 and (best is None or length < best[0]):
                        best = (length, kind, option)
                    if kind == "free":
                        self.chosen[name] = old
                    else:
                        self.chosen[option], self.chosen[name] = self.chosen[name], old
                if best:
                    _, kind, option = best
                    old = self.chosen[name]
                    if kind == "free":
                        self.free[master].remove(option)
                        self.free[master].append(old)
                        self.chosen[name] = option
                    else:
                        self.chosen[name], self.chosen[option] = self.chosen[option], old
                    improved = True
            if not improved:
                break
        return greedy, self.wire_length()


# Resolve the port rows against the base
def resolve_ports(patch, base, functions, layout, log=say):
    """The base net of each input port, the base pins that the outputs take, and their locations."""
    nets, moves, fixed = {}, {}, defaultdict(list)

    def pin_row(port, text):
        if "/" not in text:
            raise PatchError(f"port {port}: {text} is not CELL/PIN")
        name, pin = text.rsplit("/", 1)
        inst = plain_to_db(name)
        if inst not in base.insts:
            raise PatchError(f"port {port}: the base has no cell {name}")
        net = base.insts[inst][1].get(pin)
        if net is None:
            raise PatchError(f"port {port}: {name} has no connected pin {pin}")
        return inst, pin, net

    for port, (kind, text) in patch.ports.items():
        if kind == "pin":
            inst, pin, net = pin_row(port, text)
            nets[port] = ("pin", inst, pin, net)
            fixed[port].append(layout.cells[inst])
        elif kind == "output":
            inst, pin, net = pin_row(port, text)
            if base.direction(base.master(inst), pin) != "input":
                raise PatchError(f"port {port}: {text} is no input pin")
            moves[port] = (inst, pin, net)
            fixed[port].append(layout.cells[inst])
        elif kind == "port":
            if text not in base.inputs and text not in base.outputs:
                raise PatchError(f"port {port}: the base has no port {text}")
            if text not in layout.ports:
                raise PatchError(f"port {port}: the base's DEF does not place port {text}")
            nets[port] = ("port", text, None, text)
            fixed[port].append(layout.ports[text])
        else:
            matches, registers = functions.find(text)
            anchors = [layout.cells[functions.register(name)[0]] for name in registers]
            target = centroid(anchors)
            driven = [net for net in matches if base.driver[net][0] != "<port>"
                      and base.driver[net][0] in layout.cells]
            if not driven:
                raise PatchError(f"port {port}: no base net computes {text}")
            net = min(driven, key=lambda net: (bool(layout.above(net)),
                                               distance(layout.cells[base.driver[net][0]], target), net))
            functions.prove(net, text)
            inst, pin = base.driver[net]
            nets[port] = ("pin", inst, pin, net)
            fixed[port].append(layout.cells[inst])
            log(f"{port}: net {net} on {plain(inst)}/{pin} ({base.master(inst)}, wired on {layout.names(net)}) "
                f"computes {text}, proved over "
                f"{count(len(registers), 'register')} ({1 << len(registers)} cases); {count(len(driven), 'base net')} "
                f"of this function")
    return nets, moves, fixed


# Write the edit script
def write_edits(patch, placement, nets, moves, base, source, table):
    """The edit file's text, the nets that it creates, the count of pins that it moves, and the
    base nets that it touches, each with how."""
    netlist = patch.netlist
    chosen = placement.chosen
    refs = {}
    touched = defaultdict(set)
    lines = [f"# Metal edits from {source}", ""] + table + ["", EDIT_PROCS]

    # Base nets read by the patch
    lines.append("# Base nets that the patch reads")
    for port in sorted(nets):
        kind, inst, pin, net = nets[port]
        touched[net].add("gains loads")
        if kind == "port":
            lines.append(f"set {variable(port)} [metal_net {tcl_word(inst)}]")
        else:
            lines.append(f"set {variable(port)} [metal_net {tcl_word(inst)} {pin}]")
        refs[port] = variable(port)

    # Nets of the patch: spare flop outputs keep their scan nets, gate outputs get new nets
    lines += ["", "# Nets that the patch drives"]
    outputs = {}
    for name in sorted(netlist.insts):
        master, pins = netlist.insts[name]
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "output":
                outputs[net] = (name, pin)
    created = []
    for net in sorted(outputs):
        name, pin = outputs[net]
        spare = chosen[name]
        existing = base.insts[spare][1].get(pin)
        if existing is not None:
            touched[existing].add("gains loads")
            lines.append(f"set {variable(net)} [metal_net {tcl_word(spare)} {pin}]")
        else:
            new_name = NET_PREFIX + variable(net)[len("net_"):]
            lines.append(f"set {variable(net)} [metal_new_net {new_name}]")
            lines.append(f"metal_drive {tcl_word(spare)} {pin} ${variable(net)}")
            created.append(new_name)
        refs[net] = variable(net)

    # Spare inputs off their tie nets
    lines += ["", "# Spare inputs onto the patch's nets"]
    rewired = 0
    for name in sorted(netlist.insts):
        master, pins = netlist.insts[name]
        spare = chosen[name]
        for pin, net in sorted(pins.items()):
            if netlist.direction(master, pin) != "input" or net == "1'b0":
                continue
            if net == "1'b1":
                raise PatchError(f"{name}/{pin} is tied high, and a spare group has only a tie-low cell")
            if net not in refs:
                raise PatchError(f"{name}/{pin} reads {net}, which nothing drives")
            tie = base.insts[spare][1][pin]
            touched[tie].add("loses pins")
            lines.append(f"metal_move {tcl_word(spare)} {pin} {tcl_word(tie)} ${refs[net]}")
            rewired += 1

    # Base pins onto the patch's outputs
    lines += ["", "# Base pins onto the patch's outputs"]
    for port in sorted(moves):
        inst, pin, net = moves[port]
        if port not in refs:
            raise PatchError(f"output {port} has no driver in the patch")
        lines.append(f"metal_move {tcl_word(inst)} {pin} {tcl_word(net)} ${refs[port]}")
        touched[net].add("loses pins")
        rewired += 1
    return "\n".join(lines) + "\n", created, rewired, touched


# Layers of the touched base nets
def check_layers(touched, layout, allowed, log=say):
    """Report the layers of each touched base net's wiring, and stop on wiring above the top
    layer on a net that is not allowed."""
    missing = sorted(net for net in touched if net not in layout.listed)
    if missing:
        raise PatchError(f"the base's DEF lists no nets {', '.join(missing)}")
    log(f"{len(touched)} base nets touched; layers of their base wiring:")
    width = max(len(net) for net in touched)
    for net in sorted(touched):
        flag = f"  above {layout.top_layer}" + (", allowed" if net in allowed else "") if layout.above(net) else ""
        log(f"  {net:<{width}}  {' and '.join(sorted(touched[net])):<26} {layout.names(net)}{flag}")
    stale = sorted(net for net in allowed if net not in touched or not layout.above(net))
    if stale:
        raise PatchError(f"allowed above {layout.top_layer}, but untouched or wired no higher than it: "
                         f"{', '.join(stale)}")
    blocked = [net for net in sorted(touched) if layout.above(net) and net not in allowed]
    if blocked:
        raise PatchError(f"{count(len(blocked), 'touched base net')} with wiring above {layout.top_layer}: "
                         + ", ".join(f"{net} ({' '.join(layout.above(net))})" for net in blocked))
    log(f"no touched base net has wiring above {layout.top_layer}"
        + (f" but the {count(len(allowed), 'allowed net')}" if allowed else ""))


def default_platform():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return str(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    return None


def variable(net):
    return "net_" + re.sub(r"\[(\d+)\]", r"_\1", net)


def check_inputs(patch, base):
    for name, (master, pins) in patch.netlist.insts.items():
        if master not in SPARE_MASTERS:
            raise PatchError(f"patch cell {name} is a {master}, which is no spare master")
        for pin in pins:
            if master == FLOP_MASTER and pin in FLOP_KEPT_PINS:
                raise PatchError(f"patch flop {name} names {pin}, which a spare flop keeps")
        if master != FLOP_MASTER:
            inputs = patch.netlist.cells[master].inputs
            open_pins = [pin for pin in inputs if pin not in pins]
            if open_pins:
                raise PatchError(f"patch cell {name} leaves {', '.join(open_pins)} open; tie them to 1'b0")


def run(options, base, patch, layout, log=say, withheld=()):
    check_inputs(patch, base)
    spares, groups = free_spares(base)
    spares = [name for name in spares if name not in withheld]
    if not spares:
        raise PatchError(f"{options.base} has no free spare cell")
    missing = [name for name in spares if name not in layout.cells]
    if missing:
        raise PatchError(f"{options.base_def} does not place the spares {', '.join(missing[:5])}")
    log(f"{len(spares)} free spares in {len(groups)} groups")
    gated = gated_flops(base, groups)
    if gated:
        log(f"{len(gated)} spare flops left out, whose clock passes a gate or an inverter: {', '.join(gated)}")

    functions = Functions(base)
    nets, moves, fixed = resolve_ports(patch, base, functions, layout, log)
    placement = Assignment(patch, fixed, spares, layout.cells, base)
    greedy, improved = placement.assign()
    return placement, nets, moves, groups, spares, greedy, improved


def report(placement, patch, groups, spares, base, greedy, improved):
    netlist = patch.netlist
    chosen = placement.chosen
    say(f"patch wire length {greedy:.1f} um after the greedy pass, {improved:.1f} um after swaps")
    say("patch cells on spares, with the distance to the centre of what each connects to")
    width = max(len(name) for name in chosen)
    for name in sorted(chosen):
        points = placement.points(name)
        far = distance(placement.places[chosen[name]], centroid(points)) if points else 0.0
        register, stored = patch.registers.get(name, ("", ""))
        held = f"  {register}{' (' + stored.replace('_', ' ') + ')' if stored.endswith('copy') else ''}"
        say(f"  {name:<{width}}  {chosen[name]:<28} {netlist.master(name):<20} "
            f"{far:6.1f} um{held if register else ''}")

    # Spare usage by group and by master
    used = set(chosen.values())
    say("spares by group: used of all")
    for group in sorted(groups):
        names = groups[group]
        taken = sorted(name[len(group) + 1:] for name in names if name in used)
        say(f"  {group:<20} {len(taken):2d} of {len(names):2d}  {' '.join(taken)}")
    say("spares by master: used, free before, in the base")
    masters = defaultdict(lambda: [0, 0, 0])
    for group in groups.values():
        for name in group:
            master = base.master(name)
            masters[master][2] += 1
            masters[master][1] += name in spares
            masters[master][0] += name in used
    for master in sorted(masters):
        used_count, free_count, total_count = masters[master]
        say(f"  {master:<20} {used_count:3d} {free_count:4d} {total_count:4d}")
    total = sum(len(group) for group in groups.values())
    takes = len(chosen)
    say(f"the change takes {takes} cells; the base holds {total} spares, "
        f"{total / takes:.1f} times that")
    if total < 2 * takes:
        raise PatchError(f"the base holds {total} spares, fewer than twice the {takes} cells of the change")


def assignment(placement, patch, moves):
    """Comment lines for the edit file: each patch cell's spare, the register that a spare flop
    holds, and the registers whose cones the change alters."""
    chosen = placement.chosen
    lines = ["# Spares taken: patch cell, spare, master, distance in um, register held, how it is stored"]
    for name in sorted(chosen):
        points = placement.points(name)
        far = distance(placement.places[chosen[name]], centroid(points)) if points else 0.0
        register, stored = patch.registers.get(name, ("-", "-"))
        lines.append(f"# spare {name} {chosen[name]} {patch.netlist.master(name)} {far:.2f} {register} {stored}")
    changed = sorted({register for register, stored in patch.registers.values() if not stored.endswith("copy")}
                     | {plain(inst).split("$")[0] for inst, _, _ in moves.values()})
    lines += ["", "# Registers whose cones the change alters, copies left out", "# changes " + " ".join(changed)]
    return lines


# Self-test: each bad input must stop the script
def self_test(options, base, patch, layout):
    say("self-test: five bad inputs")

    def expect_failure(what, action):
        try:
            action()
        except PatchError as error:
            say(f"self-test: {what} stops the script: {error}")
            return
        raise PatchError(f"self-test: {what} passed")

    def quiet(text):
        pass

    # Take away all but one free spare of the master that the patch uses most
    spares, _ = free_spares(base)
    counts = defaultdict(int)
    for name in patch.netlist.insts:
        counts[patch.netlist.master(name)] += 1
    master = max(sorted(counts), key=lambda master: counts[master])
    taken = [name for name in spares if base.master(name) == master][1:]
    expect_failure(f"a base with one free {master}",
                   lambda: run(options, base, patch, layout, quiet, withheld=set(taken)))

    # Name a cell that the base lacks
    port = next(port for port, (kind, _) in sorted(patch.ports.items()) if kind == "pin")
    row = patch.ports[port]
    patch.ports[port] = ("pin", "u_registers.no_such_cell$_DFF_P_/QN")
    expect_failure(f"a row naming a missing cell ({port})",
                   lambda: run(options, base, patch, layout, quiet))
    patch.ports[port] = row

    # Hold a reused base net to its function with one register inverted
    functions = Functions(base)
    text = next(row[1] for port, row in sorted(patch.ports.items()) if row[0] == "function")
    matches, registers = functions.find(text)
    if not matches:
        raise PatchError(f"self-test: no base net computes {text}")
    expect_failure(f"net {matches[0]} held to {text} with {registers[-1]} inverted",
                   lambda: functions.prove(matches[0], text, inverted=registers[-1]))

    # Touch a base net with wiring above the top layer, then allow it
    high = next((net for net in sorted(layout.layers) if layout.above(net)), None)
    low = next((net for net in sorted(layout.layers) if layout.layers[net] and not layout.above(net)), None)
    if high is None or low is None:
        raise PatchError(f"self-test: the base has no net with wiring above {layout.top_layer}, or none below")
    expect_failure(f"a touched net {high} on {layout.names(high)}",
                   lambda: check_layers({high: {"gains loads"}, low: {"gains loads"}}, layout, set(), quiet))
    check_layers({high: {"gains loads"}}, layout, {high}, quiet)
    expect_failure(f"an allowance for {low}, which has no wiring above {layout.top_layer}",
                   lambda: check_layers({low: {"gains loads"}}, layout, {low}, quiet))
    say("self-test: passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base, with its spares")
    parser.add_argument("--def", dest="base_def", required=True, help="DEF of the base, for the spares' places")
    parser.add_argument("--patch", required=True, help="patch netlist in spare masters, with its port and register tables")
    parser.add_argument("--out", required=True, help="Tcl edit file to write, which also lists the spares taken")
    parser.add_argument("--assignment", help="a copy of the list of spares taken, to write")
    parser.add_argument("--platform", default=default_platform(), help="platform folder, by default from "
                        "PLATFORM_DIR or FLOW_HOME")
    parser.add_argument("--top-layer", default=TOP_LAYER, help=f"top routing layer of the change, {TOP_LAYER} "
                        "unless given")
    parser.add_argument("--allow-upper", nargs="+", default=[], metavar="NET", help="base nets that the patch may "
                        "touch although they have wiring above the top layer")
    parser.add_argument("--self-test", action="store_true", help="check first that bad inputs stop the script")
    options = parser.parse_args()
    if not options.platform:
        parser.error("give --platform, or set PLATFORM_DIR or FLOW_HOME")
    if Path(options.out).exists():
        Path(options.out).unlink()

    say("reading the cells")
    cells = read_cells(options.platform)
    sizes = read_sizes(options.platform)
    say(f"reading {options.patch}")
    patch = Patch(options.patch, cells)
    say(f"{len(patch.netlist.insts)} patch cells, {len(patch.ports)} port bits, {len(patch.registers)} registers")
    say(f"reading {options.base}")
    base = Netlist(options.base, cells)
    say(f"reading {options.base_def}")
    tech = read_tech(Path(options.platform) / "lef" / TECH_LEF)
    layout = Layout(options.base_def, sizes, tech, options.top_layer)
    if options.self_test:
        self_test(options, base, patch, layout)

    placement, nets, moves, groups, spares, greedy, improved = run(options, base, patch, layout)
    report(placement, patch, groups, spares, base, greedy, improved)
    table = assignment(placement, patch, moves)
    text, created, rewired, touched = write_edits(patch, placement, nets, moves, base, options.patch, table)
    check_layers(touched, layout, set(options.allow_upper))
    Path(options.out).write_text(text)
    say(f"wrote {options.out}: {len(created)} nets created, {rewired} pins moved")
    if options.assignment:
        Path(options.assignment).write_text("\n".join(table) + "\n")
        say(f"wrote {options.assignment}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, EcoError) as error:
        print(f"metal patch: error: {error}", file=sys.stderr)
        sys.exit(1)
