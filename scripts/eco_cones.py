#!/usr/bin/env python3
# ECO cones of a functional change

import argparse
import gzip
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_GROUPS = ["INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
MACROS = ["fakeregfile_128x64"]
SCAN_TWINS = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
              "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L"}
SCAN_PINS = {"SE", "SI"}
SOLVER_TIMEOUT_MS = 20000
SMT = {"or": "(or {} {})", "and": "(and {} {})", "xor": "(xor {} {})", "not": "(not {})",
       "0": "false", "1": "true", "pin": "@{}@"}


class EcoError(Exception):
    pass


def say(text):
    print(f"eco cones: {text}", flush=True)


# Liberty: pin directions, output functions and the cells that hold state
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = False
        self.buses = {}

    def compile(self):
        self.smt = {}
        for pin, function in self.outputs.items():
            if function is not None and not self.state:
                self.smt[pin] = expression(function, self.inputs)


def expression(text, pins):
    """A Liberty function as a solver term, with @N@ for the Nth input pin."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = SMT["or"].format(left, both())
        return left

    def both():
        left = differ()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = SMT["and"].format(left, differ())
        return left

    def differ():
        left = single()
        while peek() == "^":
            take()
            left = SMT["xor"].format(left, single())
        return left

    def single():
        token = take()
        if token == "!":
            value = SMT["not"].format(single())
        elif token == "(":
            value = either()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = SMT[token]
        elif token in pins:
            value = SMT["pin"].format(pins.index(token))
        else:
            raise EcoError(f"function {text} names {token}, which is no input")
        while peek() == "'":
            take()
            value = SMT["not"].format(value)
        return value

    code = either()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text}")
    return code


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    stack = []
    cell = pin = None
    bus_types = {}
    with opener(path, "rt") as text:
        for line in text:
            if line.lstrip()[:1] in ('"', "v", "i") and "{" not in line and "}" not in line:
                continue
            head = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if head:
                kind, name = head.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "type" and cell is None:
                    bus_types[name] = None
                    type_name = name
                elif kind in ("pin", "bus") and cell and stack[-2] == "cell":
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell:
                    cell.state = True
            else:
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute:
                    key, value = attribute[1], attribute[2].strip()
                    if key == "bit_from" and cell is None:
                        bus_types[type_name] = int(value)
                    elif key == "clock_gating_integrated_cell" and cell:
                        cell.state = True
                    elif pin and stack and stack[-1] in ("pin", "bus") and cell:
                        if key == "bus_type":
                            cell.buses[pin] = bus_types.get(value)
                        elif key == "direction":
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                        elif key == "function" and pin in cell.outputs:
                            cell.outputs[pin] = value
            opened = line.count("{") - (1 if head else 0)
            stack += ["?"] * max(opened, 0)
            for _ in range(line.count("}")):
                if stack:
                    closed = stack.pop()
                    if closed in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif closed == "cell":
                        cell = None


def read_cells(platform):
    cells = {}
    lib_dir = Path(platform) / "lib" / "NLDM"
    for vt in ("LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            read_liberty(lib_dir / f"asap7sc7p5t_{group.format(vt=vt)}", cells)
    for macro in MACROS:
        read_liberty(lib_dir / f"{macro}.lib", cells)
        cells[macro].state = True
    for cell in cells.values():
        cell.compile()
    return cells


# Verilog netlists, flat, one module
# Names are kept as the layout database keeps them: an escaped name has its
# brackets escaped, and a bit of a bus keeps plain brackets.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def plain_to_db(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs, self.outputs = [], []
        self.ranges = {}
        self.insts = {}
        self.assigns = []
        self.parse(Path(path).read_text())
        self.index()

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            try:
                end = tokens.index(";", position)
            except ValueError:
                end = len(tokens)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            word = statement[0]
            if word == "module":
                continue
            if word in ("input", "output", "inout", "wire"):
                self.declare(word, statement[1:])
            elif word == "assign":
                self.assigns.append(statement[1:])
            elif word == "endmodule":
                break
            else:
                self.instance(statement)
        for statement in self.assigns:
            equals = statement.index("=")
            left = self.bits(statement[:equals])
            right = self.bits(statement[equals + 1:])
            if len(left) != len(right):
                raise EcoError(f"{self.path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.insts[f"assign {target}"] = ("<assign>", {"A": source, "Y": target})

    def declare(self, word, rest):
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            name = self.name(name)
            if width:
                self.ranges[name] = width
            if word in ("input", "output"):
                bits = self.expand(name)
                (self.inputs if word == "input" else self.outputs).extend(bits)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    @staticmethod
    def name(token):
        return plain_to_db(token[1:]) if token.startswith("\\") else token

    def bits(self, tokens):
        """The nets of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            return [net for part in parts for net in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", tokens[0])
        if constant:
            digits = constant[2].replace("_", "").rjust(int(constant[1]), "0")
            return [f"1'b{digit if digit in '01' else '0'}" for digit in digits]
        if re.fullmatch(r"\d+'[hHdD].*", tokens[0]):
            raise EcoError(f"{self.path}: constant {tokens[0]} is not in binary")
        name = self.name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if len(tokens) != 1:
            raise EcoError(f"{self.path}: cannot read {' '.join(tokens)}")
        return self.expand(name)

    def instance(self, statement):
        master, name = statement[0], self.name(statement[1])
        if master not in self.cells:
            if "." not in statement:
                return
            raise EcoError(f"{self.path}: no Liberty for {master} of {name}")
        cell = self.cells[master]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise EcoError(f"{self.path}: {name} connects by position")
            pin = statement[position + 1]
            depth, close = 0, position + 2
            while True:
                depth += statement[close] == "("
                depth -= statement[close] == ")"
                if depth == 0:
                    break
                close += 1
            nets = self.bits(statement[position + 3:close])
            position = close + 1
            if pin in cell.buses:
                high = cell.buses[pin] if cell.buses[pin] is not None else len(nets) - 1
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{high - offset}]"] = net
            elif len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                raise EcoError(f"{self.path}: {name}/{pin} takes {len(nets)} nets")
        self.insts[name] = (master, pins)

    def direction(self, master, pin):
        if master == "<assign>":
            return "output" if pin == "Y" else "input"
        cell = self.cells[master]
        base = pin.split("[")[0]
        if base in cell.outputs:
            return "output"
        if base in cell.inputs:
            return "input"
        return None

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: {net} has several drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("<port>", port))

    def master(self, name):
        return self.insts[name][0]

    def is_state(self, name):
        master = self.master(name)
        return master != "<assign>" and self.cells[master].state

    def is_buffer(self, name):
        master = self.master(name)
        return master == "<assign>" or re.match(r"(BUF|HB)", master) is not None

    def endpoints(self):
        """Each input of a register, clock gate or macro, and each output port, with its net."""
        found = {}
        for name, (master, pins) in self.insts.items():
            if master == "<assign>" or not self.cells[master].state:
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input" and pin not in SCAN_PINS:
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("<port>", port)] = port
        return found

    def leaf(self, net):
        """The leaf that drives a net, or None where a gate drives it. Leaves of the
        two netlists that carry the same name take the same value."""
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        source = self.driver.get(net)
        if source is None:
            return ("open", self.path, net)
        name, pin = source
        if name == "<port>":
            return ("port", pin)
        if self.is_state(name):
            return ("state", name, pin)
        return None


