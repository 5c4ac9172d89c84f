#!/usr/bin/env python3
"""Check the hand-off views against the final DEF, the netlist and the committed constraints."""
import argparse
import bisect
import fnmatch
import hashlib
import os
import re
import sys

TOLERANCE = 0.005
CLOCKS = ("core_clk", "ring_clk")
EDGE_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LIMIT = 8

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


def note(message):
    print(f"NOTE {message}")


class Unparsed(Exception):
    pass


def some(names, limit=LIMIT):
    names = sorted(names, key=bit_order)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ranges(names):
    """Port bits folded into bus ranges, for lists that may run to hundreds."""
    buses = {}
    for name in names:
        base, index = bit_order(name)
        buses.setdefault(base, []).append(index)
    folded = []
    for base in sorted(buses):
        indices = sorted(buses[base])
        if indices == [-1]:
            folded.append(base)
            continue
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            folded.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return folded


def expected_edge(name):
    if name.startswith("axi_"):
        return "north"
    if name.startswith(("rx_", "tx_")):
        return "east"
    if name.startswith("cmd_"):
        return "west"
    if name.startswith(("ring_", "scan_")) or name in ("core_rst_n", "test_mode", "core_clk"):
        return "south"
    return None


# netlist

def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^\s*module\s+mtt\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise Unparsed(f"{path}: no module mtt")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    listed = {re.sub(r"\[.*", "", name.strip()) for name in module.group(1).split(",")}
    declared = {re.sub(r"\[.*", "", name) for name in ports}
    if listed != declared:
        raise Unparsed(f"{path}: module mtt lists {some(listed ^ declared)} but does not declare them alike")

    # connections of every net, for the ports that the models leave without an arc
    connections = {}
    instances = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
    for cell, name, pins in instance.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name] = (cell, {})
        for pin_name, net in pin.findall(pins):
            net = net.lstrip("\\")
            instances[name][1][pin_name] = net
            connections.setdefault(net, []).append((cell, name, pin_name))
    aliases = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return ports, (connections, instances), aliases


def constant_output(net, netlist, depth=0):
    """The tie cell that drives an output port through buffers, or None."""
    connections, instances = netlist
    if depth > 16:
        return None
    for cell, name, pin in connections.get(net, []):
        if re.match(r"TIE(HI|LO)", cell):
            return cell
    for cell, name, pin in connections.get(net, []):
        if re.match(r"(BUF|HB)", cell) and pin == "Y" and "A" in instances[name][1]:
            return constant_output(instances[name][1]["A"], netlist, depth + 1)
    return None


# LEF

