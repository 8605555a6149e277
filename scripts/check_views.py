import argparse
import os
import re
import sys

DESIGN = "lafayette_cdr"
TOLERANCE_PS = 2.0
SUPPLY_LAYER = "M9"
CORNER_VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
PORT_EDGES = [("band_", "west"), ("sym_", "north"), ("rot_", "east"), ("", "south")]
EDGE_TOLERANCE_UM = 0.001

# Port budgets of each mode as the project's constraints set them: the clock and the maximum delay
# for the first name prefix that matches. Every minimum delay is 0.
MODES = {
    "func": {
        "period": 941.0,
        "register_clock": ("-edges", "1 2 5"),
        "scan_en": "0",
        "budgets": [("band_", "clk", 330.0), ("sym_", "clk", 470.0), ("rot_", "clk", 500.0),
                    ("s_axi_", "reg_clk", 850.0), ("", "clk", 470.5)],
    },
    "shift": {
        "period": 5000.0,
        "register_clock": ("-divide_by", "1"),
        "scan_en": None,
        "budgets": [("s_axi_", "reg_clk", 2500.0), ("", "clk", 2500.0)],
    },
}
UNCERTAINTY = {"setup": 28.0, "hold": 8.0}

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_timing_derate",
    "set_driving_cell", "set_load", "set_input_transition", "set_clock_latency", "set_clock_groups",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_clock_transition", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    with open(path) as file:
        return file.read()


def close(first, second, tolerance=TOLERANCE_PS):
    return abs(first - second) <= tolerance


def by_prefix(pairs, name):
    for prefix, *rest in pairs:
        if name.startswith(prefix):
            return rest
    return None


# NETLIST
def netlist_ports(path):
    """Port bits of the top module with their direction."""
    text = read_text(path)
    if text is None:
        return {}
    top = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);(.*?)(?=^\s*\w+\s+\S+\s*\()", text, re.S | re.M)
    if not top:
        fail(f"{path} has no module {DESIGN}")
        return {}
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                top.group(2), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"{path} declares no ports for {DESIGN}")
    return ports


# OWN TIMING
def read_own(path):
    text = read_text(path)
    own = {"setup": {}, "hold": {}, "output": {}, "through": set(), "reference": {}, "die": None}
    if text is None:
        return None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        try:
            if words[0] in ("setup", "hold", "output") and len(words) == 4:
                own[words[0]][words[1]] = [None if word == "-" else float(word) for word in words[2:]]
            elif words[0] == "reference" and len(words) == 3:
                own["reference"][words[1]] = float(words[2])
            elif words[0] == "through" and len(words) == 2:
                own["through"].add(words[1])
            elif words[0] == "die" and len(words) == 3:
                own["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "corner" and len(words) == 2:
                pass
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number} cannot be read: {line!r}")
    if own["die"] is None:
        fail(f"{path} gives no die size")
    return own


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text):
        yield match.group(0)


def parse_liberty(text):
    tokens = list(liberty_tokens(text))
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"expected '{token}' at token {position}, found '{tokens[position]}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        expect("{")
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    node.groups.append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node.attributes[name] = values
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        position += 1
        return node

    if tokens[position] != "library":
        raise ValueError("the file does not start with a library group")
    position += 1
    library = group("library", arguments())
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def liberty_pins(path, view):
    """{pin: {"direction", "capacitance", "arcs": {(related, type): {attribute: values}}}}."""
    text = read_text(path)
    if text is None:
        return None
    try:
        library = parse_liberty(text)
    except (ValueError, IndexError) as error:
        fail(f"{path} cannot be read: {error}")
        return None
    if "estimate" not in library.attributes.get("comment", ""):
        fail(f"{path} does not mark its figures as estimates")
    if library.attributes.get("time_unit") != "1ps":
        fail(f"{path} has time unit {library.attributes.get('time_unit')}, not 1ps")
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    if not close(voltage, CORNER_VOLTAGES[view], 0.001):
        fail(f"{path} is characterized at {voltage} V, not the {view.upper()} corner's {CORNER_VOLTAGES[view]} V")
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        fail(f"{path} has no cell {DESIGN}")
        return None
    pins = {}
    pin_groups = cells[0].find("pin")
    for bus in cells[0].find("bus"):
        pin_groups += bus.find("pin")
    for pin in pin_groups:
        arcs = {}
        for timing in pin.find("timing"):
            key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""))
            tables = {}
            for table in timing.groups:
                tables[table.kind] = (numbers(table.attributes.get("index_1", [])), numbers(table.attributes["values"]))
            arcs[key] = tables
        pins[pin.args[0]] = {
            "direction": pin.attributes.get("direction"),
            "capacitance": float(pin.attributes.get("capacitance", "0")),
            "arcs": arcs,
        }
    return pins


