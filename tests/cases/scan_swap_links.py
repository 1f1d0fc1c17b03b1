#!/usr/bin/env python3
# Netlist copy with the scan inputs of two flops of chain 0 exchanged
import re
import sys

netlist, chains, output = sys.argv[1:4]
first, second = 100, 110

names = [line.split()[2].replace("\\", "") for line in open(chains)
         if not line.startswith("#") and line.split()[0] == "0"]
text = open(netlist).read()
places = []
for name in (names[first], names[second]):
    escaped = re.escape("\\" + name) + r"\s"
    statement = re.search(escaped + r"[^;]*?\.SCD\(([^()]*)\)", text)
    if statement is None:
        sys.exit(f"no scan input of {name} in {netlist}")
    places.append((statement.start(1), statement.end(1), statement.group(1)))
(start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(places)
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
open(output, "w").write(text)
print(f"chain 0: scan inputs of flops {first} and {second} exchanged in {output}")