# Equivalence of nets of the two netlists, by the solver
def prove_equal(pairs, old, new):
    """For each pair of nets, one in each netlist, True where the solver proves them equal, False where
    it finds a difference and None where it gives no answer in time."""
    names, lines = {}, [f"(set-option :timeout {SOLVER_TIMEOUT_MS})"]

    def define(side, netlist, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if (side, current) in names:
                pending.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf:
                if leaf[0] == "const":
                    names[(side, current)] = "false" if leaf[1] == "1'b0" else "true"
                else:
                    if ("leaf", leaf) not in names:
                        names[("leaf", leaf)] = f"l{len(names)}"
                        lines.append(f"(declare-const {names[('leaf', leaf)]} Bool)")
                    names[(side, current)] = names[("leaf", leaf)]
                pending.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.insts[name]
            if master == "<assign>":
                inputs, template = [pins["A"]], "@0@"
            else:
                inputs = [pins.get(other, "1'b0") for other in netlist.cells[master].inputs]
                template = netlist.cells[master].smt.get(pin)
                if template is None:
                    raise EcoError(f"{name}/{pin} ({master}) has no function")
            missing = [other for other in inputs if (side, other) not in names]
            if missing:
                pending.extend(missing)
                continue
            body = re.sub(r"@(\d+)@", lambda match: names[(side, inputs[int(match[1])])], template)
            names[(side, current)] = f"{side}{len(names)}"
            lines.append(f"(define-fun {names[(side, current)]} () Bool {body})")
            pending.pop()

    for old_net, new_net in pairs:
        define("o", old, old_net)
        define("n", new, new_net)
        lines.append(f"(push)(assert (not (= {names[('o', old_net)]} {names[('n', new_net)]})))(check-sat)(pop)")
    result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise EcoError(f"the solver gave {len(answers)} answers to {len(pairs)} questions: {result.stderr.strip()[:200]}")
    return [{"unsat": True, "sat": False}.get(answer) for answer in answers]


def compare_endpoints(old, new, skip):
    """The endpoints of the patched netlist, other than those in skip, that the
    frozen one lacks, that differ, and that the solver left open."""
    old_ends, new_ends = old.endpoints(), new.endpoints()
    keys = [key for key in sorted(new_ends) if key[0] not in skip
            and not (key[0] == "<port>" and key[1].startswith("scan_out"))]
    missing = [key for key in keys if key not in old_ends]
    keys = [key for key in keys if key in old_ends]
    answers = prove_equal([(old_ends[key], new_ends[key]) for key in keys], old, new)
    differ = [key for key, answer in zip(keys, answers) if answer is False]
    open_keys = [key for key, answer in zip(keys, answers) if answer is None]
    return len(keys), missing, differ, open_keys


def named(keys):
    return ", ".join(f"{name}/{pin}" for name, pin in keys)


def tcl_word(text):
    return "{" + text + "}"


# Check a layout's netlist against the patched one
def verify(options, cells):
    say(f"reading {options.verify}")
    final = Netlist(options.verify, cells)
    say(f"reading {options.patched}")
    new = Netlist(options.patched, cells)
    lacking = sorted(name for name in new.insts if new.is_state(name) and name not in final.insts)
    if lacking:
        raise EcoError(f"{options.verify} lacks the registers {', '.join(lacking[:5])}")
    count, missing, differ, open_keys = compare_endpoints(final, new, set())
    if missing or differ or open_keys:
        raise EcoError(f"{len(differ)} endpoints differ ({named(differ[:5])}), {len(open_keys)} are open "
                       f"({named(open_keys[:5])}), {len(missing)} are missing ({named(missing[:5])})")
    say(f"{count} endpoints of {options.verify} proved equal to the patched netlist")


# Write the edit script that takes the frozen layout to the patched netlist
def edit(options, cells):
    say(f"reading {options.frozen}")
    old = Netlist(options.frozen, cells)
    say(f"reading {options.patched}")
    new = Netlist(options.patched, cells)
    say(f"{len(old.insts)} cells in the frozen netlist, {len(new.insts)} in the patched one")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise EcoError("the patched netlist has other ports, which an ECO cannot add")

    # Registers of the patched netlist that the frozen layout lacks
    old_state = {name for name in old.insts if old.is_state(name)}
    new_state = {name for name in new.insts if new.is_state(name)}
    added = sorted(new_state - old_state)
    dropped = sorted(old_state - new_state)
    if dropped:
        raise EcoError(f"the patched netlist drops registers or macros: {', '.join(dropped[:5])}")
    for name in added:
        if new.master(name) not in SCAN_TWINS:
            raise EcoError(f"new cell {name} is a {new.master(name)}, which has no scan twin here")
    say(f"{len(added)} new registers: {', '.join(added)}")

    # Endpoints whose cone changed
    # A cone that the solver leaves open is taken as changed, which is safe:
    # the patched cone replaces it.
    count, missing, changed, open_keys = compare_endpoints(old, new, set(added))
    if missing:
        raise EcoError(f"endpoints of the patched netlist missing from the frozen one: {named(missing[:5])}")
    say(f"{count - len(changed) - len(open_keys)} cones proved unchanged, {len(changed)} changed, "
        f"{len(open_keys)} left open")
    changed += open_keys
    say(f"cones to rebuild: {named(changed)}")
    for name, pin in changed:
        if name == "<port>" or new.master(name) not in SCAN_TWINS:
            raise EcoError(f"the cone of {name}/{pin} changed, and only register cones are rebuilt here")

    # New cones, from each changed or new register back to register outputs and ports
    refs, created = {}, {}
    gates, nets, connections = [], [], []

    def new_net():
        nets.append(f"eco_net_{len(nets)}")
        return f"new {nets[-1]}"

    def reference(net):
        """How the edit script finds a net: a frozen cell's pin, a port, or a new net."""
        if net in refs:
            return refs[net]
        leaf = new.leaf(net)
        if leaf and leaf[0] == "state" and leaf[1] in added:
            refs[net] = new_net()
        elif leaf and leaf[0] == "state":
            refs[net] = f"pin {tcl_word(leaf[1])} {leaf[2]}"
        elif leaf and leaf[0] == "port":
            loads = old.loads.get(leaf[1], [])
            if len(loads) == 1 and loads[0][0] != "<port>" and old.is_buffer(loads[0][0]):
                buffer = loads[0][0]
                output = next(pin for pin in old.insts[buffer][1] if old.direction(old.master(buffer), pin) == "output")
                refs[net] = f"pin {tcl_word(buffer)} {output}"
            else:
                refs[net] = f"port {tcl_word(leaf[1])}"
        elif leaf:
            raise EcoError(f"new logic reads {leaf}, which the ECO cannot reach")
        else:
            name, pin = new.driver[net]
            master, pins = new.insts[name]
            if master == "<assign>":
                raise EcoError(f"new logic passes through an assign to {net}")
            refs[net] = new_net()
            if name not in created:
                created[name] = f"eco_gate_{len(gates)}"
                gates.append((created[name], master))
                for input_pin, input_net in pins.items():
                    if new.direction(master, input_pin) != "input":
                        continue
                    if input_net in ("1'b0", "1'b1"):
                        raise EcoError(f"{name}/{input_pin} is tied, which the ECO does not build")
                    connections.append((created[name], input_pin, reference(input_net)))
            connections.append((created[name], pin, refs[net]))
        return refs[net]

    flops = []
    for name in added:
        master, pins = new.insts[name]
        flops.append((name, SCAN_TWINS[master]))
        for pin, net in pins.items():
            if pin != "CLK":
                connections.append((name, pin, reference(net)))
    rewired = [(name, pin, reference(new.insts[name][1][pin])) for name, pin in changed]

    # Frozen cells that only the replaced cones read
    loads = {net: list(entries) for net, entries in old.loads.items()}
    removed, pending = [], []
    for name, pin in changed:
        net = old.insts[name][1][pin]
        loads[net].remove((name, pin))
        pending.append(net)
    while pending:
        net = pending.pop()
        source = old.driver.get(net)
        if loads.get(net) or source is None or source[0] == "<port>":
            continue
        name = source[0]
        if old.is_state(name) or name in removed:
            continue
        master, pins = old.insts[name]
        if any(loads.get(other) for pin, other in pins.items() if old.direction(master, pin) == "output"):
            continue
        removed.append(name)
        for pin, other in pins.items():
            if old.direction(master, pin) == "input":
                loads[other].remove((name, pin))
                pending.append(other)

    # Write the edit script
    with open(options.out, "w") as out:
        out.write("# ECO edits of the ring engine\n\n")
        out.write("# Create the new registers\n")
        for name, master in flops:
            out.write(f"eco_flop {tcl_word(name)} {master}\n")
        out.write("\n# Create the gates of the new cones\n")
        for gate, master in gates:
            out.write(f"eco_gate {gate} {master}\n")
        out.write("\n# Create their nets\n")
        for net in nets:
            out.write(f"eco_net {net}\n")
        out.write("\n# Connect the new cones\n")
        for name, pin, ref in connections:
            out.write(f"eco_connect {tcl_word(name)} {pin} {{{ref}}}\n")
        out.write("\n# Move the changed registers onto their new cones\n")
        for name, pin, ref in rewired:
            out.write(f"eco_connect {tcl_word(name)} {pin} {{{ref}}}\n")
        out.write("\n# Remove the old cones' cells that nothing else reads\n")
        for name in removed:
            out.write(f"eco_remove {tcl_word(name)}\n")

    frozen_refs = {ref for ref in refs.values() if not ref.startswith("new")}
    say(f"{len(added)} registers added, {len(changed)} cones rebuilt, {len(gates)} gates created, "
        f"{len(frozen_refs)} frozen register outputs and ports read, {len(removed)} frozen cells removed")
    say("removed: " + " ".join(sorted(removed)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--frozen", help="routed netlist of the frozen layout")
    parser.add_argument("--out", help="Tcl edit script to write")
    parser.add_argument("--verify", help="netlist of the ECO layout, to prove equal to the patched one")
    options = parser.parse_args()
    if not options.verify and not (options.frozen and options.out):
        parser.error("give --frozen and --out, or --verify")

    say("reading the cells")
    cells = read_cells(options.platform)
    if options.verify:
        verify(options, cells)
    else:
        edit(options, cells)


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco cones: error: {error}", file=sys.stderr)
        sys.exit(1)
