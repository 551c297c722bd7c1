#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER_SAME = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW") + HEADER_SAME
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ports = []
        self.pins = []
        self.caps = []
        self.resistors = []


def read_spef(path, keep=None):
    # header, name map, ports and the D_NETs for which keep(conn lines) holds
    header = {}
    names = {}
    ports = []
    nets = []
    section = None
    net = None
    raw_conn = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            where = f"{path} line {number}"
            words = text.split()
            keyword = words[0]
            if net is None:
                if keyword == "*D_NET":
                    if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                        raise SpefError(f"{where}: '{text}' not understood")
                    net = Net(words[1], float(words[2]))
                    raw_conn = []
                    section = None
                elif keyword in HEADER:
                    header[keyword] = " ".join(words[1:])
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword) and len(words) == 2:
                    names[keyword] = words[1]
                elif section == "*PORTS" and not keyword.startswith("*") and len(words) >= 2:
                    ports.append(text)
                else:
                    raise SpefError(f"{where}: '{text}' not understood")
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                if keep is None or keep(net, raw_conn):
                    nets.append(net)
                net = None
                section = None
            elif section == "*CONN" and keyword in ("*P", "*I"):
                raw_conn.append(words)
                (net.ports if keyword == "*P" else net.pins).append(words)
            elif section == "*CAP" and len(words) in (3, 4) and re.fullmatch(NUMBER, words[-1]):
                net.caps.append(words)
            elif section == "*RES" and len(words) == 4 and re.fullmatch(NUMBER, words[-1]):
                net.resistors.append(words)
            else:
                raise SpefError(f"{where}: '{text}' not understood")
    if net is not None:
        raise SpefError(f"{path}: file ends inside D_NET {net.name}")
    for keyword in HEADER_SAME:
        if keyword not in header:
            raise SpefError(f"{path}: no {keyword} line")
    return header, names, ports, nets


def expand(name, names, path):
    # a name or node, with its name map index replaced
    found = re.fullmatch(r"(\*\d+)(.*)", name)
    if not found:
        return name
    if found.group(1) not in names:
        raise SpefError(f"{path}: {found.group(1)} is not in the name map")
    return names[found.group(1)] + found.group(2)


def split_node(node, delimiter):
    # (owner, suffix) of net:index or instance:pin, or (node, None) for a port
    if delimiter not in node:
        return node, None
    owner, _, suffix = node.rpartition(delimiter)
    return owner, suffix


def connected_names(path):
    # bits that the block's netlist joins to a cell pin or an assign
    text = Path(path).read_text()
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules != 1:
        raise SpefError(f"{path}: {modules} modules, one flat module expected")
    names = set(re.findall(r"\.\w+\(\s*(\\?[^()\s]+)\s*\)", text))
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
        names.update([left, right.strip()])
    if not names:
        raise SpefError(f"{path}: no cell connection found")
    return names


