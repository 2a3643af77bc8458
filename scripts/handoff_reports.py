#!/usr/bin/env python3
# ============================================================================
# handoff_reports.py: short flat timing and IR reports
# ============================================================================

import csv
import os
import re
import sys
from datetime import datetime, timezone

reports_dir, handoff_root = sys.argv[1:3]
checks = os.path.join(reports_dir, "checks")
modes = ["func", "shift"]
corners = ["SS", "FF"]
levels = ["tsi_port", "tsi_top"]
rails = ["VDD", "VSS"]
worst_points = 5
missing = []


def read(name):
    path = os.path.join(checks, name)
    if not os.path.isfile(path):
        missing.append(path)
        return ""
    with open(path) as handle:
        text = handle.read()
    # A check that stopped early leaves no count line
    if name.endswith(".log") and not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
        missing.append(f"{path} (no closing count)")
    return text


def verdicts(text):
    return [line for line in text.splitlines() if re.match(r"(PASS|FAIL|NOTE) ", line)]


def header(title):
    lines = [title, "=" * len(title), ""]
    lines.append(f"Written {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC from the hand-off in {handoff_root}:")
    for level in levels:
        manifest = os.path.join(handoff_root, level, "MANIFEST")
        if not os.path.isfile(manifest):
            missing.append(manifest)
            continue
        with open(manifest) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] in (f"{level}.v", f"{level}.spef"):
                    lines.append(f"  {fields[0]:<16} sha256 {fields[2][:16]}  commit {fields[3]}")
    lines.append("")
    return lines


def corner_sections(log, table):
    lines = []
    for corner in corners:
        lines += ["", corner, "-" * len(corner)]
        lines += verdicts(read(log.format(corner=corner)))
        lines += read(table.format(corner=corner)).splitlines()
    return lines


