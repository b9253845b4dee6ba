# Nets whose extracted resistor network falls apart
#
# python3 flow/split_nets.py FILE.spef
#
# Prints the name of every net whose pins lie in more than one piece of its
# resistor network. The router can join such a net through a patch shape,
# which the extraction leaves out, so its timing sees an open.
import collections
import sys


def pieces(pins, resistors):
    links = collections.defaultdict(set)
    for first, second in resistors:
        links[first].add(second)
        links[second].add(first)
    seen = set()
    count = 0
    for pin in pins:
        if pin in seen:
            continue
        count += 1
        stack = [pin]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            stack.extend(links[node])
    return count


names = {}
split = []
net = None
section = None
pins = []
resistors = []
with open(sys.argv[1]) as spef:
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        if section == "names" and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
            continue
        if fields[0] == "*NAME_MAP":
            section = "names"
        elif fields[0] == "*D_NET":
            net = names.get(fields[1], fields[1])
            pins = []
            resistors = []
            section = None
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            if len(pins) > 1 and pieces(pins, resistors) > 1:
                split.append(net)
            net = None
            section = None
        elif section == "*CONN" and fields[0] in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES" and len(fields) >= 4:
            resistors.append((fields[1], fields[2]))

print(f"{len(split)} nets split in {sys.argv[1]}", file=sys.stderr)
for name in split:
    print(name)
