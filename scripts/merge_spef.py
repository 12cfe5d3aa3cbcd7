#!/usr/bin/env python3
# Flat SPEF of a level and its hardened instances

import argparse
import os
import sys
import time

PREFIX = "merge_spef"
DIVIDER = "/"
DELIMITER = ":"
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SCALES = {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3,
          "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
UNSUPPORTED = ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*POWER_NETS", "*GROUND_NETS",
               "*VARIATION_PARAMETERS")


class SpefError(Exception):
    pass


def note(text):
    print(f"{PREFIX}: {text}", flush=True)


def fail(text):
    note(f"error: {text}")
    note("FAIL")
    sys.exit(1)


def split_last(token, char):
    """Split at the last unescaped char, or return (token, None)"""
    if "\\" not in token:
        at = token.rfind(char)
        return (token, None) if at < 0 else (token[:at], token[at + 1:])
    at = -1
    escaped = False
    for index, letter in enumerate(token):
        if escaped:
            escaped = False
        elif letter == "\\":
            escaped = True
        elif letter == char:
            at = index
    return (token, None) if at < 0 else (token[:at], token[at + 1:])


def is_number(text):
    try:
        for part in text.split(":"):
            float(part)
    except ValueError:
        return False
    return True


class Spef:
    """One SPEF file: header, name map, ports, and a reader of its nets"""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.divider = None
        self.delimiter = None
        self.bus = None
        self.first_net = None
        self.read_header()

    def lines(self, start=0):
        with open(self.path, errors="strict") as handle:
            for number, line in enumerate(handle, 1):
                if number < start:
                    continue
                tokens = line.split()
                if not tokens or tokens[0].startswith("//"):
                    continue
                yield number, tokens

    def error(self, number, text):
        raise SpefError(f"{self.path}, line {number}: {text}")

    def read_header(self):
        section = "header"
        for number, tokens in self.lines():
            keyword = tokens[0]
            if keyword == "*D_NET":
                self.first_net = number
                break
            if keyword in UNSUPPORTED:
                self.error(number, f"{keyword} is not supported")
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif section == "header":
                if not keyword.startswith("*"):
                    self.error(number, f"unexpected '{' '.join(tokens)}' in the header")
                self.header[keyword] = tokens[1:]
            elif section == "names":
                if len(tokens) != 2 or not keyword[1:].isdigit():
                    self.error(number, f"bad name map entry '{' '.join(tokens)}'")
                self.names[int(keyword[1:])] = tokens[1]
            elif section == "ports":
                if len(tokens) < 2 or tokens[1] not in ("I", "O", "B"):
                    self.error(number, f"bad port entry '{' '.join(tokens)}'")
                self.ports.append(tokens)

        # Check the syntax settings
        for keyword in ("*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER") + UNITS:
            if keyword not in self.header:
                raise SpefError(f"{self.path}: no {keyword} in the header")
        self.divider = self.header["*DIVIDER"][0]
        self.delimiter = self.header["*DELIMITER"][0]
        bus = "".join(self.header["*BUS_DELIMITER"])
        if len(bus) != 2:
            raise SpefError(f"{self.path}: bus delimiter '{bus}' is not a pair of brackets, which is not supported")
        self.bus = bus
        if self.first_net is None:
            raise SpefError(f"{self.path}: no *D_NET")

    def units(self):
        result = []
        for keyword in UNITS:
            value = self.header[keyword]
            if len(value) != 2 or not is_number(value[0]) or value[1].upper() not in SCALES:
                raise SpefError(f"{self.path}: cannot read {keyword} {' '.join(value)}")
            result.append(float(value[0]) * SCALES[value[1].upper()])
        return result

    def pin_cap(self):
        flow = " ".join(self.header.get("*DESIGN_FLOW", []))
        return "PIN_CAP NONE" not in flow

    def resolve(self, token):
        if token.startswith("*"):
            index = token[1:]
            if not index.isdigit() or int(index) not in self.names:
                raise SpefError(f"{self.path}: no name map entry for {token}")
            return self.names[int(index)]
        return token

    def nets(self):
        """Read every *D_NET as (line, name, total, conn, caps, resistors, inductors)"""
        net = None
        section = None
        for number, tokens in self.lines(self.first_net):
            keyword = tokens[0]
            if net is None:
                if keyword in UNSUPPORTED:
                    self.error(number, f"{keyword} is not supported")
                if keyword != "*D_NET" or len(tokens) != 3 or not is_number(tokens[2]):
                    self.error(number, f"expected '*D_NET name total', found '{' '.join(tokens)}'")
                net = (number, tokens[1], tokens[2], [], [], [], [])
                section = None
                continue
            if keyword == "*END":
                yield net
                net = None
            elif keyword == "*CONN":
                section = net[3]
            elif keyword == "*CAP":
                section = net[4]
            elif keyword == "*RES":
                section = net[5]
            elif keyword == "*INDUC":
                section = net[6]
            elif keyword == "*V" and section is None:
                continue
            elif section is net[3]:
                if keyword in ("*P", "*I") and len(tokens) >= 3 and tokens[2] in ("I", "O", "B"):
                    section.append(tokens)
                elif keyword == "*N" and len(tokens) >= 2:
                    section.append(tokens)
                else:
                    self.error(number, f"bad connection '{' '.join(tokens)}' in net {net[1]}")
            elif section is net[4]:
                if len(tokens) not in (3, 4) or not keyword.isdigit() or not is_number(tokens[-1]):
                    self.error(number, f"bad capacitor '{' '.join(tokens)}' in net {net[1]}")
                section.append(tokens)
            elif section is net[5] or section is net[6]:
                if len(tokens) != 4 or not keyword.isdigit() or not is_number(tokens[3]):
                    self.error(number, f"bad element '{' '.join(tokens)}' in net {net[1]}")
                section.append(tokens)
            else:
                self.error(number, f"unexpected '{' '.join(tokens)}' in net {net[1]}")
        if net is not None:
            self.error(net[0], f"net {net[1]} has no *END")


