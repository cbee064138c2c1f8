# Flat parasitics of the top

"""Join the top's SPEF and one copy of the partition's SPEF for each
partition instance into one SPEF of the flat design.

A net that crosses a partition's edge is extracted in two pieces, one in
each level's SPEF, which meet at the partition's pin. Read apart, each piece
annotates only its own level's pins, so the static timing analyzer sees no
wire between a driver and the loads on the far side of the edge. This
script joins the pieces at the pin into one net, named after its piece in
the top, since the analyzer looks up a driver's parasitics on the highest
net connected to it.
"""

import argparse
import sys


HEADER_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def progress(text):
    print(f"merge: {text}", flush=True)


def fail(text):
    print(f"merge: FAIL {text}", flush=True)
    sys.exit(1)


class Spef:
    """One SPEF file: its header, name map, ports and nets."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                key = words[0]

                # Header keys and section starts
                if section == "header" and key in HEADER_KEYS:
                    self.header[key] = " ".join(words[1:])
                if section == "header" and key != "*NAME_MAP":
                    self.header_lines.append((key, line))
                    continue
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = key
                    continue
                if key == "*D_NET":
                    net = {"name": self.name(words[1]), "cap": float(words[2]), "conn": [], "cap_lines": [], "res": []}
                    section = "net"
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                    continue
                if key == "*END":
                    self.nets.append(net)
                    net = None
                    section = "between"
                    continue

                # Section bodies
                if section == "names" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "*PORTS":
                    self.ports.append((self.name(words[0]), words[1]))
                elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                    net["conn"].append((key, self.node(words[1]), words[2], " ".join(words[3:])))
                elif section == "*CAP" and len(words) in (3, 4):
                    nodes = [self.node(word) for word in words[1:-1]]
                    net["cap_lines"].append((nodes, words[-1]))
                elif section == "*RES" and len(words) == 4:
                    net["res"].append(([self.node(words[1]), self.node(words[2])], words[3]))
                elif section in ("header", "between", "*POWER_NETS", "*GROUND_NETS") and key.startswith("*"):
                    continue
                else:
                    fail(f"{self.path}:{number}: unparsed line '{line}'")
        if net is not None:
            fail(f"{self.path}: net {net['name']} has no *END")
        for key in HEADER_KEYS:
            if key not in self.header:
                fail(f"{self.path}: no {key} in the header")

    def name(self, word):
        """Expand a name map index."""
        if word.startswith("*"):
            if word not in self.names:
                fail(f"{self.path}: {word} is not in the name map")
            return self.names[word]
        return word

    def node(self, word):
        """Expand a node: a port, an instance pin or a net's internal node,
        returned as (owner, suffix) with suffix None for a port."""
        if ":" in word:
            owner, suffix = word.rsplit(":", 1)
            return (self.name(owner), suffix)
        return (self.name(word), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", required=True, help="partition instance names, separated by commas")
    parser.add_argument("--cell", default="hsw_partition", help="the partition's cell name")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    instances = arguments.instances.split(",")

    # Read both files
    top = Spef(arguments.top)
    progress(f"read {top.path}: {len(top.nets)} nets")
    partition = Spef(arguments.partition)
    progress(f"read {partition.path}: {len(partition.nets)} nets")
    for key in HEADER_KEYS:
        if top.header[key] != partition.header[key]:
            fail(f"{key} differs: {top.header[key]} in the top, {partition.header[key]} in the partition")
    partition_ports = {name for name, direction in partition.ports}

    # Rename each node into the flat design's names. A partition's port
    # becomes the partition instance's pin, which is also the node that the
    # top's piece of the net ends on.
    def top_node(node):
        owner, suffix = node
        return owner if suffix is None else f"{owner}:{suffix}"

    def partition_node(instance, node):
        owner, suffix = node
        if suffix is None:
            return f"{instance}:{owner}"
        return f"{instance}/{owner}:{suffix}"

    # Pieces of every net: (level, name) to the net and its renamer
    pieces = {}
    for net in top.nets:
        pieces[("top", net["name"])] = (net, top_node)
    for instance in instances:
        for net in partition.nets:
            pieces[(instance, net["name"])] = (net, lambda node, instance=instance: partition_node(instance, node))

    # Join pieces that meet at a partition pin, with a union-find over the pieces
    parent = {key: key for key in pieces}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    port_piece = {}
    for instance in instances:
        for net in partition.nets:
            for kind, node, direction, detail in net["conn"]:
                if kind == "*P":
                    if node[0] not in partition_ports:
                        fail(f"{partition.path}: net {net['name']} names {node[0]}, which is no port")
                    port_piece[(instance, node[0])] = (instance, net["name"])
    joins = 0
    joined = set()
    for net in top.nets:
        for kind, node, direction, detail in net["conn"]:
            owner, suffix = node
            if kind == "*I" and owner not in instances and detail.split()[-1:] == [arguments.cell]:
                fail(f"{top.path}: net {net['name']} reaches {owner}, a {arguments.cell} not named in --instances")
            if kind == "*I" and owner in instances:
                if detail.split()[-1:] != [arguments.cell]:
                    fail(f"{top.path}: {owner}:{suffix} on net {net['name']} is not a {arguments.cell} pin")
                inner = port_piece.get((owner, suffix))
                if inner is None:
                    continue
                parent[root(inner)] = root(("top", net["name"]))
                joins += 1
                joined.add(owner)
    progress(f"joined {joins} partition pins to the top's nets")
    for instance in instances:
        if instance not in joined:
            fail(f"no net of the top reaches a pin of {instance}")

    # Group the pieces of each joined net
    groups = {}
    for key in pieces:
        groups.setdefault(root(key), []).append(key)

    # Write one net a group, named after the net of its driver's level
    crossing = 0
    written = 0
    with open(arguments.output, "w") as stream:
        # Keep the top's header, which names the program that extracted it
        for key, line in top.header_lines:
            stream.write(line + "\n")
        stream.write("\n*PORTS\n")
        for name, direction in top.ports:
            stream.write(f"{name} {direction}\n")
        stream.write("\n")

        for members in groups.values():
            conn = []
            drivers = []
            total = 0.0
            cap_lines = []
            res_lines = []
            for key in members:
                net, rename = pieces[key]
                total += net["cap"]
                for kind, node, direction, detail in net["conn"]:

                    # Drop the pins where the pieces meet
                    if key[0] == "top" and kind == "*I" and node[0] in instances:
                        continue
                    if key[0] != "top" and kind == "*P":
                        continue
                    conn.append(f"{kind} {rename(node)} {direction} {detail}".rstrip())
                    if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
                        drivers.append(key)
                for nodes, value in net["cap_lines"]:
                    cap_lines.append(" ".join([rename(node) for node in nodes] + [value]))
                for nodes, value in net["res"]:
                    res_lines.append(f"{rename(nodes[0])} {rename(nodes[1])} {value}")
            if len(members) > 1:
                crossing += 1
            if len(set(drivers)) > 1:
                fail(f"net of {members} has drivers in {sorted(set(drivers))}")
            # Name the net after its top piece, if it has one, which is the
            # highest net connected to every pin on it
            level, name = min(members, key=lambda member: member[0] != "top")
            flat_name = name if level == "top" else f"{level}/{name}"

            stream.write(f"*D_NET {flat_name} {total:.6g}\n*CONN\n")
            for line in conn:
                stream.write(line + "\n")
            stream.write("*CAP\n")
            for index, line in enumerate(cap_lines, 1):
                stream.write(f"{index} {line}\n")
            stream.write("*RES\n")
            for index, line in enumerate(res_lines, 1):
                stream.write(f"{index} {line}\n")
            stream.write("*END\n\n")
            written += 1
    progress(f"wrote {arguments.output}: {written} nets, {crossing} of them across a partition's edge")


if __name__ == "__main__":
    main()
