#!/usr/bin/env python3
# Cells with tied inputs

import argparse
import glob
import gzip
import os
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "tri", "supply0",
            "supply1", "parameter", "localparam", "specify", "endspecify", "timescale"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$|^[01]$")


class CheckError(Exception):
    pass


# Read the input pins and the constant outputs of every library cell
def read_liberty(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "constant": False, "sequential": False,
                                                         "functions": [], "outputs": [], "area": 0.0})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'(pg_pin|pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(2) if match.group(1) == "pin" else None
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            match = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if match and pin and match.group(1) == "input":
                cell["inputs"].add(pin)
            match = re.match(r"area\s*:\s*([\d.]+)", line)
            if match and pin is None:
                cell["area"] = float(match.group(1))
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell["functions"].append(match.group(1).strip())
                cell["outputs"].append(pin)
                cell["constant"] |= match.group(1).strip() in ("0", "1")
    if not cells:
        raise CheckError("no cells in the Liberty files " + " ".join(paths))
    return cells


def default_liberty():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    paths = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")))
    paths = [path for path in paths if "_SRAM_" not in path]
    if not paths:
        raise CheckError(f"no ASAP7 Liberty files under {platform}/lib/NLDM (set PLATFORM_DIR or --liberty)")
    return paths


# Drop comments and attributes, keeping escaped names intact
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def net_key(expression):
    return re.sub(r"\s+", "", expression)


