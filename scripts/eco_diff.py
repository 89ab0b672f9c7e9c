#!/usr/bin/env python3
"""Derive a functional ECO from the synthesized netlists of the frozen and the patched RTL."""

import argparse
import fnmatch
import glob
import gzip
import random
import os
import re
import sys
from collections import defaultdict

# Cells that hold state or clocks, whose outputs end a logic cone
STATE_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "fakeregfile")
CLOCK_PINS = {"CLK", "clk"}


def read_directions(lef_files):
    """Pin directions of every cell from its LEF."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_files):
    """Boolean function of every output pin of the combinational cells, from Liberty."""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def evaluate(expression, values, mask):
    """Evaluate a Liberty function on bit vectors held in integers."""
    text = expression.replace(" ", "")
    position = 0

    def expr():
        nonlocal position
        value = term()
        while position < len(text) and text[position] in "+|":
            position += 1
            value |= term()
        return value

    def term():
        nonlocal position
        value = factor()
        while position < len(text) and (text[position] in "*&^" or text[position] in "(!" or text[position].isalnum()):
            operator = text[position]
            if operator in "*&^":
                position += 1
            other = factor()
            value = value ^ other if operator == "^" else value & other
        return value

    def factor():
        nonlocal position
        if text[position] == "!":
            position += 1
            return ~factor() & mask
        if text[position] == "(":
            position += 1
            value = expr()
            position += 1
        else:
            match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", text[position:])
            name = match.group(0)
            position += len(name)
            value = mask if name == "1" else 0 if name == "0" else values[name]
        while position < len(text) and text[position] == "'":
            position += 1
            value = ~value & mask
        return value

    result = expr()
    if position != len(text):
        raise SystemExit(f"eco_diff: cannot read the function {expression}")
    return result


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;\[\]:]|\S")


def clean(name):
    """Net or instance name without Verilog escaping."""
    # The database keeps the brackets of an escaped name escaped, apart from the bit select of a bus
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """A flat structural netlist: instances, their pin nets, and the ports."""

    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "inout"):
                continue
            elif words[0] == "assign":
                raise SystemExit(f"eco_diff: {path} holds an assign, which this reader does not take: {statement[:80]}")
            else:
                self.instance(statement)

    def declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        names = match.group(3) if match else text
        for name in names.split(","):
            name = clean(name.strip())
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_diff: cannot read the statement: {statement[:120]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, flags=re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [clean(item.strip()) for item in value[1:-1].split(",")]
                width = len(items)
                for position, item in enumerate(items):
                    pins[f"{pin}[{width - 1 - position}]"] = item
            else:
                pins[pin] = clean(value)
        self.cells[name] = master
        self.pins[name] = pins

    def direction(self, name, pin):
        master = self.cells[name]
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"eco_diff: no LEF for {master}")
        base = pin.split("[")[0]
        if pin in table:
            return table[pin]
        if base in table:
            return table[base]
        raise SystemExit(f"eco_diff: {master} has no pin {pin}")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_diff: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_state(self, name):
        return self.cells[name].startswith(STATE_PREFIXES)

    def is_buffer(self, name):
        return self.cells[name].startswith("BUF")


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    return re.sub(r"x(p)?\d+f?_ASAP7_75t_\w+$", "", master)


class Vectors:
    """Random simulation of the logic cone behind each net, from the same random values at state outputs,
    ports and constants in both netlists."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if re.match(r"\d+'[bh]", net):
            return self.mask if int(net.split("'")[1][1:], 16 if "'h" in net else 2) else 0
        if net not in netlist.driver:
            key = ("port", net)
        else:
            name, pin = netlist.driver[net]
            if not netlist.is_state(name):
                return None
            key = ("state", name, pin)
        # Draw a quarter of the patterns with ones rare and a quarter with ones common, so that wide compares
        # and long carries also toggle
        source = random.Random(f"{self.seed}/{key}")
        quarter = self.width // 4
        uniform = source.getrandbits(self.width - 2 * quarter)
        rare = source.getrandbits(quarter) & source.getrandbits(quarter) & source.getrandbits(quarter)
        common = source.getrandbits(quarter) | source.getrandbits(quarter) | source.getrandbits(quarter)
        return uniform | (rare << (self.width - 2 * quarter)) | (common << (self.width - quarter))

    def of(self, net):
        # Walk the cone depth first, and evaluate each cell once all its inputs are known
        stack = [(net, False)]
        open_nets = set()
        while stack:
            top, expanded = stack.pop()
            if top in self.memo:
                continue
            if not expanded and top in open_nets:
                raise SystemExit(f"eco_diff: a logic loop runs through net {top}")
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                continue
            name, pin = self.netlist.driver[top]
            inputs = [(p, n) for p, n in sorted(self.netlist.pins[name].items())
                      if self.netlist.direction(name, p) != "OUTPUT"]
            if not expanded:
                open_nets.add(top)
                stack.append((top, True))
                stack.extend((n, False) for p, n in inputs if n not in self.memo)
                continue
            master = self.netlist.cells[name]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_diff: no function for {master} pin {pin}")
            self.memo[top] = evaluate(function, {p: self.memo[n] for p, n in inputs}, self.mask)
            open_nets.discard(top)
        return self.memo[net]


