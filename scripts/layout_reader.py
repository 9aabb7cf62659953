"""Rawson-AEC layout reader"""

import re
from dataclasses import dataclass, field


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    shapes: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str
    x: float
    y: float


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)

    def core(self):
        """The core is the box around the rows, the top row's height included."""
        heights = sorted({row[1] for row in self.rows})
        height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        return (min(r[0] for r in self.rows), heights[0], max(r[2] for r in self.rows), heights[-1] + height)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes, classes and pin directions of the cells and macros."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master.kind and pin is None:
                    master.kind = words[1]
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "RECT" and pin is not None and pin not in master.shapes:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    master.shapes[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def read_def(path, nets=True):
    """Die, rows, placed components, pins and, if asked, the signal nets."""
    layout = Layout()
    text = open(path).read()
    layout.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = float(layout.units)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout.die = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, across, up, step_x, step_y = row.groups()
        x, y = int(x) / scale, int(y) / scale
        layout.rows.append((x, y, x + int(across) * int(step_x) / scale, orient))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in re.finditer(r"- (\S+) (\S+)((?:(?!;).)*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S):
        name, master, _, status, x, y, orient = entry.groups()
        layout.components[unescape(name)] = Component(unescape(name), master, status, int(x) / scale, int(y) / scale, orient)
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for entry in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", pins, re.S):
        name, net, rest = entry.groups()
        direction = re.search(r"DIRECTION (\S+)", rest)
        layer = re.search(r"LAYER (\S+)", rest)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            layout.pins[unescape(name)] = Pin(unescape(name), unescape(net), direction.group(1) if direction else "",
                                              layer.group(1) if layer else "", int(place.group(1)) / scale,
                                              int(place.group(2)) / scale)
    if nets:
        body = text[text.index("\nNETS"):text.index("\nEND NETS")]
        for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
            name, rest = entry.groups()
            rest = rest.split("+ ROUTED")[0]
            layout.nets[unescape(name)] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
    return layout


def box(component, master):
    """Placed outline of a component, in microns."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_place(component, master, pin):
    """Placed middle of a pin's first shape, or the component's middle, in microns."""
    x0, y0, x1, y1 = box(component, master)
    if pin not in master.shapes:
        return (x0 + x1) / 2, (y0 + y1) / 2
    x, y = master.shapes[pin]
    if component.orient in ("S", "FN"):
        x = master.width - x
    if component.orient in ("S", "FS"):
        y = master.height - y
    return x0 + x, y0 + y