def check_liberty(view, path, pins, ports, own, summary):
    name = os.path.basename(path)
    for port, direction in ports.items():
        if port not in pins:
            fail(f"{name}: port {port} has no pin")
        elif pins[port]["direction"] != direction:
            fail(f"{name}: pin {port} is {pins[port]['direction']}, not {direction}")
    for pin in pins:
        if pin not in ports and pin not in ("VDD", "VSS"):
            fail(f"{name}: pin {pin} is not a port of the netlist")

    clock_arcs = set(pins.get("clk", {}).get("arcs", {}))
    if clock_arcs != {("", "min_clock_tree_path"), ("", "max_clock_tree_path")}:
        fail(f"{name}: clk has arcs {sorted(clock_arcs)}, not the clock tree paths alone")

    expected = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
    for pin, data in pins.items():
        if pin == "clk":
            continue
        for related, kind in data["arcs"]:
            if related != "clk" or kind not in expected:
                fail(f"{name}: {pin} has an unexpected {kind} arc from '{related}'")
    for port in own["through"]:
        fail(f"{name}: the block has a path from {port} through to an output, which the view does not check")

    for kind, check in expected.items():
        figures = own[check]
        differences = []
        worst = None
        for pin in sorted(set(figures) | {pin for pin in pins if ("clk", kind) in pins[pin]["arcs"]}):
            arc = pins.get(pin, {}).get("arcs", {}).get(("clk", kind))
            if pin not in figures:
                fail(f"{name}: {pin} has a {check} arc, but the block has no such path")
                continue
            if arc is None:
                fail(f"{name}: {pin} has no {check} arc against clk")
                continue
            for edge, value in zip(("rise", "fall"), figures[pin]):
                table = arc.get(f"{edge}_constraint" if check != "output" else f"cell_{edge}")
                if value is None and table is None:
                    continue
                if value is None or table is None:
                    fail(f"{name}: {check} of {pin} {edge} is in {'the view' if table else 'the block'} only")
                    continue
                # Clock-to-output is read at the pin's own capacitance, the load at which the model
                # was taken, because the block's own timing has no external load either.
                axis, values = table
                load = pins[pin]["capacitance"]
                if check == "output" and len(axis) != len(values):
                    fail(f"{name}: the {edge} table of {pin} has {len(values)} values for {len(axis)} loads")
                    continue
                view_value = interpolate(axis, values, load) if check == "output" else values[0]
                difference = view_value - value
                differences.append(abs(difference))
                if not close(view_value, value):
                    fail(f"{name}: {check} of {pin} {edge} differs from the block's own by {difference:+.1f} ps "
                         f"({view_value:.2f} against {value:.2f})")
                if worst is None or view_value > worst[0]:
                    worst = (view_value, value, pin, edge)
        if worst is None:
            fail(f"{name}: no {check} figure to compare")
            continue
        view_value, value, pin, edge = worst
        summary.append(f"{view.upper():3} {check:7} worst {view_value:8.2f} ps at {pin} {edge}, own {value:8.2f} ps, "
                       f"largest difference {max(differences):.2f} ps over {len(differences)} figures")


# SDC
def sdc_commands(path, text):
    """Commands with their line numbers, continuation lines joined."""
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((start, pending + line))
        pending = ""
    if pending:
        fail(f"{os.path.basename(path)}: line {start} continues past the end of the file")
    return commands


def split_words(command):
    """Tcl words of a command, with the text of each bracketed call, or None if unbalanced."""
    words = []
    calls = []
    variables = []
    word = ""
    depth_brace = 0
    depth_bracket = 0
    call_start = None
    for index, character in enumerate(command):
        if character == "{":
            depth_brace += 1
        elif character == "}":
            depth_brace -= 1
        elif depth_brace == 0 and character == "[":
            if depth_bracket == 0:
                call_start = index + 1
            depth_bracket += 1
        elif depth_brace == 0 and character == "]":
            depth_bracket -= 1
            if depth_bracket == 0 and call_start is not None:
                calls.append(command[call_start:index])
        elif depth_brace == 0 and character == "$" and re.match(r"[\w:{]", command[index + 1:index + 2]):
            variables.append(re.match(r"\$\{?([\w:]+)", command[index:]).group(1))
        if depth_brace < 0 or depth_bracket < 0:
            return None, calls, variables
        if character.isspace() and depth_brace == 0 and depth_bracket == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth_brace or depth_bracket:
        return None, calls, variables
    if word:
        words.append(word)
    return words, calls, variables


