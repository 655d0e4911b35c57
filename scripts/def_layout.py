"""Placed layout from DEF and LEF"""

import re
from dataclasses import dataclass, field

# Orientations that turn a master by a quarter, so its width runs up
QUARTER_TURNS = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: list
    width: float
    height: float
    pins: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str
    source: str = ""


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    layer: str
    x: float
    y: float
    shape: tuple


@dataclass
class Layout:
    path: str
    units: float
    die: tuple
    rows: list
    components: list
    pins: list
    regions: dict
    nets: dict = field(default_factory=dict)
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)

    def master_of(self, component):
        if component.master not in self.masters:
            raise LayoutError(f"{self.path}: no LEF for {component.master} of {component.name}")
        return self.masters[component.master]

    def box(self, component):
        if component.status == "UNPLACED":
            raise LayoutError(f"{self.path}: component {component.name} is not placed")
        master = self.master_of(component)
        width, height = master.width, master.height
        if component.orient in QUARTER_TURNS:
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    # A pin's centre on the die, for orientations that keep the master upright or flip it
    def pin_position(self, component, pin):
        master = self.master_of(component)
        if pin not in master.pins:
            raise LayoutError(f"{master.name} has no shape for pin {pin}")
        x, y = master.pins[pin]
        flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
        if component.orient not in flips:
            raise LayoutError(f"{component.name}: orientation {component.orient} is not handled")
        flip_x, flip_y = flips[component.orient]
        return (component.x + (master.width - x if flip_x else x),
                component.y + (master.height - y if flip_y else y))

    def core(self):
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows, so no core outline")
        boxes = []
        for site, x, y, count_x, step_x in self.rows:
            if site not in self.sites:
                raise LayoutError(f"{self.path}: no LEF for site {site}")
            width, height = self.sites[site]
            boxes.append((x, y, x + max(count_x * step_x, width), y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}") from error
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    directions[pin.group(1)] = direction.group(1)
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = (float(v) for v in rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            masters[name] = Master(name, kind.group(1).split(), float(size.group(1)), float(size.group(2)), pins,
                                   directions)
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return 0, []
    statements = [s.strip() for s in match.group(2).split(";")]
    statements = [s for s in statements if s.startswith("-")]
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"{path}: {len(statements)} {name} read, {match.group(1)} declared")
    return int(match.group(1)), statements


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, lef_paths=(), nets=False):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}") from error
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units_match or not die_match:
        raise LayoutError(f"{path}: no UNITS or rectangular DIEAREA")
    units = float(units_match.group(1))
    die = tuple(float(v) / units for v in die_match.groups())

    rows = []
    for site, x, y, count_x, step_x in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        rows.append((site, float(x) / units, float(y) / units, int(count_x), float(step_x) / units))

    components = []
    _, statements = section(text, "COMPONENTS", path)
    for statement in statements:
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        source = re.search(r"\+\s+SOURCE\s+(\S+)", statement)
        if not head:
            raise LayoutError(f"{path}: unread component: {statement[:120]}")
        if place:
            components.append(Component(unescape(head.group(1)), head.group(2), place.group(1),
                                        float(place.group(2)) / units, float(place.group(3)) / units,
                                        place.group(4), source.group(1) if source else ""))
        else:
            components.append(Component(unescape(head.group(1)), head.group(2), "UNPLACED", None, None, "N",
                                        source.group(1) if source else ""))

    pins = []
    _, statements = section(text, "PINS", path)
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not direction or not layer:
            raise LayoutError(f"{path}: pin {name} has no direction or shape")
        use_name = use.group(1) if use else "SIGNAL"
        if not place:
            if use_name in ("POWER", "GROUND"):
                continue
            raise LayoutError(f"{path}: pin {name} is not placed")
        shape = tuple(float(v) / units for v in layer.groups()[1:])
        pins.append(Pin(unescape(name), direction.group(1), use_name, layer.group(1),
                        float(place.group(2)) / units, float(place.group(3)) / units, shape))

    regions = {}
    _, statements = section(text, "REGIONS", path)
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not boxes:
            raise LayoutError(f"{path}: region {name} has no box")
        regions[name] = [tuple(float(v) / units for v in box) for box in boxes]

    # Connections of each signal net, as (component or PIN, pin)
    connections = {}
    if nets:
        _, statements = section(text, "NETS", path)
        for statement in statements:
            name = re.match(r"-\s+(\S+)", statement).group(1)
            head = statement.split(" + ", 1)[0]
            connections[unescape(name)] = [(unescape(component), pin) for component, pin in
                                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    masters, sites = read_lef(lef_paths)
    return Layout(path, units, die, rows, components, pins, regions, connections, masters, sites)
