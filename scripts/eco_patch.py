#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py
# Netlist edit for a functional ECO, from two synthesis netlists
# ------------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},.;=:])
""", re.X | re.S)

SEGMENT_BITS = 1024
SEGMENTS = 64

# Each leaf takes a ones density in each segment of the simulation words,
# the same for every leaf in every fourth segment and drawn for each leaf in
# the others, so that long and-or chains (a counter's carry, an address
# decode) switch as well as plain logic. A density is made from 1 to 5
# uniform words, by and (below one half) or by or (above).
DENSITIES = [("and", 1), ("and", 2), ("and", 4), ("and", 5), ("or", 2), ("or", 4), ("or", 5)]

# A release net is reused for a patched one only where the simulation sees it
# take both values often and it reads the same leaves, since rare values
# tell little. An inverter or buffer behind a register that layout or
# synthesis copied is copied rather than reused, since the release's stands
# beside one copy only, which may lie far away.
REUSE_LEAST = 256


def fail(message):
    sys.exit(f"eco_patch: {message}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Pins, directions, clock pins and output functions of the cells named.
# Scalar pins and buses both count.
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", body))
            pins = {}
            functions = {}
            clocks = set()
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                section = body[group.end():stop]
                pin = group.group(2)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section)
                if direction:
                    pins[pin] = direction.group(1)
                elif group.group(1) == "bus" or pin in pins:
                    continue
                if re.search(r"\bclock\s*:\s*\"?true", section):
                    clocks.add(pin)
                function = re.search(r"\bfunction\s*:\s*(\"[^\"]*\"|[^;]*);", section)
                if function and group.group(1) == "pin":
                    functions[pin] = function.group(1).strip().strip('"')
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(", body) is not None
            cells[name] = {"pins": pins, "functions": functions, "clocks": clocks,
                           "sequential": sequential, "macro": not functions and not sequential}
    return cells


# A Liberty function as a Python expression on integers of simulation bits,
# with M the mask of all ones.
def compile_function(expression):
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
            return f"(M ^ {primary()})"
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {expression}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            value = f"({value} & {primary()})"
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {differ()})"
        return value

    text = either()
    if peek() is not None:
        fail(f"Liberty function {expression} not understood")
    return eval(f"lambda v, M: {text}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def plain(name):
    """A name without its Verilog escape."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, words):
        self.master = words[0]
        self.name = plain(words[1])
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
            depth = 0
            close = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[close], 0)
                if depth == 0:
                    break
                close += 1
            self.pins[body[index + 1]] = body[index + 3:close]
            index = close + 1


class Netlist:
    """Declarations and instances of the top module of a flat netlist"""

    def __init__(self, path, top):
        with open(path) as stream:
            text = stream.read()
        start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
        end = re.compile(r"^endmodule\b", re.M).search(text, start.end()) if start else None
        if end is None:
            fail(f"module {top} not found whole in {path}")
        self.declarations = []
        self.instances = {}
        statement = []
        for match in TOKEN.finditer(text, start.start(), end.start()):
            if match.lastgroup == "space":
                continue
            statement.append(match.group(match.lastgroup))
            if statement[-1] != ";":
                continue
            if statement[0] in ("input", "output", "inout", "wire"):
                self.declarations.append(statement)
            elif statement[0] == "assign":
                fail(f"{path}: assign statements are not read")
            elif statement[0] != "module":
                instance = Instance(statement)
                self.instances[instance.name] = instance
            statement = []


# ------------------------------------------------------------------------------
# Design graph
# ------------------------------------------------------------------------------

# Register copies that synthesis makes for fanout carry _copyN before the
# cell suffix. They hold their original's value, so they share its name here.
def canonical(name):
    return re.sub(r"_copy\d+(?=\$|$)", "", name)


