#!/usr/bin/env python3
"""Parasitics of the slice and its tiles for flat timing."""

import argparse
import re
import sys


def fail(message):
    print(f"Flat timing: FAIL {message}")
    sys.exit(1)


def key(name):
    """Name without SPEF escapes, for comparing names spelled by different writers."""
    return name.replace("\\", "")


def bus_ports(netlist):
    """Names of the ports that a netlist declares as buses."""
    with open(netlist) as stream:
        text = stream.read()
    return set(re.findall(r"^\s*(?:input|output|inout)\s*\[\s*\d+\s*:\s*\d+\s*\]\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;", text, re.M))


def read_lines(path, buses):
    """Lines of a SPEF file, with escaped bits of bus ports (west_in_flit\\[0\\]) renamed to bus bits."""
    with open(path) as stream:
        text = stream.read()
    if buses:
        pattern = re.compile(r"(^|[ \t])(" + "|".join(sorted(map(re.escape, buses))) + r")\\\[(\d+)\\\]", re.M)
        text = pattern.sub(r"\1\2[\3]", text)
    return text.splitlines(keepends=True)


class Spef:
    """Header, name map, ports and nets of one SPEF file."""

    def __init__(self, path, lines):
        self.path = path
        self.lines = lines
        self.names = {}
        self.ports = []
        self.header = []
        self.divider = "/"
        self.delimiter = ":"
        self.units = {}
        section = None
        for line in lines:
            if line.startswith("*D_NET"):
                break
            self.header.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "*DIVIDER":
                self.divider = words[1]
            elif words[0] == "*DELIMITER":
                self.delimiter = words[1]
            elif words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                self.units[words[0]] = " ".join(words[1:]).upper()
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = words[0]
            elif section == "*NAME_MAP" and re.fullmatch(r"\*[0-9]+", words[0]):
                self.names[words[0]] = words[1]
            elif section == "*PORTS":
                self.ports.append(self.name(words[0]))
        if self.divider != "/" or self.delimiter != ":":
            fail(f"{path} uses divider {self.divider} and delimiter {self.delimiter}, expected / and :")

    def name(self, token):
        return self.names.get(token, token)

    def node(self, token):
        """A node's net or instance and its index or pin, with mapped names resolved."""
        if self.delimiter in token:
            owner, _, rest = token.rpartition(self.delimiter)
            return self.name(owner), rest
        return self.name(token), None

    def nets(self):
        """Each net as its name token, total capacitance and lines up to *END."""
        lines = None
        for line in self.lines[len(self.header):]:
            if line.startswith("*D_NET"):
                lines = [line]
            elif lines is not None:
                lines.append(line)
                if line.startswith("*END"):
                    words = lines[0].split()
                    yield words[1], float(words[2]), lines
                    lines = None
        if lines is not None:
            fail(f"{self.path} ends inside net {lines[0].split()[1]}")


def sections(lines):
    """The *CONN, *CAP and *RES entries of one net."""
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in found:
            current = words[0]
        elif words[0] == "*END":
            break
        elif current is None:
            fail(f"unexpected line in net {lines[0].split()[1]}: {line.strip()}")
        else:
            found[current].append(words)
    return found


class PortNet:
    """A tile net that reaches exactly one of its ports."""

    def __init__(self, net, port, total, entries):
        self.net = net
        self.port = port
        self.total = total
        self.entries = entries


def port_nets(tile):
    """The tile's nets that reach one port each, by port, and the count of nets that reach several."""
    found = {}
    shared = 0
    for token, total, lines in tile.nets():
        entries = sections(lines)
        ports = [tile.name(words[1]) for words in entries["*CONN"] if words[0] == "*P"]
        if len(ports) == 1:
            found[key(ports[0])] = PortNet(tile.name(token), ports[0], total, entries)
        elif len(ports) > 1:
            shared += 1
    return found, shared


