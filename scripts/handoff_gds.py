#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py: read back a hand-off GDS against its DEF
# ============================================================================

import re
import sys

import klayout.db as db

level, gds, def_file = sys.argv[1:4]
partition_def = sys.argv[4] if len(sys.argv) > 4 else None
partition_instances = 8

passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def die_um(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return (x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"FAIL input: no DIEAREA in {path}")


def close(box, die):
    return all(abs(a - b) < 0.001 for a, b in zip(box, die))


layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
verdict("top_cell", tops == [level], f"top cells {tops}, {level} expected")
if tops != [level]:
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)

# Outline from the cell's boundary shapes and its placed cells
top = layout.cell(level)
box = top.dbbox()
die = die_um(def_file)
verdict("outline", close((box.left, box.bottom, box.right, box.top), die),
        f"layout {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
        f"DEF die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeregfile_")]
verdict("cells", not empty, f"{layout.cells()} cells, {len(empty)} without layout {empty[:4]}")

if partition_def:
    partition = layout.cell("tsi_port")
    placements = []
    if partition is not None:
        placements = [instance for instance in top.each_inst()
                      if instance.cell_index == partition.cell_index()]
    verdict("partitions", len(placements) == partition_instances,
            f"{len(placements)} placements of tsi_port, {partition_instances} expected")
    if partition is not None:
        inner = partition.dbbox()
        outline = die_um(partition_def)
        verdict("partition_outline",
                close((inner.left, inner.bottom, inner.right, inner.top), outline),
                f"tsi_port {inner.width():.3f} x {inner.height():.3f} um, "
                f"partition die {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
