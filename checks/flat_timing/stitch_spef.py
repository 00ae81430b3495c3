#!/usr/bin/env python3
# ===========================================================================
# stitch_spef.py  One flat SPEF from the top's and a partition's
# ===========================================================================

import argparse
import os
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MATCHED_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
CONN_ATTRIBUTES = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class StitchError(Exception):
    pass


# ===========================================================================
# Reading
# ===========================================================================

class Net:
    def __init__(self, name, total, line_number):
        self.name        = name
        self.total       = total
        self.line_number = line_number
        self.conn        = []
        self.caps        = []
        self.resistors   = []


class Spef:
    """One SPEF file: header, name map, ports and detailed nets."""

    def __init__(self, path):
        self.path      = path
        self.header    = {}
        self.name_map  = {}
        self.ports     = {}
        self.nets      = []
        self.read()

    def fail(self, number, line, reason="cannot parse line"):
        raise StitchError("%s line %d: %s: %s" % (self.path, number, reason, line.strip()))

    def resolve(self, token):
        return self.name_map.get(token, token)

    def read(self):
        section = "header"
        net = None
        names = set()
        try:
            handle = open(self.path)
        except OSError as error:
            raise StitchError("cannot read %s: %s" % (self.path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]

                # Sections
                if key == "*NAME_MAP" and section == "header" and len(fields) == 1:
                    section = "name_map"
                elif key == "*PORTS" and section in ("header", "name_map") and len(fields) == 1:
                    section = "ports"
                elif key == "*D_NET" and section in ("header", "name_map", "ports", "between"):
                    if len(fields) != 3 or not NUMBER.match(fields[2]):
                        self.fail(number, line)
                    net = Net(fields[1], float(fields[2]), number)
                    section = "conn_start"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None and len(fields) == 1:
                    section = key[1:].lower()
                elif key == "*END" and net is not None and len(fields) == 1:
                    if self.resolve(net.name) in names:
                        self.fail(net.line_number, "*D_NET " + net.name, "repeated net")
                    names.add(self.resolve(net.name))
                    self.nets.append(net)
                    net = None
                    section = "between"

                # Header and name map
                elif section == "header" and key in HEADER_KEYS:
                    if key in self.header:
                        self.fail(number, line, "repeated header keyword")
                    self.header[key] = " ".join(fields[1:])
                elif section == "name_map" and len(fields) == 2 and re.match(r"^\*\d+$", key):
                    if key in self.name_map:
                        self.fail(number, line, "repeated name map index")
                    self.name_map[key] = fields[1]
                elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    self.ports[self.resolve(key)] = fields[1]

                # Net body
                elif section == "conn" and key in ("*P", "*I") and len(fields) >= 3 and fields[2] in ("I", "O", "B"):
                    attributes = {}
                    index = 3
                    while index < len(fields):
                        width = CONN_ATTRIBUTES.get(fields[index])
                        if width is None or index + width >= len(fields):
                            self.fail(number, line)
                        attributes[fields[index]] = fields[index + 1:index + 1 + width]
                        index += 1 + width
                    if index != len(fields):
                        self.fail(number, line)
                    net.conn.append((key, fields[1], fields[2], attributes, line.rstrip("\n")))
                elif section == "cap" and len(fields) in (3, 4) and fields[0].isdigit() and NUMBER.match(fields[-1]):
                    net.caps.append(fields[1:])
                elif section == "res" and len(fields) == 4 and fields[0].isdigit() and NUMBER.match(fields[-1]):
                    net.resistors.append(fields[1:])
                else:
                    self.fail(number, line)

        if net is not None or section != "between":
            raise StitchError("%s: ends inside a net or before any net" % self.path)
        for key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise StitchError("%s: no %s line" % (self.path, key))
        self.design    = self.header["*DESIGN"].strip('"')
        self.divider   = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]

    def split_node(self, token):
        """Owner and suffix of INSTANCE:PIN or NET:NUMBER, or None for a port."""
        owner, mark, suffix = token.rpartition(self.delimiter)
        if not mark:
            return None, token
        return owner, suffix


