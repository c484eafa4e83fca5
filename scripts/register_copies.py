#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# register_copies.py
# Netlists that pair register copies with their originals
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},.;=:])
""", re.X | re.S)


def fail(message):
    sys.exit(f"register_copies: {message}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Pin directions of every cell, the functions of its output pins, whether it
# holds state (ff, latch, statetable or memory), and a flop's next state.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", body))
            pins = {}
            functions = {}
            for number, group in enumerate(groups):
                if group.group(1) != "pin":
                    continue
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                section = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section)
                if direction:
                    pins[group.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*(\"[^\"]*\"|[^;]*);", section)
                if function:
                    functions[group.group(2)] = function.group(1).strip().strip('"')
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(", body) is not None
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*?\bnext_state\s*:\s*\"([^\"]*)\"", body)
            cells[start.group(1)] = {"pins": pins, "functions": functions, "sequential": sequential,
                                     "next_state": flop.group(1) if flop else None}
    return cells


# A cell is logic where the libraries give it no state, every pin that the
# instance uses, and a function on every output.
def is_logic(instance, cells):
    cell = cells.get(instance.master)
    if cell is None or cell["sequential"]:
        return False
    for pin in instance.pins:
        direction = cell["pins"].get(pin)
        if direction is None or (direction == "output" and pin not in cell["functions"]):
            return False
    return True


# Value of a Liberty function for the pin values given: ! and ' invert, ^ is
# exclusive or, * & and a space are and, + and | are or.
def liberty_value(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            fail(f"Liberty function {expression} reads {token}, which has no value")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            value = primary() and value
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = both() != value
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value = differ() or value
        return value

    value = either()
    if peek() is not None:
        fail(f"Liberty function {expression} not understood after {' '.join(tokens[:position])}")
    return value


def liberty_names(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def plain(name):
    """Instance or net name without Verilog or database escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    """The top module of a flat netlist, read as statements of tokens."""

    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
        if start is None:
            fail(f"module {top} not found in {path}")
        end = re.compile(r"^endmodule\b", re.M).search(text, start.end())
        if end is None:
            fail(f"module {top} in {path} has no endmodule")
        self.before = text[:start.start()]
        self.after = text[end.end():]
        self.statements = []
        statement = []
        for match in TOKEN.finditer(text, start.start(), end.start()):
            kind = match.lastgroup
            if kind == "space":
                continue
            statement.append((kind, match.group(kind)))
            if match.group(kind) == ";":
                self.statements.append(statement)
                statement = []
        if statement:
            fail(f"text after the last statement of {top}: {statement[:5]}")
        self.top = top
        self.parse()

    def parse(self):
        self.declarations = []
        self.assigns = []
        self.instances = {}
        for statement in self.statements:
            words = [value for _, value in statement]
            if words[0] == "module":
                continue
            elif words[0] in ("input", "output", "inout", "wire"):
                self.declarations.append(words)
            elif words[0] == "assign":
                self.assigns.append(words)
            elif statement[0][0] in ("name", "escaped") and statement[1][0] in ("name", "escaped"):
                self.instances[plain(words[1])] = Instance(words)
            else:
                fail(f"statement not understood: {' '.join(words[:8])}")

    def write(self, path):
        lines = [f"module {self.top} (" + ",\n    ".join(render([port]) for port in self.port_names()) + ");"]
        for words in self.declarations:
            lines.append(" " + render(words))
        for instance in self.instances.values():
            lines.append(" " + instance.render())
        for words in self.assigns:
            lines.append(" " + render(words))
        with open(path, "w") as stream:
            stream.write(self.before + "\n".join(lines) + "\nendmodule" + self.after)

    def port_names(self):
        names = []
        for words in self.declarations:
            if words[0] in ("input", "output", "inout"):
                names.extend(declared_names(words))
        return names

    def vectors(self):
        return {name for words in self.declarations if words[1] == "[" for name in declared_names(words)}

    def inputs(self):
        bits = set()
        for words in self.declarations:
            if words[0] != "input":
                continue
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                for name in declared_names(words):
                    bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    bits.add(name)
            else:
                bits.update(declared_names(words))
        return bits


def declared_names(words):
    index = 1
    if words[1] == "[":
        index = words.index("]") + 1
    return [word for word in words[index:-1] if word != ","]


def render(words):
    text = ""
    for word in words:
        if text and word not in ",;)]" and text[-1] not in "([.{":
            text += " "
        text += word + " " if word.startswith("\\") else word
    return text.replace("  ", " ")


