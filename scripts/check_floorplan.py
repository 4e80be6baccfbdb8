#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# TARGETS
# From the specification's Floorplan and Clocks and test sections.
TARGETS = {
    "me_tile": {
        "aspect": 2.0,                  # height over width
        "aspect_tolerance": 0.02,
        "utilization": 0.58,
        "reserve": 0.15,
        "core_tolerance": 0.02,
        "pin_layer": "M5",
        "pin_sides": [
            ("north", ["key_*", "bg_*", "pix_clk", "scan_en", "scan_in*"]),
            ("south", ["mix_*", "scan_out*"]),
        ],
        "chains": 4,
        "chain_balance": 0.10,
        "top_signal_layer": "M5",
        "power_layer": "M5",
    },
    "cassiopeia_me": {
        "aspect": 1.6,                  # width over height
        "aspect_tolerance": 0.05,
        "tile_master": "me_tile",
        "sram_master": "fakeram7_256x256",
        "tile_channel": 12.0,
        "sram_channel": 16.0,
        "sram_channel_tolerance": 0.05,
        "pin_sides": [
            ("north", ["vin_*", "pass_in*"]),
            ("south", ["vout_*", "pass_out*"]),
            ("west", ["apb_*", "pix_clk", "apb_clk", "pix_rst_n", "apb_rst_n", "scan_*"]),
        ],
        "chains": 33,
        "clocks": ["pix_clk", "apb_clk"],
        "top_signal_layer": "M7",
        "power_layers": ["M8", "M9"],
    },
}

SCAN_INPUT = "scan_in"
SCAN_OUTPUT = "scan_out"
TILE_NAME = re.compile(r"g_row\[(\d+)\]\W+u_tile_(even|odd)$")
SRAM_NAME = re.compile(r"g_row\[(\d+)\]\W+u_delay\W+g_bank\[(\d+)\]\W+u_sram\W+u_macro$")


class Unevaluable(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = None
        self.height = None
        self.pins = {}                  # name -> {"direction", "use", "shapes"}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_block(self):
        return self.cell_class.startswith("BLOCK")

    def is_flop(self):
        clocked = any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in self.pins.values())
        return clocked and any(name in ("Q", "QN") for name in self.signal_pins("OUTPUT"))

    def is_scan_flop(self):
        return self.is_flop() and "SI" in self.pins and "SE" in self.pins

    def is_repeater(self):
        clocked = any(pin["use"] == "CLOCK" for pin in self.pins.values())
        return (not self.is_block() and not clocked
                and len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1)


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []                # routing layers, bottom up

    def layer_index(self, name):
        if name not in self.layers:
            raise Unevaluable(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)


def read_lef(path, library):
    if not os.path.isfile(path):
        raise Unevaluable(f"missing LEF {path}")
    macro = None
    pin = None
    site = None
    layer = None
    layer_name = None
    in_obs = False
    in_properties = False
    shape_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if in_properties or key == "PROPERTYDEFINITIONS":
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None and layer_name is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                    library.macros[macro.name] = macro
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "LAYER" and len(words) == 2:
                    layer_name = words[1]
                    layer = None
                continue
            if site is not None:
                if key == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
                continue
            if layer_name is not None:
                if key == "TYPE":
                    layer = words[1]
                elif key == "END" and words[1:2] == [layer_name]:
                    if layer == "ROUTING":
                        library.layers.append(layer_name)
                    layer_name = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                    pin["shapes"].append((shape_layer, *values))
                elif key == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                continue
            if in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                continue
            if key == "CLASS":
                macro.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                macro.pins[words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "END" and words[1:2] == [macro.name]:
                macro = None


# DEF
def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []                  # (x0, y0, x1, y1) in um
        self.components = {}            # name -> (master, status, x, y, orient)
        self.pins = {}                  # name -> {"net", "direction", "use", "shapes", "placed"}
        self.nets = {}                  # name -> [(instance or None, pin)]
        self.sections = set()


def tokens_of(path):
    with open(path) as stream:
        for line in stream:
            for word in line.split():
                if word.endswith(";") and word != ";":
                    yield word[:-1]
                    yield ";"
                else:
                    yield word


def read_def(path, library):
    if not os.path.isfile(path):
        raise Unevaluable(f"missing DEF {path}")
    design = Design()
    wanted = {"COMPONENTS", "PINS", "NETS"}
    statement = []
    section = None
    skipping = None
    for token in tokens_of(path):
        if skipping:
            if token == "END":
                statement = ["END"]
            elif statement == ["END"]:
                if token == skipping:
                    skipping = None
                statement = []
            continue
        if section:
            if not statement and token == "END":
                statement = ["END"]
                continue
            if statement == ["END"]:
                if token != section:
                    raise Unevaluable(f"{path}: unexpected END {token} in {section}")
                design.sections.add(section)
                section = None
                statement = []
                continue
            if token == ";":
                if not statement:
                    continue
                reader = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net}[section]
                try:
                    reader(design, statement)
                except (IndexError, ValueError):
                    raise Unevaluable(f"{path}: unreadable {section} statement {' '.join(statement[:6])}")
                statement = []
            else:
                statement.append(token)
            continue
        if token != ";":
            statement.append(token)
            if len(statement) == 2 and statement[0] in wanted and statement[1].isdigit():
                section = statement[0]
                statement = []
            elif len(statement) == 2 and statement[0] in ("SPECIALNETS", "VIAS", "GROUPS", "REGIONS", "BLOCKAGES",
                                                          "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES"):
                skipping = statement[0]
                statement = []
            elif statement == ["PROPERTYDEFINITIONS"]:
                skipping = "PROPERTYDEFINITIONS"
                statement = []
            continue
        try:
            read_header(design, statement, library, path)
        except (IndexError, ValueError):
            raise Unevaluable(f"{path}: unreadable statement {' '.join(statement[:6])}")
        statement = []
    if section or skipping:
        raise Unevaluable(f"{path} ends inside its {section or skipping} section")
    for name in ("DESIGN", "UNITS", "DIEAREA", "ROW", *sorted(wanted)):
        if name not in design.sections:
            raise Unevaluable(f"{path} has no {name} statement or section")
    return design


