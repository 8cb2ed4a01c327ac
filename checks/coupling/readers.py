# Liberty and SPEF readers for the coupling check

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|(?:\[[^\]\n]*\]|[^\s{}();:,"\[])+')


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    """A Liberty file as a tree of groups, with simple and complex attributes"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "\n"):
            index += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute ends at a semicolon or at the end of its line
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[name] = unquote(" ".join(tokens[index + 2:end]))
            index = end
        elif following == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            arguments = [unquote(word) for word in tokens[index + 2:close] if word not in (",", "\n")]
            after = close + 1
            while after < len(tokens) and tokens[after] == "\n":
                after += 1
            if after < len(tokens) and tokens[after] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
                index = close + 1
        else:
            raise CheckError(f"{path}: unparsed Liberty text near '{name} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def numbers(values):
    return [float(value) for item in values for value in item.replace(",", " ").split()]


LIBERTY_TIME = {"1ns": 1e-9, "1ps": 1e-12, "10ps": 1e-11, "100ps": 1e-10, "1us": 1e-6}
LIBERTY_CAPACITANCE = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}


class Table:
    """A delay or transition table in seconds over input transition and load in F"""

    def __init__(self, group, templates, time_unit, capacitance_unit):
        template = templates.get(group.arguments[0] if group.arguments else "", {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        index_1 = numbers(group.attributes.get("index_1", template.get("index_1", [])))
        index_2 = numbers(group.attributes.get("index_2", template.get("index_2", [])))
        values = numbers(group.attributes.get("values", []))
        # Put the input transition first and the load second
        if variables[0] == "total_output_net_capacitance" and not index_2:
            index_1, index_2 = [0.0], index_1
        elif variables[0] == "total_output_net_capacitance":
            values = [values[load * len(index_2) + slew] for slew in range(len(index_2)) for load in range(len(index_1))]
            index_1, index_2 = index_2, index_1
        self.slews = [value * time_unit for value in index_1]
        self.loads = [value * capacitance_unit for value in index_2]
        self.values = [value * time_unit for value in values]
        if len(values) != max(1, len(index_1)) * max(1, len(index_2)):
            raise CheckError(f"table {group.kind} has {len(values)} values for {len(index_1)} x {len(index_2)} indices")

    def load_slope(self):
        """Largest rise of the table per unit load, at the fastest input transition"""
        row = self.values[:len(self.loads)]
        slopes = [(row[index + 1] - row[index]) / (self.loads[index + 1] - self.loads[index])
                  for index in range(len(self.loads) - 1)]
        if not slopes:
            raise CheckError("a table with one load point has no slope")
        return max(slopes)


class Library:
    """Cells of Liberty files: input pin capacitance, drive strength and fastest transition"""

    def __init__(self, paths):
        self.pin_capacitance = {}
        self.arcs = {}
        self.slew_span = {}
        for path in paths:
            root = read_liberty(path)
            for library in root.find("library"):
                templates = {}
                for template in library.find("lu_table_template"):
                    entry = dict(template.attributes)
                    templates[template.arguments[0]] = entry
                time_unit = LIBERTY_TIME[library.attributes.get("time_unit", "1ns").replace(" ", "").lower()]
                load = library.attributes.get("capacitive_load_unit", ["1", "pf"])
                capacitance_unit = float(load[0]) * LIBERTY_CAPACITANCE[load[1].lower()]
                spans = {}
                for direction in ("rise", "fall"):
                    lower = float(library.attributes.get(f"slew_lower_threshold_pct_{direction}", 20))
                    upper = float(library.attributes.get(f"slew_upper_threshold_pct_{direction}", 80))
                    spans[direction] = (upper - lower) / 100.0
                for cell in library.find("cell"):
                    self._read_cell(cell, templates, time_unit, capacitance_unit)
                    self.slew_span[cell.arguments[0]] = spans
        if not self.arcs:
            raise CheckError("no timing arcs read from the Liberty files")

    def _read_cell(self, cell, templates, time_unit, capacitance_unit):
        name = cell.arguments[0]
        groups = list(cell.find("pin"))
        for bus in cell.find("bus"):
            groups.extend(bus.find("pin"))
        for pin in groups:
            for pin_name in pin.arguments:
                direction = pin.attributes.get("direction")
                if direction == "input":
                    capacitance = max(float(pin.attributes.get(key, 0.0))
                                      for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
                    self.pin_capacitance[(name, pin_name)] = capacitance * capacitance_unit
                if direction != "output":
                    continue
                for timing in pin.find("timing"):
                    kind = timing.attributes.get("timing_type", "combinational")
                    if kind not in ("combinational", "rising_edge", "falling_edge", "combinational_rise",
                                    "combinational_fall"):
                        continue
                    tables = {table.kind: Table(table, templates, time_unit, capacitance_unit) for table in timing.groups
                              if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                    self.arcs.setdefault(name, []).append(tables)

    def holding_resistance(self, cell, level):
        """Ohms that hold an output at one level, from the load slope of its delay and transition

        The slope over load of the 50% delay is ln 2 times the output resistance, and that
        of the 20-80% transition ln 4 times; the larger estimate of every arc is taken.
        """
        if cell not in self.arcs:
            raise CheckError(f"no timing arcs for driver cell {cell}")
        delay, transition = ("cell_rise", "rise_transition") if level == "high" else ("cell_fall", "fall_transition")
        estimates = []
        for tables in self.arcs[cell]:
            if delay in tables:
                estimates.append(tables[delay].load_slope() / 0.6931)
            if transition in tables:
                estimates.append(tables[transition].load_slope() / 1.3863)
        if not estimates:
            raise CheckError(f"no {delay} table for driver cell {cell}")
        return max(estimates)

    def fastest_transition(self, cell, direction):
        """Shortest output transition in any table of a cell, in s"""
        if cell not in self.arcs:
            raise CheckError(f"no timing arcs for cell {cell}")
        kind = "rise_transition" if direction == "rise" else "fall_transition"
        values = [min(tables[kind].values) for tables in self.arcs[cell] if kind in tables]
        if not values:
            raise CheckError(f"no {kind} table for cell {cell}")
        return min(values)


class NetParasitics:
    def __init__(self, name, key, total):
        self.name = name
        self.key = key
        self.total = total
        self.pins = []
        self.ground = {}
        self.couplings = []
        self.resistors = []


def unescape(name):
    return name.replace("\\", "")


HEADERS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
           "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*C_UNIT", "*R_UNIT"}
UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, wanted):
    """Parasitics of the wanted nets, in F and ohms, and every pin's net for naming aggressors"""
    names = {}
    pin_nets = {}
    nets = {}
    units = {}
    section = "header"
    current = None
    current_name = None
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            try:
                # Header, name map and ports
                if head in HEADERS and section == "header":
                    if head in ("*C_UNIT", "*R_UNIT"):
                        units[head[1]] = float(words[1]) * UNITS[words[2].upper()]
                elif head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif section == "*NAME_MAP" and len(words) == 2 and head.startswith("*"):
                    names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and not head.startswith("*D_NET"):
                    pass

                # Nets
                elif head == "*D_NET":
                    if "C" not in units or "R" not in units:
                        raise ValueError("no units")
                    current_name = unescape(names.get(words[1], words[1]))
                    current = NetParasitics(current_name, words[1], float(words[2]) * units["C"]) \
                        if current_name in wanted else None
                    seen = set()
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES") and section in ("net", "*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END" and section in ("*CONN", "*CAP", "*RES"):
                    if current is not None:
                        nets[current.name] = current
                    current = None
                    section = "end"
                elif head in ("*I", "*P") and section == "*CONN":
                    pin_nets[words[1]] = current_name
                    if current is not None:
                        cell = words[words.index("*D") + 1] if "*D" in words else None
                        current.pins.append((head, words[1], words[2], cell))
                elif section in ("*CAP", "*RES") and head.isdigit():
                    if current is None:
                        continue
                    # An element given twice under one number is kept once
                    key = (section, tuple(words))
                    if key in seen:
                        continue
                    seen.add(key)
                    if section == "*CAP" and len(words) == 3:
                        current.ground[words[1]] = current.ground.get(words[1], 0.0) + float(words[2]) * units["C"]
                    elif section == "*CAP" and len(words) == 4:
                        current.couplings.append((words[1], words[2], float(words[3]) * units["C"]))
                    elif section == "*RES" and len(words) == 4:
                        current.resistors.append((words[1], words[2], float(words[3]) * units["R"]))
                    else:
                        raise ValueError("element")
                else:
                    raise ValueError("line")
            except (ValueError, KeyError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if section not in ("end", "*PORTS", "*NAME_MAP"):
        raise CheckError(f"{path}: ends inside a net")
    return nets, pin_nets, names