def read_lef(path):
    macros = {}
    with open(path) as lef:
        lines = [line.split("#")[0].strip() for line in lef]
    index = 0
    units = 1000.0

    def statement():
        nonlocal index
        while index < len(lines) and not lines[index]:
            index += 1
        if index >= len(lines):
            raise Unparsed(f"{path}: ends early")
        words = lines[index].rstrip(";").split()
        index += 1
        if ";" in words:
            raise Unparsed(f"{path}:{index}: more than one statement on a line")
        return words

    while index < len(lines):
        if not lines[index]:
            index += 1
            continue
        words = statement()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "CLEARANCEMEASURE"):
            continue
        if keyword == "UNITS":
            while True:
                words = statement()
                if words[0] == "END":
                    break
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = float(words[2])
            continue
        if keyword in ("PROPERTYDEFINITIONS", "SITE"):
            while statement()[0] != "END":
                pass
            continue
        if keyword == "END" and words[1:] == ["LIBRARY"]:
            break
        if keyword != "MACRO":
            raise Unparsed(f"{path}:{index}: {' '.join(words)}")
        macro = {"name": words[1], "pins": {}, "size": None, "origin": (0.0, 0.0), "class": None}
        macros[words[1]] = macro
        while True:
            words = statement()
            keyword = words[0]
            if keyword == "END" and words[1:] == [macro["name"]]:
                break
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                pass
            elif keyword == "OBS":
                while statement()[0] != "END":
                    pass
            elif keyword == "PIN":
                name = words[1].replace("\\", "")
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][name] = pin
                while True:
                    words = statement()
                    keyword = words[0]
                    if keyword == "END" and len(words) > 1:
                        break
                    if keyword == "DIRECTION":
                        pin["direction"] = words[1]
                    elif keyword == "USE":
                        pin["use"] = words[1]
                    elif keyword == "PORT":
                        layer = None
                        while True:
                            words = statement()
                            if words[0] == "END":
                                break
                            if words[0] == "LAYER":
                                layer = words[1]
                            elif words[0] == "RECT" and layer:
                                numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
                                x0, y0, x1, y1 = numbers
                                ox, oy = macro["origin"]
                                pin["shapes"].append((layer, min(x0, x1) + ox, min(y0, y1) + oy,
                                                      max(x0, x1) + ox, max(y0, y1) + oy))
                            else:
                                raise Unparsed(f"{path}:{index}: pin {name}: {' '.join(words)}")
                    elif keyword in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                     "MUSTJOIN", "PROPERTY") or keyword.startswith("ANTENNA"):
                        pass
                    else:
                        raise Unparsed(f"{path}:{index}: pin {name}: {' '.join(words)}")
            else:
                raise Unparsed(f"{path}:{index}: macro {macro['name']}: {' '.join(words)}")
    return macros, units


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as design:
        inside = False
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                inside = True
                count = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not inside:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    die = tuple(value / units for value in die)
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unparsed(f"{path}: pin statement {' '.join(tokens[:8])}")
        name = tokens[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "special": False}
        pins[name] = pin
        ports = []
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise Unparsed(f"{path}: pin {name}: {' '.join(tokens[position:position + 6])}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "NET":
                position += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[position]
                position += 1
            elif keyword == "USE":
                pin["use"] = tokens[position]
                position += 1
            elif keyword == "PORT":
                ports.append({"layers": [], "place": None})
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"layers": [], "place": None})
                layer = tokens[position]
                position += 1
                while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                numbers = []
                while len(numbers) < 4:
                    if tokens[position] not in ("(", ")"):
                        numbers.append(float(tokens[position]))
                    position += 1
                position += 1
                ports[-1]["layers"].append((layer, numbers))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"layers": [], "place": None})
                x, y = float(tokens[position + 1]), float(tokens[position + 2])
                ports[-1]["place"] = (x, y, tokens[position + 4])
                position += 5
            else:
                raise Unparsed(f"{path}: pin {name}: + {keyword}")
        for port in ports:
            if not port["place"]:
                raise Unparsed(f"{path}: pin {name} has a port without a placement")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["layers"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + cx for cx, cy in corners]
                ys = [y + cy for cx, cy in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    if len(pins) != count:
        raise Unparsed(f"{path}: PINS {count} announced, {len(pins)} read")
    return die, pins


# Liberty

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\s*\n|"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+|[ \t\r]+', re.S)


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            line += token.count("\n")
            continue
        if token == "\n":
            tokens.append(("\n", line))
            line += 1
            continue
        if token.isspace():
            continue
        tokens.append((token, line))
    position = 0

    def next_token(skip_newlines=True):
        nonlocal position
        while skip_newlines and position < len(tokens) and tokens[position][0] == "\n":
            position += 1
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        nonlocal position
        while True:
            word, line = next_token()
            if word == "}":
                return
            separator, _ = next_token()
            if separator == ":":
                values = []
                while True:
                    token, _ = next_token(skip_newlines=False)
                    if token in (";", "\n"):
                        break
                    if token == "}":
                        position -= 1
                        break
                    values.append(unquote(token))
                if not values:
                    raise Unparsed(f"{path}:{line}: {word} has no value")
                group.attributes[word] = " ".join(values)
            elif separator == "(":
                arguments = []
                while True:
                    token, _ = next_token()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(unquote(token))
                token, _ = next_token(skip_newlines=False)
                if token == "{":
                    child = Group(word, arguments, line)
                    group.groups.append(child)
                    group_body(child)
                elif token in (";", "\n"):
                    group.attributes.setdefault(word, []).append(arguments)
                elif token == "}":
                    position -= 1
                    group.attributes.setdefault(word, []).append(arguments)
                else:
                    raise Unparsed(f"{path}:{line}: {word}(...) followed by {token}")
            else:
                raise Unparsed(f"{path}:{line}: {word} {separator}")

    word, line = next_token()
    if word != "library":
        raise Unparsed(f"{path}:{line}: starts with {word}, not library")
    if next_token()[0] != "(":
        raise Unparsed(f"{path}:{line}: library without a name")
    arguments = []
    while True:
        token, _ = next_token()
        if token == ")":
            break
        arguments.append(unquote(token))
    if next_token()[0] != "{":
        raise Unparsed(f"{path}:{line}: library without a body")
    library = Group("library", arguments, line)
    group_body(library)
    return library


def numbers_of(group, attribute):
    values = []
    for arguments in group.attributes.get(attribute, []):
        for argument in arguments:
            values.extend(float(value) for value in argument.replace(",", " ").split())
    return values


def liberty_pins(library, path):
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != "mtt":
        raise Unparsed(f"{path}: cells {[cell.name() for cell in cells]}, one cell mtt expected")
    cell = cells[0]
    types = {group.name(): group for group in library.children("type")}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = (group.attributes.get("direction"), group)
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            members = group.children("pin")
            for member in members:
                pins[member.name()] = (member.attributes.get("direction", direction), member)
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise Unparsed(f"{path}:{group.line}: bus {group.name()} of an undefined type")
            low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
            for index in range(low, high + 1):
                bit = f"{group.name()}[{index}]"
                if bit not in pins:
                    pins[bit] = (direction, Group("pin", [bit], group.line))
        elif group.kind in ("pg_pin", "leakage_power", "bundle"):
            if group.kind == "bundle":
                raise Unparsed(f"{path}:{group.line}: bundle {group.name()} is not read by this check")
        else:
            raise Unparsed(f"{path}:{group.line}: {group.kind} in cell mtt")
    return cell, pins


def table_at(group, load):
    """A delay table's value at one load, linear between its points; scalar tables as they are."""
    values = numbers_of(group, "values")
    index = numbers_of(group, "index_1")
    if len(values) == 1:
        return values[0]
    if not index or len(index) != len(values):
        raise Unparsed(f"table at line {group.line} is not one-dimensional")
    position = max(1, min(len(index) - 1, bisect.bisect_left(index, load)))
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# SDC, the subset of Tcl that the committed and the written constraints use

class Constraints:
    IGNORED = {"source", "current_design", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell",
               "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
               "set_clock_groups", "set_max_transition", "set_max_capacitance", "set_max_fanout",
               "set_clock_transition", "set_clock_latency", "set_units"}

    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.buses = {}
        for port in ports:
            if port.endswith("]"):
                self.buses.setdefault(port[:port.rindex("[")], []).append(port)
        self.variables = {}
        self.clocks = {}
        self.delays = {}
        self.loads = {}
        self.cases = {}
        with open(path) as sdc:
            text = sdc.read()
        self.run(text, 1)

    def run(self, text, line):
        for command, line in self.commands(text, line):
            words = self.words(command, line)
            if words:
                self.call(words, line)

    def commands(self, text, line):
        depth = 0
        quoted = False
        start = 0
        start_line = line
        index = 0
        while index <= len(text):
            character = text[index] if index < len(text) else "\n"
            if character == "\\" and index + 1 < len(text):
                line += text[index + 1] == "\n"
                index += 2
                continue
            if character == "#" and depth == 0 and not quoted and not text[start:index].strip():
                end = text.find("\n", index)
                end = len(text) if end < 0 else end
                line += 1
                start = index = end + 1
                start_line = line
                continue
            if character == '"' and depth == 0:
                quoted = not quoted
            elif character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            elif character in "\n;" and depth == 0 and not quoted:
                command = text[start:index].replace("\\\n", " ").strip()
                if command:
                    yield command, start_line
                start = index + 1
                start_line = line + (1 if character == "\n" else 0)
            if character == "\n":
                line += 1
            index += 1
        if depth or quoted:
            raise Unparsed(f"{self.path}:{start_line}: unbalanced braces or quotes")

    def words(self, command, line):
        words = []
        index = 0
        while index < len(command):
            if command[index].isspace():
                index += 1
                continue
            expand = command.startswith("{*}", index)
            if expand:
                index += 3
            if command[index] == "{":
                end = self.closing(command, index, "{", "}", line)
                value = command[index + 1:end]
                index = end + 1
            elif command[index] == '"':
                end = command.index('"', index + 1)
                value = self.substitute(command[index + 1:end], line)
                index = end + 1
            else:
                end = index
                while end < len(command) and not command[end].isspace():
                    if command[end] == "[":
                        end = self.closing(command, end, "[", "]", line)
                    end += 1
                value = self.substitute(command[index:end], line)
                index = end
            if expand:
                words.extend(value if isinstance(value, list) else value.split())
            else:
                words.append(value)
        return words

    def closing(self, text, start, opening, closing, line):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == opening:
                depth += 1
            elif text[index] == closing:
                depth -= 1
                if depth == 0:
                    return index
        raise Unparsed(f"{self.path}:{line}: no closing {closing}")

    def substitute(self, word, line):
        if word.startswith("[") and self.closing(word, 0, "[", "]", line) == len(word) - 1:
            return self.evaluate(word[1:-1], line)
        if re.fullmatch(r"\$(::)?\w+", word):
            name = word.lstrip("$").lstrip(":")
            if name not in self.variables:
                raise Unparsed(f"{self.path}:{line}: variable {name} is not set")
            return self.variables[name]
        if "$" in word or "[" in word:
            raise Unparsed(f"{self.path}:{line}: substitution in {word}")
        return word

    def evaluate(self, command, line):
        words = self.words(command, line)
        name, arguments = words[0], words[1:]
        if name == "get_ports":
            return self.get_ports(arguments, line)
        if name == "all_inputs":
            return sorted(port for port, direction in self.ports.items() if direction == "input")
        if name == "all_outputs":
            return sorted(port for port, direction in self.ports.items() if direction == "output")
        if name == "get_clocks":
            return [clock for pattern in self.flatten(arguments) for clock in self.clocks
                    if fnmatch.fnmatchcase(clock, pattern)]
        if name == "all_clocks":
            return sorted(self.clocks)
        if name in ("get_pins", "get_lib_cells", "get_cells", "get_nets"):
            return [f"{name}:{pattern}" for pattern in self.flatten(arguments)]
        if name == "at_mean_arrival":
            return ["-clock", arguments[0], "-reference_pin", f"mean:{arguments[0]}"]
        if name == "list":
            return self.flatten(arguments)
        if name == "info":
            return "1"
        raise Unparsed(f"{self.path}:{line}: [{command}]")

    def flatten(self, arguments):
        flat = []
        for argument in arguments:
            flat.extend(argument if isinstance(argument, list) else argument.split())
        return flat

    def get_ports(self, arguments, line):
        direction = None
        patterns = []
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if argument == "-filter":
                match = re.fullmatch(r"\s*direction\s*==\s*(input|output|inout)\s*", arguments[index + 1])
                if not match:
                    raise Unparsed(f"{self.path}:{line}: get_ports -filter {arguments[index + 1]}")
                direction = match.group(1)
                index += 2
                continue
            patterns.extend(self.flatten([argument]))
            index += 1
        found = []
        for pattern in patterns:
            if pattern in self.ports:
                matched = [pattern]
            elif pattern in self.buses:
                matched = self.buses[pattern]
            else:
                literal = pattern.replace("[", "\0").replace("]", "\1").replace("\0", "[[]").replace("\1", "[]]")
                matched = [port for port in self.ports if fnmatch.fnmatchcase(port, literal)]
                matched += [bit for bus in self.buses if fnmatch.fnmatchcase(bus, literal) for bit in self.buses[bus]]
            if not matched:
                raise Unparsed(f"{self.path}:{line}: get_ports {pattern} matches no port")
            found.extend(port for port in matched if direction is None or self.ports[port] == direction)
        return sorted(set(found), key=bit_order)

    def call(self, words, line):
        name = words[0]
        if name in self.IGNORED:
            return
        if name == "set":
            self.variables[words[1].lstrip(":")] = words[2]
        elif name == "lappend":
            value = self.variables.get(words[1], [])
            value = (value if isinstance(value, list) else value.split()) + self.flatten(words[2:])
            self.variables[words[1]] = value
        elif name == "if":
            # The only condition in the constraints asks whether the clock tree is built. The views
            # sessions set it, so the body is read as taken.
            self.run(words[2], line)
        elif name == "create_clock":
            options, rest = self.options(words[1:], {"-name", "-period", "-waveform"}, {"-add"}, line)
            ports = self.flatten(rest)
            clock = options.get("-name", ports[0] if ports else None)
            self.clocks[clock] = (float(options["-period"]), ports)
        elif name in ("set_input_delay", "set_output_delay"):
            options, rest = self.options(words[1:], {"-clock", "-reference_pin"},
                                         {"-max", "-min", "-add_delay", "-rise", "-fall", "-clock_fall",
                                          "-network_latency_included", "-source_latency_included"}, line)
            if len(rest) != 2 or "-clock" not in options:
                raise Unparsed(f"{self.path}:{line}: {name} without one delay, one port list and a clock")
            clock = options["-clock"]
            clock = clock[0] if isinstance(clock, list) else clock
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            kind = "input" if name == "set_input_delay" else "output"
            for port in self.flatten([rest[1]]):
                for side in sides:
                    self.delays.setdefault((kind, port), {})[(clock, side)] = float(rest[0])
        elif name == "set_load":
            options, rest = self.options(words[1:], set(), {"-pin_load", "-wire_load", "-max", "-min"}, line)
            for port in self.flatten([rest[1]]):
                self.loads[port] = float(rest[0])
        elif name == "set_case_analysis":
            for port in self.flatten([words[2]]):
                self.cases[port] = words[1]
        else:
            raise Unparsed(f"{self.path}:{line}: {name}")

    def options(self, words, valued, flags, line):
        options = {}
        rest = []
        index = 0
        while index < len(words):
            word = words[index]
            if isinstance(word, str) and word in valued:
                options[word] = words[index + 1]
                index += 2
            elif isinstance(word, str) and word in flags:
                options[word] = True
                index += 1
            elif isinstance(word, str) and word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
                raise Unparsed(f"{self.path}:{line}: option {word}")
            else:
                rest.append(word)
                index += 1
        return options, rest


# checks

def check_manifest(views):
    path = os.path.join(views, "MANIFEST")
    with open(path) as manifest:
        rows = [line.split() for line in manifest if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:3] != ["view", "bytes", "sha256"]:
        raise Unparsed(f"{path}: no view, bytes, sha256 header")
    wrong = []
    for row in rows[1:]:
        name, size, digest = row[:3]
        file = os.path.join(views, name)
        if not os.path.exists(file):
            wrong.append(f"{name} missing")
            continue
        if os.path.getsize(file) != int(size):
            wrong.append(f"{name} has {os.path.getsize(file)} bytes, listed {size}")
            continue
        sha = hashlib.sha256()
        with open(file, "rb") as content:
            for block in iter(lambda: content.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            wrong.append(f"{name} differs from its listed sha256")
    if wrong:
        fail(f"MANIFEST: {'; '.join(wrong)}")
    else:
        passed(f"MANIFEST: {len(rows) - 1} views with their listed size and sha256")


def check_lef(views, die, def_pins, ports):
    path = os.path.join(views, "mtt.lef")
    macros, units = read_lef(path)
    if list(macros) != ["mtt"]:
        fail(f"mtt.lef: macros {', '.join(macros) or 'none'}, one macro mtt expected")
        if "mtt" not in macros:
            return
    macro = macros["mtt"]
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        fail(f"mtt.lef: SIZE {macro['size']}, die of the DEF {width:.3f} x {height:.3f} um")
    else:
        passed(f"mtt.lef: macro mtt, CLASS {macro['class']}, SIZE {width:.3f} x {height:.3f} um as the DEF's die")
    lef_pins = macro["pins"]

    # names and directions
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if missing or extra:
        fail(f"mtt.lef: pins missing against the DEF: {some(missing) or 'none'}; not in the DEF: {some(extra) or 'none'}")
    else:
        passed(f"mtt.lef: the DEF's {len(def_pins)} pins")
    if signals != set(ports):
        fail(f"mtt.lef: signal pins not in mtt.v: {some(signals - set(ports)) or 'none'}; "
             f"ports of mtt.v without a pin: {some(set(ports) - signals) or 'none'}")
    else:
        passed(f"mtt.lef: {len(signals)} signal pins, the ports of module mtt in mtt.v")
    turned = [name for name in set(lef_pins) & set(def_pins)
              if lef_pins[name]["direction"] != def_pins[name]["direction"]
              or (name in ports and lef_pins[name]["direction"] != ports[name].upper())]
    if turned:
        fail(f"mtt.lef: {len(turned)} pins with another direction than the DEF or mtt.v: " +
             ", ".join(f"{name} {lef_pins[name]['direction']}" for name in sorted(turned, key=bit_order)[:LIMIT]))
    else:
        passed("mtt.lef: pin directions as in the DEF and mtt.v")

    # shapes, edges and layers
    def same(first, second):
        return first[0] == second[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(first[1:], second[1:]))

    def placed(shapes):
        return [(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in shapes]

    moved = []
    off_edge = []
    wrong_edge = []
    wrong_layer = []
    wrong_half = []
    counts = {}
    middle = height / 2
    for name in sorted(signals, key=bit_order):
        shapes = lef_pins[name]["shapes"]
        if not shapes:
            off_edge.append(f"{name} has no shape")
            continue
        reference = placed(def_pins.get(name, {"shapes": []})["shapes"])
        if len(shapes) != len(reference) or not all(any(same(shape, other) for other in reference) for shape in shapes):
            moved.append(f"{name} {shapes[0][0]} ({shapes[0][1]:.3f}, {shapes[0][2]:.3f})" +
                         (f", DEF {reference[0][0]} ({reference[0][1]:.3f}, {reference[0][2]:.3f})" if reference else ""))
        edges = set()
        for layer, x0, y0, x1, y1 in shapes:
            if x0 <= TOLERANCE:
                edges.add("west")
            if x1 >= width - TOLERANCE:
                edges.add("east")
            if y0 <= TOLERANCE:
                edges.add("south")
            if y1 >= height - TOLERANCE:
                edges.add("north")
        layers = sorted({shape[0] for shape in shapes})
        edge = "/".join(sorted(edges)) if edges else "inside"
        counts[(edge, "/".join(layers))] = counts.get((edge, "/".join(layers)), 0) + 1
        expected = expected_edge(name)
        if expected is None:
            wrong_edge.append(f"{name} has no edge in the floorplan")
        elif not edges:
            off_edge.append(f"{name} at ({shapes[0][1]:.3f}, {shapes[0][2]:.3f})")
        elif edges != {expected}:
            wrong_edge.append(f"{name} on the {edge} edge, not the {expected} edge")
        if expected and layers != [EDGE_LAYERS[expected]]:
            wrong_layer.append(f"{name} on {'/'.join(layers)}, not {EDGE_LAYERS[expected]}")
        low = min(shape[2] for shape in shapes)
        high = max(shape[4] for shape in shapes)
        if name.startswith("rx_") and low < middle or name.startswith("tx_") and high > middle:
            wrong_half.append(f"{name} at y {low:.3f} to {high:.3f} um")
    for problems, text in ((moved, "not at the DEF's location and layer"), (off_edge, "off every die edge"),
                           (wrong_edge, "off their floorplan edge"), (wrong_layer, "off their edge's layer"),
                           (wrong_half, "in the wrong half of the east edge, rx north and tx south")):
        if problems:
            fail(f"mtt.lef: {len(problems)} pins {text}: {'; '.join(problems[:LIMIT])}"
                 + (f" and {len(problems) - LIMIT} more" if len(problems) > LIMIT else ""))
    if not moved:
        passed(f"mtt.lef: every signal pin's shape at its DEF location and layer within {TOLERANCE} um")
    if not (off_edge or wrong_edge or wrong_layer or wrong_half):
        passed("mtt.lef: every signal pin on its floorplan edge and layer, rx north and tx south of the east edge's middle")
    clock = lef_pins.get("core_clk", {"shapes": []})["shapes"]
    if clock:
        note(f"mtt.lef: core_clk at x {clock[0][1]:.3f} to {clock[0][3]:.3f} um on the south edge")

    # supplies
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            fail(f"mtt.lef: no supply pin {name}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        reference = placed(def_pins.get(name, {"shapes": []})["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        problems = []
        if pin["use"] != use:
            problems.append(f"USE {pin['use']}")
        if pin["direction"] != "INOUT":
            problems.append(f"DIRECTION {pin['direction']}")
        if not pin["shapes"]:
            problems.append("no shape")
        if len(reference) != len(pin["shapes"]) or not all(any(same(shape, other) for other in reference)
                                                           for shape in pin["shapes"]):
            problems.append(f"{len(pin['shapes'])} shapes against the DEF's {len(reference)}, not alike")
        if problems:
            fail(f"mtt.lef: supply {name}: {', '.join(problems)}")
        else:
            passed(f"mtt.lef: supply {name}, USE {use}, {len(pin['shapes'])} shapes on {'/'.join(layers)} "
                   f"{'/'.join(str(w) for w in widths)} um wide, as in the DEF")
        counts[("supply", "/".join(layers))] = counts.get(("supply", "/".join(layers)), 0) + 1

    layers = sorted({layer for edge, layer in counts})
    edges = [edge for edge in ("north", "east", "south", "west") if any(key[0] == edge for key in counts)]
    edges += sorted({edge for edge, layer in counts} - set(edges) - {"supply"}) + ["supply"]
    note(f"pins by edge and layer: {'edge':8s}" + "".join(f"{layer:>7s}" for layer in layers) + f"{'all':>7s}")
    for edge in edges:
        row = [counts.get((edge, layer), 0) for layer in layers]
        note(f"pins by edge and layer: {edge:8s}" + "".join(f"{count:7d}" for count in row) + f"{sum(row):7d}")
    total = [sum(counts.get((edge, layer), 0) for edge in edges) for layer in layers]
    note(f"pins by edge and layer: {'all':8s}" + "".join(f"{count:7d}" for count in total) + f"{sum(total):7d}")


def check_liberty(views, corner, ports, func, netlist):
    name = f"mtt_{corner}.lib"
    path = os.path.join(views, name)
    library = read_liberty(path)
    cell, pins = liberty_pins(library, path)
    time_unit = library.attributes.get("time_unit", "?")
    note(f"{name}: library {library.name()}, {library.attributes.get('nom_voltage', '?')} V, "
         f"{library.attributes.get('nom_temperature', '?')} C, time unit {time_unit}")

    # pins and directions
    # write_timing_model keeps VDD and VSS as plain pins, while mtt.v has no supply ports, so they
    # are noted and left out of the comparison.
    supplies = [f"{pin} {pins[pin][0]}" for pin in SUPPLIES if pin in pins]
    if supplies:
        kinds = {pins[pin][1].kind for pin in SUPPLIES if pin in pins}
        note(f"{name}: supplies as {'/'.join(sorted(kinds))} groups: {', '.join(supplies)}")
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    turned = [pin for pin in set(ports) & set(pins) if pins[pin][0] != ports[pin]]
    if missing or extra or turned:
        fail(f"{name}: ports of mtt.v missing: {some(missing) or 'none'}; pins not in mtt.v: {some(extra) or 'none'}; "
             f"other direction: {some(turned) or 'none'}")
    else:
        passed(f"{name}: cell mtt with the {len(ports)} ports of mtt.v, directions alike")
    unclocked = [clock for clock in CLOCKS if clock not in pins or pins[clock][1].attributes.get("clock") != "true"]
    if unclocked:
        fail(f"{name}: {', '.join(unclocked)} not a clock pin")
    else:
        passed(f"{name}: {' and '.join(CLOCKS)} are clock pins")

    # arcs against the port budgets of the func constraints
    arcs = {}
    tree = {}
    for pin, (direction, group) in pins.items():
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind.endswith("clock_tree_path"):
                tree[(pin, kind)] = timing
                continue
            arcs.setdefault(pin, []).append((related, kind, timing))
    wanted = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}
    counts = {}
    for pin, found in arcs.items():
        for related, kind, timing in found:
            counts[(related, kind)] = counts.get((related, kind), 0) + 1
    lacking = []
    stray = []
    explained = {"constant": [], "unloaded": []}
    constrained = set()
    for (kind, port), budgets in sorted(func.delays.items(), key=lambda item: bit_order(item[0][1])):
        clocks = {clock for clock, side in budgets}
        constrained.add(port)
        found = arcs.get(port, [])
        # A tied output or an unconnected input has no arc to write. Only a port that the netlist
        # shows to be one of them is excused; any other budgeted port without its arcs fails.
        if not found:
            if kind == "output" and constant_output(port, netlist):
                explained["constant"].append(port)
                continue
            if kind == "input" and not netlist[0].get(port):
                explained["unloaded"].append(port)
                continue
        for clock in clocks:
            for arc in wanted[kind]:
                if not any(related == clock and type_ == arc for related, type_, timing in found):
                    lacking.append(f"{port} no {arc} to {clock}")
        for related, type_, timing in found:
            if related not in clocks:
                stray.append(f"{port} {type_} to {related}, budget on {'/'.join(sorted(clocks))}")
    for problems, text in ((lacking, "budgeted ports without their arc"), (stray, "arcs to another clock than the budget's")):
        if problems:
            fail(f"{name}: {len(problems)} {text}: {'; '.join(problems[:LIMIT])}"
                 + (f" and {len(problems) - LIMIT} more" if len(problems) > LIMIT else ""))
    if not lacking and not stray:
        excused = len(explained["constant"]) + len(explained["unloaded"])
        passed(f"{name}: {len(constrained) - excused} budgeted ports with their arcs to their budget's clock, "
               f"{excused} more tied or unconnected in mtt.v")
    if explained["constant"]:
        note(f"{name}: {len(explained['constant'])} budgeted outputs without an arc are driven by tie cells: "
             + ", ".join(ranges(explained["constant"])))
    if explained["unloaded"]:
        note(f"{name}: {len(explained['unloaded'])} budgeted inputs without an arc connect to nothing: "
             + ", ".join(ranges(explained["unloaded"])))
    bare = [port for port in ports if port not in arcs and port not in CLOCKS]
    unbudgeted = [port for port in ports if port in arcs and port not in constrained]
    note(f"{name}: {len(bare)} ports without an arc: {', '.join(ranges(bare)) or 'none'}")
    if unbudgeted:
        note(f"{name}: arcs on ports without a budget: " + ", ".join(
            f"{port} {'/'.join(sorted({f'{kind} to {related}' for related, kind, timing in arcs[port]}))}"
            for port in sorted(unbudgeted, key=bit_order)))

    # values per clock
    figures = {}
    for pin, found in arcs.items():
        for related, kind, timing in found:
            if kind == "rising_edge":
                load = func.loads.get(pin, 0.0)
                value = max(table_at(table, load) for table in timing.groups if table.kind in ("cell_rise", "cell_fall"))
            elif kind in ("setup_rising", "hold_rising"):
                value = max(max(numbers_of(table, "values")) for table in timing.groups
                            if table.kind in ("rise_constraint", "fall_constraint"))
            else:
                continue
            figures.setdefault((related, kind), []).append(value)
    note(f"{name}: {'clock':9s} {'arc':14s} {'count':>6s} {'min ps':>8s} {'max ps':>8s}")
    for (related, kind), count in sorted(counts.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        values = figures.get((related, kind))
        span = f"{min(values):8.1f} {max(values):8.1f}" if values else f"{'-':>8s} {'-':>8s}"
        note(f"{name}: {str(related):9s} {kind:14s} {count:6d} {span}")
    note(f"{name}: setup and hold are the larger of rise and fall; clock to output is the later of rise and "
         f"fall at the func load of each port")
    for clock in CLOCKS:
        values = [numbers_of(group, "values")[0] for kind in ("min_clock_tree_path", "max_clock_tree_path")
                  if (clock, kind) in tree for group in tree[(clock, kind)].children("cell_rise")]
        if len(values) == 2:
            note(f"{name}: {clock} clock tree at the rising edge {values[0]:.1f} ps shortest, {values[1]:.1f} ps longest")
        else:
            fail(f"{name}: {clock} has no min and max clock tree path")
    return arcs


def check_corners(ss, ff):
    slower = []
    compared = 0
    for pin, found in ss.items():
        for related, kind, timing in found:
            if kind != "rising_edge":
                continue
            partner = [other for r, k, other in ff.get(pin, []) if r == related and k == kind]
            if not partner:
                continue
            for table in ("cell_rise", "cell_fall"):
                slow = [group for group in timing.groups if group.kind == table]
                fast = [group for group in partner[0].groups if group.kind == table]
                if not slow or not fast:
                    continue
                compared += 1
                slow_values, fast_values = numbers_of(slow[0], "values"), numbers_of(fast[0], "values")
                if numbers_of(slow[0], "index_1") != numbers_of(fast[0], "index_1") or len(slow_values) != len(fast_values):
                    slower.append(f"{pin} {table} on other loads")
                elif any(f >= s for f, s in zip(fast_values, slow_values)):
                    worst = max(f - s for f, s in zip(fast_values, slow_values))
                    slower.append(f"{pin} {table} FF up to {worst:.1f} ps over SS")
    ss_outputs = {pin for pin, found in ss.items() if any(k == "rising_edge" for r, k, t in found)}
    ff_outputs = {pin for pin, found in ff.items() if any(k == "rising_edge" for r, k, t in found)}
    if ss_outputs != ff_outputs:
        fail(f"clock-to-output arcs differ between the corners: SS only {some(ss_outputs - ff_outputs) or 'none'}, "
             f"FF only {some(ff_outputs - ss_outputs) or 'none'}")
    if not compared:
        fail("no clock-to-output table to compare between mtt_ss.lib and mtt_ff.lib")
    elif slower:
        fail(f"{len(slower)} of {compared} FF clock-to-output tables not below SS: {'; '.join(slower[:LIMIT])}")
    else:
        passed(f"all {compared} FF clock-to-output tables below SS at every load")


def check_sdc(views, mode, committed, ports):
    name = f"mtt_{mode}.sdc"
    written = Constraints(os.path.join(views, name), ports)
    problems = []
    for clock, (period, sources) in sorted(committed.clocks.items()):
        if clock not in written.clocks:
            problems.append(f"no clock {clock}")
        elif abs(written.clocks[clock][0] - period) > 1e-6 or written.clocks[clock][1] != sources:
            problems.append(f"{clock} period {written.clocks[clock][0]:g} on {written.clocks[clock][1]}, "
                            f"committed {period:g} on {sources}")
    for clock in set(written.clocks) - set(committed.clocks):
        problems.append(f"clock {clock} not in the committed constraints")
    if problems:
        fail(f"{name}: {'; '.join(problems)}")
    else:
        passed(f"{name}: " + ", ".join(f"{clock} {period:g} ps on {' '.join(sources)}"
                                       for clock, (period, sources) in sorted(committed.clocks.items()))
               + f" as in constraints/{name}")
    budgets = []
    for key in sorted(set(committed.delays) | set(written.delays), key=lambda item: bit_order(item[1])):
        if committed.delays.get(key) != written.delays.get(key):
            budgets.append(f"{key[0]} {key[1]} {committed.delays.get(key)} committed, {written.delays.get(key)} written")
    if committed.cases != written.cases:
        budgets.append(f"case analysis {committed.cases} committed, {written.cases} written")
    if budgets:
        fail(f"{name}: {len(budgets)} port budgets or cases differ from the committed constraints: "
             + "; ".join(budgets[:LIMIT]))
    else:
        passed(f"{name}: {len(written.delays)} port budgets and {len(written.cases)} case settings as committed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    arguments = parser.parse_args()
    print(f"CHECK {arguments.views} against {arguments.design}, {arguments.func} and {arguments.shift}")

    files = [os.path.join(arguments.views, name) for name in
             ("MANIFEST", "mtt.lef", "mtt_ss.lib", "mtt_ff.lib", "mtt.v", "mtt_func.sdc", "mtt_shift.sdc")]
    files += [arguments.design, arguments.func, arguments.shift]
    absent = [file for file in files if not os.path.isfile(file) or os.path.getsize(file) == 0]
    if absent:
        fail(f"missing or empty: {', '.join(absent)}")
        return 1

    steps = []
    ports, netlist, aliases = read_netlist(os.path.join(arguments.views, "mtt.v"))
    if aliases:
        fail(f"mtt.v: {len(aliases)} assign statements, which the arc check does not follow")
    committed = {mode: Constraints(path, ports) for mode, path in (("func", arguments.func), ("shift", arguments.shift))}
    for mode, constraints in committed.items():
        if set(constraints.clocks) != set(CLOCKS):
            fail(f"constraints/mtt_{mode}.sdc: clocks {', '.join(sorted(constraints.clocks))}, not {', '.join(CLOCKS)}")
    die, def_pins = read_def(arguments.design)

    steps.append(lambda: check_manifest(arguments.views))
    steps.append(lambda: check_lef(arguments.views, die, def_pins, ports))
    models = {}

    def model(corner):
        models[corner] = check_liberty(arguments.views, corner, ports, committed["func"], netlist)

    steps.append(lambda: model("ss"))
    steps.append(lambda: model("ff"))
    steps.append(lambda: check_corners(models["ss"], models["ff"]) if len(models) == 2 else
                 fail("the corners were not compared, a model could not be read"))
    for mode in ("func", "shift"):
        steps.append(lambda mode=mode: check_sdc(arguments.views, mode, committed[mode], ports))
    for step in steps:
        try:
            step()
        except (Unparsed, ValueError, KeyError, IndexError) as error:
            fail(f"unreadable: {error}")

    if failures:
        print(f"FAIL {failures} view checks failed")
        return 1
    print("PASS views agree with the DEF, the netlist and the constraints")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unparsed as error:
        print(f"FAIL unreadable: {error}")
        sys.exit(1)
