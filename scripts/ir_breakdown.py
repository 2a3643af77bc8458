#!/usr/bin/env python3
# ============================================================================
# ir_breakdown.py: drop of a supply net by layer along its worst path
# ============================================================================

import argparse
import re
import sys

import numpy as np

NODE = re.compile(r"^(?:ITerm|BPin)?Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")


def read_netlist(path):
    names = {}
    resistors = []
    sinks = []
    sources = []
    sink_names = []
    pending_sink = None

    def index(name):
        if name not in names:
            names[name] = len(names)
        return names[name]

    with open(path) as handle:
        for line in handle:
            if line.startswith("R"):
                _, a, b, value = line.split()
                resistors.append((index(a), index(b), float(value[2:])))
            elif line.startswith("I"):
                _, node, _, _, value = line.split()
                sinks.append((index(node), float(value)))
                sink_names.append(pending_sink)
            elif line.startswith("V"):
                _, node, _, _, value = line.split()
                sources.append((index(node), float(value)))
            elif line.startswith("* Sink for "):
                pending_sink = line[len("* Sink for "):].strip()
    return names, resistors, sinks, sink_names, sources


# Nodes joined by near-zero resistors (cell pins to rails) are merged before
# the solve, since their 1 mohm links would wreck the conditioning
def merge_shorts(count, resistors, short_ohms):
    parent = np.arange(count)

    def find(node):
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    for a, b, ohms in resistors:
        if ohms < short_ohms:
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[max(ra, rb)] = min(ra, rb)
    return np.array([find(node) for node in range(count)])


def solve(count, resistors, sinks, sources, tolerance, iterations):
    root = merge_shorts(count, resistors, 0.01)
    a = np.array([r[0] for r in resistors])
    b = np.array([r[1] for r in resistors])
    ohms = np.array([r[2] for r in resistors])
    keep = root[a] != root[b]
    ea, eb, g = root[a[keep]], root[b[keep]], 1.0 / ohms[keep]

    fixed = np.zeros(count, dtype=bool)
    value = np.zeros(count)
    for node, volts in sources:
        fixed[root[node]] = True
        value[root[node]] = volts
    load = np.zeros(count)
    for node, amps in sinks:
        load[root[node]] -= amps

    diagonal = np.bincount(ea, g, count) + np.bincount(eb, g, count)
    free = (~fixed) & (diagonal > 0) & (root == np.arange(count))

    # Right-hand side: loads plus the pull of the fixed nodes
    rhs = load + np.bincount(ea, g * value[eb] * fixed[eb], count) \
               + np.bincount(eb, g * value[ea] * fixed[ea], count)
    rhs[~free] = 0.0

    def apply(x):
        x = np.where(free, x, 0.0)
        y = diagonal * x - np.bincount(ea, g * x[eb], count) - np.bincount(eb, g * x[ea], count)
        return np.where(free, y, 0.0)

    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    start = value[fixed].mean() if fixed.any() else 0.0
    x = np.where(free, start, 0.0)
    r = rhs - apply(x)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    norm = np.linalg.norm(rhs)
    for step in range(iterations):
        q = apply(p)
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        if np.linalg.norm(r) <= tolerance * norm:
            break
        z = inverse * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    else:
        sys.exit(f"FAIL solve: no convergence in {iterations} iterations")

    volts = np.where(free, x, value)
    return volts, root, (ea, eb, 1.0 / g), step + 1


def layer_of(name):
    match = NODE.match(name)
    return match.group(1) if match else "?"


def point_of(name, dbu):
    match = NODE.match(name)
    return (int(match.group(2)) / dbu, int(match.group(3)) / dbu) if match else (0.0, 0.0)


