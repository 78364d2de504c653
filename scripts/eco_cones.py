#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, and the gates to copy for them.

Synthesis of a patched RTL restructures logic far from the change, so nets are matched by function,
not by structure. Both netlists are simulated over the same random words, with each port, register
output and macro output given the same value in both by its name. A register of the new netlist whose
data or clock enable differs from the old one's has changed, and a register that the old netlist lacks
is new. The gates to copy are those of the new netlist whose function the old netlist does not compute,
from such a register's pins back to nets that it does (or their complement, through an inverter). The
result is plain data for the layout script that edits the routed database.
"""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.setrecursionlimit(200000)

WORDS = 64
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# A net that is almost constant over the random words (a wide compare, say) could match another such net
# by chance, so it is never taken from the old netlist and is copied instead.
MIN_MINORITY = 64


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_cells(paths):
    """cell -> {pin: (direction, function)}; a bus gives its bits its own direction"""
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", re.M)
    pin_start = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{")
    direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
    function = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(match.start(), match[1]) for match in cell_start.finditer(text)]
        for index, (position, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[position:end]
            pins = cells.setdefault(cell, {})
            matches = list(pin_start.finditer(body))
            for number, match in enumerate(matches):
                stop = matches[number + 1].start() if number + 1 < len(matches) else len(body)
                group = body[match.end():stop]
                found = direction.search(group)
                if found and match[2] not in pins:
                    logic = function.search(group)
                    pins[match[2]] = (found[1], logic[1] if logic else None)
    if not cells:
        sys.exit("eco_cones: no cells in the Liberty files")
    return cells


def compile_function(text):
    """a Liberty function as a Python function of the input words"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda {', '.join(names)}: {expression}")


def split_net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",") if item.strip()]
    return [text]


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def leaf_words(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=numpy.uint64)


