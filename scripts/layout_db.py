"""Reader for the placed DEF and the LEF views that the floorplan checks and figures use."""

import re
from dataclasses import dataclass, field
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(SDF|DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


@dataclass
class Master:
    name: str
    width: float
    height: float
    kind: str
    outputs: set = field(default_factory=set)
    inputs: set = field(default_factory=set)


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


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
    units: int
    die: tuple
    core: tuple
    masters: dict
    components: dict
    pins: dict
    nets: dict
    net_pins: dict
    special_layers: set
    regions: dict
    groups: dict
    wire_layers: set

    def box(self, component):
        """Placed outline of a component in microns, orientation applied."""
        master = self.masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def driver(self, net):
        """(component, pin) that drives a net, or ("PIN", port) for an input port."""
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if self.pins[pin].direction == "INPUT":
                    return component, pin
                continue
            if pin in self.masters[self.components[component].master].outputs:
                return component, pin
        return None

    def loads(self, net):
        found = []
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if self.pins[pin].direction == "OUTPUT":
                    found.append((component, pin))
            elif pin in self.masters[self.components[component].master].inputs:
                found.append((component, pin))
        return found

    def pin_net(self, component, pin):
        return self.net_pins.get((component, pin))


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            master = Master(name, float(size.group(1)), float(size.group(2)),
                            kind.group(1) if kind else "")
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "OUTPUT":
                    master.outputs.add(pin.group(1))
                else:
                    master.inputs.add(pin.group(1))
            masters[name] = master
    return masters


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path, masters):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    die = tuple(value / units for value in numbers[:4])
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x = int(words[index + 2]) / units
                y = int(words[index + 3]) / units
                orient = words[index + 5]
        components[name] = Component(name, master, x, y, orient, status)

    pins = {}
    for words in statements(section(text, "PINS")):
        name = words[0]
        net = words[words.index("NET") + 1] if "NET" in words else ""
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
        x = y = None
        for keyword in ("PLACED", "FIXED", "FIRM"):
            if keyword in words:
                index = words.index(keyword)
                x = int(words[index + 2]) / units
                y = int(words[index + 3]) / units
        pins[name] = Pin(name, net, direction, layer, x, y)

    nets = {}
    net_pins = {}
    wire_layers = set()
    for words in statements(section(text, "NETS")):
        name = words[0]
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            net_pins[(words[index + 1], words[index + 2])] = name
            index += 4
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                wire_layers.add(words[index + 1])
        nets[name] = connections

    special_layers = set()
    for words in statements(section(text, "SPECIALNETS")):
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW") and index + 1 < len(words):
                special_layers.add(words[index + 1])

    regions = {}
    for words in statements(section(text, "REGIONS")):
        values = [int(word) / units for word in words[1:] if re.fullmatch(r"-?\d+", word)]
        regions[words[0]] = tuple(values[:4])
    groups = {}
    for words in statements(section(text, "GROUPS")):
        members = []
        region = None
        for index, word in enumerate(words[1:], 1):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(word)
        groups[words[0]] = (region, members)

    if rows:
        core_left = min(x for x, y in rows) / units
        core_bottom = min(y for x, y in rows) / units
    else:
        core_left, core_bottom = die[0], die[1]
    core = (core_left, core_bottom, die[2] - core_left, die[3] - core_bottom)
    return Layout(units, die, core, masters, components, pins, nets, net_pins, special_layers,
                  regions, groups, wire_layers)


def platform_lefs(flow_home):
    platform = Path(flow_home) / "platforms" / "asap7" / "lef"
    paths = [platform / "asap7_tech_1x_201209.lef"]
    paths += [platform / ("asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "SL", "R")]
    paths += [platform / (macro + ".lef") for macro in ("fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32")]
    return paths


def read_settings(path):
    """Variables of a make include, as written (no expansion)."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def inside(box, outer, tolerance=1e-3):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def bank_index(name):
    match = re.search(r"u_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def floorplan_regions(layout, channel):
    """The plan's regions, found from the placed memories."""
    banks = [c for c in layout.components.values() if c.master == "fakeram_256x128"]
    middle_x = (layout.core[0] + layout.core[2]) / 2
    middle_y = (layout.core[1] + layout.core[3]) / 2
    boxes = [layout.box(bank) for bank in banks]
    lower = [box for box in boxes if box[3] <= middle_y]
    upper = [box for box in boxes if box[1] >= middle_y]
    west = [box for box in boxes if box[2] <= middle_x]
    east = [box for box in boxes if box[0] >= middle_x]
    bank_bottom = min(box[1] for box in lower)
    bank_top = max(box[3] for box in upper)
    corridor_bottom = max(box[3] for box in lower)
    corridor_top = min(box[1] for box in upper)
    west_right = max(box[2] for box in west) + channel
    east_left = min(box[0] for box in east) - channel
    left, bottom, right, top = layout.core
    return {
        "north band": (left, bank_top, right, top),
        "south strip": (left, bottom, right, bank_bottom),
        "west group": (left, bank_bottom, west_right, bank_top),
        "east group": (east_left, bank_bottom, right, bank_top),
        "centre north": (west_right, corridor_top, east_left, bank_top),
        "centre middle": (west_right, corridor_bottom, east_left, corridor_top),
        "centre south": (west_right, bank_bottom, east_left, corridor_bottom),
        "west corridor": (left, corridor_bottom, west_right, corridor_top),
        "east corridor": (east_left, corridor_bottom, right, corridor_top),
    }
