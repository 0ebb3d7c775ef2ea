"""Connectivity of a routed level from its netlist, and placement from its DEF."""

import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [f"{PLATFORM}/lef/fakeram_256x128.lef", f"{PLATFORM}/lef/fakeram7_64x256.lef"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)
RANGE = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def plain(name):
    """An instance or net name as the reports print it, without escapes."""
    return name.replace("\\", "").strip()


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.size = (0.0, 0.0)
        self.inputs = set()
        self.outputs = set()


def read_lef(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            cell = Cell(match.group(1), kind.group(1) if kind else "CORE")
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                cell.size = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) == "OUTPUT":
                    cell.outputs.add(pin.group(1))
                elif direction and direction.group(1) == "INPUT":
                    cell.inputs.add(pin.group(1))
            cells[cell.name] = cell
    return cells


class Module:
    """One module of a structural netlist, with every bus split into bits."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = {}

    def port_bits(self, base):
        if base not in self.buses:
            return [base]
        high, low = self.buses[base]
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def expand(expression, buses):
    """Bit nets of a connection, highest bit first; None stands for a constant."""
    expression = expression.strip()
    if not expression:
        return []
    parts = [expression]
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed connection {expression[:60]}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    bits = []
    for part in parts:
        if not part:
            raise NetlistError(f"empty element in {expression[:60]}")
        if part.startswith("\\"):
            bits.append(part.rstrip())
            continue
        if CONSTANT.match(part):
            width = int(part.split("'")[0] or 1)
            bits.extend([None] * width)
            continue
        selection = RANGE.match(part)
        if selection:
            base, high, low = selection.group(1), int(selection.group(2)), int(selection.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{base}[{bit}]" for bit in range(high, low + step, step))
            continue
        if not re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", part):
            raise NetlistError(f"unparsed net {part[:60]}")
        if part in buses:
            high, low = buses[part]
            step = -1 if high >= low else 1
            bits.extend(f"{part}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(part)
    return bits


def read_module(path, name, modules=None):
    """Reads module `name` of a netlist. Instances of the modules given keep
    their bus pins bit by bit, named as the module names its ports."""
    modules = modules or {}
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(name)}\s*\(", text, re.M)
    if not start:
        raise NetlistError(f"no module {name} in {path}")
    header_end = text.index(");", start.end())
    end = text.find("\nendmodule", header_end)
    if end < 0:
        raise NetlistError(f"module {name} in {path} has no end")
    body = text[header_end + 2:end]
    if re.search(r"^\s*assign\b", body, re.M):
        raise NetlistError(f"{path} has assign statements, which are not followed")

    module = Module(name)
    for declaration in DECLARATION.finditer(body):
        kind, high, low, base = declaration.groups()
        if high is not None:
            module.buses[base] = (int(high), int(low))
        if kind != "wire":
            module.port_order.append(base)
            for bit in module.port_bits(base):
                module.ports[bit] = kind

    declared = sum(1 for _ in DECLARATION.finditer(body))
    for match in INSTANCE.finditer(body):
        master, instance, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            nets = expand(expression, module.buses)
            if master in modules and pin in modules[master].buses:
                names = modules[master].port_bits(pin)
                if len(names) != len(nets):
                    raise NetlistError(f"{instance}.{pin} has {len(nets)} bits, {master} declares {len(names)}")
            elif len(nets) > 1 or expression.strip().startswith("{"):
                names = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            else:
                names = [pin]
            for pin_bit, net in zip(names, nets):
                if net is not None:
                    pins[pin_bit] = net
        module.instances[plain(instance)] = (master, pins)

    # Every statement must have been taken as a declaration or an instance
    statements = body.count(";")
    if statements != declared + len(module.instances):
        raise NetlistError(f"{path}: {statements} statements in {name}, "
                           f"{declared} declarations and {len(module.instances)} instances read")
    return module


class Level:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.loads = {}
        self.driver = {}
        self.output_pins = {}
        unknown = set()
        for instance, (master, pins) in module.instances.items():
            if master in self.blocks:
                directions = self.blocks[master].ports
            elif master in cells:
                cell = cells[master]
                directions = {pin: "output" for pin in cell.outputs}
                directions.update({pin: "input" for pin in cell.inputs})
            else:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    self.output_pins[(instance, pin)] = net
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise NetlistError(f"{master} has no pin {pin} (instance {instance})")
        if unknown:
            raise NetlistError(f"no view of {', '.join(sorted(unknown))} in {module.name}")

    def master(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.module.instances[instance][1].get(pin)


class Placement:
    """Origin, orientation and die of every component of a DEF, read up to END COMPONENTS."""

    def __init__(self, path):
        self.die = None
        self.units = None
        self.components = {}
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error}")
        entry = ""
        in_components = False
        with handle:
            for line in handle:
                if not in_components:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        values = [int(v) for v in re.findall(r"-?\d+", line)]
                        self.die = values[:4]
                    elif line.startswith("COMPONENTS"):
                        in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                entry += line
                if ";" not in line:
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[plain(name)] = (master, int(x), int(y), orient)
                entry = ""
        if self.units is None or self.die is None or not self.components:
            raise NetlistError(f"{path} has no units, die or placed components")

    def centre(self, name, cells):
        """Centre of a component in microns."""
        master, x, y, orient = self.components[name]
        width, height = cells[master].size
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x / self.units + width / 2, y / self.units + height / 2)


def block_transform(top_placement, instance, block_placement):
    """Maps a point of a hardened block's die onto the top's die, in microns."""
    master, x, y, orient = top_placement.components[instance]
    units = block_placement.units
    left, bottom, right, top = (v / units for v in block_placement.die)
    width, height = right - left, top - bottom
    origin = (x / top_placement.units, y / top_placement.units)
    flips = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
    if orient not in flips:
        raise NetlistError(f"{instance} is placed {orient}, which the map does not turn")
    mirror_x, mirror_y = flips[orient]

    def transform(point):
        local_x, local_y = point[0] - left, point[1] - bottom
        return (origin[0] + (width - local_x if mirror_x else local_x),
                origin[1] + (height - local_y if mirror_y else local_y))
    return transform