ALL_ONES = numpy.full(WORDS, 2**64 - 1, dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


class Netlist:
    def __init__(self, path, library, standard):
        self.path = path
        self.library = library
        self.standard = standard
        text = Path(path).read_text()
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        instance = re.compile(r"^  ([A-Za-z_]\w*) (\\\S+|[\w$\[\].]+)\s*\(\n(.*?)\n  \);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for master, name, body in instance.findall(text):
            name = name[1:] if name.startswith("\\") else name
            if master not in library:
                sys.exit(f"eco_cones: {path}: cell {master} of {name} is in no Liberty file")
            pins = {}
            for pin, nets in connection.findall(body):
                bits = split_net_list(nets)
                if len(bits) == 1:
                    pins[pin] = bits[0].replace("\\", "").strip()
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.replace("\\", "").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        if not self.cells:
            sys.exit(f"eco_cones: {path}: no cells")
        self.values = {}

    def direction(self, master, pin):
        pins = self.library[master]
        found = pins.get(pin, pins.get(pin.split("[")[0]))
        if found is None:
            sys.exit(f"eco_cones: {self.path}: pin {pin} of {master} has no direction")
        return found[0]

    def function(self, master):
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        return re.sub(r"x\d+(p\d+)?$", "", base)

    def is_register(self, name):
        return bool(FLOP.match(self.cells[name][0]))

    def is_gate(self, name):
        master = self.cells[name][0]
        return master in self.standard and not self.is_register(name) and self.function(master) != "ICG"

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}

    def leaf(self, net):
        """the name that gives a net its random words, or None for a gate's output"""
        constant = re.fullmatch(r"\d*'[bh]([01])", net)
        if constant:
            return "const" + constant[1]
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            sys.exit(f"eco_cones: {self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.is_register(name):
            return f"register:{register_name(name)}:{pin}"
        if master not in self.standard:
            return f"macro:{name}:{pin}"
        if self.function(master) == "ICG":
            return f"gate:{name}:{pin}"
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf == "const0":
            result = ZEROS
        elif leaf == "const1":
            result = ALL_ONES
        elif leaf is not None:
            result = leaf_words(leaf)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            text = self.library[master][pin][1]
            if text is None:
                sys.exit(f"eco_cones: {master}/{pin} has no function")
            names, evaluate = FUNCTIONS.setdefault(text, compile_function(text))
            result = evaluate(*[self.value(pins[input_pin]) for input_pin in names])
            if not names:
                result = ALL_ONES if int(result) & 1 else ZEROS
            if result.dtype != numpy.uint64:
                sys.exit(f"eco_cones: {master}/{pin} evaluates to {result.dtype}")
        self.values[net] = result
        return result

    def key(self, net):
        return self.value(net).tobytes()


FUNCTIONS = {}


def balanced(words):
    ones = int(sum(bin(int(word)).count("1") for word in words))
    return min(ones, WORDS * 64 - ones) >= MIN_MINORITY


def tcl_word(text):
    return "{" + str(text) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="every cell's and macro's Liberty")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's standard-cell Liberty files")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True, help="edit data for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_cells(args.liberty)
    standard = set(read_cells(args.cells))
    old = Netlist(args.old, library, standard)
    new = Netlist(args.new, library, standard)

    # nets of the old netlist by function, a gate's own output before a buffer's
    old_nets = {}
    for net in sorted(old.driver, key=lambda net: (not old.is_gate(old.driver[net][0])
                                                   or old.function(old.cells[old.driver[net][0]][0]) == "BUF", net)):
        name, pin = old.driver[net]
        if old.is_gate(name) or old.leaf(net) is not None:
            old_nets.setdefault(old.key(net), net)
    for net in sorted(old.inputs):
        old_nets.setdefault(old.key(net), net)

    # clock of a register: the port, or a gate with its enable's function
    def clock_of(netlist, net):
        leaf = netlist.leaf(net)
        if leaf.startswith("port:"):
            return ("port", leaf[5:])
        if leaf.startswith("gate:"):
            name = netlist.driver[net][0]
            pins = netlist.cells[name][1]
            return ("gate", netlist.key(pins["ENA"]), clock_of(netlist, pins["CLK"]))
        sys.exit(f"eco_cones: {netlist.path}: clock net {net} comes from neither a port nor a clock gate")

    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for register in sorted(set(new_registers) & set(old_registers)):
        new_master, new_pins = new.cells[new_registers[register]]
        old_master, old_pins = old.cells[old_registers[register]]
        differs = []
        if new.function(new_master) != old.function(old_master):
            differs.append("kind")
        for pin in sorted(new_pins):
            if new.direction(new_master, pin) != "input":
                continue
            if pin == "CLK":
                if clock_of(new, new_pins[pin]) != clock_of(old, old_pins[pin]):
                    differs.append(pin)
            elif pin not in old_pins or new.key(new_pins[pin]) != old.key(old_pins[pin]):
                differs.append(pin)
        if differs:
            changed.append((register, differs))

    # outputs and macro pins must keep their function, because the edit covers registers alone
    faults = []
    for port in sorted(new.outputs):
        if port in new.driver and new.key(port) != old.key(port):
            faults.append(f"output {port} changed")
    for name, (master, pins) in sorted(new.cells.items()):
        if master in standard or name not in old.cells:
            continue
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "input" and pin != "clk" and pin in old.cells[name][1] \
                    and new.key(net) != old.key(old.cells[name][1][pin]):
                faults.append(f"macro pin {name}/{pin} changed")
    if removed:
        faults.append(f"registers removed: {' '.join(removed)}")
    for kind in [register for register, pins in changed if "kind" in pins]:
        faults.append(f"register {kind} changed its kind")
    if faults:
        sys.exit("eco_cones: " + "\neco_cones: ".join(faults))

    # gates to copy, from each target pin back to nets that the old netlist computes
    copied = {}
    references = {}
    inverters = {}
    old_gates = {}
    for name in old.cells:
        if old.function(old.cells[name][0]) == "ICG":
            old_gates.setdefault(clock_of(old, old.cells[name][1]["GCLK"]), name)

    def old_reference(net):
        leaf = old.leaf(net)
        if leaf is not None and leaf.startswith("port:"):
            return ("port", net)
        if leaf is not None and leaf.startswith("register:"):
            return ("register", old.driver[net][0], old.driver[net][1])
        if leaf is not None and leaf.startswith("macro:"):
            return ("macro", old.driver[net][0], old.driver[net][1])
        return ("old", net, old.driver[net][0], old.driver[net][1])

    def reference(net):
        if net in references:
            return references[net]
        leaf = new.leaf(net)
        words = new.value(net)
        key = words.tobytes()
        if leaf in ("const0", "const1"):
            result = ("const", leaf[-1])
        elif leaf is not None and leaf.startswith("port:"):
            result = ("port", net)
        elif leaf is not None and leaf.startswith("register:"):
            register = leaf.split(":")[1]
            if register in old_registers:
                result = ("register", old_registers[register], new.driver[net][1])
            else:
                result = ("new", net)
                copy(new.driver[net][0])
        elif leaf is not None and leaf.startswith("macro:"):
            result = ("macro", new.driver[net][0], new.driver[net][1])
        elif leaf is not None and leaf.startswith("gate:"):
            clock = clock_of(new, net)
            if clock in old_gates:
                result = ("gate", old_gates[clock])
            else:
                result = ("new", net)
                copy(new.driver[net][0])
        elif key in old_nets and balanced(words):
            result = old_reference(old_nets[key])
        elif (~words).tobytes() in old_nets and balanced(words):
            source = old_reference(old_nets[(~words).tobytes()])
            inverter = f"eco_inv_{len(inverters)}"
            inverters[inverter] = source
            result = ("new", inverter + "_out")
            copied[inverter] = (args.inverter, [("A", source), ("Y", result)])
        else:
            name, pin = new.driver[net]
            result = ("new", net)
            copy(name)
        references[net] = result
        return result

    def clock_reference(net):
        leaf = new.leaf(net)
        if leaf.startswith("port:"):
            return ("clock", net)
        return reference(net)

    def copy(name):
        if name in copied:
            return
        master, pins = new.cells[name]
        copied[name] = None
        connections = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                connections.append((pin, ("new", net)))
            elif pin == "CLK":
                connections.append((pin, clock_reference(net)))
            else:
                connections.append((pin, reference(net)))
        copied[name] = (master, connections)

    for register in added:
        copy(new_registers[register])
    targets = []
    for register, pins in changed:
        connections = new.cells[new_registers[register]][1]
        for pin in pins:
            net = connections[pin]
            targets.append((old_registers[register], pin, clock_reference(net) if pin == "CLK" else reference(net)))

    names = sorted(copied, key=lambda name: (FLOP.match(copied[name][0]) is not None, name))

    def word(item):
        return tcl_word(" ".join(tcl_word(part) for part in item))

    with open(args.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_cones.py from {args.old} and {args.new}, do not edit\n")
        handle.write("set eco_cells {\n")
        for name in names:
            master, connections = copied[name]
            pins = " ".join(tcl_word(f"{pin} {word(ref)}") for pin, ref in connections)
            handle.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_targets {\n")
        for cell, pin, target in targets:
            handle.write(f"  {{{tcl_word(cell)} {pin} {word(target)}}}\n")
        handle.write("}\n")

    kinds = defaultdict(int)
    for name in names:
        kinds[copied[name][0]] += 1
    sources = defaultdict(int)
    for result in list(references.values()) + list(inverters.values()):
        sources[result[0]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"old netlist: {len(old.cells)} cells, {len(old_registers)} registers ({args.old})\n")
        handle.write(f"new netlist: {len(new.cells)} cells, {len(new_registers)} registers ({args.new})\n")
        handle.write(f"random words: {WORDS} of 64 bits a net\n\n")
        handle.write(f"new registers: {len(added)}\n")
        for register in added:
            handle.write(f"  {register}\n")
        handle.write(f"\nregisters whose next state changed: {len(changed)}\n")
        for register, pins in changed:
            handle.write(f"  {register} ({', '.join(pins)})\n")
        handle.write(f"\ncells copied: {len(names)} ({len(inverters)} inverters for complements)\n")
        for master in sorted(kinds):
            handle.write(f"  {master:28s} {kinds[master]}\n")
        handle.write("\ncone inputs by source: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sources.items())) + "\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