# Split a pin list such as .A(x), .B(\y[3] ) into pairs
def connections(body):
    pairs = []
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            return pairs
        match = re.match(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(", body[start:])
        if not match:
            index = start + 1
            continue
        position = start + match.end()
        depth = 1
        expression = []
        while position < len(body) and depth:
            char = body[position]
            if char == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                expression.append(body[position:end] + " ")
                position = end
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if not depth:
                    break
            expression.append(char)
            position += 1
        pairs.append((match.group(1).strip(), "".join(expression).strip()))
        index = position + 1


# Read every module's instances and the aliases made by assign
def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = []
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", strip_comments(text), flags=re.S):
        name, body = match.group(1), match.group(2)
        instances, aliases = [], []
        for statement in split_statements(body):
            statement = statement.strip()
            head = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(",
                            statement, flags=re.S)
            if statement.startswith("assign"):
                parts = statement[len("assign"):].split("=", 1)
                if len(parts) == 2:
                    aliases.append((net_key(parts[0]), net_key(parts[1])))
                continue
            if not head or head.group(1) in KEYWORDS:
                continue
            instances.append((head.group(3).strip(), head.group(1), connections(statement[head.end() - 1:])))
        modules.append((name, instances, aliases))
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# Split at semicolons outside escaped names
def split_statements(body):
    statements, current, position = [], [], 0
    while position < len(body):
        char = body[position]
        if char == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[position:end])
            position = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        position += 1
    statements.append("".join(current))
    return statements


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name


# Evaluate a Liberty function for one assignment of its pins
# Liberty's !, * and + bind as Python's not, and and or do.
def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(bool(values[match.group(0)])), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(eval(expression, {"__builtins__": {}}))


# Tell whether one of the tied pins can go: the gate keeps its function with
# that pin held at a constant, as A3 of an AO32 whose A2 and A3 are tied
def tie_kind(cell, tied):
    if cell["sequential"] or not cell["functions"]:
        return "sequential" if cell["sequential"] else "no function"
    inputs = sorted(cell["inputs"])
    others = [pin for pin in inputs if pin not in tied]
    try:
        for dropped in tied:
            for level in (0, 1):
                same = True
                for bits in range(2 ** (len(others) + 1)):
                    values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
                    shared = (bits >> len(others)) & 1
                    values.update({pin: shared for pin in tied})
                    held = dict(values, **{dropped: level})
                    if any(evaluate(function, values) != evaluate(function, held) for function in cell["functions"]):
                        same = False
                        break
                if same:
                    return "redundant"
    except (KeyError, SyntaxError, TypeError):
        return "no function"
    return "shared"


# Find the instances with two or more input pins on one net
def tied_inputs(path, cells):
    signal, constant, skipped = [], [], defaultdict(int)
    checked = 0
    kinds = {}
    modules = read_netlist(path)
    hierarchical = sum(1 for _, instances, _ in modules if instances) > 1
    for module, instances, aliases in modules:
        nets = Nets(aliases)
        tie_nets = set()
        for name, master, pins in instances:
            if master in cells and cells[master]["constant"]:
                tie_nets.update(nets.find(net_key(net)) for _, net in pins if net)
        for name, master, pins in instances:
            if master not in cells:
                skipped[master] += 1
                continue
            checked += 1
            by_net = defaultdict(list)
            for pin, net in pins:
                if pin in cells[master]["inputs"] and net and not net.startswith("{"):
                    by_net[nets.find(net_key(net))].append(pin)
            where = f"{module}/{name}" if hierarchical else name
            for net, tied in sorted(by_net.items()):
                if len(tied) < 2:
                    continue
                key = (master, tuple(sorted(tied)))
                if key not in kinds:
                    kinds[key] = tie_kind(cells[master], key[1])
                row = (where, master, key[1], net, kinds[key])
                if CONSTANT.match(net) or net in tie_nets:
                    constant.append(row)
                else:
                    signal.append(row)
    return signal, constant, skipped, checked


def check(path, cells, show, say, listing=None):
    signal, constant, skipped, checked = tied_inputs(path, cells)
    missing = sorted(master for master in skipped if "_ASAP7_" in master and not PHYSICAL.match(master))
    if missing:
        raise CheckError(f"{path}: masters missing from the Liberty files: {', '.join(missing[:5])}")
    if not checked:
        raise CheckError(f"{path}: no library cell found, nothing was checked")
    for kind, rows in (("signal", signal), ("constant", constant)):
        for name, master, pins, net, tie in rows[:show]:
            say(f"  {kind} {name} {master} {'+'.join(pins)} on {net} ({tie})")
        if len(rows) > show:
            say(f"  {kind} ... {len(rows) - show} more")
        if listing:
            for name, master, pins, net, tie in rows:
                listing.write(f"{path}\t{kind}\t{name}\t{master}\t{'+'.join(pins)}\t{net}\t{tie}\n")
    instances = {}
    for name, master, _, _, tie in signal:
        instances.setdefault(name, [master, set()])[1].add(tie)
    masters, ties = defaultdict(int), defaultdict(int)
    for master, tie_set in instances.values():
        masters[master] += 1
        ties["redundant" if "redundant" in tie_set else sorted(tie_set)[0]] += 1
    by_master = ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"
    by_kind = ", ".join(f"{count} {tie}" for tie, count in sorted(ties.items())) or "none"
    say(f"tied inputs: {path}: {len(instances)} cells on signal nets ({by_kind}), "
        f"{len({row[0] for row in constant})} on constant nets, {checked} cells checked, "
        f"{sum(count for master, count in skipped.items() if not PHYSICAL.match(master))} macro or partition "
        f"instances skipped")
    say(f"tied inputs: {path}: by master: {by_master}")
    return len(instances)


# Truth table of a function over an ordered list of pins, one bit a row
def truth_table(function, pins):
    table = 0
    for row in range(2 ** len(pins)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
        table |= evaluate(function, values) << row
    return table


def signatures(table, count):
    rows = range(2 ** count)
    return [sum((table >> row) & 1 for row in rows if (row >> index) & 1) for index in range(count)]


# Single-output cells of one flavour and a usable drive, for rewiring
class Library:
    def __init__(self, cells, flavour):
        self.cells = cells
        self.flavour = flavour
        self.by_count = defaultdict(list)
        for name, cell in cells.items():
            if not name.endswith(flavour) or re.search(r"xp|x1p|^TIE|^DFF|^SDF|^DHL|^DLL|^ICG", name):
                continue
            if cell["sequential"] or len(cell["outputs"]) != 1 or not 1 <= len(cell["inputs"]) <= 8:
                continue
            pins = sorted(cell["inputs"])
            try:
                table = truth_table(cell["functions"][0], pins)
            except (KeyError, SyntaxError, TypeError):
                continue
            self.by_count[len(pins)].append((cell["area"], name, pins, table, sorted(signatures(table, len(pins)))))
        for entries in self.by_count.values():
            entries.sort()
        self.found = {}

    # Find the smallest cell that computes a table over the given inputs, and its pin order
    def match(self, table, count):
        if (table, count) in self.found:
            return self.found[(table, count)]
        target = signatures(table, count)
        result = None
        for area, name, pins, cell_table, cell_signature in self.by_count.get(count, []):
            if cell_signature != sorted(target):
                continue
            order = self.assign(table, count, target, cell_table, pins)
            if order:
                result = (name, order)
                break
        self.found[(table, count)] = result
        return result

    # Map variable i of the target to a cell pin, trying only pins of the same signature
    def assign(self, table, count, target, cell_table, pins):
        cell_signature = signatures(cell_table, count)
        choices = [[pin for pin in range(count) if cell_signature[pin] == target[var]] for var in range(count)]

        def search(var, used, mapping):
            if var == count:
                permuted = 0
                for row in range(2 ** count):
                    cell_row = 0
                    for index in range(count):
                        cell_row |= ((row >> index) & 1) << mapping[index]
                    permuted |= ((cell_table >> cell_row) & 1) << row
                return list(mapping) if permuted == table else None
            for pin in choices[var]:
                if pin in used:
                    continue
                found = search(var + 1, used | {pin}, mapping + [pin])
                if found:
                    return found
            return None

        mapping = search(0, frozenset(), [])
        return [pins[pin] for pin in mapping] if mapping else None


def cofactor_table(table, count, var, level):
    result = 0
    for row in range(2 ** count):
        if (row >> var) & 1 == level:
            result |= ((table >> row) & 1) << row
            result |= ((table >> row) & 1) << (row ^ (1 << var))
    return result


# Split a table f(V) into g(h(bound), free) with both cells in the library
def decompose(library, table, count):
    best = None
    for bound_mask in range(1, 2 ** count - 1):
        bound = [var for var in range(count) if (bound_mask >> var) & 1]
        free = [var for var in range(count) if not (bound_mask >> var) & 1]
        if len(bound) < 2:
            continue
        columns = {}
        for free_row in range(2 ** len(free)):
            column = 0
            for bound_row in range(2 ** len(bound)):
                row = sum(((bound_row >> i) & 1) << var for i, var in enumerate(bound))
                row |= sum(((free_row >> i) & 1) << var for i, var in enumerate(free))
                column |= ((table >> row) & 1) << bound_row
            columns[free_row] = column
        ones = 2 ** 2 ** len(bound) - 1
        shapes = set(columns.values()) - {0, ones}
        if len(shapes) != 1:
            continue
        shape = shapes.pop()

        # Try the inner cell as the shape and as its complement
        for inner, inverted in ((shape, False), (ones ^ shape, True)):
            inner_match = library.match(inner, len(bound))
            if not inner_match:
                continue
            outer = 0
            for row in range(2 ** (len(free) + 1)):
                free_row, inner_value = row & (2 ** len(free) - 1), row >> len(free)
                column = columns[free_row]
                value = (column == shape and bool(inner_value) != inverted) or column == ones
                outer |= int(bool(value)) << row
            outer_match = library.match(outer, len(free) + 1)
            if not outer_match:
                continue
            area = library.cells[inner_match[0]]["area"] + library.cells[outer_match[0]]["area"]
            if best is None or area < best[0]:
                best = (area, bound, free, inner_match, outer_match)
    return best


# Rewire one instance: a smaller cell, redundant pins held at a constant, or two cells
def rewrite(library, cells, name, master, pins, tie_cells):
    cell = cells[master]
    output = cell["outputs"][0]
    nets = []
    for pin in sorted(cell["inputs"]):
        if pins[pin] not in nets:
            nets.append(pins[pin])
    inputs = sorted(cell["inputs"])
    sources = {pin: f"old:{next(p for p in inputs if pins[p] == pins[pin])}" for pin in inputs}
    table = 0
    for row in range(2 ** len(nets)):
        values = {pin: (row >> nets.index(pins[pin])) & 1 for pin in inputs}
        table |= evaluate(cell["functions"][0], values) << row
    plain = name.lstrip("\\").strip()

    single = library.match(table, len(nets))
    if single:
        new_master, order = single
        connections = []
        for var, pin in enumerate(order):
            connections += [pin, sources[next(p for p in inputs if pins[p] == nets[var])]]
        return "smaller", [(plain, new_master, connections + [library.cells[new_master]["outputs"][0], f"old:{output}"])]

    held = {}
    values_ok = True
    for net in nets:
        group = [pin for pin in inputs if pins[pin] == net]
        while len(group) > 1:
            for pin in group[1:]:
                level = next((level for level in (0, 1) if tie_kind_level(cell, group, pin, level)), None)
                if level is not None:
                    held[pin] = level
                    group.remove(pin)
                    break
            else:
                values_ok = False
                break
        if not values_ok:
            break
    if values_ok:
        connections, extra = [], []
        for pin in inputs:
            if pin in held:
                tie_name = f"{plain}_tie_{pin}"
                tie = tie_cells[held[pin]]
                extra.append((tie_name, tie, [cells[tie]["outputs"][0], f"new:{tie_name}_net"]))
                connections += [pin, f"new:{tie_name}_net"]
            else:
                connections += [pin, f"old:{pin}"]
        return "held", [(plain, master, connections + [output, f"old:{output}"])] + extra

    split = decompose(library, table, len(nets))
    if split:
        area, bound, free, (inner_master, inner_order), (outer_master, outer_order) = split
        part = f"{plain}_part"
        inner = []
        for index, pin in enumerate(inner_order):
            inner += [pin, sources[next(p for p in inputs if pins[p] == nets[bound[index]])]]
        outer = []
        for index, pin in enumerate(outer_order):
            if index == len(free):
                outer += [pin, f"new:{part}_net"]
            else:
                outer += [pin, sources[next(p for p in inputs if pins[p] == nets[free[index]])]]
        return "split", [(part, inner_master, inner + [library.cells[inner_master]["outputs"][0], f"new:{part}_net"]),
                         (plain, outer_master, outer + [library.cells[outer_master]["outputs"][0], f"old:{output}"])]
    return None, []


# Whether a pin of a tied group can be held at a level without changing the function
def tie_kind_level(cell, group, dropped, level):
    others = [pin for pin in sorted(cell["inputs"]) if pin not in group]
    for bits in range(2 ** (len(others) + 1)):
        values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
        values.update({pin: (bits >> len(others)) & 1 for pin in group})
        held = dict(values, **{dropped: level})
        if any(evaluate(function, values) != evaluate(function, held) for function in cell["functions"]):
            return False
    return True


# Write the layout tool's edits for every cell with tied inputs on a signal net
def write_edits(path, netlist, cells, say):
    modules = read_netlist(netlist)
    counts = defaultdict(int)
    lines = []
    libraries = {}
    for module, instances, aliases in modules:
        nets = Nets(aliases)
        tie_nets = set()
        for name, master, pins in instances:
            if master in cells and cells[master]["constant"]:
                tie_nets.update(nets.find(net_key(net)) for _, net in pins if net)
        for name, master, pins in instances:
            if master not in cells or cells[master]["sequential"]:
                continue
            inputs = {pin: nets.find(net_key(net)) for pin, net in pins if pin in cells[master]["inputs"] and net}
            if len(set(inputs.values())) == len(inputs):
                continue
            if all(CONSTANT.match(net) or net in tie_nets for net in inputs.values()
                   if list(inputs.values()).count(net) > 1):
                continue
            flavour = master[master.rindex("_"):]
            if flavour not in libraries:
                libraries[flavour] = Library(cells, flavour)
            tie_cells = {0: f"TIELOx1_ASAP7_75t{flavour}", 1: f"TIEHIx1_ASAP7_75t{flavour}"}
            kind, replacement = rewrite(libraries[flavour], cells, name, master, inputs, tie_cells)
            if kind is None:
                counts["left"] += 1
                say(f"  left {name} {master}: no rewrite found")
                continue
            counts[kind] += 1
            cells_text = " ".join("{" + f"{new_name} {new_master} {{{' '.join(connections)}}}" + "}"
                                  for new_name, new_master, connections in replacement)
            lines.append(f"replace_instance {{{name.lstrip(chr(92)).strip()}}} {{{cells_text}}}")
            if counts[kind] <= 3:
                say(f"  {kind} {name} {master}: {cells_text}")
    Path(path).write_text("".join(line + "\n" for line in lines))
    say(f"tied inputs: {netlist}: {len(lines)} edits written to {path} "
        f"({counts['smaller']} smaller cells, {counts['held']} with pins held, {counts['split']} split in two, "
        f"{counts['left']} left)")
    return counts["left"]


# Show that a netlist with one tied gate fails and the same without it passes
def self_test(cells, say):
    master = next((name for name in ("AO32x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_L") if name in cells), None)
    if master is None:
        raise CheckError("self-test: neither AO32x1_ASAP7_75t_L nor AND2x2_ASAP7_75t_L is in the Liberty files")
    inputs = sorted(cells[master]["inputs"])
    tie = next((name for name in cells if cells[name]["constant"]), None)
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, tied in (("clean", False), ("tied", True)):
            pins = [f".{pin}(in{index})" for index, pin in enumerate(inputs)]
            if tied:
                pins[1] = f".{inputs[1]}(in0)"
            body = f"  {master} \\u_test.gate$0  ({', '.join(pins)}, .Y(out));\n"
            if tie:
                body += f"  {master} spare_gate ({', '.join(f'.{pin}(tie_lo)' for pin in inputs)});\n"
                body += f"  {tie} spare_tie (.{'L' if 'LO' in tie else 'H'}(tie_lo));\n"
            path = os.path.join(folder, f"{label}.v")
            Path(path).write_text(f"module top(in0, in1, in2, in3, in4, out);\n{body}endmodule\n")
            found = check(path, cells, 5, say)
            good = (found == 1) if tied else (found == 0)
            say(f"self-test {'passed' if good else 'MISSED'}: {label} netlist gives {found} on signal nets")
            missed += not good

        # Rewire the tied gate and classify both kinds of tie
        if master.startswith("AO32"):
            edits = os.path.join(folder, "edits.tcl")
            write_edits(edits, path, cells, say)
            text = Path(edits).read_text()
            good = text.count("replace_instance") == 1 and "AO22x1_ASAP7_75t_L" in text
            say(f"self-test {'passed' if good else 'MISSED'}: the tied AO32 becomes an AO22")
            missed += not good
            kinds = (tie_kind(cells[master], ("A2", "A3")), tie_kind(cells[master], ("A1", "B1")))
            good = kinds == ("redundant", "shared")
            say(f"self-test {'passed' if good else 'MISSED'}: AO32 with A2=A3 is {kinds[0]}, with A1=B1 {kinds[1]}")
            missed += not good

        # Split an inverting gate and compare the two cells with it on every input
        if "AOI221x1_ASAP7_75t_L" in cells:
            library = Library(cells, "_ASAP7_75t_L")
            pins = {"A1": "x", "A2": "a", "B1": "x", "B2": "b", "C": "c", "Y": "y"}
            kind, parts = rewrite(library, cells, "gate", "AOI221x1_ASAP7_75t_L", pins, {})
            good = kind == "split" and len(parts) == 2
            if good:
                (inner_name, inner_master, inner_pins), (_, outer_master, outer_pins) = parts
                inner_pins, outer_pins = dict(zip(inner_pins[::2], inner_pins[1::2])), dict(zip(outer_pins[::2], outer_pins[1::2]))
                for row in range(16):
                    nets = {"old:A1": row & 1, "old:A2": (row >> 1) & 1, "old:B2": (row >> 2) & 1, "old:C": (row >> 3) & 1}
                    inner_out = evaluate(cells[inner_master]["functions"][0],
                                         {pin: nets[net] for pin, net in inner_pins.items() if pin in cells[inner_master]["inputs"]})
                    nets[f"new:{inner_name}_net"] = inner_out
                    result = evaluate(cells[outer_master]["functions"][0],
                                      {pin: nets[net] for pin, net in outer_pins.items() if pin in cells[outer_master]["inputs"]})
                    expected = int(not ((nets["old:A1"] and (nets["old:A2"] or nets["old:B2"])) or nets["old:C"]))
                    good = good and result == expected
            say(f"self-test {'passed' if good else 'MISSED'}: AOI221 with A1=B1 splits into two cells of the same function")
            missed += not good

            # A new net must not take a cell's name, which Verilog readers refuse
            names = {part[0] for part in parts}
            nets = {source[4:] for part in parts for source in part[2][1::2] if source.startswith("new:")}
            good = bool(nets) and not names & nets
            say(f"self-test {'passed' if good else 'MISSED'}: the new nets {sorted(nets)} are named apart from the cells")
            missed += not good
    return missed


def main():
    parser = argparse.ArgumentParser(description="Count cells with two or more input pins on one net")
    parser.add_argument("netlists", nargs="*", help="Verilog netlists of ASAP7 cells")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the kit's SS files of every flavour)")
    parser.add_argument("--show", type=int, default=20, help="rows listed of each kind per netlist")
    parser.add_argument("--list", help="write every tied pin group of every netlist to this file, tab separated")
    parser.add_argument("--edits", help="write the layout tool's edits that rewire the first netlist's cells to this file")
    parser.add_argument("--fail", action="store_true", help="exit 1 if any cell has tied inputs on a signal net")
    parser.add_argument("--self-test", action="store_true", help="also check a planted tied gate and a clean copy")
    args = parser.parse_args()

    def say(text):
        print(text, flush=True)

    try:
        say("tied inputs: reading the Liberty files")
        cells = read_liberty(args.liberty or default_liberty())
        say(f"tied inputs: {len(cells)} library cells")
        missed = self_test(cells, say) if args.self_test else 0
        if not args.netlists and not args.self_test:
            raise CheckError("no netlist given")
        found = {}
        listing = open(args.list, "w") if args.list else None
        for path in args.netlists:
            found[path] = check(path, cells, args.show, say, listing)
        if listing:
            listing.close()
        if args.edits:
            if not args.netlists:
                raise CheckError("--edits needs a netlist")
            if write_edits(args.edits, args.netlists[0], cells, say):
                raise CheckError(f"{args.netlists[0]}: some cells found no rewrite")
    except CheckError as error:
        say(f"TIED INPUTS CHECK FAILED: {error}")
        return 1
    tied = sum(found.values())
    if missed:
        say(f"TIED INPUTS CHECK FAILED: self-test missed {missed}")
        return 1
    if args.fail and tied:
        say(f"TIED INPUTS CHECK FAILED: {tied} cells with inputs tied on signal nets in "
            f"{sum(1 for count in found.values() if count)} of {len(found)} netlists")
        return 1
    say(f"tied inputs: {tied} cells on signal nets in {len(found)} netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