def write_net(output, token, total, connections, capacitances, resistances):
    output.write(f"*D_NET {token} {total:.6g}\n*CONN\n")
    output.writelines(f"{line}\n" for line in connections)
    output.write("*CAP\n")
    output.writelines(f"{index} {line}\n" for index, line in enumerate(capacitances, start=1))
    output.write("*RES\n")
    output.writelines(f"{index} {line}\n" for index, line in enumerate(resistances, start=1))
    output.write("*END\n\n")


def stub_entries(tile, stub, port_node, inner_node, instance_prefix):
    """The connections, capacitances and resistances of a tile's port net, renamed for the slice."""
    pins = set()
    connections = []
    for words in stub.entries["*CONN"]:
        if words[0] == "*I":
            instance, pin = tile.node(words[1])
            pins.add((key(instance), pin))
            connections.append(" ".join(["*I", f"{instance_prefix}{instance}{tile.delimiter}{pin}"] + words[2:]))

    def node(word):
        name, rest = tile.node(word)
        if rest is None and key(name) == key(stub.port):
            return port_node
        if rest is not None and key(name) == key(stub.net) and rest.isdigit():
            return inner_node(int(rest))
        if rest is not None and (key(name), rest) in pins:
            return f"{instance_prefix}{name}{tile.delimiter}{rest}"
        return None

    # Ground a coupling capacitance to another net of the tile, as the timer does by default
    capacitances = []
    for words in stub.entries["*CAP"]:
        nodes = [found for found in map(node, words[1:-1]) if found is not None]
        if not nodes:
            fail(f"capacitance of {stub.net} in {tile.path} on no node of its own: {' '.join(words)}")
        capacitances.append(" ".join(nodes + [words[-1]]))
    resistances = []
    for words in stub.entries["*RES"]:
        nodes = [node(word) for word in words[1:-1]]
        if None in nodes:
            fail(f"resistance of {stub.net} in {tile.path} to another net: {' '.join(words)}")
        resistances.append(" ".join(nodes + [words[-1]]))
    return connections, capacitances, resistances