def read_header(design, words, library, path):
    if not words:
        return
    key = words[0]
    if key == "DESIGN":
        design.name = words[1]
    elif key == "UNITS":
        design.units = float(words[3])
    elif key == "DIEAREA":
        if design.units is None:
            raise Unevaluable(f"{path}: DIEAREA before UNITS")
        numbers = [float(word) / design.units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
        xs = numbers[0::2]
        ys = numbers[1::2]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif key == "ROW":
        site = words[2]
        if site not in library.sites:
            raise Unevaluable(f"{path}: row site {site} is in no LEF")
        site_width, site_height = library.sites[site]
        x = float(words[3]) / design.units
        y = float(words[4]) / design.units
        count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        count_y = int(words[9]) if len(words) > 9 and words[8] == "BY" else 1
        step_x = float(words[11]) / design.units if len(words) > 11 and words[10] == "STEP" else site_width
        step_y = float(words[12]) / design.units if len(words) > 12 and words[10] == "STEP" else site_height
        width = (count_x - 1) * step_x + site_width
        height = (count_y - 1) * step_y + site_height
        if words[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        design.rows.append((x, y, x + width, y + height))
    else:
        return
    design.sections.add(key)


def read_component(design, words):
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            status = word
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
            orient = words[index + 5]
    design.components[name] = (master, status, x, y, orient)


def read_pin(design, words):
    pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": [], "placed": False}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            values = [float(words[start + 1]), float(words[start + 2]), float(words[start + 5]), float(words[start + 6])]
            shapes.append((layer, *[value / design.units for value in values]))
            index = start + 7
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units, words[index + 5])
            ports.append((shapes, origin))
            shapes = []
            index += 6
            continue
        index += 1
    if shapes:
        ports.append((shapes, None))
    for shapes, origin in ports:
        if origin is None:
            continue
        pin["placed"] = True
        x, y, orient = origin
        for layer, x0, y0, x1, y1 in shapes:
            corners = [transform(orient, x0, y0), transform(orient, x1, y1)]
            xs = [corner[0] + x for corner in corners]
            ys = [corner[1] + y for corner in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    design.pins[words[1]] = pin


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            end = words.index(")", index)
            instance, pin = words[index + 1], words[index + 2]
            connections.append((None if instance == "PIN" else instance, pin))
            index = end + 1
        else:
            index += 1
    design.nets[name] = connections


def component_box(design, library, name):
    master, status, x, y, orient = design.components[name]
    macro = library.macros.get(master)
    if macro is None or macro.width is None:
        raise Unevaluable(f"{name}: master {master} is in no LEF")
    if status is None:
        raise Unevaluable(f"{name} is not placed")
    width, height = macro.width, macro.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edges_touched(box, outline, tolerance=1e-4):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    sides = set()
    if abs(y1 - top) < tolerance:
        sides.add("north")
    if abs(y0 - bottom) < tolerance:
        sides.add("south")
    if abs(x0 - left) < tolerance:
        sides.add("west")
    if abs(x1 - right) < tolerance:
        sides.add("east")
    return sides


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


# SETTINGS
def tcl_words(text):
    words = []
    word = ""
    depth = 0
    for character in text:
        if character == "{" and depth == 0 and not word:
            depth = 1
            continue
        if depth:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    words.append(word)
                    word = ""
                    continue
            word += character
            continue
        if character.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def tcl_commands(path):
    if not os.path.isfile(path):
        raise Unevaluable(f"missing settings file {path}")
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = re.sub(r";\s*#.*$", "", line).strip()
        if line and not line.startswith("#"):
            yield line


class Settings:
    def __init__(self, path):
        self.path = path
        self.values = {}
        for line in tcl_commands(path):
            match = re.match(r"set\s+(\w+)\((\w+)\)\s+(.*)$", line)
            if match:
                words = tcl_words(match.group(3))
                self.values[(match.group(1), match.group(2))] = " ".join(words) if len(words) == 1 else words

    def get(self, group, key):
        if (group, key) not in self.values:
            raise Unevaluable(f"{self.path} sets no {group}({key})")
        value = self.values[(group, key)]
        if isinstance(value, str) and ("$" in value or "[" in value):
            raise Unevaluable(f"{self.path}: {group}({key}) is computed ({value})")
        return value

    def get_list(self, group, key):
        value = self.get(group, key)
        return value if isinstance(value, list) else value.split()

    def substitute(self, word, local):
        def replace(match):
            group, key, name = match.group(1), match.group(2), match.group(3)
            if group:
                value = self.values.get((group, key))
                return value if isinstance(value, str) else match.group(0)
            return local.get(name, match.group(0))
        return re.sub(r"\$(?:::)?(?:(\w+)\((\w+)\)|(\w+))", replace, word)


def layer_range(library, text, source):
    match = re.fullmatch(r"(\w+)-(\w+)", text)
    if not match:
        raise Unevaluable(f"{source}: layer range {text} is not BOTTOM-TOP")
    return library.layer_index(match.group(1)), library.layer_index(match.group(2))


def power_grid(settings):
    # name -> {"macro", "pins", "stripes"}
    path = settings.get("power", "grid")
    grids = {}
    local = {}
    for line in tcl_commands(path):
        words = tcl_words(line)
        command = words[0]
        if command == "set" and len(words) == 3 and "[" not in words[2]:
            local[words[1]] = settings.substitute(words[2], local)
            continue
        if command not in ("define_pdn_grid", "add_pdn_stripe"):
            continue
        options = {}
        for index, word in enumerate(words[1:], 1):
            if word.startswith("-"):
                following = words[index + 1] if index + 1 < len(words) else ""
                options[word] = settings.substitute(following, local) if not following.startswith("-") else ""
        if command == "define_pdn_grid":
            grids[options.get("-name", "")] = {"macro": "-macro" in options, "pins": options.get("-pins", "").split(),
                                               "stripes": []}
        else:
            grid = options.get("-grid", "")
            if grid not in grids:
                raise Unevaluable(f"{path}: stripe on grid {grid} before its definition")
            grids[grid]["stripes"].append(options.get("-layer", ""))
    for name, grid in grids.items():
        for layer in grid["stripes"] + grid["pins"]:
            if "$" in layer or "[" in layer or not layer:
                raise Unevaluable(f"{path}: grid {name} has a layer that is not a plain name ({layer or 'none'})")
    if not grids:
        raise Unevaluable(f"{path} defines no power grid")
    return grids


# CHECK RUNNER
class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.passed = 0

    def line(self, passed, name, measured, target):
        word = "PASS" if passed else "FAIL"
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{word} {self.level} {name}: {measured}; target {target}", flush=True)

    def run(self, name, target, check):
        try:
            result = check()
        except Unevaluable as error:
            self.line(False, name, f"cannot be evaluated: {error}", target)
            return
        passed, measured = result
        self.line(passed, name, measured, target)

    def note(self, text):
        print(f"INFO {self.level} {text}", flush=True)


def deviation(measured, target):
    return measured / target - 1.0


def listed(items, count=4):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# COMMON CHECKS
def check_pin_sides(design, rules):
    wrong = []
    count = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        expected = next((side for side, patterns in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if expected is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        if not pin["placed"] or not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        sides = set()
        for shape in pin["shapes"]:
            sides |= edges_touched(shape[1:], design.die) or {"inside"}
        if sides != {expected}:
            wrong.append(f"{name} on {'/'.join(sorted(sides))}, not {expected}")
    if count == 0:
        raise Unevaluable("the DEF has no signal pins")
    if wrong:
        return False, f"{len(wrong)} of {count} ports off their edge: {listed(wrong)}"
    return True, f"{count} ports, each on its edge"


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        for name, pin in design.pins.items():
            if pin["net"] and (None, name) not in self.net_of:
                self.net_of[(None, name)] = pin["net"]
        missing = sorted({master for master, *_ in design.components.values() if master not in library.macros})
        if missing:
            raise Unevaluable(f"masters in no LEF: {listed(missing)}")

    def macro(self, instance):
        return self.library.macros[self.design.components[instance][0]]

    def direction(self, instance, pin):
        if instance is None:
            port = self.design.pins.get(pin)
            return port["direction"] if port else ""
        entry = self.macro(instance).pins.get(pin)
        if entry is None:
            raise Unevaluable(f"{instance} connects pin {pin}, which its master does not have")
        return entry["direction"]

    def output_net(self, instance):
        outputs = [pin for pin in self.macro(instance).signal_pins("OUTPUT") if (instance, pin) in self.net_of]
        return self.net_of[(instance, outputs[0])] if len(outputs) == 1 else None

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            direction = self.direction(instance, pin)
            if (instance is None and direction == "INPUT") or (instance is not None and direction == "OUTPUT"):
                return instance, pin
        return None

    def scan_successors(self, net):
        # Scan flop SI pins, tile scan inputs and scan output ports behind the net and its repeaters
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance is None:
                    if self.direction(None, pin) == "OUTPUT" and pin.startswith(SCAN_OUTPUT):
                        found.append(("port", pin))
                    continue
                if self.direction(instance, pin) != "INPUT":
                    continue
                macro = self.macro(instance)
                if macro.is_scan_flop() and pin == "SI":
                    found.append(("flop", instance))
                elif macro.is_block() and pin.startswith(SCAN_INPUT):
                    found.append(("block", instance, pin))
                elif macro.is_repeater():
                    following = self.output_net(instance)
                    if following:
                        pending.append(following)
        return found

    def clock_source(self, net, depth=0):
        # Clock port behind the net, through repeaters and clock gates
        if depth > 64:
            return None
        driver = self.driver(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return pin
        macro = self.macro(instance)
        clocks = [name for name, entry in macro.pins.items() if entry["use"] == "CLOCK" and entry["direction"] == "INPUT"]
        inputs = clocks if clocks else (macro.signal_pins("INPUT") if macro.is_repeater() else [])
        if len(inputs) != 1 or (instance, inputs[0]) not in self.net_of:
            return None
        return self.clock_source(self.net_of[(instance, inputs[0])], depth + 1)


def port_index(name, prefix):
    match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def trace_chains(netlist):
    design = netlist.design
    inputs = sorted((port_index(name, SCAN_INPUT), name) for name, pin in design.pins.items()
                    if pin["direction"] == "INPUT" and port_index(name, SCAN_INPUT) is not None)
    chains = {}
    owner = {}
    blocks_used = {}
    faults = []
    for index, name in inputs:
        flops = []
        blocks = []
        net = netlist.net_of.get((None, name))
        end = None
        while net is not None:
            found = netlist.scan_successors(net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else f"at {name}"
                if not found:
                    faults.append(f"{name} stops {where} with {len(flops)} flops")
                else:
                    faults.append(f"{name} branches {where} to {listed([' '.join(item[1:]) for item in found], 2)}")
                break
            kind, *what = found[0]
            if kind == "port":
                end = what[0]
                break
            if kind == "flop":
                flop = what[0]
                if flop in owner:
                    faults.append(f"{name} reaches {flop}, which is already on {owner[flop]}")
                    break
                owner[flop] = name
                flops.append(flop)
                net = netlist.output_net(flop)
                if net is None:
                    faults.append(f"{name}: {flop} has no connected output")
                continue
            instance, pin = what
            if (instance, pin) in blocks_used:
                faults.append(f"{name} reaches {instance} {pin}, which is already on {blocks_used[(instance, pin)]}")
                break
            blocks_used[(instance, pin)] = name
            blocks.append((instance, pin))
            net = netlist.net_of.get((instance, SCAN_OUTPUT + pin[len(SCAN_INPUT):]))
            if net is None:
                faults.append(f"{name}: {instance} has no net on {SCAN_OUTPUT + pin[len(SCAN_INPUT):]}")
        if end is None:
            continue
        if port_index(end, SCAN_OUTPUT) != index:
            faults.append(f"{name} ends at {end}")
            continue
        chains[name] = {"flops": flops, "blocks": blocks}
    return inputs, chains, owner, blocks_used, faults


def check_every_flop(design, netlist, owner):
    flops = [name for name in design.components if netlist.macro(name).is_flop()]
    if not flops:
        raise Unevaluable("the DEF has no flops")
    plain = [name for name in flops if not netlist.macro(name).is_scan_flop()]
    loose = [name for name in flops if name not in owner and name not in plain]
    if plain or loose:
        parts = []
        if plain:
            parts.append(f"{len(plain)} without scan ({listed(plain, 2)})")
        if loose:
            parts.append(f"{len(loose)} on no chain ({listed(loose, 2)})")
        return False, f"{len(flops)} flops, " + ", ".join(parts)
    return True, f"{len(flops)} flops, each on exactly one chain"


# TILE
def check_tile(arguments, library, report):
    targets = TARGETS["me_tile"]
    settings = Settings(arguments.settings)
    design = read_def(arguments.def_file, library)
    if design.name != "me_tile":
        raise Unevaluable(f"{arguments.def_file} holds {design.name}, not me_tile")
    netlist = Netlist(design, library)
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom

    def aspect():
        ratio = height / width
        return (abs(deviation(ratio, targets["aspect"])) <= targets["aspect_tolerance"],
                f"height/width {ratio:.3f} ({width:.3f} x {height:.3f} um, {100 * deviation(ratio, targets['aspect']):+.1f} %)")
    report.run("die aspect", f"{targets['aspect']:.3f} +/- {100 * targets['aspect_tolerance']:.0f} %", aspect)

    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # A core held at the outline of the RTL freeze (floorplan(core_size)) must have exactly that size and
    # still hold the area planned from the synthesized cells.
    def sizing():
        cell_area = synthesized_area(arguments.netlist, library)
        planned = cell_area * (1 + targets["reserve"]) / targets["utilization"]
        off = deviation(core_area, planned)
        text = f"core {core_area:.1f} um2 against {planned:.1f} um2 planned from {cell_area:.1f} um2 of synthesized cells ({100 * off:+.1f} %)"
        if ("floorplan", "core_size") not in settings.values:
            return abs(off) <= targets["core_tolerance"], text
        held_width, held_height = (float(word) for word in settings.get_list("floorplan", "core_size"))
        width, height = core[2] - core[0], core[3] - core[1]
        if abs(width - held_width) > 0.001 or abs(height - held_height) > 0.001:
            return False, f"core {width:.3f} x {height:.3f} um, not the held {held_width:.3f} x {held_height:.3f} um"
        return off >= -targets["core_tolerance"], f"{text}, held at {held_width:.3f} x {held_height:.3f} um"
    report.run("core area", f"synthesized area x {1 + targets['reserve']:.2f} / {targets['utilization']:.2f} +/- "
               f"{100 * targets['core_tolerance']:.0f} %, or at least that where the core is held", sizing)

    def sizing_settings():
        found = {key: float(settings.get("floorplan", key)) for key in ("utilization", "reserve", "aspect")}
        wanted = {key: targets[key] for key in found}
        text = ", ".join(f"{key} {value:g}" for key, value in found.items())
        return all(abs(found[key] - wanted[key]) < 1e-9 for key in found), text
    report.run("floorplan settings", "utilization 0.58, reserve 0.15, aspect 2", sizing_settings)

    cell_area = 0.0
    for name, (master, *_) in design.components.items():
        macro = library.macros[master]
        if not macro.is_block():
            cell_area += macro.width * macro.height
    report.note(f"placed utilization {100 * cell_area / core_area:.1f} % ({cell_area:.1f} um2 of cells in a "
                f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core)")

    report.run("pin sides", "inputs and scan_in north, mix_* and scan_out south",
               lambda: check_pin_sides(design, targets["pin_sides"]))

    def pin_layer():
        wrong = sorted(name for name, pin in design.pins.items()
                       if pin["use"] not in ("POWER", "GROUND") and any(shape[0] != targets["pin_layer"] for shape in pin["shapes"]))
        count = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
        if wrong:
            return False, f"{len(wrong)} of {count} ports not on {targets['pin_layer']}: {listed(wrong)}"
        return True, f"{count} ports on {targets['pin_layer']}"
    report.run("pin layer", f"every port on {targets['pin_layer']}", pin_layer)

    inputs, chains, owner, _, faults = trace_chains(netlist)

    def chain_count():
        if not inputs:
            raise Unevaluable("the DEF has no scan_in ports")
        if faults:
            return False, f"{len(chains)} of {len(inputs)} chains complete: {listed(faults, 3)}"
        return len(chains) == targets["chains"], f"{len(chains)} chains from scan_in[j] to scan_out[j]"
    report.run("scan chains", f"exactly {targets['chains']}", chain_count)
    report.run("flops on chains", "every flop on exactly one chain", lambda: check_every_flop(design, netlist, owner))

    def balance():
        if faults or not chains:
            raise Unevaluable("not every chain is complete")
        lengths = sorted(len(chain["flops"]) for chain in chains.values())
        spread = lengths[-1] / lengths[0] - 1 if lengths[0] else float("inf")
        return spread <= targets["chain_balance"], f"{lengths[0]} to {lengths[-1]} flops ({100 * spread:.1f} %)"
    report.run("chain balance", f"lengths within {100 * targets['chain_balance']:.0f} %", balance)

    def signal_layers():
        limit = library.layer_index(targets["top_signal_layer"])
        found = []
        highest = -1
        for key in ("signal_layers", "clock_layers"):
            text = settings.get("level", key)
            highest = max(highest, layer_range(library, text, arguments.settings)[1])
            found.append(f"{key.split('_')[0]} {text}")
        return highest <= limit, ", ".join(found)
    report.run("routing layers", f"signals no higher than {targets['top_signal_layer']}", signal_layers)

    def power_layers():
        layer = targets["power_layer"]
        strap = settings.get("level", "strap_layer")
        grids = power_grid(settings)
        pins = sorted({pin for grid in grids.values() for pin in grid["pins"]})
        stripes = sorted({stripe for grid in grids.values() for stripe in grid["stripes"]}, key=library.layer_index)
        placed = sorted({shape[0] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]})
        if not placed:
            raise Unevaluable("the DEF has no placed power pins")
        passed = (strap == layer and pins == [layer] and placed == [layer]
                  and max(library.layer_index(stripe) for stripe in stripes) <= library.layer_index(layer))
        return passed, f"strap layer {strap}, grid pins {' '.join(pins) or 'none'}, stripes {' '.join(stripes)}, placed power pins {' '.join(placed)}"
    report.run("power pins", f"on {targets['power_layer']}, no grid above it", power_layers)


def synthesized_area(path, library):
    if not path or not os.path.isfile(path):
        raise Unevaluable(f"missing synthesized netlist {path}")
    area = 0.0
    modules = 0
    cells = 0
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                modules += 1
            macro = library.macros.get(words[0])
            if macro is not None and len(words) >= 2 and not macro.is_block():
                area += macro.width * macro.height
                cells += 1
    if modules != 1:
        raise Unevaluable(f"{path} has {modules} modules, not one flat module")
    if cells == 0:
        raise Unevaluable(f"{path} instantiates no cell of the LEFs")
    return area


# TOP
def check_top(arguments, library, report):
    targets = TARGETS["cassiopeia_me"]
    settings = Settings(arguments.settings)
    design = read_def(arguments.def_file, library)
    if design.name != "cassiopeia_me":
        raise Unevaluable(f"{arguments.def_file} holds {design.name}, not cassiopeia_me")
    netlist = Netlist(design, library)
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom

    def aspect():
        ratio = width / height
        return (abs(deviation(ratio, targets["aspect"])) <= targets["aspect_tolerance"],
                f"width/height {ratio:.3f} ({width:.3f} x {height:.3f} um, {100 * deviation(ratio, targets['aspect']):+.1f} %)")
    report.run("die aspect", f"{targets['aspect']:.3f} +/- {100 * targets['aspect_tolerance']:.0f} %", aspect)

    tiles = {}
    srams = {}
    problems = []
    for name, (master, *_) in design.components.items():
        plain = name.replace("\\", "")
        if master == targets["tile_master"]:
            match = TILE_NAME.search(plain)
            if match:
                tiles[(int(match.group(1)), match.group(2))] = component_box(design, library, name)
            else:
                problems.append(f"tile {plain} has no row and lane in its name")
        elif master == targets["sram_master"]:
            match = SRAM_NAME.search(plain)
            if match:
                srams[(int(match.group(1)), int(match.group(2)))] = (name, component_box(design, library, name))
            else:
                problems.append(f"SRAM {plain} has no row and bank in its name")

    def tile_array():
        if problems:
            raise Unevaluable(listed(problems, 2))
        expected = {(row, lane) for row in range(4) for lane in ("even", "odd")}
        if set(tiles) != expected:
            raise Unevaluable(f"{len(tiles)} tiles found, missing {listed(sorted(f'{row} {lane}' for row, lane in expected - set(tiles)))}")
        columns = sorted({box[0] for box in tiles.values()})
        tiers = sorted({box[1] for box in tiles.values()})
        if len(columns) != 4 or len(tiers) != 2:
            return False, f"{len(columns)} tile columns and {len(tiers)} tiers"
        wrong = []
        for row in range(4):
            west = row < 2
            north = row % 2 == 0
            places = []
            for lane in ("even", "odd"):
                box = tiles[(row, lane)]
                places.append((columns.index(box[0]), tiers.index(box[1])))
            if {place[0] for place in places} != ({0, 1} if west else {2, 3}):
                wrong.append(f"row {row} not side by side in the {'west' if west else 'east'} half")
            if {place[1] for place in places} != {1 if north else 0}:
                wrong.append(f"row {row} not in the {'north' if north else 'south'} tier")
        if wrong:
            return False, listed(wrong)
        return True, "4 columns x 2 tiers, rows 0 and 1 west, 2 and 3 east, rows 0 and 2 north, lanes side by side"
    report.run("tile array", "4 x 2 as planned", tile_array)

    def tile_channels():
        if len(tiles) != 8:
            raise Unevaluable("the tile array is incomplete")
        boxes = list(tiles.values())
        for index, first in enumerate(boxes):
            for second in boxes[index + 1:]:
                if overlap(first, second):
                    return False, "tiles overlap"
        gaps = []
        for box in boxes:
            east = [other[0] - box[2] for other in boxes if other[0] >= box[2] - 1e-6 and abs(other[1] - box[1]) < 1e-6]
            north = [other[1] - box[3] for other in boxes if other[1] >= box[3] - 1e-6 and abs(other[0] - box[0]) < 1e-6]
            gaps += [("between columns", min(east))] if east else []
            gaps += [("between tiers", min(north))] if north else []
        if not gaps:
            raise Unevaluable("no neighbouring tiles")
        widest = max(gaps, key=lambda gap: gap[1])
        columns = max((gap for gap in gaps if gap[0] == "between columns"), key=lambda gap: gap[1], default=None)
        tiers = max((gap for gap in gaps if gap[0] == "between tiers"), key=lambda gap: gap[1], default=None)
        text = ", ".join(f"{gap[1]:.3f} um {gap[0]}" for gap in (columns, tiers) if gap)
        return widest[1] <= targets["tile_channel"] + 1e-6, text
    report.run("tile channels", f"at most {targets['tile_channel']:g} um", tile_channels)

    sram_macro = library.macros.get(targets["sram_master"])

    def sram_columns():
        if problems:
            raise Unevaluable(listed(problems, 2))
        expected = {(row, bank) for row in range(4) for bank in range(3)}
        if set(srams) != expected:
            raise Unevaluable(f"{len(srams)} SRAMs found, missing {listed(sorted(f'row {row} bank {bank}' for row, bank in expected - set(srams)))}")
        if len(tiles) != 8:
            raise Unevaluable("the tile array is incomplete")
        array_left = min(box[0] for box in tiles.values())
        array_right = max(box[2] for box in tiles.values())
        wrong = []
        lefts = []
        for row in range(4):
            xs = {srams[(row, bank)][1][0] for bank in range(3)}
            if len(xs) != 1:
                wrong.append(f"row {row} SRAMs not in one column")
                continue
            lefts.append(xs.pop())
            box = srams[(row, 0)][1]
            if row < 2 and box[2] > array_left:
                wrong.append(f"row {row} column not west of the tiles")
            if row >= 2 and box[0] < array_right:
                wrong.append(f"row {row} column not east of the tiles")
        if len(set(lefts)) != len(lefts):
            wrong.append("two rows share a column")
        if wrong:
            return False, listed(wrong)
        return True, "four columns of three, one a row, rows 0 and 1 west and rows 2 and 3 east of the tiles"
    report.run("SRAM columns", "4 columns of 3, two on each side of the tiles", sram_columns)

    def sram_facing():
        if sram_macro is None:
            raise Unevaluable(f"no LEF for {targets['sram_master']}")
        side = lef_pin_side(sram_macro)
        if len(srams) != 12 or len(tiles) != 8:
            raise Unevaluable("the SRAM columns or the tile array are incomplete")
        measured = []
        passed = True
        for pair in ((0, 1), (2, 3)):
            faces = {}
            boxes = {}
            for row in pair:
                orients = {design.components[srams[(row, bank)][0]][4] for bank in range(3)}
                if len(orients) != 1:
                    return False, f"row {row} SRAMs differ in orientation"
                faces[row] = placed_side(side, orients.pop(), sram_macro)
                boxes[row] = srams[(row, 0)][1]
            west, east = sorted(pair, key=lambda row: boxes[row][0])
            channel = boxes[east][0] - boxes[west][2]
            facing = faces[west] == "east" and faces[east] == "west"
            close = abs(deviation(channel, targets["sram_channel"])) <= targets["sram_channel_tolerance"]
            passed = passed and facing and close
            measured.append(f"rows {west} and {east}: pins {faces[west]} and {faces[east]}, channel {channel:.3f} um")
        return passed, "; ".join(measured)
    report.run("SRAM pin channels", f"each pair faces its pins into one channel of {targets['sram_channel']:g} um "
               f"+/- {100 * targets['sram_channel_tolerance']:.0f} %", sram_facing)

    def keep_outs():
        halo_x, halo_y = macro_halo(settings)
        macros = [name for name, (master, *_) in design.components.items() if library.macros[master].is_block()]
        if not macros:
            raise Unevaluable("the DEF has no macros")
        zones = []
        for name in macros:
            x0, y0, x1, y1 = component_box(design, library, name)
            zones.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
        intruders = []
        for row in design.rows:
            for name, zone in zones:
                if overlap(row, zone):
                    intruders.append(f"row at {row[0]:.3f} {row[1]:.3f} by {name}")
        for name, (master, status, *_) in design.components.items():
            if library.macros[master].is_block() or status is None:
                continue
            box = component_box(design, library, name)
            for macro_name, zone in zones:
                if overlap(box, zone):
                    intruders.append(f"{name} by {macro_name}")
        if intruders:
            return False, f"rows or cells inside a keep-out: {len(intruders)} ({listed(intruders, 3)})"
        return True, f"{len(macros)} macros with {halo_x:.3f} x {halo_y:.3f} um free of rows and cells"
    report.run("macro keep-outs", "the halo of the floorplan settings around every macro", keep_outs)

    report.run("pin sides", "vin_ and pass_in north, vout_ and pass_out south, APB, clocks, resets and scan west",
               lambda: check_pin_sides(design, targets["pin_sides"]))

    inputs, chains, owner, blocks_used, faults = trace_chains(netlist)
    tile_macro = library.macros.get(targets["tile_master"])
    tile_chains = len([pin for pin in tile_macro.signal_pins("INPUT") if pin.startswith(SCAN_INPUT)]) if tile_macro else 0

    def chain_count():
        if not inputs:
            raise Unevaluable("the DEF has no scan_in ports")
        if not owner and not blocks_used:
            return False, f"not stitched: no scan input reaches a scan flop or a tile chain ({listed(faults, 2)})"
        if faults:
            return False, f"{len(chains)} of {len(inputs)} chains complete: {listed(faults, 3)}"
        lengths = sorted(len(chain["flops"]) for chain in chains.values())
        return len(chains) == targets["chains"], f"{len(chains)} chains, {lengths[0]} to {lengths[-1]} top flops each"
    report.run("scan chains", f"exactly {targets['chains']}", chain_count)

    def tile_joins():
        if tile_macro is None or tile_chains == 0:
            raise Unevaluable(f"the {targets['tile_master']} LEF has no scan inputs")
        wanted = len(tiles) * tile_chains
        joined = len(blocks_used)
        through = sum(1 for chain in chains.values() if chain["blocks"])
        if joined == 0:
            return False, f"not stitched: none of the {wanted} tile chains is on a top chain"
        return (joined == wanted and through == wanted and not faults,
                f"{joined} of {wanted} tile chains joined, {through} complete chains pass through a tile")
    report.run("tile chains", f"each of the {len(tiles)} x {tile_chains} tile chains on one top chain", tile_joins)
    report.run("flops on chains", "every flop on exactly one chain", lambda: check_every_flop(design, netlist, owner))

    def domains():
        if not chains:
            raise Unevaluable("no complete chain")
        mixed = []
        unknown = []
        for name, chain in sorted(chains.items(), key=lambda item: port_index(item[0], SCAN_INPUT)):
            found = set()
            for flop in chain["flops"]:
                clock_pins = [pin for pin, entry in netlist.macro(flop).pins.items() if entry["use"] == "CLOCK"]
                net = netlist.net_of.get((flop, clock_pins[0])) if clock_pins else None
                source = netlist.clock_source(net) if net else None
                if source in targets["clocks"]:
                    found.add(source)
                else:
                    unknown.append(flop)
            for instance, _ in chain["blocks"]:
                clock = [pin for pin in targets["clocks"] if (instance, pin) in netlist.net_of]
                source = netlist.clock_source(netlist.net_of[(instance, clock[0])]) if clock else None
                if source in targets["clocks"]:
                    found.add(source)
                else:
                    unknown.append(instance)
            if len(found) > 1:
                mixed.append(f"{name} ({' and '.join(sorted(found))})")
        if unknown:
            raise Unevaluable(f"the clock of {len(unknown)} chain members is not a clock port: {listed(unknown, 2)}")
        if mixed:
            return False, f"{len(mixed)} of {len(chains)} chains mix domains: {listed(mixed, 3)}"
        return True, f"{len(chains)} chains, each in one domain"
    report.run("scan domains", "no chain mixes apb_clk and pix_clk", domains)

    def signal_layers():
        limit = library.layer_index(targets["top_signal_layer"])
        found = []
        highest = -1
        for key in ("signal_layers", "clock_layers"):
            text = settings.get("level", key)
            highest = max(highest, layer_range(library, text, arguments.settings)[1])
            found.append(f"{key.split('_')[0]} {text}")
        return highest <= limit, ", ".join(found)
    report.run("routing layers", f"signals no higher than {targets['top_signal_layer']}", signal_layers)

    def power_layers():
        grids = power_grid(settings)
        core = {name: grid for name, grid in grids.items() if not grid["macro"]}
        if not core:
            raise Unevaluable("no core grid in the power grid script")
        measured = []
        passed = True
        for name, grid in core.items():
            layers = sorted(set(grid["stripes"]), key=library.layer_index)
            passed = passed and all(layer in layers for layer in targets["power_layers"])
            measured.append(f"grid {name} stripes {' '.join(layers)}, pins {' '.join(grid['pins']) or 'none'}")
        return passed, "; ".join(measured)
    report.run("power layers", f"core grid on {' and '.join(targets['power_layers'])}", power_layers)


def lef_pin_side(macro):
    sides = set()
    outline = (0.0, 0.0, macro.width, macro.height)
    for name in macro.signal_pins("INPUT") + macro.signal_pins("OUTPUT"):
        for shape in macro.pins[name]["shapes"]:
            touched = edges_touched(shape[1:], outline)
            if not touched:
                raise Unevaluable(f"{macro.name} pin {name} is not on an edge")
            sides |= touched
    if len(sides) != 1:
        raise Unevaluable(f"{macro.name} has pins on {', '.join(sorted(sides)) or 'no'} edges, not one")
    return sides.pop()


def placed_side(side, orient, macro):
    width, height = macro.width, macro.height
    middle = {"west": (0, height / 2), "east": (width, height / 2), "south": (width / 2, 0), "north": (width / 2, height)}[side]
    corners = [transform(orient, x, y) for x, y in ((0, 0), (width, height))]
    x0 = min(corner[0] for corner in corners)
    y0 = min(corner[1] for corner in corners)
    x1 = max(corner[0] for corner in corners)
    y1 = max(corner[1] for corner in corners)
    point = transform(orient, *middle)
    touched = edges_touched((point[0], point[1], point[0], point[1]), (x0, y0, x1, y1))
    return touched.pop()


def macro_halo(settings):
    # The rows stop short of every macro by the halo of the floorplan's cut_rows call.
    found = []
    for path in settings.get_list("floorplan", "hooks"):
        for line in tcl_commands(path):
            words = tcl_words(line)
            if words and words[0] == "cut_rows":
                options = dict(zip(words[1::2], words[2::2]))
                try:
                    found.append((float(options["-halo_width_x"]), float(options["-halo_width_y"])))
                except (KeyError, ValueError):
                    raise Unevaluable(f"{path}: cut_rows without plain -halo_width_x and -halo_width_y")
    if len(found) != 1:
        raise Unevaluable(f"the floorplan hooks have {len(found)} cut_rows calls, not one")
    return found[0]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of one placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--settings", required=True, help="the level's flow settings (config.tcl)")
    parser.add_argument("--netlist", help="synthesized netlist, for the tile's core sizing")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    library = Library()
    try:
        for path in arguments.lef:
            read_lef(path, library)
        if not library.layers:
            raise Unevaluable("no technology LEF with routing layers")
        if arguments.level == "me_tile":
            check_tile(arguments, library, report)
        else:
            check_top(arguments, library, report)
    except Unevaluable as error:
        report.line(False, "input", f"cannot be evaluated: {error}", "a complete placed DEF and settings")
    print(f"{arguments.level}: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