def write(name, lines):
    with open(os.path.join(reports_dir, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Worst path of each path group
# ----------------------------------------------------------------------------

def worst_paths(text):
    worst = {}
    start = end = group = kind = None
    for line in text.splitlines():
        found = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (\S+(?: \S+)?)", line)
        if found:
            key, value = found.groups()
            if key == "Startpoint":
                start = value.split()[0]
            elif key == "Endpoint":
                end = value.split()[0]
            elif key == "Path Group":
                group = value
            else:
                kind = value
            continue
        found = re.match(r"\s+(-?[0-9.]+)\s+slack", line)
        if found and group and kind:
            slack = float(found.group(1))
            if (group, kind) not in worst or slack < worst[(group, kind)][0]:
                worst[(group, kind)] = (slack, start, end)
    return worst


lines = header("Flat timing: worst path of each path group")
lines.append("Both levels' netlists, the partition's parasitics under each of u_port0 to u_port7, "
             "the top's SDC of the mode with the partitions' crossings (scripts/flat_timing.tcl). "
             "Slack in ps; hold is not checked on the bounded crossings.")
for mode in modes:
    for corner in corners:
        lines += ["", f"{mode}, {corner}", "-" * len(f"{mode}, {corner}")]
        lines += verdicts(read(f"flat_timing_{mode}_{corner}.log"))
        worst = worst_paths(read(f"flat_timing_{mode}_{corner}.rpt"))
        groups = sorted({group for group, _ in worst}, key=lambda name: (name != "core_clk", name))
        lines.append(f"{'group':<14} {'setup':>9} {'hold':>9}  worst setup endpoint / worst hold endpoint")
        for group in groups:
            setup = worst.get((group, "max"))
            hold = worst.get((group, "min"))
            setup_slack = f"{setup[0]:.1f}" if setup else "-"
            hold_slack = f"{hold[0]:.1f}" if hold else "-"
            lines.append(f"{group:<14} {setup_slack:>9} {hold_slack:>9}  "
                         f"{setup[2] if setup else '-'} / {hold[2] if hold else '-'}")
write("timing.txt", lines)

# ----------------------------------------------------------------------------
# Crossing and raw reset bounds
# ----------------------------------------------------------------------------

lines = header("Flat timing: clock crossings and raw resets against their 800 ps bounds")
lines.append("Worst path of each clock pair and raw reset, func mode (scripts/flat_crossings.tcl). "
             "Slack in ps against set_max_delay 800 ps with -ignore_clock_latency.")
lines += corner_sections("crossings_{corner}.log", "crossings_func_{corner}.rpt")
write("crossings.txt", lines)

# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------

lines = header("Flat timing: the 128 Gray pointer buses")
lines.append("Delay from the launch register's clock pin to the first synchronizer stage, and spread "
             "of the arrivals across the 7 bits of each bus, in ps (scripts/gray_bus.tcl); "
             "at most 800 ps and 150 ps.")
for corner in corners:
    lines += ["", corner, "-" * len(corner)]
    lines += verdicts(read(f"gray_bus_{corner}.log"))
    table = read(f"gray_bus_func_{corner}.rpt").splitlines()
    by_instance = {}
    for row in table[1:]:
        fields = row.split()
        if len(fields) == 6:
            instance = fields[0].split("/")[0]
            delay, spread = float(fields[4]), float(fields[5])
            count, worst_delay, worst_spread = by_instance.get(instance, (0, 0.0, 0.0))
            by_instance[instance] = (count + 1, max(worst_delay, delay), max(worst_spread, spread))
    lines.append(f"{'instance':<10} {'buses':>5} {'delay_ps':>9} {'spread_ps':>10}")
    for instance in sorted(by_instance):
        count, delay, spread = by_instance[instance]
        lines.append(f"{instance:<10} {count:>5} {delay:>9.1f} {spread:>10.1f}")
    lines += [""] + table
write("gray_buses.txt", lines)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

lines = header("Flat timing: clock insertion and skew through the hierarchy")
lines.append("Latest rising arrival at every register clock pin, from the clock's entry on each "
             "level, in ps (scripts/clock_tree.tcl). core_clk counts from the top pin, the lane and "
             "tx clocks from the partition pin.")
lines += corner_sections("clock_tree_{corner}.log", "clock_tree_func_{corner}.rpt")
write("clock_trees.txt", lines)

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

def level_result(level):
    text = read(f"ir_drop_{level}.txt").split()
    return dict(zip(text[0::2], text[1::2]))


def drop_points(level, rail, supply):
    path = os.path.join(checks, f"ir_drop_{level}_{rail}.csv")
    if not os.path.isfile(path):
        missing.append(path)
        return []
    best = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            instance = row["Instance"]
            if instance not in best or drop > best[instance][0]:
                best[instance] = (drop, row["Layer"], float(row["X location"]), float(row["Y location"]))
    return sorted(best.items(), key=lambda item: -item[1][0])[:worst_points]


lines = header("Static IR drop of each level and of both together")
lines.append("analyze_power_grid on each final database at TT, input activity 0.2 with the register "
             "files at 1.5 and 2.0 mW (scripts/ir_drop.tcl). The partition is fed at its M6 pins, the "
             "top at bump sites on a 40 um pitch, with each partition instance drawing the partition's "
             "power. Shares: 1.0% partition, 1.5% top, 2.5% together.")
results = {level: level_result(level) for level in levels}
for level in levels:
    lines += ["", level, "-" * len(level)]
    lines += verdicts(read(f"ir_drop_{level}.log"))
    result = results[level]
    if "supply_v" not in result:
        continue
    supply = float(result["supply_v"])
    power = float(result["power_w"])
    lines.append(f"power {1e3 * power:.2f} mW of the level's own cells and register files, "
                 f"{1e3 * power / supply:.1f} mA per rail at {supply:.2f} V")
    for rail in rails:
        lines.append(f"{rail}: worst {supply * float(result[rail + '_pct']) * 10:.2f} mV "
                     f"({float(result[rail + '_pct']):.3f}%), worst points:")
        for instance, (drop, layer, x, y) in drop_points(level, rail, supply):
            lines.append(f"  {instance:<48} {layer:<4} ({x:9.3f}, {y:9.3f}) um  {1e3 * drop:7.2f} mV")

if all("power_w" in results[level] for level in levels):
    supply = float(results["tsi_top"]["supply_v"])
    total = float(results["tsi_top"]["power_w"]) + 8 * float(results["tsi_port"]["power_w"])
    lines += ["", "Both levels", "-----------",
              f"power {1e3 * total:.1f} mW (top {1e3 * float(results['tsi_top']['power_w']):.1f} mW and "
              f"8 x {1e3 * float(results['tsi_port']['power_w']):.2f} mW), "
              f"{1e3 * total / supply:.0f} mA per rail at {supply:.2f} V",
              "The levels lines of tsi_top above add the partition's worst drop to the top's drop at "
              "each instance's pins."]
write("ir_drop.txt", lines)

for path in missing:
    print(f"FAIL input: {path} is missing or incomplete")
print(f"reports in {reports_dir}: timing.txt crossings.txt gray_buses.txt clock_trees.txt ir_drop.txt")
sys.exit(1 if missing else 0)
