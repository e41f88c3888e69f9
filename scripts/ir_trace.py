#!/usr/bin/env python3
# Supply drop by grid level

# Usage: ir_trace.py NETLIST CURRENTS VOLTAGES SUPPLY INSTANCE...
#
# NETLIST is write_pg_spice's resistor list of one net, CURRENTS and VOLTAGES the segment currents and instance
# voltages that analyze_power_grid wrote for that net in the same session (-em_outfile, -voltage_file), and
# SUPPLY the net's voltage (0 for ground). Every top metal node counts as a source, as in the sign-off's ir check.
# For each named instance the script follows the path of least summed drop from a source to the instance's worst
# current point. Each segment's drop is its current times its resistance, so along a path on which the voltage
# only falls the sum is the node's drop, and no other path sums to less. The drop is then split by level: the
# mesh (M8, M9 and the vias between them), the stacks (V5 to V7 and the M6 and M7 pieces between them) and the
# straps on M5 and below.

import csv
import os
import heapq
import re
import sys
from collections import defaultdict

netlist, currents, voltages, supply = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
instances = sys.argv[5:]


def key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


# Read the resistors
print(f"ir-trace: reading {netlist}", flush=True)
conductance = defaultdict(float)
pattern = re.compile(r"^R\S+ \w*?Node_(\w+?)_(-?\d+)_(-?\d+) \w*?Node_(\w+?)_(-?\d+)_(-?\d+) R=(\S+)")
with open(netlist) as stream:
    for line in stream:
        match = pattern.match(line)
        if not match:
            continue
        a = (match.group(1), int(match.group(2)), int(match.group(3)))
        b = (match.group(4), int(match.group(5)), int(match.group(6)))
        if a == b:
            continue
        conductance[frozenset((a, b))] += 1.0 / float(match.group(7))
if not conductance:
    sys.exit(f"ir-trace: FAIL no resistor read from {netlist}")

# Read the segment currents
print(f"ir-trace: reading {currents}", flush=True)
current = defaultdict(float)
with open(currents) as stream:
    rows = csv.reader(stream)
    next(rows)
    for row in rows:
        a = key(row[0], row[1], row[2])
        b = key(row[3], row[4], row[5])
        current[frozenset((a, b))] += float(row[6])

# Build the graph of segment drops
graph = defaultdict(list)
missing = 0
for pair, siemens in conductance.items():
    a, b = tuple(pair)
    if pair not in current:
        missing += 1
    drop = current.get(pair, 0.0) / siemens
    graph[a].append((b, drop))
    graph[b].append((a, drop))
top_layer = max((node[0] for node in graph if re.fullmatch(r"M\d+", node[0])), key=lambda name: int(name[1:]))
print(f"ir-trace: {len(conductance)} resistors, {missing} without a current, sources on {top_layer}", flush=True)

# Find the least drop from any source to every node
drop_to = {}
came_from = {}
queue = [(0.0, node) for node in graph if node[0] == top_layer]
heapq.heapify(queue)
for _, node in queue:
    drop_to[node] = 0.0
while queue:
    drop, node = heapq.heappop(queue)
    if drop > drop_to.get(node, float("inf")):
        continue
    for neighbour, step in graph[node]:
        if drop + step < drop_to.get(neighbour, float("inf")):
            drop_to[neighbour] = drop + step
            came_from[neighbour] = node
            heapq.heappush(queue, (drop + step, neighbour))


def level(a, b):
    layers = {a[0], b[0]}
    if layers <= {"M8", "M9"}:
        return "mesh"
    if layers == {"M5"} or all(int(layer[1:]) <= 5 for layer in layers):
        return "strap"
    return "stack"


# Split the drop at each instance's worst point
points = defaultdict(list)
with open(voltages) as stream:
    rows = csv.reader(stream)
    next(rows)
    for row in rows:
        name = row[0].replace("\\", "")
        if name in instances:
            points[name].append((abs(float(row[5]) - supply), key(row[2], row[3], row[4])))
print("ir-trace: instance, reported drop mV, traced drop mV, mesh, stacks, straps (mV), worst point")
failures = 0
for name in instances:
    if not points[name]:
        print(f"ir-trace: FAIL {name} has no voltage in {voltages}")
        failures += 1
        continue
    reported, point = max(points[name])
    candidates = [node for node in drop_to if node[1:] == point[1:]]
    if not candidates:
        print(f"ir-trace: FAIL {name}'s point {point} is not in the network")
        failures += 1
        continue
    node = max(candidates, key=lambda candidate: drop_to[candidate])
    split = defaultdict(float)
    layers = defaultdict(float)
    walk = node
    while walk in came_from:
        previous = came_from[walk]
        step = drop_to[walk] - drop_to[previous]
        split[level(previous, walk)] += step
        low, high = sorted((previous[0], walk[0]), key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
        layers[low if low == high else "V" + low[1:]] += step
        if "IR_TRACE_PATH" in os.environ:
            print(f"ir-trace:   {previous} -> {walk} {1000 * step:.3f} mV")
        walk = previous
    print(f"ir-trace: {name}, {1000 * reported:.2f}, {1000 * drop_to[node]:.2f}, {1000 * split['mesh']:.2f}, "
          f"{1000 * split['stack']:.2f}, {1000 * split['strap']:.2f}, {node[0]} {node[1] / 1000:.3f} "
          f"{node[2] / 1000:.3f}")
    print(f"ir-trace: {name} by layer, " + ", ".join(f"{layer} {1000 * value:.2f}" for layer, value in
                                                   sorted(layers.items(), key=lambda item: -item[1]) if value >= 5e-5))
sys.exit(1 if failures else 0)
