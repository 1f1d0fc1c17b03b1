"""Nets whose extracted RC network is open: in each *D_NET of a SPEF, follow the *RES
resistors from the net's drivers and list every load pin that they do not reach.

A driver is a cell output or an input port; a load is a cell input or an output port.
A net with a driver and loads but no resistor at all counts as open when it has more
than one pin. Writes one line per open net to --report and prints the count.

usage: spef_opens.py SPEF --report FILE
"""
import argparse
import collections
import sys


def open_nets(path):
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    mode = None

    def finish(net):
        if net is None:
            return
        drivers = net["drivers"]
        loads = net["loads"]
        if not drivers or not loads:
            return
        graph = collections.defaultdict(set)
        for a, b in net["res"]:
            graph[a].add(b)
            graph[b].add(a)
        seen = set(drivers)
        stack = list(drivers)
        while stack:
            node = stack.pop()
            for other in graph[node]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        missing = [load for load in loads if load not in seen]
        if missing:
            opens.append((net["name"], len(missing), len(loads), missing))

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and len(fields) == 2 and head.startswith("*") and head[1:].isdigit():
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                finish(net)
                section = "net"
                nets += 1
                net = {"name": names.get(fields[1], fields[1]), "drivers": [], "loads": [], "res": []}
                mode = None
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                mode = head
                continue
            if head == "*END":
                finish(net)
                net = None
                continue
            if mode == "*CONN" and head in ("*I", "*P") and len(fields) >= 3:
                pin, direction = fields[1], fields[2]
                is_driver = (head == "*I" and direction == "O") or (head == "*P" and direction == "I")
                is_load = (head == "*I" and direction == "I") or (head == "*P" and direction == "O")
                if is_driver:
                    net["drivers"].append(pin)
                elif is_load:
                    net["loads"].append(pin)
            elif mode == "*RES" and len(fields) >= 4:
                net["res"].append((fields[1], fields[2]))
    finish(net)

    def name(node):
        base, _, pin = node.partition(":")
        return names.get(base, base) + (":" + pin if pin else "")

    return nets, [(net, missing, loads, [name(m) for m in lost]) for net, missing, loads, lost in opens]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    nets, opens = open_nets(args.spef)
    if nets == 0:
        print(f"no *D_NET in {args.spef}")
        return 1
    with open(args.report, "w") as report:
        for net, missing, loads, lost in opens:
            report.write(f"{net} {missing} of {loads} loads unreached: {' '.join(lost[:8])}\n")
    print(f"open_nets {len(opens)} of {nets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
