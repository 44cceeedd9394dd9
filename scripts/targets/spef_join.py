#!/usr/bin/env python3
import argparse
import os
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []
        self.ports = []
        self.highest = -1


def subnode_id(token, net):
    """The subnode number of a NET:NUMBER node on the given net, else None."""
    prefix, _, suffix = token.rpartition(":")
    if prefix == net and suffix.isdigit():
        return int(suffix)
    return None


def read_spef(path):
    """Header, name map, ports and nets of a SPEF."""
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                section = "net"
                net = Net(fields[1], float(fields[2]))
                continue
            if section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    nets.append(net)
                    net = None
                    section = "between"
                elif part == "*CONN":
                    net.conn.append(fields)
                    if key == "*P":
                        net.ports.append(fields[1])
                else:
                    entries = net.cap if part == "*CAP" else net.res
                    entries.append(fields)
                    for token in fields[1:-1]:
                        found = subnode_id(token, net.name)
                        if found is not None and found > net.highest:
                            net.highest = found
                continue
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1]
            elif section == "ports":
                ports.append(fields)
            elif section == "header":
                header.append(line.rstrip("\n"))
            else:
                raise SpefError(f"{path} line {number}: not read: {line.strip()[:80]}")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    settings = {line.split()[0]: " ".join(line.split()[1:]) for line in header if line.split()[0] in HEADER_KEYS}
    return header, settings, names, ports, nets


def write_net(out, name, total, conn, caps, resistors):
    """Writes one net and returns its total capacitance and resistor count."""
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for fields in conn:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for index, fields in enumerate(caps, 1):
        out.write(f"{index} {' '.join(fields)}\n")
    out.write("*RES\n")
    for index, fields in enumerate(resistors, 1):
        out.write(f"{index} {' '.join(fields)}\n")
    out.write("*END\n\n")
    return total, len(resistors)