def segment_of(layer_a, layer_b):
    if layer_a == layer_b:
        return layer_a
    low, high = sorted([layer_a, layer_b], key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    return f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="write_pg_spice output of one net")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner, V")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--instance", help="follow the path from this instance's worst pin")
    parser.add_argument("--path", action="store_true", help="list every step of the path")
    parser.add_argument("--tolerance", type=float, default=1e-10)
    parser.add_argument("--iterations", type=int, default=200000)
    args = parser.parse_args()

    names, resistors, sinks, sink_names, sources = read_netlist(args.netlist)
    if not resistors or not sources:
        sys.exit(f"FAIL input: {args.netlist} holds no network or no source")
    count = len(names)
    by_index = [None] * count
    for name, node in names.items():
        by_index[node] = name

    source_volts = sources[0][1]
    volts, root, edges, steps = solve(count, resistors, sinks, sources, args.tolerance, args.iterations)
    drop = np.abs(volts - source_volts)

    # Worst sink, overall or of the instance asked for
    candidates = [(drop[root[node]], node, sink_names[k]) for k, (node, _) in enumerate(sinks)]
    if args.instance:
        candidates = [c for c in candidates if c[2] and c[2].split("/")[0].replace("\\", "") == args.instance]
        if not candidates:
            sys.exit(f"FAIL input: no sink of {args.instance}")
    worst_drop, worst_node, worst_sink = max(candidates)

    # A merged node takes the layer and place of its first wire node, since a
    # macro's pin node is named M1 whatever the layer of its pins
    layer = {}
    place = {}
    for node in range(count):
        name = by_index[node]
        if not name.startswith("ITerm") and root[node] not in place:
            layer[root[node]] = layer_of(name)
            place[root[node]] = name
    for node in range(count):
        layer.setdefault(root[node], layer_of(by_index[node]))

    neighbours = {}
    for a, b, ohms in zip(*edges):
        neighbours.setdefault(a, []).append((b, ohms))
        neighbours.setdefault(b, []).append((a, ohms))
    is_source = set(root[node] for node, _ in sources)

    # Walk upstream along the branch that carries the most current into each
    # node, and book each step's drop to its layer or via
    node = root[worst_node]
    path = [node]
    seen = {node}
    booked = {}
    while node not in is_source:
        best = None
        for other, ohms in neighbours.get(node, []):
            current = (drop[node] - drop[other]) / ohms
            if other not in seen and current > 0 and (best is None or current > best[0]):
                best = (current, other)
        if best is None:
            break
        other = best[1]
        segment = segment_of(layer[node], layer[other])
        booked[segment] = booked.get(segment, 0.0) + drop[node] - drop[other]
        node = other
        seen.add(node)
        path.append(node)

    x, y = point_of(by_index[worst_node], args.dbu)
    print(f"NOTE solve: {count} nodes, {len(resistors)} resistors, {len(sources)} sources, {steps} iterations")
    print(f"NOTE worst: {worst_sink} at ({x:.3f}, {y:.3f}), {1e3 * worst_drop:.3f} mV, "
          f"{100 * worst_drop / args.supply:.3f}% of {args.supply:.3f} V")
    sx, sy = point_of(place.get(path[-1], by_index[path[-1]]), args.dbu)
    print(f"NOTE path: {len(path)} nodes, ends at {layer[path[-1]]} ({sx:.3f}, {sy:.3f}), "
          f"residual {1e3 * drop[path[-1]]:.3f} mV")
    if args.path:
        print(f"{'layer':<6}{'x um':>10}{'y um':>10}{'drop mV':>10}")
        for step in path:
            px, py = (x, y) if step == path[0] else point_of(place.get(step, by_index[step]), args.dbu)
            print(f"{layer[step]:<6}{px:>10.3f}{py:>10.3f}{1e3 * drop[step]:>10.3f}")
    order = sorted(booked, key=lambda s: [int(p[1:]) if p[1:].isdigit() else 0 for p in s.split("-")], reverse=True)
    print(f"{'segment':<10}{'mV':>9}{'% supply':>10}{'% drop':>9}")
    for segment in order:
        share = booked[segment]
        print(f"{segment:<10}{1e3 * share:>9.3f}{100 * share / args.supply:>10.3f}{100 * share / worst_drop:>9.1f}")
    print(f"{'total':<10}{1e3 * worst_drop:>9.3f}{100 * worst_drop / args.supply:>10.3f}{100.0:>9.1f}")


if __name__ == "__main__":
    main()
