#!/usr/bin/env python3
# Nets split in the extracted parasitics

import sys
from pathlib import Path


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent.setdefault(parent[node], parent[node])
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 3:
        print("usage: open_nets.py SPEF LIST")
        return 1
    spef = Path(sys.argv[1])
    if not spef.is_file():
        print(f"FAIL open nets: cannot read {spef}")
        return 1

    # Read the name map and each net's pins and resistors
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    for line in spef.open():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            section = "map"
            continue
        if section == "map" and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
            continue
        if fields[0] == "*D_NET":
            section = "net"
            net = fields[1]
            pins = []
            parent = {}
            nets += 1
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END" and net is not None:
            roots = {find(parent, pin) for pin in pins}
            if len(pins) > 1 and len(roots) > 1:
                split.append(names.get(net, net))
            net = None
        elif section == "*CONN" and fields[0] in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES" and len(fields) >= 4:
            first = find(parent, fields[1])
            second = find(parent, fields[2])
            parent[first] = second

    if nets == 0:
        print(f"FAIL open nets: no net in {spef}")
        return 1
    Path(sys.argv[2]).write_text("".join(name + "\n" for name in split))
    print(f"Open nets: {len(split)} of {nets} in {spef.name}" + (": " + " ".join(split[:10]) if split else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