def names_in(word, query):
    return [braced or bare for braced, bare in re.findall(rf"\[{query}\s+(?:\{{([^}}]*)\}}|([^\]\s]+))\]", word)]


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def check_sdc(mode, path, ports):
    name = os.path.basename(path)
    text = read_text(path)
    if text is None:
        return {}
    settings = MODES[mode]
    clocks = {}
    delays = {}
    references = {}
    loads = {}
    cases = {}
    uncertainty = {}
    propagated = set()
    exceptions = []
    for number, command in sdc_commands(path, text):
        words, calls, variables = split_words(command)
        for variable in variables:
            fail(f"{name}: Tcl variable ${variable} at line {number}")
        for call in calls:
            inner = call.split()[0] if call.split() else ""
            if inner not in SDC_QUERIES:
                fail(f"{name}: Tcl call [{inner}] at line {number}")
            for nested in re.findall(r"\[(\S+)", re.sub(r"\{[^}]*\}", "", call)):
                if nested not in SDC_QUERIES:
                    fail(f"{name}: Tcl call [{nested}] at line {number}")
        if words is None:
            fail(f"{name}: line {number} has unbalanced braces or brackets")
            continue
        if words[0] not in SDC_COMMANDS:
            fail(f"{name}: line {number} calls {words[0]}, which is not an SDC command")
            continue
        try:
            if words[0] == "create_clock":
                clocks[option(words, "-name")] = ("period", float(option(words, "-period")),
                                                  names_in(words[-1], "get_ports"))
            elif words[0] == "create_generated_clock":
                kind = settings["register_clock"][0]
                clocks[option(words, "-name")] = (kind, (option(words, kind) or "").strip("{}"),
                                                  names_in(words[-1], "get_pins"))
            elif words[0] == "set_clock_uncertainty":
                side = "setup" if "-setup" in words else "hold"
                uncertainty[(words[-1], side)] = float(words[-2])
            elif words[0] == "set_propagated_clock":
                propagated.update(names_in(words[-1], "get_clocks"))
            elif words[0] in ("set_input_delay", "set_output_delay"):
                clock = names_in(option(words, "-clock"), "get_clocks")
                side = "max" if "-max" in words else "min"
                for port in names_in(words[-1], "get_ports"):
                    delays[(port, side)] = (words[0], clock[0] if clock else None, float(words[1]))
                    if "-reference_pin" in words:
                        references[(port, side)] = names_in(option(words, "-reference_pin"), "get_pins")[0]
            elif words[0] == "set_load":
                for port in names_in(words[-1], "get_ports"):
                    loads[port] = float(option(words, "-pin_load") or words[-2])
            elif words[0] == "set_case_analysis":
                for port in names_in(words[-1], "get_ports"):
                    cases[port] = words[1]
            elif words[0] in ("set_false_path", "set_max_delay", "set_multicycle_path"):
                exceptions.append((words[0], command))
        except (ValueError, IndexError, TypeError):
            fail(f"{name}: line {number} cannot be read: {command[:80]}")

    # CLOCKS
    clock = clocks.get("clk")
    if not clock or clock[2] != ["clk"] or not close(clock[1], settings["period"], 0.01):
        fail(f"{name}: clk is not defined on port clk with a {settings['period']:.0f} ps period")
    register_clock = clocks.get("reg_clk")
    if not register_clock or register_clock[0:2] != settings["register_clock"] \
            or register_clock[2] != ["u_reg_clock_gate.u_icg/GCLK"]:
        fail(f"{name}: reg_clk is not generated at u_reg_clock_gate.u_icg/GCLK with "
             f"{' '.join(settings['register_clock'])}")
    for clock_name in ("clk", "reg_clk"):
        if clock_name not in propagated:
            fail(f"{name}: {clock_name} is not propagated")
        for side, value in UNCERTAINTY.items():
            if not close(uncertainty.get((clock_name, side), -1), value, 0.01):
                fail(f"{name}: {clock_name} has no {side} uncertainty of {value:.0f} ps")
    # In shift, scan_en must stay free, because a constant starts no path and a clock gate with
    # its test enable at 1 passes no clock edge in OpenSTA.
    if settings["scan_en"] is None:
        if "scan_en" in cases:
            fail(f"{name}: scan_en is held at {cases['scan_en']}, so it is not timed")
    elif cases.get("scan_en") != settings["scan_en"]:
        fail(f"{name}: scan_en is not held at {settings['scan_en']}")
    for kind in ("set_false_path", "set_max_delay"):
        if not any(found == kind and "rst_n" in command and "reg_rst_n" in command for found, command in exceptions):
            fail(f"{name}: the resets have no {kind}")
    if any(found == "set_multicycle_path" for found, _ in exceptions):
        fail(f"{name}: has a multicycle path, which the signed-off constraints do not")

    # PORT DELAYS
    for port, direction in sorted(ports.items()):
        if port == "clk":
            continue
        clock_name, maximum = by_prefix(settings["budgets"], port)
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for side, value in (("max", maximum), ("min", 0.0)):
            found = delays.get((port, side))
            if found is None:
                fail(f"{name}: {port} has no {command.split('_')[1]} delay ({side})")
            elif found[0] != command or found[1] != clock_name or not close(found[2], value, 0.01):
                fail(f"{name}: {port} has {found[0]} {found[2]} ({side}) against {found[1]}, "
                     f"not {value} against {clock_name}")
    return {"delays": delays, "references": references, "loads": loads, "clocks": clocks}