class Renamer:
    """Translate names of one source into the flat file's syntax, under an instance path"""

    def __init__(self, spef, instance, offset):
        self.spef = spef
        self.instance = instance
        self.offset = offset
        self.identity = spef.divider == DIVIDER and spef.bus == "[]"

    def convert(self, name):
        """Write a name in the flat file's syntax"""
        if self.identity:
            return name
        else:
            converted = []
            left, right = self.spef.bus
            escaped = False
            for letter in name:
                if escaped:
                    escaped = False
                    converted.append("\\" + letter)
                elif letter == "\\":
                    escaped = True
                elif letter == self.spef.divider:
                    converted.append(DIVIDER)
                elif letter == left:
                    converted.append("[")
                elif letter == right:
                    converted.append("]")
                elif letter in "/[]":
                    converted.append("\\" + letter)
                else:
                    converted.append(letter)
            if escaped:
                raise SpefError(f"{self.spef.path}: name '{name}' ends in an escape")
            return "".join(converted)

    def name(self, name):
        converted = self.convert(name)
        return converted if self.instance is None else self.instance + DIVIDER + converted

    def token(self, token):
        """Rename a net or instance reference"""
        if token.startswith("*"):
            if self.instance is None:
                return token
            return "*" + str(int(token[1:]) + self.offset)
        return self.name(token)


def sta_name(name):
    """A name as OpenSTA holds it, which keeps only the escapes of brackets and dividers"""
    held = []
    escaped = False
    for letter in name:
        if escaped:
            escaped = False
            held.append("\\" + letter if letter in "[]/\\" else letter)
        elif letter == "\\":
            escaped = True
        else:
            held.append(letter)
    return "".join(held)


