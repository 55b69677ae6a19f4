#!/usr/bin/env python3
# Joins the partition's part of every net that crosses its boundary to the top's SPEF.
#
# usage: stitch_spef.py TOP.spef CARRIER.spef OUT.spef INSTANCE...
#
# OpenSTA gives a net one parasitic network. After read_spef of the top and
# read_spef -path of each instance, the top's part of a boundary net
# replaces the partition's, and it ends at the hierarchical pin, holding
# neither the driver nor the loads inside. Those nets then time with pin
# loads only, and report_parasitic_annotation does not notice. The output
# is the top's SPEF with each such net joined into one network at the pin.
# The partition's other nets still come from read_spef -path, read first.

import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.c_scale = 1.0
        self.r_scale = 1.0
        self.divider = "/"
        self.read(path)

    def name(self, token):
        if token.startswith("*"):
            key, colon, rest = token[1:].partition(":")
            if key.isdigit():
                return self.names[key] + colon + rest
        return token

    def read(self, path):
        section = "header"
        net = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if section == "header":
                    if head == "*NAME_MAP":
                        section = "names"
                        continue
                    if head == "*PORTS":
                        section = "ports"
                        continue
                    if head == "*D_NET":
                        section = "nets"
                    else:
                        if head == "*C_UNIT":
                            self.c_scale = float(fields[1]) * UNITS[fields[2].upper()]
                        elif head == "*R_UNIT":
                            self.r_scale = float(fields[1]) * UNITS[fields[2].upper()]
                        elif head == "*DIVIDER":
                            self.divider = fields[1]
                        self.header.append(line.rstrip("\n"))
                        continue
                if section == "names":
                    if head == "*PORTS":
                        section = "ports"
                        continue
                    elif head == "*D_NET":
                        section = "nets"
                    else:
                        self.names[head[1:]] = fields[1]
                        continue
                if section == "ports":
                    if head == "*D_NET":
                        section = "nets"
                    else:
                        self.ports.append([self.name(head)] + fields[1:])
                        continue
                if head == "*D_NET":
                    net = {"name": self.name(fields[1]), "total": float(fields[2]) * self.c_scale,
                           "conn": [], "cap": [], "res": []}
                    part = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    part = head[1:].lower()
                elif head == "*END":
                    self.nets.append(net)
                    net = None
                elif part == "conn":
                    net["conn"].append([head, self.name(fields[1])] + fields[2:])
                elif part == "cap":
                    nodes = [self.name(token) for token in fields[1:-1]]
                    net["cap"].append((nodes, float(fields[-1]) * self.c_scale))
                elif part == "res":
                    net["res"].append((self.name(fields[1]), self.name(fields[2]), float(fields[3]) * self.r_scale))


def plain(name):
    return name.replace("\\", "")


def write_net(out, name, total, conn, cap, res):
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for entry in conn:
        out.write(" ".join(entry) + "\n")
    out.write("*CAP\n")
    for index, (nodes, value) in enumerate(cap, 1):
        out.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, value) in enumerate(res, 1):
        out.write(f"{index} {first} {second} {value:.6g}\n")
    out.write("*END\n")


def main():
    top_path, carrier_path, out_path = sys.argv[1:4]
    instances = sys.argv[4:]
    top = Spef(top_path)
    carrier = Spef(carrier_path)

    # Names are written with "/" as divider. A file with another divider
    # holds "/" only inside leaf names, which then need an escape.
    def top_name(name):
        if top.divider == "/":
            return name
        return name.replace("/", "\\/").replace(top.divider, "/")

    # Boundary pins of the top: (instance, port) to the top net and the
    # internal node that joins both parts
    boundary = {}
    for net in top.nets:
        for entry in net["conn"]:
            instance, colon, pin = entry[1].rpartition(":")
            if entry[0] == "*I" and instance in instances:
                key = (instance, plain(pin))
                if key in boundary:
                    sys.exit(f"stitch_spef: {entry[1]} is on two nets")
                name = top_name(net["name"])
                boundary[key] = (name, f"{name}:{9000000 + len(boundary)}")

    # The partition's nets that reach a port
    port_nets = {}
    for net in carrier.nets:
        ports = [plain(entry[1]) for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"stitch_spef: {net['name']} joins ports {ports}")
        if ports:
            port_nets[net["name"]] = ports[0]

    def top_node(node):
        instance, colon, pin = node.rpartition(":")
        if colon and (instance, plain(pin)) in boundary:
            return boundary[(instance, plain(pin))][1]
        return top_name(node)

    # A name inside the partition is one leaf name at the top. Its "/" is
    # escaped and the file's divider is "/", because the reader drops the
    # escape of any other character and then looks for a hierarchy.
    def inside(name):
        return name.replace("/", "\\/") if carrier.divider != "/" else name

    def carrier_node(instance, offset, node):
        owner, colon, rest = node.rpartition(":")
        if not colon:
            if (instance, plain(node)) in boundary:
                return boundary[(instance, plain(node))][1]
            return f"{instance}/{inside(node)}:{offset}"
        if owner in port_nets and rest.isdigit():
            port = port_nets[owner]
            if (instance, port) in boundary:
                return f"{boundary[(instance, port)][0]}:{offset + int(rest)}"
        return f"{instance}/{inside(node)}"

    def carrier_net(instance, index, net):
        offset = 1000000 * (index + 1)
        conn = [[entry[0], carrier_node(instance, offset, entry[1])] + entry[2:]
                for entry in net["conn"] if entry[0] != "*P"]
        cap = [([carrier_node(instance, offset, node) for node in nodes], value) for nodes, value in net["cap"]]
        res = [(carrier_node(instance, offset, first), carrier_node(instance, offset, second), value)
               for first, second, value in net["res"]]
        return conn, cap, res

    # Partition pieces that join a top net
    joined = {}
    for index, instance in enumerate(instances):
        for net in carrier.nets:
            port = port_nets.get(net["name"])
            if port is not None and (instance, port) in boundary:
                joined.setdefault(boundary[(instance, port)][0], []).append((instance, index, net))

    with open(out_path, "w") as out:
        for line in top.header:
            head = line.split()[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                line = f"{head} 1 {'PF' if head == '*C_UNIT' else 'OHM'}"
            elif head == "*DIVIDER":
                line = "*DIVIDER /"
            out.write(line + "\n")
        if top.ports:
            out.write("\n*PORTS\n")
            for port in top.ports:
                out.write(" ".join([top_name(port[0])] + port[1:]) + "\n")

        for net in top.nets:
            name = top_name(net["name"])
            conn = [[entry[0], top_name(entry[1])] + entry[2:] for entry in net["conn"]
                    if not (entry[0] == "*I" and top_node(entry[1]) != top_name(entry[1]))]
            cap = [([top_node(node) for node in nodes], value) for nodes, value in net["cap"]]
            res = [(top_node(first), top_node(second), value) for first, second, value in net["res"]]
            total = net["total"]
            for instance, index, piece in joined.get(name, []):
                more_conn, more_cap, more_res = carrier_net(instance, index, piece)
                conn += more_conn
                cap += more_cap
                res += more_res
                total += piece["total"]
            write_net(out, name, total, conn, cap, res)

    pieces = sum(len(found) for found in joined.values())
    print(f"stitch_spef: {len(top.nets)} top nets, {len(boundary)} boundary pins, {pieces} partition nets joined")
    if pieces != len(boundary):
        sys.exit(f"stitch_spef: {len(boundary) - pieces} boundary pins have no net in {carrier_path}")


if __name__ == "__main__":
    main()