# LEF
def check_lef(path, ports, die, pin_layers):
    name = os.path.basename(path)
    text = read_text(path)
    if text is None:
        return
    macro = re.search(rf"^MACRO {re.escape(DESIGN)}\s*$(.*?)^END {re.escape(DESIGN)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{name}: no macro {DESIGN}")
        return
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"{name}: the macro has no size")
        return
    width, height = float(size.group(1)), float(size.group(2))
    print(f"LEF macro {width} x {height} um, final database die {die[0]} x {die[1]} um")
    if not (close(width, die[0], EDGE_TOLERANCE_UM) and close(height, die[1], EDGE_TOLERANCE_UM)):
        fail(f"{name}: macro size {width} x {height} um is not the die {die[0]} x {die[1]} um")

    pins = {}
    for pin_name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    shapes.append((layer, *map(float, words[1:5])))
                except ValueError:
                    fail(f"{name}: pin {pin_name} has a shape that cannot be read: {line.strip()}")
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                fail(f"{name}: pin {pin_name} has a line that cannot be read: {line.strip()}")
        use = re.search(r"USE (\w+)", body)
        pins[pin_name] = (use.group(1) if use else None, shapes)

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            fail(f"{name}: no {supply} pin")
            continue
        found_use, shapes = pins[supply]
        layers = {shape[0] for shape in shapes}
        if found_use != use or layers != {SUPPLY_LAYER}:
            fail(f"{name}: {supply} is USE {found_use} on {sorted(layers)}, not USE {use} on {SUPPLY_LAYER}")

    for port in sorted(ports):
        if port not in pins:
            fail(f"{name}: port {port} has no pin")
            continue
        edge = by_prefix(PORT_EDGES, port)[0]
        use, shapes = pins[port]
        if use != "SIGNAL" or not shapes:
            fail(f"{name}: pin {port} is not a signal pin with a shape")
            continue
        for layer, x1, y1, x2, y2 in shapes:
            sides = set()
            if close(min(x1, x2), 0, EDGE_TOLERANCE_UM):
                sides.add("west")
            if close(max(x1, x2), width, EDGE_TOLERANCE_UM):
                sides.add("east")
            if close(min(y1, y2), 0, EDGE_TOLERANCE_UM):
                sides.add("south")
            if close(max(y1, y2), height, EDGE_TOLERANCE_UM):
                sides.add("north")
            if sides != {edge}:
                fail(f"{name}: pin {port} is on the {' and '.join(sorted(sides)) or 'no'} edge, not {edge}")
            if layer != pin_layers.get(edge):
                fail(f"{name}: pin {port} is on {layer}, not {pin_layers.get(edge)} as the pin script places it")
    for pin_name in pins:
        if pin_name not in ports and pin_name not in ("VDD", "VSS"):
            fail(f"{name}: pin {pin_name} is not a port of the netlist")


def pin_script_layers(path):
    text = read_text(path)
    layers = {}
    for edge, layer in re.findall(r"place_row\s+(?:\[[^\]]*\]|\S+)\s+(west|east|north|south)\s+(M\d+)", text or ""):
        if layers.setdefault(edge, layer) != layer:
            fail(f"{path} places pins of the {edge} edge on both {layers[edge]} and {layer}")
    if set(layers) != {"west", "east", "north", "south"}:
        fail(f"{path} gives layers for the edges {sorted(layers)} only")
    return layers


