#!/usr/bin/env python3
# ============================================================================
# handoff_liberty.py: corner order of the partition's timing views
# ============================================================================

import re
import sys

slow, typical, fast = sys.argv[1:4]


# First value of every clock-to-output table, by pin, clock and edge
def clock_to_output(path):
    arcs = {}
    pin = related = kind = table = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*related_pin : "([^"]+)"', line)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"\s*timing_type : (\w+);", line)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"\s*(cell_rise|cell_fall)\(", line)
            if found and kind in ("rising_edge", "falling_edge"):
                table = found.group(1)
                continue
            found = re.match(r'\s*values\("([-0-9.eE+]+)', line)
            if found and kind in ("rising_edge", "falling_edge") and table:
                arcs[(pin, related, table)] = float(found.group(1))
                table = None
    return arcs


views = [clock_to_output(path) for path in (slow, typical, fast)]
keys = set(views[0]) & set(views[1]) & set(views[2])
unmatched = set(views[0]) ^ set(views[2])

# With several corners loaded in one session the fast view takes the slow
# delays, so every arc must be faster at each step from SS to TT to FF
out_of_order = [key for key in sorted(keys) if not views[0][key] > views[1][key] > views[2][key]]

failed = 0
detail = f"{len(keys)} clock-to-output arcs, {len(unmatched)} not in every view"
if not keys or unmatched:
    failed += 1
    print(f"FAIL arcs: {detail}")
else:
    print(f"PASS arcs: {detail}")
if out_of_order:
    failed += 1
    pin, related, table = out_of_order[0]
    print(f"FAIL corner_order: {len(out_of_order)} arcs not faster from SS to TT to FF, first {pin} "
          f"from {related} ({table}) {views[0][out_of_order[0]]:.1f} / {views[1][out_of_order[0]]:.1f} / "
          f"{views[2][out_of_order[0]]:.1f} ps")
elif keys:
    ratio = min(views[2][key] / views[0][key] for key in keys), max(views[2][key] / views[0][key] for key in keys)
    print(f"PASS corner_order: every arc faster from SS to TT to FF, FF at {ratio[0]:.2f} to "
          f"{ratio[1]:.2f} of SS")

print(f"{2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