def stitch(args):
    top_path = args.top_spef
    block_path = args.block_spef
    instance = args.instance

    block_header, block_names, _, block_nets = read_spef(block_path, keep=lambda net, conn: bool(net.ports))
    if top_path:
        top_header, top_names, top_ports, top_nets = read_spef(top_path)
        for keyword in HEADER_SAME:
            if top_header[keyword] != block_header[keyword]:
                raise SpefError(f"{keyword} is {top_header[keyword]} in {top_path}, "
                                f"{block_header[keyword]} in {block_path}")
    else:
        top_header, top_names, top_ports, top_nets = dict(block_header), {}, [], []
        top_header["*DESIGN"] = f'"{args.design}"'
    delimiter = block_header["*DELIMITER"]
    divider = block_header["*DIVIDER"]

    # block port nets by port
    by_port = {}
    for net in block_nets:
        if len(net.ports) != 1:
            raise SpefError(f"{block_path}: net {expand(net.name, block_names, block_path)} has "
                            f"{len(net.ports)} ports, one expected")
        port = expand(net.ports[0][1], block_names, block_path)
        if port in by_port:
            raise SpefError(f"{block_path}: port {port} is on two nets")
        by_port[port] = net

    # without a top SPEF each block pin meets a top port of its own name, as on the stand-in top
    if not top_path:
        for port, net in sorted(by_port.items()):
            stand_in = Net(port, 0.0)
            stand_in.ports.append(["*P", port, net.ports[0][2]])
            stand_in.pins.append(["*I", f"{instance}{delimiter}{port}", net.ports[0][2]])
            top_nets.append(stand_in)

    def inside(name):
        # the block is flat, so a divider in one of its names is part of the name
        return instance + divider + re.sub(r"(?<!\\)" + re.escape(divider), "\\\\" + divider, name)

    def block_node(node, net_name, joint, offset, port, block_net, pins, coupled):
        node = expand(node, block_names, block_path)
        if node in pins:
            return inside(node)
        owner, suffix = split_node(node, delimiter)
        if suffix is None:
            if node == port:
                return joint
            if coupled:
                return f"{instance}{delimiter}{node}"
            raise SpefError(f"{block_path}: net of port {port} reaches port {node}")
        if owner == block_net and suffix.isdigit():
            return f"{net_name}{delimiter}{offset + int(suffix)}"
        if owner == block_net:
            raise SpefError(f"{block_path}: node {node} not understood")
        if not coupled:
            raise SpefError(f"{block_path}: net of port {port} has a resistor to node {node} of another net")
        return inside(node)

    def internal_numbers(net, names, path, net_name):
        numbers = [0]
        for words in net.caps + net.resistors:
            for node in words[1:-1]:
                owner, suffix = split_node(expand(node, names, path), delimiter)
                if owner == net_name and suffix is not None and suffix.isdigit():
                    numbers.append(int(suffix))
        return max(numbers)

    joined = set()
    unconnected = []
    used_bits = connected_names(args.block_netlist)
    lines = []
    for top in top_nets:
        name = expand(top.name, top_names, top_path)
        joints = [expand(pin[1], top_names, top_path) for pin in top.pins]
        joints = [pin for pin in joints if split_node(pin, delimiter)[0] == instance]
        # internal node numbers of the block's wires follow the top net's own
        offset = internal_numbers(top, top_names, top_path, name) + 1
        total = top.total
        conn = []
        caps = []
        resistors = []
        for words in top.ports:
            conn.append(" ".join([words[0], expand(words[1], top_names, top_path)] + words[2:]))
        for words in top.pins:
            pin = expand(words[1], top_names, top_path)
            if pin not in joints:
                conn.append(" ".join([words[0], pin] + words[2:]))
        for words in top.caps:
            caps.append([expand(node, top_names, top_path) for node in words[1:-1]] + [words[-1]])
        for words in top.resistors:
            resistors.append([expand(node, top_names, top_path) for node in words[1:-1]] + [words[-1]])

        for joint in joints:
            port_name = split_node(joint, delimiter)[1]
            if port_name not in by_port:
                # a pin that nothing inside the block uses has no wire there, and the top's wire ends at it
                if port_name in used_bits:
                    raise SpefError(f"{block_path}: no D_NET for port {port_name}, which top net {name} reaches "
                                    f"and {args.block_netlist} connects")
                unconnected.append(port_name)
                conn.append(f"*I {joint} {next(pin[2] for pin in top.pins if expand(pin[1], top_names, top_path) == joint)}")
                continue
            if port_name in joined:
                raise SpefError(f"port {port_name} is reached by two top nets")
            joined.add(port_name)
            block = by_port[port_name]
            if not top.caps and not top.resistors and len(top.ports) == 1:
                # a top net without wire, as on the stand-in, is its port
                joint = expand(top.ports[0][1], top_names, top_path)
            block_net_name = expand(block.name, block_names, block_path)
            pins = {expand(words[1], block_names, block_path) for words in block.pins}
            total += block.total
            for words in block.pins:
                pin = expand(words[1], block_names, block_path)
                rest = [expand(word, block_names, block_path) for word in words[2:]]
                conn.append(" ".join([words[0], inside(pin)] + rest))
            for words in block.caps:
                nodes = words[1:-1]
                caps.append([block_node(node, name, joint, offset, port_name, block_net_name, pins,
                                        len(nodes) == 2)
                             for node in nodes] + [words[-1]])
            for words in block.resistors:
                resistors.append([block_node(node, name, joint, offset, port_name, block_net_name, pins, False)
                                  for node in words[1:-1]] + [words[-1]])
            offset += internal_numbers(block, block_names, block_path, block_net_name) + 1

        lines.append(f"*D_NET {name} {total:.6g}")
        lines.append("*CONN")
        lines.extend(conn)
        lines.append("*CAP")
        lines.extend(f"{index} {' '.join(words)}" for index, words in enumerate(caps, 1))
        lines.append("*RES")
        lines.extend(f"{index} {' '.join(words)}" for index, words in enumerate(resistors, 1))
        lines.append("*END")
        lines.append("")

    missing = sorted(set(by_port) - joined)
    if missing:
        raise SpefError(f"{len(missing)} block ports reach no top net, e.g. {missing[:3]}")

    head = [f"{keyword} {top_header[keyword]}" for keyword in HEADER if keyword in top_header]
    head.append("")
    if top_ports:
        head.append("*PORTS")
        head.extend(expand(line.split()[0], top_names, top_path) + " " + " ".join(line.split()[1:])
                    for line in top_ports)
        head.append("")
    Path(args.out).write_text("\n".join(head + lines) + "\n")
    print(f"stitch_spef: {len(top_nets)} top nets, {len(joined)} joined with the block's port nets, "
          f"{len(unconnected)} block pins unused inside the block ({' '.join(sorted(unconnected))})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--block-netlist", required=True, help="to tell a pin with no wire from a lost D_NET")
    parser.add_argument("--top-spef", help="the top's SPEF; without it the top nets are the block pins' own")
    parser.add_argument("--instance", required=True, help="the block's instance name in the top")
    parser.add_argument("--design", default="top", help="design name when there is no top SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return stitch(args)
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL stitch spef: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