class Design:
    """Drivers, loads and simulation words of one flat netlist."""

    def __init__(self, path, top, cells):
        self.netlist = Netlist(path, top)
        self.cells = cells
        self.inputs = set()
        self.outputs = []
        for words in self.netlist.declarations:
            if words[0] not in ("input", "output"):
                continue
            names = [word for word in words[words.index("]") + 1 if words[1] == "[" else 1:-1] if word != ","]
            bits = [None]
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                bits = list(range(min(high, low), max(high, low) + 1))
            for name in names:
                for bit in bits:
                    net = name if bit is None else f"{name}[{bit}]"
                    (self.inputs.add(net) if words[0] == "input" else self.outputs.append(net))

        # net -> ("port", name) | ("leaf", instance, pin) | ("logic", instance, pin) | ("constant", value)
        self.driver = {net: ("port", net) for net in self.inputs}
        self.loads = {}
        self.pin_nets = {}
        for name, instance in self.netlist.instances.items():
            cell = cells.get(instance.master)
            if cell is None:
                fail(f"{instance.master} ({name}) is in no Liberty file given")
            for pin, expression in instance.pins.items():
                nets = [plain(net) if not net[0].isdigit() else net for net in self.nets(expression)]
                bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                direction = cell["pins"].get(pin) or cell["pins"].get(bits[0])
                if direction is None:
                    fail(f"{instance.master} has no pin {pin} ({name})")
                for bit, net in zip(bits, nets):
                    self.pin_nets[(name, bit)] = net
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{net} has two drivers")
                        kind = "logic" if not cell["sequential"] and not cell["macro"] else "leaf"
                        self.driver[net] = (kind, name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))

    @staticmethod
    def nets(expression):
        nets = []
        index = 0
        while index < len(expression):
            word = expression[index]
            if word in "{},":
                index += 1
            elif re.fullmatch(r"\d*'[bB][01]", word):
                nets.append("1" if word.endswith("1") else "0")
                index += 1
            elif index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
                nets.append(f"{word}[{expression[index + 2]}]")
                index += 4
            else:
                nets.append(word)
                index += 1
        return nets

    def kind(self, name):
        cell = self.cells[self.netlist.instances[name].master]
        return "sequential" if cell["sequential"] else "macro" if cell["macro"] else "logic"

    # Every input pin of a register, clock gate or macro, and every output
    # port, keyed by name so that both designs agree.
    def sinks(self):
        sinks = {}
        for (name, pin), net in self.pin_nets.items():
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            if self.kind(name) == "logic":
                continue
            direction = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
            if direction != "output":
                sinks[("pin", canonical(name), pin)] = (net, name)
        for port in self.outputs:
            sinks[("port", port)] = (port, None)
        return sinks

    def leaf_key(self, net):
        driver = self.driver.get(net)
        if net in ("0", "1"):
            return None
        if driver is None:
            fail(f"{net} has no driver")
        if driver[0] == "port":
            return ("port", net)
        if driver[0] == "leaf":
            return ("leaf", canonical(driver[1]), driver[2])
        return None

    # Logic in an order where every input comes first
    def order(self):
        waiting = {}
        ready = []
        users = {}
        for name, instance in self.netlist.instances.items():
            if self.kind(name) != "logic":
                continue
            inputs = set()
            for pin in instance.pins:
                if self.cells[instance.master]["pins"][pin] != "output":
                    net = self.pin_nets[(name, pin)]
                    driver = self.driver.get(net)
                    if driver and driver[0] == "logic":
                        inputs.add(driver[1])
            waiting[name] = len(inputs)
            for source in inputs:
                users.setdefault(source, []).append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail("the logic holds a loop")
        return order

    # Simulation words of every net, and its support: the leaves that it
    # reads, as bits of an integer over the shared leaf numbers.
    def simulate(self, words, mask, numbers):
        value = {"0": 0, "1": mask}
        support = {"0": 0, "1": 0}
        for net, driver in self.driver.items():
            if driver[0] != "logic":
                key = self.leaf_key(net)
                value[net] = words(key)
                support[net] = 1 << numbers.setdefault(key, len(numbers))
        functions = {}
        for name in self.order():
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            inputs = {pin: value[self.pin_nets[(name, pin)]] for pin in instance.pins if cell["pins"][pin] != "output"}
            reads = 0
            for pin in inputs:
                reads |= support[self.pin_nets[(name, pin)]]
            for pin, function in cell["functions"].items():
                if (name, pin) not in self.pin_nets:
                    continue
                key = (instance.master, pin)
                if key not in functions:
                    functions[key] = compile_function(function)
                value[self.pin_nets[(name, pin)]] = functions[key](inputs, mask)
                support[self.pin_nets[(name, pin)]] = reads
        self.value = value
        self.support = support