def support(netlist, net, memo):
    """State outputs and ports that the cone behind a net reads."""
    if net in memo:
        return memo[net]
    stack = [(net, False)]
    while stack:
        top, expanded = stack.pop()
        if top in memo:
            continue
        if re.match(r"\d+'[bh]", top):
            memo[top] = frozenset()
            continue
        if top not in netlist.driver:
            memo[top] = frozenset([("port", top)])
            continue
        name, pin = netlist.driver[top]
        if netlist.is_state(name):
            memo[top] = frozenset([(name, pin)])
            continue
        inputs = [n for p, n in netlist.pins[name].items() if netlist.direction(name, p) != "OUTPUT"]
        if not expanded:
            stack.append((top, True))
            stack.extend((n, False) for n in inputs if n not in memo)
            continue
        memo[top] = frozenset().union(*(memo[n] for n in inputs))
    return memo[net]


def points(netlist):
    """Every data pin of a state cell or macro, and every output port, with its net."""
    found = {}
    for name, pins in netlist.pins.items():
        if not netlist.is_state(name):
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS or netlist.direction(name, pin) == "OUTPUT":
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def clock_source(netlist, name):
    """The state cell, port or constant whose output clocks a cell, through buffers."""
    pin = "CLK" if "CLK" in netlist.pins[name] else "clk"
    net = netlist.pins[name].get(pin)
    while net in netlist.driver:
        driver, driver_pin = netlist.driver[net]
        if not netlist.is_buffer(driver):
            return f"{driver}/{driver_pin}"
        net = netlist.pins[driver]["A"]
    return net


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the logic cells")
    parser.add_argument("--edited", help="netlist of the edited database, to compare with the patched netlist")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that layout inserts, left out of the comparison")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns a net")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--whole", default="", help="file of registers whose logic is copied whole, one a line")
    parser.add_argument("--tcl", help="edit list for the ECO stage")
    parser.add_argument("--report")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_directions(lefs)
    print(f"eco_diff: pin directions of {len(directions)} cells from {len(lefs)} LEF files")
    patched = Netlist(args.patched, directions)
    liberty = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    functions = read_functions(liberty)
    print(f"eco_diff: functions of {len(functions)} cells from {len(liberty)} Liberty files")

    # Compare the edited database with the patched netlist at every register, gate, macro pin and output
    if args.edited:
        edited = Netlist(args.edited, directions)
        edited_vectors = Vectors(edited, functions, args.patterns, args.seed)
        patched_vectors = Vectors(patched, functions, args.patterns, args.seed)
        edited_points = points(edited)
        missing = 0
        differ = 0
        compared = 0
        for key, net in sorted(points(patched).items()):
            if key[0] == "port" and any(key[1].startswith(prefix) for prefix in args.inserted):
                continue
            if key not in edited_points:
                print(f"eco_diff: the edited netlist has no point {key[0]}/{key[1]}")
                missing += 1
                continue
            compared += 1
            if edited_vectors.of(edited_points[key]) != patched_vectors.of(net):
                print(f"eco_diff: the edited netlist differs at {key[0]}/{key[1]}")
                differ += 1
        print(f"eco_diff: {compared} points compared over {args.patterns} patterns, {differ} differ, {missing} missing")
        return 1 if differ or missing or compared == 0 else 0

    # Compare the logic in front of every state cell, macro and output
    if not (args.frozen and args.database and args.tcl and args.report):
        parser.error("--frozen, --database, --tcl and --report are needed to derive the ECO")
    frozen = Netlist(args.frozen, directions)
    print(f"eco_diff: frozen netlist {len(frozen.cells)} cells, patched netlist {len(patched.cells)} cells")
    frozen_points = points(frozen)
    patched_points = points(patched)
    frozen_signatures = Vectors(frozen, functions, args.patterns, args.seed)
    patched_signatures = Vectors(patched, functions, args.patterns, args.seed)
    # A point has changed where its logic reads other registers or ports than before, or where random patterns
    # tell the two apart. Equal patterns over the same inputs are no proof, so the ECO stage checks the edited
    # netlist against the patched one by equivalence before it routes.
    changed = []
    new_points = []
    frozen_support = {}
    patched_support = {}
    for key, net in sorted(patched_points.items()):
        if key[0] != "port" and key[0] not in frozen.cells:
            new_points.append(key)
        elif key not in frozen_points:
            changed.append(key)
        elif support(patched, net, patched_support) != support(frozen, frozen_points[key], frozen_support):
            changed.append(key)
        elif patched_signatures.of(net) != frozen_signatures.of(frozen_points[key]):
            changed.append(key)
    gone = sorted(key for key in frozen_points if key not in patched_points)
    new_cells = sorted(name for name in patched.cells if patched.is_state(name) and name not in frozen.cells)
    removed_cells = sorted(name for name in frozen.cells if frozen.is_state(name) and name not in patched.cells)
    print(f"eco_diff: {len(changed)} changed points, {len(new_points)} points of {len(new_cells)} new state cells")
    if removed_cells or gone:
        print(f"eco_diff: the patched netlist drops {len(removed_cells)} state cells and {len(gone)} points, "
              "which this ECO does not take")
        for key in gone[:20]:
            print(f"eco_diff: dropped {key}")
        return 1

    # Check that every kept state cell keeps its master's function and its clock
    for name in patched.cells:
        if patched.is_state(name) and name in frozen.cells:
            if function_of(patched.cells[name]) != function_of(frozen.cells[name]):
                print(f"eco_diff: {name} changes from {frozen.cells[name]} to {patched.cells[name]}")
                return 1
            if clock_source(patched, name) != clock_source(frozen, name):
                print(f"eco_diff: {name} changes its clock from {clock_source(frozen, name)} to "
                      f"{clock_source(patched, name)}")
                return 1

    # Find the nets of the start database that the copied logic can read instead of computing them again
    # A net stands in only where its random patterns are neither almost all zeros nor almost all ones, because
    # such a net can match another one by chance.
    database = Netlist(args.database, directions)
    database_signatures = Vectors(database, functions, args.patterns, args.seed)
    print(f"eco_diff: start database {len(database.cells)} cells")
    frozen_nets = {}
    low = args.patterns // 100
    for net, (name, pin) in sorted(database.driver.items(), key=lambda item: database.is_buffer(item[1][0])):
        if database.is_state(name) or database.cells[name].startswith(("TIE", "TAPCELL")):
            continue
        vector = database_signatures.of(net)
        ones = bin(vector).count("1")
        if low < ones < args.patterns - low and vector not in frozen_nets:
            frozen_nets[vector] = (name, pin)
    kept = {}
    whole = set()
    if args.whole:
        with open(args.whole) as handle:
            whole = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    for net in patched.driver:
        name, pin = patched.driver[net]
        if patched.is_state(name):
            continue
        vector = patched_signatures.of(net)
        if vector in frozen_nets:
            kept[net] = frozen_nets[vector]
    print(f"eco_diff: {len(kept)} nets of the patched netlist equal a net of the frozen one")

    # Collect the cones to copy
    copy = set()
    whole_nets = set()
    stack = [patched_points[key] for key in changed + new_points]
    for key in changed + new_points:
        if any(fnmatch.fnmatchcase(key[0].replace("\\", ""), pattern) for pattern in whole):
            stack_whole = [patched_points[key]]
            while stack_whole:
                net = stack_whole.pop()
                if net in whole_nets or net not in patched.driver:
                    continue
                name, pin = patched.driver[net]
                if patched.is_state(name):
                    continue
                whole_nets.add(net)
                stack_whole.extend(n for p, n in patched.pins[name].items() if patched.direction(name, p) != "OUTPUT")
    for net in whole_nets:
        kept.pop(net, None)
    print(f"eco_diff: {len(whole_nets)} nets copied whole for {len(whole)} listed registers")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in patched.driver:
            continue
        name, pin = patched.driver[net]
        if patched.is_state(name) or net in kept:
            continue
        copy.add(name)
        for input_pin, input_net in patched.pins[name].items():
            if patched.direction(name, input_pin) != "OUTPUT":
                stack.append(input_net)
    print(f"eco_diff: {len(copy)} logic cells to copy from the patched netlist")

    # Name the copied cells and nets apart from the database's own
    new_net = {}

    def reference(net):
        """How the ECO stage finds a net of the patched netlist in the database."""
        if re.match(r"\d+'[bh]", net):
            value = int(net.split("'")[1][1:], 16 if "'h" in net else 2)
            return f"tie {value}"
        if net in patched.inputs and net not in patched.driver:
            return f"port {tcl_word(net)}"
        if net in kept:
            name, pin = kept[net]
            return f"pin {tcl_word(name)} {pin}"
        name, pin = patched.driver[net]
        if name in copy:
            if net not in new_net:
                new_net[net] = f"eco_net_{len(new_net)}"
            return f"new {new_net[net]}"
        return f"pin {tcl_word(name)} {pin}"

    lines = ["# Generated by scripts/eco_diff.py from the synthesized netlists of the frozen and the patched RTL"]
    lines.append(f"# frozen {os.path.basename(args.frozen)}: {len(frozen.cells)} cells; "
                 f"patched {os.path.basename(args.patched)}: {len(patched.cells)} cells")

    # New logic cells with their connections
    lines.append("set eco_logic {")
    for name in sorted(copy):
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(patched.pins[name].items()))
        lines.append(f"  {{{tcl_word('eco_' + name.strip('_'))} {patched.cells[name]} {{{connections}}}}}")
    lines.append("}")

    # New state cells: master, data connections, and the kept cells that share their clock
    # Registers and gates of the frozen netlist by clock source, each kind apart, since a new gate hangs where
    # the gates of its clock hang and a new register where the registers do
    sources = defaultdict(list)
    for name in frozen.cells:
        if frozen.is_state(name) and not frozen.cells[name].startswith("fake"):
            kind = "gate" if frozen.cells[name].startswith("ICG") else "register"
            sources[(clock_source(frozen, name), kind)].append(name)
    used = {}
    lines.append("set eco_state {")
    for name in new_cells:
        source = clock_source(patched, name)
        kind = "gate" if patched.cells[name].startswith("ICG") else "register"
        if source.split("/")[0] in new_cells:
            group = f"new {tcl_word(source.split('/')[0])}"
        else:
            peers = sorted(sources.get((source, kind), []))
            if not peers:
                print(f"eco_diff: no kept {kind} shares the clock {source} of {name}")
                return 1
            group = f"peers {tcl_word(source + ' ' + kind)}"
            used[source + " " + kind] = peers
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(patched.pins[name].items())
                               if pin not in CLOCK_PINS and pin != "SE" and patched.direction(name, pin) != "OUTPUT")
        outputs = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(patched.pins[name].items())
                           if patched.direction(name, pin) == "OUTPUT")
        lines.append(f"  {{{tcl_word(name)} {patched.cells[name]} {{{connections}}} {{{outputs}}} {{{group}}}}}")
    lines.append("}")
    lines.append("set eco_peers {")
    for key, peers in sorted(used.items()):
        lines.append(f"  {tcl_word(key)} {{{' '.join(tcl_word(peer) for peer in peers)}}}")
    lines.append("}")

    # Kept pins whose logic changed
    lines.append("set eco_changed {")
    for key in changed:
        name, pin = key
        lines.append(f"  {{{tcl_word(name)} {pin} {{{reference(patched_points[key])}}}}}")
    lines.append("}")

    # Outputs of copied logic that reach the new state cells, so that the stage can find each by name
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/eco_diff.py\n")
        handle.write(f"frozen_cells {len(frozen.cells)}\npatched_cells {len(patched.cells)}\n")
        handle.write(f"new_state_cells {len(new_cells)}\nchanged_points {len(changed)}\n")
        handle.write(f"logic_to_copy {len(copy)}\nnew_nets {len(new_net)}\n")
        masters = defaultdict(int)
        for name in copy:
            masters[function_of(patched.cells[name])] += 1
        for name in new_cells:
            handle.write(f"new {name} {patched.cells[name]} clock {clock_source(patched, name)}\n")
        for name, pin in changed:
            handle.write(f"changed {name} {pin}\n")
        for function, count in sorted(masters.items(), key=lambda item: -item[1]):
            handle.write(f"copied {function} {count}\n")
    print(f"eco_diff: wrote {args.tcl} and {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