# PORT BUDGETS
def check_budgets(view, pins, own, constraints, summary, checks):
    """The func budgets count from the clock arrival at the reference register and the views from
    the edge at the clk pin, so that arrival is added on the input side and taken off on the
    output side. A port of reg_clk has two core periods, as its generated clock gives."""
    delays = constraints.get("delays", {})
    references = constraints.get("references", {})
    loads = constraints.get("loads", {})
    clocks = constraints.get("clocks", {})
    if "clk" not in clocks or "reg_clk" not in clocks:
        fail(f"{view} budget: the func constraints do not define both clocks")
        return
    edges = clocks["reg_clk"][1].split()
    periods = {"clk": clocks["clk"][1], "reg_clk": clocks["clk"][1] * (int(edges[2]) - int(edges[0])) / 2}
    worst = {}
    for pin, data in sorted(pins.items()):
        for (related, kind), tables in data["arcs"].items():
            check = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(kind)
            if check not in checks:
                continue
            side = "min" if check == "hold" else "max"
            if (pin, side) not in delays or (pin, side) not in references:
                continue
            reference = references[(pin, side)]
            if reference not in own["reference"]:
                fail(f"{view} budget: the block's own timing has no arrival at reference pin {reference}")
                continue
            _, clock, delay = delays[(pin, side)]
            arrival = own["reference"][reference]
            if check == "output":
                load = loads.get(pin, 0.0)
                figure = max(interpolate(*tables[f"cell_{edge}"], load) for edge in ("rise", "fall"))
                used = figure + delay - arrival
                limit = periods[clock] - UNCERTAINTY["setup"]
                text = f"{figure:.1f} ps clock-to-output at {load:.0f} fF + {delay:.1f} ps - {arrival:.1f} ps arrival"
            elif check == "setup":
                figure = max(table[1][0] for table in tables.values())
                used = delay + arrival + figure
                limit = periods[clock] - UNCERTAINTY["setup"]
                text = f"{delay:.1f} ps + {arrival:.1f} ps arrival + {figure:.1f} ps setup"
            else:
                figure = max(table[1][0] for table in tables.values())
                used = figure + UNCERTAINTY["hold"]
                limit = delay + arrival
                text = f"{figure:.1f} ps hold + {UNCERTAINTY['hold']:.0f} ps against {delay:.1f} ps + {arrival:.1f} ps arrival"
            if used > limit:
                fail(f"{view} budget: {check} of {pin} does not fit: {text} = {used:.1f} ps, over {limit:.1f} ps")
            if check not in worst or limit - used < worst[check][0]:
                worst[check] = (limit - used, pin, text, used, limit)
    for check in checks:
        if check not in worst:
            fail(f"{view} budget: no {check} figure could be set against the func budgets")
            continue
        margin, pin, text, used, limit = worst[check]
        summary.append(f"{view.upper():3} {check:7} budget tightest at {pin}: {text} = {used:.1f} ps, "
                       f"limit {limit:.1f} ps, {margin:.1f} ps to spare")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--timing", required=True, help="folder of the block's own port_timing_CORNER.tsv")
    parser.add_argument("--corners", required=True, help="VIEW:CORNER pairs, such as ss:slow")
    parser.add_argument("--pins", required=True, help="the flow's pin script")
    args = parser.parse_args()

    views = args.views
    for file_name in (f"{DESIGN}.gds", f"{DESIGN}.spef"):
        path = os.path.join(views, file_name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    ports = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    print(f"netlist: {len(ports)} port bits")

    constraints = {}
    for mode in MODES:
        constraints[mode] = check_sdc(mode, os.path.join(views, f"{DESIGN}_{mode}.sdc"), ports)

    summary = []
    die = None
    for pair in args.corners.split():
        view, corner = pair.split(":")
        own = read_own(os.path.join(args.timing, f"port_timing_{corner}.tsv"))
        path = os.path.join(views, f"{DESIGN}_{view}.lib")
        pins = liberty_pins(path, view)
        if own is None or pins is None:
            continue
        die = die or own["die"]
        check_liberty(view, path, pins, ports, own, summary)
        if view == "ss":
            check_budgets(view, pins, own, constraints["func"], summary, ("setup", "output"))
        if view == "ff":
            check_budgets(view, pins, own, constraints["func"], summary, ("hold",))

    pin_layers = pin_script_layers(args.pins)
    if die is None:
        fail("the die of the final database is not known")
    else:
        check_lef(os.path.join(views, f"{DESIGN}.lef"), ports, die, pin_layers)

    print(f"port timing, view against the block's own within {TOLERANCE_PS:.0f} ps, without OCV derates "
          "(SRAM paths are estimates):")
    for line in summary:
        print(f"  {line}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("check_views: clean")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: check_views stopped: {type(error).__name__}: {error}")
        sys.exit(1)