class Merger:
    def __init__(self, top_path, instances, output):
        self.output = output
        self.top = Spef(top_path)
        self.blocks = {}
        self.instances = []
        for name, path in instances:
            if path not in self.blocks:
                self.blocks[path] = Spef(path)
            self.instances.append((name, self.blocks[path]))

        # Check that the files agree
        units = self.top.units()
        for path, block in self.blocks.items():
            if block.units() != units:
                raise SpefError(f"units differ: {self.top.path} has {self.unit_text(self.top)}, "
                                f"{path} has {self.unit_text(block)}")
            if block.pin_cap() != self.top.pin_cap():
                raise SpefError(f"PIN_CAP of the design flow differs between {self.top.path} and {path}")

        # Number the name maps one after another
        self.renamers = {None: Renamer(self.top, None, 0)}
        offset = max(self.top.names, default=0)
        for name, block in self.instances:
            self.renamers[name] = Renamer(block, name, offset)
            offset += max(block.names, default=0)

        self.node_map = {}
        self.next_node = {}
        self.segment_group = {}
        self.port_group = {}
        self.group_token = {}
        self.counts = {}
        self.indices = {}

    @staticmethod
    def unit_text(spef):
        return ", ".join(" ".join([keyword] + spef.header[keyword]) for keyword in UNITS)

    def read(self):
        # Read the top nets whole
        started = time.time()
        self.top_nets = list(self.top.nets())
        self.top_by_name = {}
        for net in self.top_nets:
            name = self.top.resolve(net[1])
            if name in self.top_by_name:
                raise SpefError(f"{self.top.path}: net {name} appears twice")
            self.top_by_name[name] = net
        note(f"top {self.top.path}: {len(self.top_nets)} nets, {len(self.top.ports)} ports "
             f"({time.time() - started:.0f} s)")

        # Read each block once, keeping only its nets on a port
        self.crossing = {}
        self.net_count = {}
        self.port_net = {}
        self.declared = {}
        for path, block in self.blocks.items():
            started = time.time()
            renamer = Renamer(block, None, 0)
            crossing = {}
            port_net = {}
            count = 0
            for net in block.nets():
                count += 1
                ports = [entry[1] for entry in net[3] if entry[0] == "*P"]
                if not ports:
                    continue
                name = block.resolve(net[1])
                if name in crossing:
                    raise SpefError(f"{path}: net {name} appears twice")
                crossing[name] = net
                for port in ports:
                    port = renamer.convert(block.resolve(port))
                    if port in port_net:
                        raise SpefError(f"{path}: port {port} is on nets {port_net[port]} and {name}")
                    port_net[port] = name
            declared = {renamer.convert(block.resolve(entry[0])) for entry in block.ports}
            unknown = set(port_net) - declared
            if unknown:
                raise SpefError(f"{path}: nets reach ports missing from *PORTS: {', '.join(sorted(unknown)[:5])}")
            self.crossing[path] = crossing
            self.net_count[path] = count
            self.port_net[path] = port_net
            self.declared[path] = declared
            note(f"block {path}: {count} nets, {len(crossing)} of them on its {len(declared)} ports "
                 f"({time.time() - started:.0f} s)")

    def build_groups(self):
        # Join each top net with the block nets behind the instance pins it reaches
        parent = {}

        def find(key):
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        def join(first, second):
            parent.setdefault(first, first)
            parent.setdefault(second, second)
            root_first, root_second = find(first), find(second)
            if root_first != root_second:
                parent[root_second] = root_first

        instance_paths = {name: block.path for name, block in self.instances}
        self.hier_pins = {}
        for net in self.top_nets:
            top_name = self.top.resolve(net[1])
            key = (None, top_name)
            for entry in net[3]:
                if entry[0] != "*I":
                    continue
                head, port = split_last(entry[1], self.top.delimiter)
                if port is None:
                    raise SpefError(f"{self.top.path}: pin {entry[1]} of net {top_name} has no delimiter")
                instance = self.top.resolve(head) if head.startswith("*") else head
                if instance not in instance_paths:
                    continue
                path = instance_paths[instance]
                port = self.renamers[None].convert(port)
                if port not in self.declared[path]:
                    raise SpefError(f"{self.top.path}: net {top_name} reaches {instance}{DELIMITER}{port}, "
                                    f"which {path} does not declare")
                if (instance, port) in self.hier_pins:
                    raise SpefError(f"{self.top.path}: pin {instance}{DELIMITER}{port} is on two nets")
                self.hier_pins[(instance, port)] = key
                parent.setdefault(key, key)
                inner = self.port_net[path].get(port)
                if inner is not None:
                    join(key, (instance, inner))
        missing = [name for name in instance_paths if not any(pin[0] == name for pin in self.hier_pins)]
        if missing:
            raise SpefError(f"{self.top.path}: no net reaches instance {', '.join(missing)}")

        # Keep the block nets on ports that the top leaves open as groups of their own
        for instance, block in self.instances:
            for name in self.crossing[block.path]:
                parent.setdefault((instance, name), (instance, name))

        groups = {}
        for key in parent:
            groups.setdefault(find(key), []).append(key)

        # Name each group after its highest net. OpenSTA looks up a driver's parasitic
        # network under the highest net connected to it, the top net where there is one.
        for members in groups.values():
            top_members = [key for key in members if key[0] is None]
            candidates = top_members or members
            chosen = min(candidates, key=lambda key: sta_name(self.full_name(key)))
            token = self.index_token(*chosen)
            ordered = [chosen] + sorted((key for key in members if key != chosen),
                                        key=lambda key: (key[0] or "", key[1]))
            for key in ordered:
                self.segment_group[key] = token
            self.group_token[token] = ordered
            self.next_node[token] = 0
        for pin, key in self.hier_pins.items():
            self.port_group[pin] = self.segment_group[key]
        for instance, block in self.instances:
            for port, name in self.port_net[block.path].items():
                self.port_group.setdefault((instance, port), self.segment_group[(instance, name)])

        segments = sum(len(members) for members in self.group_token.values())
        self.counts["groups"] = len(self.group_token)
        self.counts["segments"] = segments
        note(f"{segments} nets in {len(self.group_token)} groups across the instance edges "
             f"({len(self.hier_pins)} instance pins)")

    def full_name(self, key):
        instance, name = key
        return self.renamers[instance].name(name)

    def index_token(self, instance, name):
        """The name map reference of a net, or its full name where it has none"""
        renamer = self.renamers[instance]
        if renamer.spef not in self.indices:
            self.indices[renamer.spef] = {entry: index for index, entry in renamer.spef.names.items()}
        index = self.indices[renamer.spef].get(name)
        if index is None:
            return renamer.name(name)
        return renamer.token(f"*{index}")

    def new_node(self, token, source):
        if source not in self.node_map:
            self.next_node[token] += 1
            self.node_map[source] = f"{token}{DELIMITER}{self.next_node[token]}"
        return self.node_map[source]

    def node(self, instance, token):
        """Rename a node of one source into the flat file"""
        renamer = self.renamers[instance]
        spef = renamer.spef
        head, tail = split_last(token, spef.delimiter)
        if tail is None:
            name = spef.resolve(head)
            if instance is None:
                return renamer.token(head)
            port = renamer.convert(name)
            group = self.port_group.get((instance, port))
            if group is None:
                raise SpefError(f"{spef.path}: node {token} is port {port}, which no net of {instance} reaches")
            return self.new_node(group, ("pin", instance, port))
        name = spef.resolve(head) if head.startswith("*") else head
        if instance is None and name in self.renamers:
            port = renamer.convert(tail)
            group = self.port_group.get((name, port))
            if group is not None:
                return self.new_node(group, ("pin", name, port))
        group = self.segment_group.get((instance, name)) if tail.isdigit() else None
        if group is not None:
            return self.new_node(group, ("node", instance, name, int(tail)))
        return renamer.token(head) + DELIMITER + tail

    def plain_net(self, instance, net, write):
        """Rename a net that stays within one source"""
        renamer = self.renamers[instance]
        lines = [f"*D_NET {renamer.token(net[1])} {net[2]}"]
        if net[3]:
            lines.append("*CONN")
            for entry in net[3]:
                lines.append(" ".join([entry[0], self.node(instance, entry[1])] + entry[2:]))
        if net[4]:
            lines.append("*CAP")
            for entry in net[4]:
                nodes = [self.node(instance, token) for token in entry[1:-1]]
                lines.append(" ".join([entry[0]] + nodes + [entry[-1]]))
        for title, section in (("*RES", net[5]), ("*INDUC", net[6])):
            if section:
                lines.append(title)
                for entry in section:
                    lines.append(f"{entry[0]} {self.node(instance, entry[1])} {self.node(instance, entry[2])} {entry[3]}")
        lines.append("*END\n\n")
        write("\n".join(lines))

    def merged_net(self, token, write):
        """Write one net from the segments of a group"""
        segments = []
        for instance, name in self.group_token[token]:
            if instance is None:
                net = self.top_by_name[name]
            else:
                net = self.crossing[self.renamers[instance].spef.path][name]
            segments.append((instance, net))

        conn = []
        caps = []
        resistors = []
        inductors = []
        total = None
        for instance, net in segments:
            spef = self.renamers[instance].spef
            for entry in net[3]:
                if instance is None and entry[0] == "*I":
                    head = split_last(entry[1], spef.delimiter)[0]
                    if (spef.resolve(head) if head.startswith("*") else head) in self.renamers:
                        continue
                if instance is not None and entry[0] == "*P":
                    continue
                conn.append([entry[0], self.node(instance, entry[1])] + entry[2:])
            for entry in net[4]:
                caps.append([self.node(instance, node) for node in entry[1:-1]] + [entry[-1]])
            for entry in net[5]:
                resistors.append((self.node(instance, entry[1]), self.node(instance, entry[2]), entry[3]))
            for entry in net[6]:
                inductors.append((self.node(instance, entry[1]), self.node(instance, entry[2]), entry[3]))
            values = [float(part) for part in net[2].split(":")]
            total = values if total is None else [a + b for a, b in zip(total, values)]
        if len({len(net[2].split(":")) for _, net in segments}) != 1:
            raise SpefError(f"net {token}: its segments mix single values and triples")

        # Count drivers and check that the resistors join every connection
        drivers = sum(1 for entry in conn if (entry[0] == "*I" and entry[2] == "O")
                      or (entry[0] == "*P" and entry[2] == "I") or entry[2] == "B")
        self.counts.setdefault(f"{min(drivers, 2)} drivers", []).append(token)
        if resistors:
            parent = {}

            def find(node):
                parent.setdefault(node, node)
                while parent[node] != node:
                    parent[node] = parent[parent[node]]
                    node = parent[node]
                return node

            for first, second, _ in resistors:
                parent[find(first)] = find(second)
            roots = {find(entry[1]) for entry in conn if entry[0] != "*N"}
            if len(roots) > 1:
                self.counts.setdefault("open", []).append(token)

        lines = [f"*D_NET {token} {':'.join(f'{value:.6g}' for value in total)}", "*CONN"]
        conn.sort(key=lambda entry: entry[0] != "*P")
        lines.extend(" ".join(entry) for entry in conn)
        lines.append("*CAP")
        lines.extend(f"{index} {' '.join(entry)}" for index, entry in enumerate(caps, 1))
        if resistors:
            lines.append("*RES")
            lines.extend(f"{index} {' '.join(entry)}" for index, entry in enumerate(resistors, 1))
        if inductors:
            lines.append("*INDUC")
            lines.extend(f"{index} {' '.join(entry)}" for index, entry in enumerate(inductors, 1))
        lines.append("*END\n\n")
        write("\n".join(lines))

    def write(self):
        started = time.time()
        written = 0
        with open(self.output, "w", buffering=1 << 20) as handle:
            write = handle.write

            # Write the header in the flat file's syntax
            header = self.top.header
            write(f"*SPEF {' '.join(header['*SPEF'])}\n")
            write(f"*DESIGN {' '.join(header['*DESIGN'])}\n")
            write(f"*DATE \"{time.strftime('%H:%M:%S %A %B %d, %Y')}\"\n")
            for keyword in ("*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW"):
                if keyword in header:
                    write(f"{keyword} {' '.join(header[keyword])}\n")
            write(f"*DIVIDER {DIVIDER}\n*DELIMITER {DELIMITER}\n*BUS_DELIMITER []\n")
            for keyword in UNITS:
                write(f"{keyword} {' '.join(header[keyword])}\n")

            # Write one name map, dropping the block nets that a group renames
            renamed = set()
            for token, members in self.group_token.items():
                for instance, name in members:
                    if instance is not None:
                        renamed.add((instance, name))
            write("\n*NAME_MAP\n")
            for index, name in sorted(self.top.names.items()):
                write(f"*{index} {self.renamers[None].name(name)}\n")
            for instance, block in self.instances:
                renamer = self.renamers[instance]
                for index, name in sorted(block.names.items()):
                    if (instance, name) in renamed and self.segment_group[(instance, name)] != renamer.token(f"*{index}"):
                        continue
                    write(f"*{index + renamer.offset} {renamer.name(name)}\n")

            write("\n*PORTS\n")
            for entry in self.top.ports:
                write(" ".join([self.renamers[None].token(entry[0])] + entry[1:]) + "\n")
            write("\n")

            # Write the top's own nets, the merged nets, then each instance's inner nets
            for net in self.top_nets:
                if (None, self.top.resolve(net[1])) not in self.segment_group:
                    self.plain_net(None, net, write)
                    written += 1
            for token in self.group_token:
                self.merged_net(token, write)
                written += 1
            note(f"top and merged nets written ({time.time() - started:.0f} s)")
            for instance, block in self.instances:
                crossing = self.crossing[block.path]
                count = 0
                for net in block.nets():
                    if block.resolve(net[1]) in crossing:
                        continue
                    self.plain_net(instance, net, write)
                    count += 1
                written += count
                note(f"{instance}: {count} inner nets written ({time.time() - started:.0f} s)")
        return written


