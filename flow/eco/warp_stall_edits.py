# Edits of a functional change

# Run with openroad -python. Simulates the frozen and the patched synthesis
# register by register, and writes the edits that turn the start database
# into the patched function: the cells of every changed or new register's
# fan-in cone, copied from the patched synthesis, and the cells of the
# start database that only the old cones used.

import argparse
import collections
import gzip
import random
import re
import sys

import odb

sys.setrecursionlimit(200000)

# Groups of random patterns, each the AND of so many uniform words and then
# inverted or not: ones with probability 1/2, 1/8, 7/8, 1/32, 31/32, 1/128
# and 127/128
BIASES = [(1, False), (3, False), (3, True), (5, False), (5, True), (7, False), (7, True)]

# Prefix of the new cells and nets
NEW_CELL = "warp_stall_cell_"
NEW_NET = "warp_stall_net_"


def progress(text):
    print(f"warp-stall-edits: {text}", flush=True)


def plain(name):
    """Name without the Verilog escape, as both netlists and the database share it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def database_name(name):
    """Name as the database holds a hierarchical one read from Verilog."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """Flat structural netlist as yosys writes it."""

    def bus_bits(self, pin, expression, directions):
        """Bits of a bus pin tied to a slice or to a whole port bus."""
        width = sum(1 for term in directions if term.startswith(f"{pin}["))
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        else:
            name, high, low = expression, width - 1, 0
            if f"{name}[0]" not in self.ports:
                raise SystemExit(f"warp-stall-edits: cannot split {expression} over bus pin {pin}")
        if high - low + 1 != width:
            raise SystemExit(f"warp-stall-edits: {expression} does not fit bus pin {pin} of {width} bits")
        return {f"{pin}[{index}]": f"{name}[{low + index}]" for index in range(width)}

    def __init__(self, path, database):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]

        # Read the port declarations
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        # Read the cells, with bus pins split into bits
        cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for master_name, name, connections in cell_pattern.findall(body):
            if master_name in ("input", "output", "wire", "module", "assign"):
                continue
            master = database.findMaster(master_name)
            if master is None:
                raise SystemExit(f"warp-stall-edits: no master {master_name} in the database")
            directions = {term.getName(): term.getIoType() for term in master.getMTerms()}
            pins = {}
            for pin, expression in pin_pattern.findall(connections):
                if expression.startswith("{"):
                    bits = [plain(bit) for bit in expression[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif pin in directions or not expression:
                    if expression:
                        pins[pin] = plain(expression)
                else:
                    pins.update(self.bus_bits(pin, plain(expression), directions))
            name = plain(name)
            self.cells[name] = (master_name, master, pins)
            for pin, net in pins.items():
                if pin not in directions:
                    raise SystemExit(f"warp-stall-edits: {master_name} has no pin {pin}")
                if directions[pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        progress(f"read {path}: {len(self.cells)} cells, {len(self.ports)} port bits")


def kind(master):
    """Boundary kind of a master: block, sequential, tie or logic."""
    name = master.getName()
    if master.getType() in ("BLOCK", "RING", "PAD"):
        return "block"
    if any(term.getName() in ("CLK", "GCLK") for term in master.getMTerms()):
        return "sequential"
    if name.startswith("TIEHI") or name.startswith("TIELO"):
        return "tie"
    return "logic"


def liberty_functions(paths):
    """Output functions of every cell, by master and pin, from Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            master = re.match(r'\s*"?(\w+)"?', cell).group(1)
            for chunk in re.split(r"(?<!\w)pin\s*\(", cell)[1:]:
                pin = re.match(r'\s*"?(\w+)"?', chunk).group(1)
                match = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("timing")[0])
                if match:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"\w\s+\w", expression):
                        raise SystemExit(f"warp-stall-edits: cannot read the function of {master}/{pin}")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
                    functions[(master, pin)] = compile(f"({expression}) & mask", f"{master}/{pin}", "eval")
    return functions