# The slice's extraction ends each net at a tile's pin, and the tile's own extraction starts its port nets there.
# OpenSTA keeps the parasitics of a hierarchical net under its highest net, so with the two files read apart a net
# that crosses a tile edge loses the top-level wire, and a driver inside a tile sees none at all. The slice's copy
# written here holds the tile's part of each such net, renamed under the instance, and the tile's copy leaves those
# port nets out, so that each crossing net is one network from its driver to its loads and is counted once.
def join_nets(top, tile, instances, output):
    """Write the slice's nets with the tile's port nets joined in; return the names of the joined tile nets."""
    if top.units != tile.units:
        fail(f"{top.path} has units {top.units} and {tile.path} {tile.units}")
    stubs, shared = port_nets(tile)
    print(f"Flat timing: {len(stubs)} port nets in {tile.path}")
    if shared:
        print(f"Flat timing: {shared} nets of the tile reach several ports, they stay in the tile's copy")

    # Spell a tile pin as the netlist names its bit, so that the timer finds the instance's pin
    def tile_pin(owner, pin):
        stub = stubs.get(key(pin))
        return f"{owner}{top.delimiter}{stub.port if stub else pin}"

    def top_node(token):
        owner, rest = top.node(token)
        if rest is not None and key(owner) in instances:
            return tile_pin(owner, rest)
        return token

    joined_nets = 0
    joined_pins = 0
    used = set()
    spelled = {}
    bare = set()
    output.writelines(top.header)
    for token, total, lines in top.nets():
        entries = sections(lines)
        tile_pins = []
        for words in entries["*CONN"]:
            if words[0] == "*I":
                owner, pin = top.node(words[1])
                if pin is not None and key(owner) in instances:
                    spelled[key(owner)] = owner
                    if key(pin) in stubs:
                        tile_pins.append((owner, pin))
                    else:
                        bare.add(key(pin))
        if not tile_pins:
            output.writelines(lines)
            output.write("\n")
            continue

        # Rename the slice's own entries, with each tile pin spelled as the netlist names it
        connections = [" ".join([words[0], top_node(words[1])] + words[2:]) for words in entries["*CONN"]]
        capacitances = [" ".join([top_node(word) for word in words[1:-1]] + [words[-1]]) for words in entries["*CAP"]]
        resistances = [" ".join([top_node(word) for word in words[1:-1]] + [words[-1]]) for words in entries["*RES"]]

        # Add each tile's part, its internal nodes numbered apart from the slice's
        for number, (owner, pin) in enumerate(tile_pins, start=1):
            stub = stubs[key(pin)]
            used.add((key(owner), key(pin)))
            offset = number * 1000000
            total += stub.total
            parts = stub_entries(tile, stub, tile_pin(owner, pin),
                                 lambda index: f"{token}{top.delimiter}{offset + index}", f"{owner}{tile.divider}")
            for found, part in zip((connections, capacitances, resistances), parts):
                found.extend(part)
            joined_pins += 1
        joined_nets += 1
        write_net(output, token, total, connections, capacitances, resistances)

    print(f"Flat timing: {joined_pins} tile pins on {joined_nets} slice nets joined with the tile's port nets")
    if bare:
        print(f"Flat timing: {len(bare)} tile ports, such as {sorted(bare)[0]}, have no net of their own in the tile's "
              "parasitics, which is left to the timer's annotation check")
    absent = sorted(instances - set(spelled))
    if absent:
        fail(f"no slice net in {top.path} reaches {', '.join(absent)}")

    # Write a joined port net that an instance leaves unconnected under that instance, since the tile's copy
    # no longer holds it
    joined = {port for _, port in used}
    unconnected = 0
    for instance in sorted(spelled):
        owner = spelled[instance]
        for port in sorted(joined):
            if (instance, port) in used:
                continue
            stub = stubs[port]
            net = f"{owner}{tile.divider}{stub.net}"
            parts = stub_entries(tile, stub, f"{owner}{top.delimiter}{stub.port}",
                                 lambda index: f"{net}{top.delimiter}{index}", f"{owner}{tile.divider}")
            write_net(output, net, stub.total, *parts)
            unconnected += 1
    if unconnected:
        print(f"Flat timing: {unconnected} port nets of unconnected tile pins written under their instances")
    if len(stubs) > len(joined):
        print(f"Flat timing: {len(stubs) - len(joined)} of the tile's port nets reach no slice net, left in the tile's copy")
    return {stubs[port].net for port in joined}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-output", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-spef")
    parser.add_argument("--slice-output")
    parser.add_argument("--instance", action="append", default=[])
    arguments = parser.parse_args()

    tile = Spef(arguments.tile_spef, read_lines(arguments.tile_spef, bus_ports(arguments.tile_netlist)))
    joined = set()
    if arguments.slice_spef:
        if not (arguments.slice_netlist and arguments.slice_output and arguments.instance):
            fail("--slice-spef needs --slice-netlist, --slice-output and the tile instances")
        top = Spef(arguments.slice_spef, read_lines(arguments.slice_spef, bus_ports(arguments.slice_netlist)))
        with open(arguments.slice_output, "w") as output:
            joined = join_nets(top, tile, {key(name) for name in arguments.instance}, output)
        print(f"Flat timing: slice parasitics with the tile's port nets in {arguments.slice_output}")

    # Copy the tile's parasitics without the port nets that the slice's copy now holds
    with open(arguments.tile_output, "w") as output:
        output.writelines(tile.header)
        for token, total, lines in tile.nets():
            if tile.name(token) not in joined:
                output.writelines(lines)
                output.write("\n")
    print(f"Flat timing: tile parasitics without {len(joined)} joined port nets in {arguments.tile_output}")


if __name__ == "__main__":
    main()