def join(top_path, blocks, out_path):
    """blocks maps a partition's level to its SPEF; returns the join's figures."""
    # TOP
    header, settings, top_names, top_ports, top_nets = read_spef(top_path)
    copies = {}
    pins = {}
    for net in top_nets:
        for fields in net.conn:
            if fields[0] == "*I" and len(fields) >= 5 and fields[3] == "*D" and fields[4] in blocks:
                instance = fields[1].rpartition(":")[0]
                copies[instance] = fields[4]
                pins.setdefault(net.name, []).append(fields[1])
    if not copies:
        raise SpefError(f"{top_path}: no pin of {', '.join(blocks)} in any net")

    # PARTITIONS
    levels = {}
    for level, path in blocks.items():
        _, block_settings, names, _, nets = read_spef(path)
        for key in HEADER_KEYS:
            if block_settings.get(key) != settings.get(key):
                raise SpefError(f"{path}: {key} {block_settings.get(key)} differs from the top's {settings.get(key)}")
        by_port = {}
        for net in nets:
            if len(net.ports) > 1:
                raise SpefError(f"{path}: net {names.get(net.name, net.name)} reaches ports {', '.join(net.ports)}; "
                                "a feedthrough is not joined")
            for port in net.ports:
                by_port[port] = net
        levels[level] = {"names": names, "nets": nets, "by_port": by_port}

    # NAME SPACE
    # Each copy's names take the copy's instance path and an index range above the top's.
    offset = max(int(key[1:]) for key in top_names) + 1
    bases = {}
    for instance in sorted(copies, key=lambda key: top_names.get(key, key)):
        if instance not in top_names:
            raise SpefError(f"{top_path}: instance {instance} is not in the name map")
        bases[instance] = offset
        offset += max([int(key[1:]) for key in levels[copies[instance]]["names"]] + [0]) + 1

    def copy_name(instance, token):
        if token.startswith("*") and token[1:].isdigit():
            return f"*{bases[instance] + int(token[1:])}"
        return f"{top_names[instance]}/{token}"

    # JOINS
    # A top net that reaches a partition pin takes that partition's port net. The
    # pin's two nodes become one subnode of the top net, and the port net's own
    # subnodes are numbered on above the top net's.
    junction = {}
    joined = {}
    absorbed = {}
    for net in top_nets:
        if net.name not in pins:
            continue
        following = net.highest + 1
        for pin in pins[net.name]:
            instance, _, port = pin.rpartition(":")
            junction[(instance, port)] = f"{net.name}:{following}"
            following += 1
        parts = []
        for pin in pins[net.name]:
            instance, _, port = pin.rpartition(":")
            block = levels[copies[instance]]["by_port"].get(port)
            if block is None:
                continue
            parts.append((instance, block))
            absorbed[(instance, block.name)] = (net.name, following)
            following += block.highest + 1
        joined[net.name] = parts
    alone = 0
    for instance, level in copies.items():
        for port, block in levels[level]["by_port"].items():
            if (instance, port) not in junction:
                junction[(instance, port)] = f"{copy_name(instance, block.name)}:{block.highest + 1}"
                alone += 1

    def top_node(token):
        instance, colon, pin = token.rpartition(":")
        if colon and instance in copies:
            return junction.get((instance, pin), token)
        return token

    def block_node(instance, token):
        prefix, colon, suffix = token.rpartition(":")
        if not colon:
            return junction.get((instance, token), f"{instance}:{token}")
        if suffix.isdigit() and (instance, prefix) in absorbed:
            name, base = absorbed[(instance, prefix)]
            return f"{name}:{base + int(suffix)}"
        return f"{copy_name(instance, prefix)}:{suffix}"

    def top_entries(entries):
        return [[top_node(token) for token in fields[1:-1]] + [fields[-1]] for fields in entries]

    def block_entries(instance, entries):
        return [[block_node(instance, token) for token in fields[1:-1]] + [fields[-1]] for fields in entries]

    def block_conn(instance, conn):
        return [[fields[0], block_node(instance, fields[1])] + fields[2:] for fields in conn if fields[0] != "*P"]

    # WRITE
    figures = {"top_nets": len(top_nets), "joined_nets": len(joined),
               "joined_pins": sum(len(pins[name]) for name in joined), "port_nets_alone": alone,
               "partition_nets": 0}
    given = [0.0, 0]
    for nets in [top_nets] + [levels[copies[instance]]["nets"] for instance in bases]:
        given[0] += sum(net.total for net in nets)
        given[1] += sum(len(net.res) for net in nets)
    written = [0.0, 0]
    with open(out_path, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for key, name in top_names.items():
            out.write(f"{key} {name}\n")
        for instance in bases:
            for key, name in levels[copies[instance]]["names"].items():
                out.write(f"{copy_name(instance, key)} {top_names[instance]}/{name}\n")
        out.write("\n*PORTS\n")
        for fields in top_ports:
            out.write(" ".join(fields) + "\n")
        out.write("\n")

        for net in top_nets:
            conn = [fields for fields in net.conn
                    if not (fields[0] == "*I" and fields[1].rpartition(":")[0] in copies)]
            caps = top_entries(net.cap)
            resistors = top_entries(net.res)
            total = net.total
            for instance, block in joined.get(net.name, []):
                conn += block_conn(instance, block.conn)
                caps += block_entries(instance, block.cap)
                resistors += block_entries(instance, block.res)
                total += block.total
            for index, value in enumerate(write_net(out, net.name, total, conn, summed(caps), resistors)):
                written[index] += value

        for instance in bases:
            for net in levels[copies[instance]]["nets"]:
                if (instance, net.name) in absorbed:
                    continue
                figures["partition_nets"] += 1
                for index, value in enumerate(write_net(out, copy_name(instance, net.name), net.total,
                                                        block_conn(instance, net.conn),
                                                        summed(block_entries(instance, net.cap)),
                                                        block_entries(instance, net.res))):
                    written[index] += value

    # The join moves capacitance and resistors, and must neither lose nor add any.
    if abs(written[0] - given[0]) > 1e-6 * given[0] or written[1] != given[1]:
        raise SpefError(f"the join wrote {written[0]:.6g} pF and {written[1]} resistors "
                        f"of {given[0]:.6g} pF and {given[1]}")
    figures["capacitance_pf"] = f"{written[0]:.6g}"
    figures["resistors"] = written[1]
    figures["copies"] = ",".join(f"{level}:{sum(1 for name in copies.values() if name == level)}" for level in blocks)
    return figures


def summed(caps):
    """A node's ground capacitances, given on both sides of a join, are added."""
    ground = {}
    result = []
    for fields in caps:
        if len(fields) == 2:
            if fields[0] in ground:
                ground[fields[0]][1] = f"{float(ground[fields[0]][1]) + float(fields[1]):.6g}"
                continue
            ground[fields[0]] = fields
        result.append(fields)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("--block", action="append", default=[], metavar="LEVEL=SPEF", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    blocks = dict(entry.split("=", 1) for entry in arguments.block)
    missing = [path for path in [arguments.top] + list(blocks.values()) if not os.path.isfile(path)]
    if missing:
        print(f"spef_join: no SPEF {missing[0]}")
        sys.exit(1)
    try:
        figures = join(arguments.top, blocks, arguments.out)
    except SpefError as error:
        print(f"spef_join: {error}")
        sys.exit(1)
    print("JOINED " + " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