class Simulator:
    """Bit-parallel values of every net on random register, macro and port values."""

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.group_patterns = patterns
        self.group_mask = (1 << patterns) - 1
        self.mask = (1 << (patterns * len(BIASES))) - 1
        self.memo = {}

    def leaf(self, key):
        """Random bits, in groups of patterns whose ones are rarer or commoner than half, so that wide decodes fire."""
        source = random.Random(key)
        value = 0
        for words, invert in BIASES:
            group = self.group_mask
            for _ in range(words):
                group &= source.getrandbits(self.group_patterns)
            if invert:
                group ^= self.group_mask
            value = (value << self.group_patterns) | group
        return value

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.netlist.driver.get(net)
        if source is None:
            result = 0
        elif source[0] == "port":
            result = self.leaf(f"port {source[1]}")
        else:
            name, pin = source
            master_name, master, pins = self.netlist.cells[name]
            if kind(master) in ("sequential", "block"):
                result = self.leaf(f"{name}/{pin}")
            else:
                function = self.functions.get((master_name, pin))
                if function is None:
                    raise SystemExit(f"warp-stall-edits: no function for {master_name}/{pin}")
                value = {other: self.of(net_of) for other, net_of in pins.items() if other != pin}
                result = eval(function, {"value": value, "mask": self.mask})
        self.memo[net] = result
        return result


class Exhaustive:
    """Values of a cone over every assignment of its support, one leaf a truth-table column."""

    def __init__(self, netlist, functions, columns):
        self.netlist = netlist
        self.functions = functions
        self.columns = columns
        self.mask = 1
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.netlist.driver.get(net)
        if source is None:
            result = 0
        elif source[0] == "port":
            result = self.columns[f"port {source[1]}"]
        else:
            name, pin = source
            master_name, master, pins = self.netlist.cells[name]
            if kind(master) in ("sequential", "block"):
                result = self.columns[f"{name}/{pin}"]
            else:
                value = {other: self.of(net_of) for other, net_of in pins.items() if other != pin}
                result = eval(self.functions[(master_name, pin)], {"value": value, "mask": self.mask})
        self.memo[net] = result
        return result


def support(netlist, net, memo):
    """Leaves of a net's fan-in cone."""
    if net in memo:
        return memo[net]
    source = netlist.driver.get(net)
    if source is None:
        result = frozenset()
    elif source[0] == "port":
        result = frozenset([f"port {source[1]}"])
    else:
        name, pin = source
        master_name, master, pins = netlist.cells[name]
        if kind(master) in ("sequential", "block"):
            result = frozenset([f"{name}/{pin}"])
        elif kind(master) == "tie":
            result = frozenset()
        else:
            result = frozenset().union(*(support(netlist, value, memo) for other, value in pins.items() if other != pin))
    memo[net] = result
    return result


def truth_columns(leaves):
    """One truth-table column per leaf over all assignments of the leaves."""
    count = len(leaves)
    size = 1 << count
    columns = {}
    for index, leaf in enumerate(sorted(leaves)):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        width = 2 * period
        pattern = block
        while width < size:
            pattern |= pattern << width
            width *= 2
        columns[leaf] = pattern & ((1 << size) - 1)
    return columns


