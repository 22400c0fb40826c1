# ============================================================================
# pin_shapes.py  Pin shapes of a block from its DEF and LEF
# ============================================================================

import re

# DEF orientation of a pin: (x, y) of a shape relative to the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def sides(self, width, height):
        found = set()
        for _, (x1, y1, x2, y2) in self.shapes:
            if x1 == 0:
                found.add("west")
            if x2 == width:
                found.add("east")
            if y1 == 0:
                found.add("south")
            if y2 == height:
                found.add("north")
        return sorted(found) or ["inside"]

    def centre(self):
        _, (x1, y1, x2, y2) = self.shapes[0]
        return (x1 + x2) / 2.0, (y1 + y2) / 2.0


class Block:
    """Outline and pins; lengths in nanometres."""

    def __init__(self):
        self.width = None
        self.height = None
        self.pins = {}
        self.obstructions = []


def nanometres(text, scale):
    value = float(text) * scale
    if abs(value - round(value)) > 1e-6:
        raise ParseError("%s is off the 1 nm grid" % text)
    return int(round(value))


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    block = Block()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("%s: no UNITS line" % path)
    scale = 1000.0 / int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ParseError("%s: no rectangular DIEAREA" % path)
    x1, y1, x2, y2 = (nanometres(value, scale) for value in die.groups())
    if (x1, y1) != (0, 0):
        raise ParseError("%s: the die does not start at the origin" % path)
    block.width, block.height = x2, y2

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ParseError("%s: no PINS section" % path)
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        pin = def_pin(statement, scale, path)
        block.pins[pin.name] = pin
    if len(block.pins) != int(section.group(1)):
        raise ParseError("%s: PINS %s but %d read" % (path, section.group(1), len(block.pins)))
    return block


def def_pin(statement, scale, path):
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        raise ParseError("%s: unread pin statement: %s" % (path, statement[:80]))
    pin = Pin(head.group(1))
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    pin.direction = direction.group(1) if direction else None
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    if use:
        pin.use = use.group(1)

    # A pin without PORT keywords has one port
    ports = re.split(r"\+\s+PORT\b", statement)
    ports = ports[1:] if len(ports) > 1 else ports
    for port in ports:
        if re.search(r"\+\s+(POLYGON|VIA)\b", port):
            raise ParseError("%s: %s has a shape other than a rectangle" % (path, pin.name))
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            raise ParseError("%s: %s is not placed" % (path, pin.name))
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS.get(place.group(3))
        if turn is None:
            raise ParseError("%s: %s has orientation %s" % (path, pin.name, place.group(3)))
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                            r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not layers:
            raise ParseError("%s: %s has no layer shape" % (path, pin.name))
        for layer, *corners in layers:
            ax, ay = turn(int(corners[0]), int(corners[1]))
            bx, by = turn(int(corners[2]), int(corners[3]))
            rect = box(ax + origin_x, ay + origin_y, bx + origin_x, by + origin_y)
            pin.shapes.append((layer, tuple(nanometres(value, scale) for value in rect)))
    return pin


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro):
    lines = [line.split("#")[0].strip() for line in open(path)]
    block = Block()
    inside = False
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.replace(";", " ;").split()
        keyword = words[0]
        if not inside:
            if keyword == "MACRO" and len(words) > 1 and words[1] == macro:
                inside = True
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro:
            break
        if keyword == "SIZE":
            block.width = nanometres(words[1], 1000.0)
            block.height = nanometres(words[3], 1000.0)
        elif keyword == "PIN":
            pin = Pin(words[1])
            block.pins[pin.name] = pin
        elif keyword == "DIRECTION" and pin:
            pin.direction = words[1]
        elif keyword == "USE" and pin:
            pin.use = words[1]
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            if len(numbers) != 4:
                raise ParseError("%s:%d: unread RECT" % (path, number))
            rect = box(*(nanometres(value, 1000.0) for value in numbers))
            if in_obstruction:
                block.obstructions.append((layer, rect))
            elif pin:
                pin.shapes.append((layer, rect))
            else:
                raise ParseError("%s:%d: RECT outside a pin or OBS" % (path, number))
        elif keyword in ("POLYGON", "VIA"):
            raise ParseError("%s:%d: %s is not read" % (path, number, keyword))
        elif keyword == "END" and len(words) > 1 and pin and words[1] == pin.name:
            pin = None
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if not inside:
        raise ParseError("%s: no MACRO %s" % (path, macro))
    if block.width is None:
        raise ParseError("%s: MACRO %s has no SIZE" % (path, macro))
    return block