# The same words for a leaf in both designs, from its name
def leaf_words(round_number=0):
    cache = {}

    def words(key):
        if key not in cache:
            seed = repr(key) if round_number == 0 else repr((round_number, key))
            draw = random.Random(hashlib.sha256(seed.encode()).digest())
            value = 0
            for segment in range(SEGMENTS):
                if segment % 4 == 0:
                    operation, count = DENSITIES[(segment // 4) % len(DENSITIES)]
                else:
                    operation, count = draw.choice(DENSITIES)
                part = draw.getrandbits(SEGMENT_BITS)
                for _ in range(count - 1):
                    other = draw.getrandbits(SEGMENT_BITS)
                    part = part & other if operation == "and" else part | other
                value |= part << (segment * SEGMENT_BITS)
            cache[key] = value
        return cache[key]

    return words


# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

def tcl_name(name):
    """A database name in braces: brackets escaped as the database holds them."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


class Edit:
    def __init__(self, release, patched, reuse, copied):
        self.copied = copied
        self.release = release
        self.patched = patched
        self.reuse = reuse
        self.lines = []
        self.made = {}
        self.counts = {}
        self.cells_made = 0
        self.reused = set()
        self.old_nets = {}
        self.inverted = {}
        self.release_by_value = {}
        if reuse:
            for net, driver in release.driver.items():
                if driver[0] != "logic" or self.behind_copies(driver[1]):
                    continue
                value = release.value[net]
                ones = bin(value).count("1")
                if min(ones, BITS - ones) >= REUSE_LEAST:
                    self.release_by_value.setdefault((value, release.support[net]), (driver[1], driver[2]))

    def behind_copies(self, gate):
        instance = self.release.netlist.instances[gate]
        inputs = [pin for pin in instance.pins if self.release.cells[instance.master]["pins"][pin] != "output"]
        if len(inputs) != 1:
            return False
        driver = self.release.driver.get(self.release.pin_nets[(gate, inputs[0])])
        return driver is not None and driver[0] == "leaf" and canonical(driver[1]) in self.copied

    def emit(self, line):
        self.lines.append(line)

    # A Tcl expression for the database net that carries a patched net
    def net(self, net):
        if net in self.made:
            return self.made[net]
        if net in ("0", "1"):
            return self.tie(net)
        driver = self.patched.driver[net]
        if driver[0] == "port":
            result = f"[eco_port_net {{{net}}}]"
        elif driver[0] == "leaf":
            name, pin = driver[1], driver[2]
            if name in self.new_registers:
                result = f"[eco_pin_net {tcl_name(plain(name))} {pin}]"
            elif self.patched.kind(name) == "sequential":
                result = f"[eco_register_net {tcl_name(canonical(name))} {pin}]"
            else:
                result = f"[eco_pin_net {tcl_name(name)} {{{pin}}}]"
        else:
            value = (self.patched.value[net], self.patched.support[net])
            complement = (self.patched.value[net] ^ ((1 << BITS) - 1), self.patched.support[net])
            if value in self.release_by_value:
                gate, pin = self.release_by_value[value]
                self.reused.add(gate)
                result = f"[eco_pin_net {tcl_name(gate)} {pin}]"
            elif complement in self.release_by_value and not self.patched.netlist.instances[driver[1]].master.startswith("INV"):
                gate, pin = self.release_by_value[complement]
                self.reused.add(gate)
                result = self.invert(f"[eco_pin_net {tcl_name(gate)} {pin}]")
            else:
                result = self.copy(driver[1])[net]
        self.made[net] = result
        return result

    # A Tcl expression for the database net that carries a release net
    def release_net(self, net):
        driver = self.release.driver[net]
        if driver[0] == "port":
            return f"[eco_port_net {{{net}}}]"
        if driver[0] == "leaf":
            if self.release.kind(driver[1]) == "sequential":
                return f"[eco_register_net {tcl_name(canonical(driver[1]))} {driver[2]}]"
            return f"[eco_pin_net {tcl_name(driver[1])} {{{driver[2]}}}]"
        self.reused.add(driver[1])
        return f"[eco_pin_net {tcl_name(driver[1])} {driver[2]}]"

    # Release nets that a selector may read: a gate that layout keeps
    # (buffers it may remove), not behind a copied register
    def usable(self, net):
        driver = self.release.driver.get(net)
        if driver is None or driver[0] != "logic":
            return driver is not None
        master = self.release.netlist.instances[driver[1]].master
        return not master.startswith(("BUF", "HB")) and not self.behind_copies(driver[1])

    # A patched net that a release gate carries already
    def reusable(self, net):
        return (self.patched.value[net], self.patched.support[net]) in self.release_by_value

    def gate(self, master, inputs):
        cell = self.new_cell(master)
        output = self.new_net()
        self.emit(f"connect_pin {output} {cell}/Y")
        for pin, net in inputs.items():
            self.emit(f"connect_pin {net} {cell}/{pin}")
        return output

    def invert(self, net):
        if net not in self.inverted:
            self.inverted[net] = self.gate("INVx1_ASAP7_75t_L", {"A": net})
        return self.inverted[net]

    def and_of(self, nets):
        masters = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L", 5: "AND5x1_ASAP7_75t_L"}
        while len(nets) > 1:
            take, nets = nets[:5], nets[5:]
            nets = [self.gate(masters[len(take)], dict(zip("ABCDE", take)))] + nets
        return nets[0]

    def tie(self, value):
        master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
        cell = self.new_cell(master)
        net = self.new_net()
        pin = "H" if value == "1" else "L"
        self.emit(f"connect_pin {net} {cell}/{pin}")
        return net

    def new_cell(self, master):
        self.cells_made += 1
        name = f"eco_cell_{self.cells_made}"
        self.emit(f"make_instance {name} {master}")
        self.counts[master] = self.counts.get(master, 0) + 1
        return name

    def new_net(self):
        self.nets_made = getattr(self, "nets_made", 0) + 1
        name = f"eco_net_{self.nets_made}"
        self.emit(f"make_net {name}")
        return name

    # A patched logic cell copied with its own fan-in. Returns its output
    # nets, by patched net.
    def copy(self, name):
        instance = self.patched.netlist.instances[name]
        cell = self.patched.cells[instance.master]
        inputs = {}
        for pin in instance.pins:
            if cell["pins"][pin] != "output":
                inputs[pin] = self.net(self.patched.pin_nets[(name, pin)])
        copy = self.new_cell(instance.master)
        outputs = {}
        for pin in instance.pins:
            if cell["pins"][pin] == "output":
                net = self.new_net()
                self.emit(f"connect_pin {net} {copy}/{pin}")
                outputs[self.patched.pin_nets[(name, pin)]] = net
        for pin, net in inputs.items():
            self.emit(f"connect_pin {net} {copy}/{pin}")
        self.made.update(outputs)
        return outputs


# ------------------------------------------------------------------------------
# Rectification at the changed pins
# ------------------------------------------------------------------------------

# A changed pin whose new function equals its old one except where a
# selector S holds, and there equals a value Q that the new registers give
# (or a constant), keeps its old cone: the edit adds S and one gate a pin,
# new = S ? Q : old. Pins whose differences overlap share one selector.
# Selector terms are nets of either design that hold wherever a difference
# shows; they are picked greedily until S ? Q : old equals the patched
# function on every simulated pattern of every round. Where no such S of at
# most RECTIFY_TERMS terms exists, the pin's patched cone is copied.
# Equivalence of the edited netlist is proved after layout, so a wrong pick
# cannot pass.
RECTIFY_ROUNDS = 6
RECTIFY_TERMS = 8
RECTIFY_TERM_CELLS = 8


def ones(value):
    return bin(value).count("1")


def fan_in(design, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver and driver[0] == "logic":
            instance = design.netlist.instances[driver[1]]
            for pin in instance.pins:
                if design.cells[instance.master]["pins"][pin] != "output":
                    stack.append(design.pin_nets[(driver[1], pin)])
    seen.discard("0")
    seen.discard("1")
    return seen


def rectify(release, patched, changed, new_registers, mask, usable, reusable):
    rounds = range(len(release.rounds))
    delta = {}
    for key, net, _, _ in changed:
        if key[0] != "pin":
            continue
        old = release.sink_net[key]
        words = [patched.rounds[r][net] ^ release.rounds[r][old] for r in rounds]
        if any(words):
            delta[key] = (net, old, words)

    groups = []
    for key, (net, old, words) in delta.items():
        joined = [group for group in groups if any(group["seen"][r] & words[r] for r in rounds)]
        group = {"pins": [key], "seen": list(words)}
        for other in joined:
            groups.remove(other)
            group["pins"] += other["pins"]
            group["seen"] = [group["seen"][r] | other["seen"][r] for r in rounds]
        groups.append(group)

    leaves = sorted(net for net, driver in patched.driver.items()
                    if driver[0] == "leaf" and driver[1] in new_registers)
    inputs = [patched.pin_nets[(name, pin)] for name in new_registers
              for pin in patched.netlist.instances[name].pins
              if patched.cells[patched.netlist.instances[name].master]["pins"][pin] != "output"]
    cone = sorted(fan_in(patched, inputs) - set(leaves))
    values = [("constant", "0", 0), ("constant", "1", 0)] + [("leaf", net, 1) for net in leaves] \
        + [("cone", net, 2) for net in cone]

    def word(design, net, inverted, r):
        value = design.rounds[r][net] if net not in ("0", "1") else (mask if net == "1" else 0)
        return value ^ mask if inverted else value

    results = []
    for group in groups:
        seen = group["seen"]
        picks = {}
        for key in group["pins"]:
            net = delta[key][0]
            best = None
            for kind, value, rank in values:
                for inverted in ((False,) if kind == "constant" else (False, True)):
                    bad = sum(ones((word(patched, value, inverted, r) ^ patched.rounds[r][net]) & seen[r]) for r in rounds)
                    score = (bad, rank, inverted)
                    if best is None or score < best[0]:
                        best = (score, kind, value, inverted)
            if best[0][0] == 0 and best[1] == "leaf" and best[3]:
                for load, pin in patched.loads.get(best[2], []):
                    instance = patched.netlist.instances.get(load)
                    if instance is not None and instance.master.startswith("INV"):
                        output = [patched.pin_nets[(load, name)] for name in instance.pins
                                  if patched.cells[instance.master]["pins"][name] == "output"][0]
                        best = (best[0], "cone", output, False)
                        break
            if best[0][0] == 0:
                picks[key] = best[1:]
        if len(picks) != len(group["pins"]):
            continue

        # Cells that a patched term's cone would copy: its gates that no
        # release gate matches
        def copy_cost(net):
            cells = 0
            for inner in fan_in(patched, [net]):
                driver = patched.driver.get(inner)
                if driver and driver[0] == "logic" and not reusable(inner):
                    cells += 1
                    if cells > RECTIFY_TERM_CELLS:
                        break
            return cells

        terms = []
        for design, side in ((release, "release"), (patched, "patched")):
            nets = fan_in(design, [delta[key][0 if side == "patched" else 1] for key in group["pins"]])
            for net in sorted(nets):
                if side == "release" and not usable(net):
                    continue
                for inverted in (False, True):
                    words = [word(design, net, inverted, r) for r in rounds]
                    if all(seen[r] & ~words[r] == 0 for r in rounds):
                        cost = 0 if side == "release" else copy_cost(net)
                        if cost <= RECTIFY_TERM_CELLS:
                            terms.append((side, net, inverted, cost, words))

        # Misses of one pin in each form that its value allows
        def form_misses(key, selector):
            net, old, _ = delta[key]
            kind, value, inverted = picks[key]
            counts = {}
            for r in rounds:
                new = patched.rounds[r][net]
                before = release.rounds[r][old]
                chosen = word(patched, value, inverted, r)
                forms = {"mux": (selector[r] & chosen) | (~selector[r] & mask & before)}
                if kind == "constant" and value == "0":
                    forms["and_not"] = before & ~selector[r] & mask
                elif kind == "constant":
                    forms["or"] = before | selector[r]
                else:
                    forms["and_or"] = before | (selector[r] & chosen)
                for form, result in forms.items():
                    counts[form] = counts.get(form, 0) + ones(result ^ new)
            return counts

        def misses(selector):
            return sum(min(form_misses(key, selector).values()) for key in group["pins"])

        selector = [mask for _ in rounds]
        chosen = []
        left = misses(selector)
        # Each step takes the term that removes the most misses for each cell
        # that it copies.
        while left and len(chosen) < RECTIFY_TERMS:
            best = None
            for term in terms:
                trial = [selector[r] & term[4][r] for r in rounds]
                after = misses(trial)
                score = ((left - after) / (1 + term[3]), -after)
                if after < left and (best is None or score > best[0]):
                    best = (score, term, trial, after)
            if best is None:
                break
            chosen.append(best[1][:3])
            selector = best[2]
            left = best[3]
        if left:
            continue

        # Kept only where it copies fewer cells than the pins' own cones.
        cost = sum(term[3] + term[2] for term in terms if term[:3] in chosen)
        cost += (len(chosen) + 3) // 4 if len(chosen) > 1 else 0
        cost += sum(1 + (picks[key][0] != "constant" and picks[key][2]) for key in group["pins"])
        cones = sum(1 for inner in fan_in(patched, [delta[key][0] for key in group["pins"]])
                    if patched.driver.get(inner, ("",))[0] == "logic" and not reusable(inner))
        if cost >= cones:
            continue
        forms = {}
        for key in group["pins"]:
            counts = form_misses(key, selector)
            forms[key] = min((count, form == "mux", form) for form, count in counts.items())[2]
        results.append({"pins": group["pins"], "terms": chosen, "picks": picks, "forms": forms,
                        "patterns": sum(ones(seen[r]) for r in rounds)})
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

BITS = SEGMENT_BITS * SEGMENTS


def main():
    parser = argparse.ArgumentParser(description="ECO netlist edit from a release and a patched synthesis netlist")
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edit", required=True, help="Tcl netlist edit to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--copies", nargs="*", default=[], help="copy maps of layout (copy, original per line)")
    parser.add_argument("--no-reuse", action="store_true", help="copy every logic cell of the cones")
    parser.add_argument("--no-rectify", action="store_true", help="copy the cone of every changed pin")
    arguments = parser.parse_args()

    masters = set()
    for path in (arguments.release, arguments.patched):
        with open(path) as stream:
            masters.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", stream.read(), re.M))
    cells = read_liberty(arguments.liberty, masters)

    release = Design(arguments.release, arguments.top, cells)
    patched = Design(arguments.patched, arguments.top, cells)
    mask = (1 << BITS) - 1
    words = leaf_words()
    numbers = {}
    release.simulate(words, mask, numbers)
    patched.simulate(words, mask, numbers)
    release.rounds = [release.value]
    patched.rounds = [patched.value]
    if not arguments.no_rectify:
        for number in range(1, RECTIFY_ROUNDS):
            for design in (release, patched):
                design.simulate(leaf_words(number), mask, numbers)
                design.rounds.append(design.value)
        release.value, patched.value = release.rounds[0], patched.rounds[0]

    # Registers of one name and its copies must agree in each design.
    release_sinks = release.sinks()
    patched_sinks = patched.sinks()
    for design, sinks in ((release, release_sinks), (patched, patched_sinks)):
        for (name, pin), net in design.pin_nets.items():
            if design.kind(name) == "logic" or (name, pin) not in design.pin_nets:
                continue
            key = ("pin", canonical(name), pin)
            if key in sinks and sinks[key][1] != name and design.value.get(net) != design.value.get(sinks[key][0]):
                fail(f"{name} differs from {sinks[key][1]} at {pin}, so it is no copy")

    release_names = {canonical(name) for name in release.netlist.instances if release.kind(name) != "logic"}
    new_registers = {name for name in patched.netlist.instances
                     if patched.kind(name) != "logic" and canonical(name) not in release_names}
    for name in new_registers:
        if patched.kind(name) != "sequential":
            fail(f"{name} is a new macro, which an ECO cannot add")
    patched_names = {canonical(name) for name in patched.netlist.instances}
    removed = sorted(release_names - patched_names)
    if removed:
        fail(f"registers or macros gone from the patched design: {', '.join(removed[:5])}")

    # A pin whose net reads other leaves is taken as changed even where the
    # simulation sees no difference, since a rare difference can hide there.
    changed = []
    for key, (net, name) in sorted(patched_sinks.items()):
        if name in new_registers:
            continue
        if key not in release_sinks:
            fail(f"{key} has no counterpart in the release")
        old = release_sinks[key][0]
        if patched.value[net] != release.value[old] or patched.support[net] != release.support[old]:
            differ = bin(patched.value[net] ^ release.value[old]).count("1")
            reads = bin(patched.support[net] & ~release.support[old]).count("1")
            changed.append((key, net, differ, reads))

    # Registers that have copies: those of synthesis by their names, those of
    # layout by its copy map
    copied = {canonical(name) for name in release.netlist.instances if canonical(name) != name}
    for path in arguments.copies:
        with open(path) as stream:
            for line in stream:
                if line.strip():
                    copied.add(canonical(line.split()[1].replace("\\", "")))
    edit = Edit(release, patched, not arguments.no_reuse, copied)
    edit.new_registers = new_registers
    edit.emit("# Netlist edit written by scripts/eco_patch.py")
    edit.emit("")
    edit.emit("# New registers")
    clocks = {}
    for name in sorted(new_registers):
        instance = patched.netlist.instances[name]
        edit.emit(f"make_instance {tcl_name(plain(name))} {instance.master}")
        edit.counts[instance.master] = edit.counts.get(instance.master, 0) + 1
        for pin in instance.pins:
            if pin in cells[instance.master]["pins"] and cells[instance.master]["pins"][pin] == "output":
                net = f"eco_q_{len(edit.made) + 1}"
                edit.emit(f"make_net {net}")
                edit.emit(f"connect_pin {net} {tcl_name(plain(name) + '/' + pin)}")
                edit.made[patched.pin_nets[(name, pin)]] = net

    edit.emit("")
    edit.emit("# Cones of the new registers")
    for name in sorted(new_registers):
        instance = patched.netlist.instances[name]
        cell = cells[instance.master]
        for pin in sorted(instance.pins):
            if cell["pins"][pin] == "output":
                continue
            source = patched.pin_nets[(name, pin)]
            if pin in cell["clocks"]:
                driver = patched.driver[source]
                clocks[plain(name)] = driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}"
                continue
            edit.emit(f"connect_pin {edit.net(source)} {tcl_name(plain(name) + '/' + pin)}")

    release.sink_net = {key: net for key, (net, _) in release_sinks.items()}
    rectified = [] if arguments.no_rectify else rectify(release, patched, changed, new_registers, mask, edit.usable, edit.reusable)
    kept = set()
    for group in rectified:
        kept.update(group["pins"])
        edit.emit("")
        edit.emit(f"# Changed pins kept on their old cones behind a selector of {len(group['terms'])} terms")
        for key in group["pins"]:
            edit.emit(f"set ::eco_old({len(edit.old_nets)}) [eco_pin_net {tcl_name(key[1])} {key[2]}]")
            edit.old_nets[key] = f"$::eco_old({len(edit.old_nets)})"
        selector = edit.and_of([edit.invert(edit.release_net(net) if side == "release" else edit.net(net)) if inverted
                                else (edit.release_net(net) if side == "release" else edit.net(net))
                                for side, net, inverted in group["terms"]])
        selector_low = None
        for key in group["pins"]:
            kind, value, inverted = group["picks"][key]
            form = group["forms"][key]
            old_net = edit.old_nets[key]
            if form in ("and_not", "mux") and selector_low is None:
                selector_low = edit.invert(selector)
            if form == "and_not":
                output = edit.gate("AND2x2_ASAP7_75t_L", {"A": old_net, "B": selector_low})
            elif form == "or":
                output = edit.gate("OR2x2_ASAP7_75t_L", {"A": old_net, "B": selector})
            else:
                chosen = edit.net(value)
                if inverted:
                    chosen = edit.invert(chosen)
                if form == "and_or":
                    output = edit.gate("AO21x1_ASAP7_75t_L", {"A1": selector, "A2": chosen, "B": old_net})
                else:
                    output = edit.gate("AO22x1_ASAP7_75t_L", {"A1": selector, "A2": chosen,
                                                             "B1": selector_low, "B2": old_net})
            edit.emit(f"eco_move_pin {tcl_name(key[1])} {key[2]} {output}")

    edit.emit("")
    edit.emit("# Changed pins: each leaves its old net for the new cone")
    for key, net, _, _ in changed:
        if key in kept:
            continue
        if key[0] == "port":
            edit.emit(f"eco_move_port {{{key[1]}}} {edit.net(net)}")
        else:
            edit.emit(f"eco_move_pin {tcl_name(key[1])} {key[2]} {edit.net(net)}")

    edit.emit("")
    edit.emit("# Clocks of the new registers")
    for name, clock in sorted(clocks.items()):
        edit.emit(f"eco_clock {tcl_name(name)} {tcl_name(clock)}")

    # Old gates that die: those whose every load lies in a changed pin's old
    # cone, unless the edit reads them again.
    loads = {net: len(users) for net, users in release.loads.items()}
    dead_queue = [release_sinks[key][0] for key, *_ in changed if key not in kept]
    dead = set()
    while dead_queue:
        net = dead_queue.pop()
        loads[net] -= 1
        driver = release.driver.get(net)
        if loads[net] > 0 or driver is None or driver[0] != "logic":
            continue
        gate = driver[1]
        if gate in dead or gate in edit.reused:
            continue
        instance = release.netlist.instances[gate]
        outputs = [release.pin_nets[(gate, pin)] for pin in instance.pins
                   if cells[instance.master]["pins"][pin] == "output"]
        if any(loads.get(output, 0) > 0 for output in outputs):
            continue
        dead.add(gate)
        for pin in instance.pins:
            if cells[instance.master]["pins"][pin] != "output":
                dead_queue.append(release.pin_nets[(gate, pin)])

    edit.emit("")
    edit.emit("# Old gates that die once the changed pins leave them")
    for gate in sorted(dead):
        edit.emit(f"eco_dying {tcl_name(gate)}")

    with open(arguments.edit, "w") as stream:
        stream.write("\n".join(edit.lines) + "\n")

    release_cells = len(release.netlist.instances)
    patched_cells = len(patched.netlist.instances)
    added = sum(edit.counts.values())
    with open(arguments.report, "w") as stream:
        stream.write(f"release cells {release_cells}\n")
        stream.write(f"patched cells {patched_cells}\n")
        stream.write(f"synthesis adds {patched_cells - release_cells}\n")
        stream.write(f"simulation bits {BITS}\n")
        stream.write(f"new registers {len(new_registers)}\n")
        stream.write(f"changed pins {len(changed)}\n")
        stream.write(f"rectification rounds {len(release.rounds)}\n")
        stream.write(f"pins kept behind a selector {len(kept)}\n")
        for group in rectified:
            terms = " & ".join(("!" if inverted else "") + f"{side}:{net}" for side, net, inverted in group["terms"])
            stream.write(f"selector {terms} over {group['patterns']} differing patterns, "
                         f"for {len(group['pins'])} pins\n")
        stream.write(f"cells added {added}\n")
        stream.write(f"release gates read again {len(edit.reused)}\n")
        stream.write(f"old gates that die {len(dead)}\n")
        for master, count in sorted(edit.counts.items()):
            stream.write(f"added {master} {count}\n")
        for name in sorted(new_registers):
            stream.write(f"new register {plain(name)} clock {clocks.get(plain(name), '-')}\n")
        for key, _, differ, reads in changed:
            stream.write(f"changed {' '.join(key)}: differs in {differ} of {BITS} patterns, reads {reads} new leaves\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