def endpoints(netlist):
    """Register, macro and output port inputs, each with the net that drives it. Clock pins are left to the tree."""
    clock_nets = {"core_clk", "reg_clk"}
    for name, (master_name, master, pins) in netlist.cells.items():
        if kind(master) == "sequential":
            for pin, net in pins.items():
                if pin in ("CLK", "GCLK"):
                    clock_nets.add(net)
    found = {}
    for name, (master_name, master, pins) in netlist.cells.items():
        if kind(master) not in ("sequential", "block"):
            continue
        directions = {term.getName(): term.getIoType() for term in master.getMTerms()}
        for pin, net in pins.items():
            if directions[pin] == "OUTPUT" or net in clock_nets:
                continue
            found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def cone_cells(netlist, nets):
    """Logic and tie cells in the fan-in of the given nets, down to the boundaries."""
    cells = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name, pin = source
        master_name, master, pins = netlist.cells[name]
        if kind(master) not in ("logic", "tie") or name in cells:
            continue
        cells.add(name)
        stack.extend(value for other, value in pins.items() if other != pin)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Derive the edits of a functional change")
    parser.add_argument("--old", required=True, help="frozen synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--start", required=True, help="start database")
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns per net in each group")
    parser.add_argument("--exhaustive-leaves", type=int, default=24, help="most leaves of a cone decided exhaustively")
    args = parser.parse_args()

    # Read the start database and both synthesized netlists
    database = odb.dbDatabase.create()
    odb.read_db(database, args.start)
    block = database.getChip().getBlock()
    old = Netlist(args.old, database)
    new = Netlist(args.new, database)
    if old.ports != new.ports:
        raise SystemExit("warp-stall-edits: the patched top's ports differ from the frozen top's")

    # Simulate both tops on the same random register, macro and port values,
    # and take every endpoint whose value differs as changed. Equal values do
    # not prove equal functions, so sign-off's equivalence check has the last
    # word on the changed database.
    functions = liberty_functions(args.liberty)
    old_values = Simulator(old, functions, args.patterns)
    new_values = Simulator(new, functions, args.patterns)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = sorted(end for end in new_ends if end in old_ends and
                     new_values.of(new_ends[end]) != old_values.of(old_ends[end]))

    # Decide every endpoint whose cones read few enough leaves by all their
    # assignments, and count those that rest on the random patterns alone
    old_support = {}
    new_support = {}
    exhaustive = 0
    random_only = []
    for end in sorted(new_ends):
        if end not in old_ends or end in changed:
            continue
        leaves = support(old, old_ends[end], old_support) | support(new, new_ends[end], new_support)
        if len(leaves) > args.exhaustive_leaves:
            random_only.append((len(leaves), end))
            continue
        columns = truth_columns(leaves)
        mask = (1 << (1 << len(leaves))) - 1
        old_cone = Exhaustive(old, functions, columns)
        new_cone = Exhaustive(new, functions, columns)
        old_cone.mask = mask
        new_cone.mask = mask
        exhaustive += 1
        if old_cone.of(old_ends[end]) != new_cone.of(new_ends[end]):
            changed.append(end)
    changed.sort()
    for leaves, (name, pin) in sorted(random_only):
        if "register_block" in name or name.startswith("reg_"):
            progress(f"random only: {name}/{pin} reads {leaves} leaves")
    progress(f"{exhaustive} unchanged endpoints decided over every assignment of their leaves, "
             f"{len(random_only)} on random patterns only")
    added_ends = sorted(end for end in new_ends if end not in old_ends)
    removed_ends = sorted(end for end in old_ends if end not in new_ends)
    progress(f"{len(new_ends)} endpoints: {len(changed)} changed, {len(added_ends)} new, {len(removed_ends)} gone")

    # Sequential cells that the patched top adds or drops
    def sequential(netlist):
        return {name for name, (_, master, _) in netlist.cells.items() if kind(master) in ("sequential", "block")}

    added_registers = sorted(sequential(new) - sequential(old))
    removed_registers = sorted(sequential(old) - sequential(new))
    if removed_registers:
        raise SystemExit(f"warp-stall-edits: the patched top drops registers {removed_registers[:5]}; no rule for that")
    if any(end[0] == "port" for end in changed + added_ends):
        raise SystemExit("warp-stall-edits: an output port's cone changed; no rule for that")
    for name in added_registers:
        if not new.cells[name][0].startswith("DFFHQN"):
            raise SystemExit(f"warp-stall-edits: new sequential cell {name} is a {new.cells[name][0]}")
    progress(f"{len(added_registers)} new registers, none removed")

    # Database cells by plain name, and each database net's driver and loads
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    for name in set(old_ends) | set(new_ends):
        if name[0] != "port" and name[0] not in added_registers and name[0] not in instances:
            raise SystemExit(f"warp-stall-edits: {name[0]} of the synthesized top is not in the start database")

    # Cells of the old cones in the database that nothing else reads
    def database_kind(inst):
        return kind(inst.getMaster())

    changed_pins = set()
    candidates = set()
    stack = []
    for name, pin in changed:
        iterm = instances[name].findITerm(pin)
        changed_pins.add(iterm)
        stack.append(iterm.getNet())
    while stack:
        net = stack.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if database_kind(inst) not in ("logic", "tie") or inst.getName() in candidates:
                continue
            candidates.add(inst.getName())
            for other in inst.getITerms():
                if other.isInputSignal():
                    stack.append(other.getNet())
    removable = set(candidates)
    while True:
        keep = set()
        for name in removable:
            inst = block.findInst(name)
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                if net.getBTerms():
                    keep.add(name)
                for load in net.getITerms():
                    if load.isInputSignal() and load not in changed_pins and \
                            load.getInst().getName() not in removable:
                        keep.add(name)
        if not keep:
            break
        removable -= keep
    progress(f"{len(candidates)} database cells in the old cones, {len(removable)} read by nothing else")

    # Cells of the new cones, in the order of the patched netlist
    new_nets = [new_ends[end] for end in changed + added_ends]
    copied = cone_cells(new, new_nets)
    copied = [name for name in new.cells if name in copied]
    progress(f"{len(copied)} cells copied from the patched synthesis")

    # Name every copied cell and net, and map the boundary nets to the database
    cell_name = {name: f"{NEW_CELL}{index}" for index, name in enumerate(copied)}
    for name in added_registers:
        cell_name[name] = database_name(name)
    net_name = {}

    def database_net(net):
        if net in net_name:
            return net_name[net]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"warp-stall-edits: net {net} of the patched top has no driver")
        name, pin = source
        if name == "port":
            value = block.findBTerm(pin).getNet().getName()
        elif name in cell_name:
            value = f"{NEW_NET}{len(net_name)}"
        else:
            iterm = instances[name].findITerm(pin)
            if iterm.getNet() is None:
                raise SystemExit(f"warp-stall-edits: {name}/{pin} drives no net in the start database")
            value = iterm.getNet().getName()
        net_name[net] = value
        return value

    # Write the edit list
    lines = []
    lines.append("# Edits of the warp port stall counter on the start database")
    lines.append(f"# Written by flow/eco/warp_stall_edits.py from {args.old}, {args.new} and {args.start}")
    lines.append(f"# endpoints_changed {len(changed)}")
    lines.append(f"# endpoints_new {len(added_ends)}")
    lines.append(f"# registers_new {len(added_registers)}")
    lines.append(f"# cells_copied {len(copied)}")
    lines.append(f"# cells_removed {len(removable)}")
    lines.append("")
    lines.append("# Changed endpoints")
    for name, pin in changed:
        lines.append(f"# changed {name}/{pin}")
    lines.append("")
    lines.append("# Cells that only the old cones read")
    for name in sorted(removable):
        lines.append(f"remove_cell {name} {block.findInst(name).getMaster().getName()}")
    lines.append("")
    lines.append("# New registers, made scan flops later by the change stage")
    for name in added_registers:
        lines.append(f"add_register {cell_name[name]} {new.cells[name][0]}")
    lines.append("")
    lines.append("# Cells of the new cones")
    for name in copied:
        lines.append(f"add_cell {cell_name[name]} {new.cells[name][0]}")
    lines.append("")
    lines.append("# Connections of the new cells")
    for name in added_registers + copied:
        master_name, master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            lines.append(f"connect {cell_name[name]} {pin} {database_net(net)}")
    lines.append("")
    lines.append("# Changed endpoints moved to the new cones")
    for name, pin in changed:
        lines.append(f"reconnect {instances[name].getName()} {pin} {database_net(new_ends[(name, pin)])}")
    with open(args.edits, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    new_net_count = sum(1 for value in net_name.values() if value.startswith(NEW_NET))
    progress(f"wrote {args.edits}: {len(removable)} cells removed, {len(added_registers)} registers and "
             f"{len(copied)} cells added, {new_net_count} new nets, {len(changed)} endpoints moved")


if __name__ == "__main__":
    main()
