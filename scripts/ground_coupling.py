#!/usr/bin/env python3
"""Ground a block's coupling capacitors on their own nets, for a flat read

The timer grounds each coupling capacitor on the node of the net being read
(at factor 1) and drops it where that node is not of the net. Read with
read_spef -path, a node named by one of the block's ports is the
hierarchical pin, whose net is the parent's, so every coupling capacitor on
a port node is dropped: about 0.006 pF of the 0.0095 pF on the bank's
bist_fail net at slow. This copy moves each coupling capacitor of a D_NET to
a ground capacitor on that net's own node, which is what the timer does for
every other net, so the flat read keeps the capacitance that the block's own
timing (and its abstract) sees.

Usage: ground_coupling.py IN.spef OUT.spef
Fails on a coupling line with no node, or two nodes, of its own net, and on a
file with no D_NET.
"""

import sys


def ground(lines):
    out = []
    net = None
    own_pins = set()
    section = None
    nets = 0
    moved = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        head = words[0] if words else ""
        if head == "*D_NET":
            net, own_pins, section = words[1], set(), None
            nets += 1
        elif head == "*CONN":
            section = "conn"
        elif head == "*CAP":
            section = "cap"
        elif head in ("*RES", "*INDUC", "*END"):
            section = None
        elif section == "conn" and head in ("*P", "*I"):
            own_pins.add(words[1])
        elif section == "cap" and len(words) == 4:
            own = [node for node in words[1:3] if node in own_pins or node.startswith(net + ":")]
            if len(own) != 1:
                raise ValueError(f"line {number}: coupling capacitor '{line.strip()}' has {len(own)} nodes of net {net}")
            out.append(f"{words[0]} {own[0]} {words[3]}")
            moved += 1
            continue
        elif section == "cap" and len(words) not in (0, 3):
            raise ValueError(f"line {number}: unparsed capacitor line '{line.strip()}' in net {net}")
        out.append(line)
    if nets == 0:
        raise ValueError("no D_NET in the file")
    return out, nets, moved


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as stream:
        lines = stream.read().split("\n")
    try:
        out, nets, moved = ground(lines)
    except ValueError as error:
        print(f"FAIL ground_coupling: {source}: {error}")
        sys.exit(1)
    with open(target, "w") as stream:
        stream.write("\n".join(out))
    print(f"ground_coupling: {moved} coupling capacitors of {nets} nets grounded on their own nodes, {target}")


if __name__ == "__main__":
    main()