def main():
    parser = argparse.ArgumentParser(description="Write one flat SPEF of a level from its own SPEF and its "
                                     "instances' SPEF, each net whole across the instance edges.")
    parser.add_argument("--top", required=True, help="SPEF of the level's own nets")
    parser.add_argument("--instance", action="append", required=True, metavar="NAME=SPEF",
                        help="an instance of a hardened block and the block's SPEF")
    parser.add_argument("--output", required=True, help="flat SPEF to write")
    arguments = parser.parse_args()

    instances = []
    for entry in arguments.instance:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"--instance {entry} is not NAME=SPEF")
        instances.append((name, path))
    if len({name for name, _ in instances}) != len(instances):
        fail("an instance is given twice")

    # Write beside the output and rename at the end, so a failed run leaves no file
    started = time.time()
    partial = arguments.output + ".part"
    try:
        merger = Merger(arguments.top, instances, partial)
        merger.read()
        merger.build_groups()
        written = merger.write()
    except (SpefError, OSError, UnicodeDecodeError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        fail(str(error))

    # Check that every net came out once
    nets_in = len(merger.top_nets) + sum(merger.net_count[block.path] for _, block in merger.instances)
    expected = nets_in - merger.counts["segments"] + merger.counts["groups"]
    note(f"nets in {nets_in} (top {len(merger.top_nets)}, "
         + ", ".join(f"{name} {merger.net_count[block.path]}" for name, block in merger.instances) + ")")
    note(f"nets merged {merger.counts['segments']} into {merger.counts['groups']}")
    note(f"nets out {written}")
    if written != expected:
        os.remove(partial)
        fail(f"wrote {written} nets, expected {expected}")
    os.replace(partial, arguments.output)
    for kind in ("0 drivers", "2 drivers"):
        if merger.counts.get(kind):
            names = merger.counts[kind]
            note(f"warning: {len(names)} merged nets with {kind.replace('2', 'several')}, "
                 f"first {', '.join(names[:3])}")
    if merger.counts.get("open"):
        names = merger.counts["open"]
        note(f"warning: {len(names)} merged nets whose resistors leave a connection apart, first {', '.join(names[:3])}")
    note(f"wrote {arguments.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