# ===========================================================================
# Netlists
# ===========================================================================

def read_module(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise StitchError("cannot read %s: %s" % (path, error.strerror))
    match = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(module), text, re.M)
    if not match:
        raise StitchError("%s: no module %s" % (path, module))
    start = text.find(";", match.end()) + 1
    end = text.find("endmodule", start)
    return text[start:end if end >= 0 else len(text)]


def used_port_bits(path, module):
    """Port bits of MODULE that reach anything inside it."""
    body = read_module(path, module)
    widths = {}
    for direction, low, high, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            widths[name.strip()] = (int(low), int(high)) if low else None

    statements = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    used = set()
    for name, low, high in re.findall(r"(?<![.\w$])(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", statements):
        if name not in widths:
            continue
        if widths[name] is None:
            used.add(name)
        elif not low:
            first, last = sorted(widths[name])
            used.update("%s[%d]" % (name, bit) for bit in range(first, last + 1))
        else:
            first, last = sorted((int(low), int(high or low)))
            used.update("%s[%d]" % (name, bit) for bit in range(first, last + 1))
    return used


def module_instances(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise StitchError("cannot read %s: %s" % (path, error.strerror))
    return set(re.findall(r"^\s*\\?%s\s+(\\\S+|\S+)\s*\(" % re.escape(module), text, re.M))


# ===========================================================================
# Stitching
# ===========================================================================

class Stitcher:
    def __init__(self, top, block, top_instances, block_used):
        self.top        = top
        self.block      = block
        self.delimiter  = top.delimiter
        self.divider    = top.divider

        for key in MATCHED_KEYS:
            if top.header.get(key) != block.header.get(key):
                raise StitchError("%s differs: %s in %s, %s in %s" % (
                    key, top.header.get(key), top.path, block.header.get(key), block.path))

        # Partition pins on the top's nets
        self.instance_refs = {}
        self.pin_nets      = {}
        for net in top.nets:
            for kind, token, direction, attributes, text in net.conn:
                cell = attributes.get("*D", [None])[0]
                if kind != "*I" or cell != block.design:
                    continue
                owner, pin = top.split_node(token)
                instance = top.resolve(owner)
                self.instance_refs[instance] = owner
                self.pin_nets.setdefault(instance, {})[pin] = net
        self.check_instance_cells()

        found = set(self.instance_refs)
        if not found:
            raise StitchError("%s names no pin of %s" % (top.path, block.design))
        if found != top_instances:
            raise StitchError("instances of %s differ between the top's netlist and parasitics: "
                              "netlist only %s, parasitics only %s" % (
                                  block.design, " ".join(sorted(top_instances - found)) or "none",
                                  " ".join(sorted(found - top_instances)) or "none"))
        self.instances = sorted(found)

        # Port nets of the partition
        self.port_nets     = {}
        self.block_ports   = {}
        self.block_highest = {}
        for net in block.nets:
            self.block_highest[net.name] = self.highest_subnode(block, net, net.name)
            for kind, token, direction, attributes, text in net.conn:
                if kind == "*P":
                    port = block.resolve(token)
                    if port not in block.ports:
                        raise StitchError("%s line %d: port %s is not in *PORTS" % (block.path, net.line_number, port))
                    self.port_nets[port] = net
                    self.block_ports.setdefault(net.name, []).append(port)

        # Every pin on a top net needs the partition's side of it
        self.open_pins = 0
        for instance in self.instances:
            for pin in self.pin_nets[instance]:
                if pin in self.port_nets:
                    continue
                if pin not in block.ports:
                    raise StitchError("%s has no port %s for the pin %s%s%s in %s" % (
                        block.path, pin, instance, self.delimiter, pin, top.path))
                if pin in block_used:
                    raise StitchError("%s has no net on port %s, which reaches cells inside %s "
                                      "and meets a top net at %s%s%s" % (
                                          block.path, pin, block.design, instance, self.delimiter, pin))
                self.open_pins += 1

        self.join_nets()
        self.number_names()
        self.number_ports()

    def check_instance_cells(self):
        for net in self.top.nets:
            for kind, token, direction, attributes, text in net.conn:
                if kind != "*I":
                    continue
                owner, pin = self.top.split_node(token)
                instance = self.top.resolve(owner)
                cell = attributes.get("*D", [None])[0]
                if instance in self.instance_refs and cell != self.block.design:
                    raise StitchError("%s: instance %s appears as %s and as %s" % (
                        self.top.path, instance, self.block.design, cell))

    # -----------------------------------------------------------------------
    # Flat nets
    # -----------------------------------------------------------------------

    def join_nets(self):
        parent = {}

        def find(key):
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        def union(first, second):
            parent.setdefault(first, first)
            parent.setdefault(second, second)
            root_first, root_second = find(first), find(second)
            if root_first != root_second:
                parent[root_second] = root_first

        top_keys = {}
        for instance in self.instances:
            for pin, net in self.pin_nets[instance].items():
                if pin in self.port_nets:
                    top_keys[("top", net.name)] = net
                    union(("top", net.name), (instance, self.port_nets[pin].name))

        groups = {}
        for key in parent:
            groups.setdefault(find(key), []).append(key)

        self.merged   = {}
        self.absorbed = set()
        self.renamed  = {}
        for members in groups.values():
            top_nets = [top_keys[key] for key in members if key[0] == "top"]
            head = self.flat_name(top_nets)
            self.merged[head.name] = members
            self.absorbed.update(net.name for net in top_nets if net is not head)

            # Subnodes of every member become subnodes of the head net
            offset = self.highest_subnode(self.top, head, head.name) + 1
            for key in sorted(members, key=str):
                if key == ("top", head.name):
                    continue
                if key[0] == "top":
                    net = top_keys[key]
                    self.renamed[("top", self.top.resolve(net.name))] = (head.name, offset)
                    offset += self.highest_subnode(self.top, net, net.name) + 1
                else:
                    net = self.block_net(key[1])
                    self.renamed[(key[0], self.block.resolve(net.name))] = (head.name, offset)
                    offset += self.block_highest[net.name] + 1 + len(self.block_ports.get(net.name, []))

    def block_net(self, name):
        if not hasattr(self, "block_by_name"):
            self.block_by_name = {net.name: net for net in self.block.nets}
        return self.block_by_name[name]

    def flat_name(self, top_nets):
        """The top net that OpenSTA finds for the flat net's drivers."""
        # sta looks up a driver's parasitics under the highest net connected
        # to its own, the one of smallest path name at that level. A top
        # port is looked up under its own net.
        port_nets = [net for net in top_nets
                     if any(kind == "*P" and direction in ("I", "B") for kind, token, direction, attributes, text in net.conn)]
        if len(port_nets) > 1:
            raise StitchError("top ports %s drive one flat net" % ", ".join(
                self.top.resolve(net.name) for net in port_nets))
        if port_nets:
            return port_nets[0]
        return min(top_nets, key=lambda net: self.top.resolve(net.name).replace("\\", ""))

    def highest_subnode(self, spef, net, name):
        own = spef.resolve(name)
        highest = 0
        for entry in net.caps + net.resistors:
            for token in entry[:-1]:
                owner, suffix = spef.split_node(token)
                if owner is not None and suffix.isdigit() and spef.resolve(owner) == own:
                    highest = max(highest, int(suffix))
        return highest

    # -----------------------------------------------------------------------
    # Names in the flat file
    # -----------------------------------------------------------------------

    def number_names(self):
        top_indices = [int(key[1:]) for key in self.top.name_map]
        block_indices = [int(key[1:]) for key in self.block.name_map]
        self.block_base = {}
        base = max(top_indices, default=0)
        for instance in self.instances:
            self.block_base[instance] = base
            base += max(block_indices, default=0)

        # sta takes INSTANCE:PIN first, so a name of both kinds is a pin
        self.block_instances = set()
        for net in self.block.nets:
            for kind, token, direction, attributes, text in net.conn:
                if kind == "*I":
                    self.block_instances.add(self.block.resolve(self.block.split_node(token)[0]))

    def block_name(self, instance, token):
        if token.startswith("*"):
            return "*%d" % (self.block_base[instance] + int(token[1:]))
        return instance + self.divider + token

    def top_node(self, token):
        owner, suffix = self.top.split_node(token)
        if owner is not None and suffix.isdigit():
            target = self.renamed.get(("top", self.top.resolve(owner)))
            if target:
                return "%s%s%d" % (target[0], self.delimiter, int(suffix) + target[1])
        return token

    def block_node(self, instance, token):
        owner, suffix = self.block.split_node(token)
        if owner is None:
            port = self.block.resolve(suffix)
            return self.port_node[instance][port]
        name = self.block.resolve(owner)
        if suffix.isdigit() and name not in self.block_instances:
            target = self.renamed.get((instance, name))
            if target:
                return "%s%s%d" % (target[0], self.delimiter, int(suffix) + target[1])
        return self.block_name(instance, owner) + self.delimiter + suffix

    def number_ports(self):
        """Each partition port's node: the top's pin, or a new subnode of its net when the pin is open."""
        self.port_node  = {}
        self.open_ports = 0
        for instance in self.instances:
            nodes = {}
            for net in self.block.nets:
                target = self.renamed.get((instance, self.block.resolve(net.name)))
                ref, offset = target if target else (self.block_name(instance, net.name), 0)
                for index, port in enumerate(self.block_ports.get(net.name, [])):
                    if port in self.pin_nets[instance]:
                        nodes[port] = self.instance_refs[instance] + self.delimiter + port
                    else:
                        nodes[port] = "%s%s%d" % (ref, self.delimiter, offset + self.block_highest[net.name] + 1 + index)
                        self.open_ports += 1
            self.port_node[instance] = nodes

    def summary(self):
        merged_block = sum(1 for members in self.merged.values() for key in members if key[0] != "top")
        merged_top = sum(1 for members in self.merged.values() for key in members if key[0] == "top")
        copied = len(self.instances) * len(self.block.nets) - merged_block
        return ("%d crossing nets merged from %d top and %d partition nets, %d partition nets copied, "
                "%d partition pins open inside, %d partition ports open at the top" % (
                    len(self.merged), merged_top, merged_block, copied, self.open_pins, self.open_ports))

    # -----------------------------------------------------------------------
    # Writing
    # -----------------------------------------------------------------------

    def write(self, path, notes):
        # A partial file is written under another name, so that a stopped
        # run never leaves a SPEF that make takes for current
        partial = "%s.%d" % (path, os.getpid())
        try:
            with open(partial, "w") as out:
                self.write_all(out, notes)
            os.replace(partial, path)
        except OSError as error:
            raise StitchError("cannot write %s: %s" % (path, error.strerror))
        finally:
            if os.path.exists(partial):
                os.remove(partial)

    def write_all(self, out, notes):
        for note in notes:
            out.write("// %s\n" % note)
        for key in HEADER_KEYS:
            if key in self.top.header:
                out.write("%s %s\n" % (key, self.top.header[key]))

        # Name map
        out.write("\n*NAME_MAP\n")
        for key, name in self.top.name_map.items():
            out.write("%s %s\n" % (key, name))
        for instance in self.instances:
            for key, name in self.block.name_map.items():
                out.write("%s %s%s%s\n" % (self.block_name(instance, key), instance, self.divider, name))

        out.write("\n*PORTS\n")
        for port, direction in self.top.ports.items():
            out.write("%s %s\n" % (port, direction))

        # Top nets, crossing nets merged
        for net in self.top.nets:
            if net.name in self.absorbed:
                continue
            if net.name in self.merged:
                self.write_merged(out, net)
            else:
                self.write_top(out, net)

        # Partition nets that stay inside
        merged_block = {key for members in self.merged.values() for key in members if key[0] != "top"}
        for instance in self.instances:
            for net in self.block.nets:
                if (instance, net.name) not in merged_block:
                    self.write_block(out, instance, net)

    def write_net(self, out, name, total, conn, caps, resistors):
        out.write("\n*D_NET %s %.6g\n*CONN\n" % (name, total))
        out.writelines(line + "\n" for line in conn)
        out.write("*CAP\n")
        out.writelines("%d %s\n" % (index, " ".join(entry)) for index, entry in enumerate(caps, 1))
        out.write("*RES\n")
        out.writelines("%d %s\n" % (index, " ".join(entry)) for index, entry in enumerate(resistors, 1))
        out.write("*END\n")

    def top_parts(self, net):
        conn = [text for kind, token, direction, attributes, text in net.conn]
        caps = [[self.top_node(token) for token in entry[:-1]] + [entry[-1]] for entry in net.caps]
        resistors = [[self.top_node(token) for token in entry[:-1]] + [entry[-1]] for entry in net.resistors]
        return conn, caps, resistors

    def block_parts(self, instance, net):
        conn = []
        for kind, token, direction, attributes, text in net.conn:
            if kind == "*P":
                continue
            fields = ["*I", self.block_node(instance, token), direction]
            for key, values in attributes.items():
                fields += [key] + values
            conn.append(" ".join(fields))
        caps = [[self.block_node(instance, token) for token in entry[:-1]] + [entry[-1]] for entry in net.caps]
        resistors = [[self.block_node(instance, token) for token in entry[:-1]] + [entry[-1]] for entry in net.resistors]
        return conn, caps, resistors

    def write_top(self, out, net):
        self.write_net(out, net.name, net.total, *self.top_parts(net))

    def write_merged(self, out, head):
        total, conn, caps, resistors = 0.0, [], [], []
        for key in sorted(self.merged[head.name], key=lambda key: (key != ("top", head.name), str(key))):
            if key[0] == "top":
                net = head if key[1] == head.name else self.top_by_name(key[1])
                parts = self.top_parts(net)
            else:
                net = self.block_net(key[1])
                parts = self.block_parts(key[0], net)
            total += net.total
            conn += parts[0]
            caps += parts[1]
            resistors += parts[2]
        self.write_net(out, head.name, total, conn, caps, resistors)

    def top_by_name(self, name):
        if not hasattr(self, "top_nets_by_name"):
            self.top_nets_by_name = {net.name: net for net in self.top.nets}
        return self.top_nets_by_name[name]

    def write_block(self, out, instance, net):
        self.write_net(out, self.block_name(instance, net.name), net.total, *self.block_parts(instance, net))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Write one flat SPEF with every crossing net merged")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top_spef)
        block = Spef(arguments.block_spef)
        instances = module_instances(arguments.top_netlist, block.design)
        used = used_port_bits(arguments.block_netlist, block.design)
        stitcher = Stitcher(top, block, instances, used)

        summary = stitcher.summary()
        notes = ["stitched by stitch_spef.py",
                 "top parasitics    %s" % arguments.top_spef,
                 "top netlist       %s" % arguments.top_netlist,
                 "block parasitics  %s" % arguments.block_spef,
                 "block netlist     %s" % arguments.block_netlist,
                 "instances         %s" % " ".join(stitcher.instances),
                 "summary           %s" % summary]
        stitcher.write(arguments.output, notes)
    except StitchError as error:
        print("stitch_spef: %s" % error, file=sys.stderr)
        return 1

    print("stitch_spef: %s: %s" % (arguments.output, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