class Instance:
    """One cell instance with its pin connections kept as token lists."""

    def __init__(self, words):
        self.master = words[0]
        self.name = words[1]
        self.pins = {}
        if words[2] != "(" or words[-2] != ")":
            fail(f"instance {words[1]} not understood")
        body = words[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                fail(f"instance {words[1]}: only named pin connections are read")
            pin = body[index + 1]
            depth = 0
            close = index + 2
            while True:
                if body[close] == "(":
                    depth += 1
                elif body[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            self.pins[pin] = body[index + 3:close]
            index = close + 1

    def net(self, pin):
        """The single net on a pin, or None where it is open or not a plain net."""
        expression = self.pins.get(pin, [])
        if not expression:
            return None
        if len(expression) == 1 and not expression[0][0].isdigit():
            return expression[0]
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return f"{expression[0]}[{expression[2]}]"
        return None

    def nets(self, pin):
        return nets_of(self.pins.get(pin, []))

    def render(self):
        connections = [f".{pin}({render(expression)})" for pin, expression in self.pins.items()]
        return f"{render([self.master, self.name])} (" + ",\n    ".join(connections) + ");"


def nets_of(expression):
    nets = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in "{},":
            index += 1
            continue
        if word[0].isdigit():
            index += 1
            continue
        if index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
            nets.append(f"{word}[{expression[index + 2]}]")
            index += 4
        else:
            nets.append(word)
            index += 1
    return nets


def substitute(expression, replace):
    """Tokens of an expression with whole nets replaced."""
    out = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
            bit = f"{word}[{expression[index + 2]}]"
            if bit in replace:
                out.append(replace[bit])
                index += 4
                continue
            out.extend(expression[index:index + 4])
            index += 4
            continue
        out.append(replace.get(word, word))
        index += 1
    return out


# ------------------------------------------------------------------------------
# Copy map
# ------------------------------------------------------------------------------

def read_pairs(paths, netlist, cells):
    pairs = []
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: expected a copy and its original")
                copy, original = (plain(field) for field in fields)
                for name in (copy, original):
                    if name not in netlist.instances:
                        fail(f"{path}:{number}: {name} is not in the netlist, so the map belongs to another layout")
                pairs.append((netlist.instances[copy], netlist.instances[original]))

    # The maps must hold every register copy of the netlist, each once.
    mapped = [plain(copy.name) for copy, _ in pairs]
    if len(set(mapped)) != len(mapped):
        fail("a copy is listed twice in the maps")
    for name, instance in netlist.instances.items():
        cell = cells.get(instance.master)
        if cell and cell["sequential"] and re.search(r"_clone\d+$", name) and name not in mapped:
            fail(f"register {name} is in no map")
    for copy, original in pairs:
        cell = cells.get(copy.master)
        if cell is None or not cell["sequential"]:
            fail(f"{plain(copy.name)} ({copy.master}) is not a register of the libraries")
        if drive_free(copy.master) != drive_free(original.master):
            fail(f"{plain(copy.name)} is a {copy.master}, its original a {original.master}")
    return pairs


# A copy may be resized, so masters are compared without the drive strength.
def drive_free(master):
    return re.sub(r"x\d+(p\d+)?(?=_|$)", "", master, count=1)


def output_pins(instance, cells):
    pins = cells[instance.master]["pins"]
    return [pin for pin in instance.pins if pins.get(pin) == "output"]


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

# Every copy leaves the netlist and its loads move to the original's output
# net, so that each register is held once, as in the synthesis netlist
# without copies.
def merge(netlist, pairs, cells):
    sources = {plain(copy.name): original for copy, original in pairs}
    replace = {}
    for copy, original in pairs:
        # A copy of a copy merges into the first original.
        seen = {plain(copy.name)}
        while plain(original.name) in sources:
            if plain(original.name) in seen:
                fail(f"the maps copy {plain(copy.name)} from itself")
            seen.add(plain(original.name))
            original = sources[plain(original.name)]
        for pin in output_pins(copy, cells):
            copy_net = copy.net(pin)
            original_net = original.net(pin)
            if copy_net is None:
                continue
            if original_net is None:
                fail(f"{plain(original.name)}.{pin} is open while its copy drives {copy_net}")
            replace[copy_net] = original_net
        del netlist.instances[plain(copy.name)]

    for instance in netlist.instances.values():
        for pin, expression in instance.pins.items():
            instance.pins[pin] = substitute(expression, replace)
    netlist.assigns = [words[:1] + substitute(words[1:-1], replace) + words[-1:] for words in netlist.assigns]
    netlist.declarations = [words for words in netlist.declarations
                            if not (words[0] == "wire" and all(name in replace for name in declared_names(words)))]
    return replace


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Compare points of the copies job: every input pin of each pair but those
# skipped, taken from the copy (side copy) or from the original.
def pin_points(pairs, cells, side, skip_pins):
    compared = []
    for number, (copy, original) in enumerate(pairs):
        pins = cells[copy.master]["pins"]
        for pin in sorted(copy.pins):
            if pins.get(pin) != "input" or pin in skip_pins:
                continue
            source = copy if side == "copy" else original
            net = source.net(pin)
            if net is None:
                fail(f"{plain(source.name)}.{pin} is not on a single net")
            compared.append((f"pair{number}_{pin}", net, plain(copy.name), plain(original.name), pin, side))
    return compared


# The pins of each pair are taken first, and then every copy is merged into
# its original, so that both sides read one state point for a register and all
# of its copies. Every register, latch, clock gate and macro is then cut out,
# and a net that is read and has no driver left becomes an input. Outputs of
# the design become wires, and one output per compare point takes its net.
def cones(netlist, pairs, cells, compared):
    replace = merge(netlist, pairs, cells)
    compared = [(port, replace.get(net, net), *rest) for port, net, *rest in compared]

    driven = netlist.inputs()
    read = set()
    kept = {}
    for name, instance in netlist.instances.items():
        if not instance.pins or not is_logic(instance, cells):
            continue
        kept[name] = instance
        for pin in instance.pins:
            if cells[instance.master]["pins"][pin] == "output":
                driven.update(instance.nets(pin))
            else:
                read.update(instance.nets(pin))
    for words in netlist.assigns:
        equals = words.index("=")
        driven.update(nets_of(words[1:equals]))
        read.update(nets_of(words[equals + 1:-1]))
    read.update(net for _, net, *_ in compared)

    free = sorted(read - driven)
    vectors = netlist.vectors()
    for net in free:
        if "[" in net and not net.startswith("\\") and net.split("[")[0] in vectors:
            fail(f"{net} is a bit of a vector with no driver, which cannot become an input")

    netlist.instances = kept
    declarations = []
    cut = set(free)
    for words in netlist.declarations:
        if words[0] == "output":
            words = ["wire"] + words[1:]
        if words[0] == "wire" and cut.intersection(declared_names(words)):
            continue
        declarations.append(words)
    netlist.declarations = declarations
    netlist.declarations += [["input", net, ";"] for net in free]
    netlist.declarations += [["output", port, ";"] for port, *_ in compared]
    netlist.assigns += [["assign", port, "=", net, ";"] for port, net, *_ in compared]
    return compared, free


def write_table(path, compared):
    with open(path, "w") as stream:
        for port, net, copy, original, pin, side in compared:
            stream.write(f"{port} {copy} {original} {pin} {side}\n")


# ------------------------------------------------------------------------------
# Scan input
# ------------------------------------------------------------------------------

# A copy's scan input is its own, because the chains are stitched by location.
# It must go unread in function and capture mode, so the flop must take its
# scan input only while its scan enable is high, and the scan enable of every
# copy and original must be low while the level's scan_en is low. The first is
# read from the Liberty next state of each flop in the pairs. The second is
# proved on a cone netlist whose outputs are the scan enable pins, against one
# whose outputs are tied low.
def check_scan_flops(pairs, cells, scan_in, enable):
    masters = sorted({register.master for pair in pairs for register in pair})
    for master in masters:
        cell = cells[master]
        state = cell["next_state"]
        if cell["pins"].get(scan_in) != "input" or cell["pins"].get(enable) != "input":
            fail(f"{master} has no input pins {scan_in} and {enable}, so it is not a scan flop")
        if state is None:
            fail(f"{master} has no next state in the libraries")
        names = liberty_names(state)
        if scan_in not in names or enable not in names:
            fail(f"the next state of {master} ({state}) does not read {scan_in} and {enable}")
        others = [name for name in names if name not in (scan_in, enable)]
        read_when = {False: False, True: False}
        for level in (False, True):
            for bits in range(1 << len(others)):
                values = {name: bool(bits >> index & 1) for index, name in enumerate(others)}
                values[enable] = level
                low = liberty_value(state, {**values, scan_in: False})
                high = liberty_value(state, {**values, scan_in: True})
                read_when[level] |= low != high
        if read_when[False]:
            fail(f"the next state of {master} ({state}) reads {scan_in} while {enable} is low")
        if not read_when[True]:
            fail(f"the next state of {master} ({state}) never reads {scan_in}, so {enable} does not select it")
    return masters


def enable_points(pairs, enable):
    compared = []
    for number, (copy, original) in enumerate(pairs):
        for side, register in (("copy", copy), ("original", original)):
            net = register.net(enable)
            if net is None:
                fail(f"{plain(register.name)}.{enable} is not on a single net")
            compared.append((f"pair{number}_{side}_{enable}", net, plain(copy.name), plain(original.name),
                             enable, side))
    return compared


def tie_low_cell(cells):
    for name in sorted(cells):
        cell = cells[name]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if not cell["sequential"] and not inputs and len(outputs) == 1 and cell["functions"].get(outputs[0]) == "0":
            return name, outputs[0]
    fail("the libraries hold no tie-low cell")


# The same ports as the cone netlist, every output driven by a tie-low cell
def write_low(netlist, compared, cells, path):
    master, pin = tie_low_cell(cells)
    netlist.declarations = [words for words in netlist.declarations if words[0] in ("input", "output")]
    netlist.assigns = []
    netlist.instances = {f"low_{port}": Instance([master, f"low_{port}", "(", ".", pin, "(", port, ")", ")", ";"])
                         for port, *_ in compared}
    netlist.write(path)
    return master


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--map", action="append", required=True, help="map of copies to their originals")
parser.add_argument("--liberty", action="append", required=True)
commands = parser.add_subparsers(dest="command", required=True)
merge_command = commands.add_parser("merge")
merge_command.add_argument("netlist")
merge_command.add_argument("output")
cones_command = commands.add_parser("cones")
cones_command.add_argument("--side", choices=["copy", "original"], required=True)
cones_command.add_argument("--skip-pin", action="append", default=[], dest="skip_pins")
cones_command.add_argument("--table")
cones_command.add_argument("netlist")
cones_command.add_argument("output")
select_command = commands.add_parser("select")
select_command.add_argument("--scan-in", default="SI")
select_command.add_argument("--scan-enable", default="SE")
select_command.add_argument("--table")
select_command.add_argument("netlist")
select_command.add_argument("enables", help="cone netlist of the scan enable pins")
select_command.add_argument("low", help="the same ports tied low")
args = parser.parse_args()

cells = read_liberty(args.liberty)
netlist = Netlist(args.netlist, args.top)
pairs = read_pairs(args.map, netlist, cells)

if args.command == "merge":
    moved = merge(netlist, pairs, cells)
    netlist.write(args.output)
    print(f"register_copies: {args.top}: {len(pairs)} copies merged into their originals, "
          f"{len(moved)} output nets moved")
elif args.command == "cones":
    compared, free = cones(netlist, pairs, cells, pin_points(pairs, cells, args.side, set(args.skip_pins)))
    netlist.write(args.output)
    if args.table:
        write_table(args.table, compared)
    print(f"register_copies: {args.top}: {len(pairs)} pairs, {len(compared)} pins compared "
          f"on the {args.side} side, {len(free)} cut points")
else:
    masters = check_scan_flops(pairs, cells, args.scan_in, args.scan_enable)
    compared, free = cones(netlist, pairs, cells, enable_points(pairs, args.scan_enable))
    netlist.write(args.enables)
    if args.table:
        write_table(args.table, compared)
    tie = write_low(netlist, compared, cells, args.low)
    print(f"register_copies: {args.top}: {len(masters)} flop cells in the pairs take {args.scan_in} "
          f"only while {args.scan_enable} is high (Liberty next state)")
    print(f"register_copies: {args.top}: {len(pairs)} pairs, {len(compared)} {args.scan_enable} pins "
          f"to be proved low against {tie}, {len(free)} cut points")
    print(f"register_copies: {args.top}: assumed, not proved: every copy holds its original's value "
          f"at power-up and after a scan load")
    print(f"register_copies: {args.top}: reason: the cones carry agreement from one edge to the next but "
          f"cannot start it. A copy that starts apart from its original differs until both load the same "
          f"data, and a register without reset may not be loaded before it is read. The netlist with its "
          f"copies is not proved free of that")
