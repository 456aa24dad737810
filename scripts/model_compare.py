"""Setup, hold and clock-to-output arcs of the block's Liberty model, one line per pin and arc."""

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0}
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0}
CONSTRAINTS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
EDGES = {"rising_edge", "falling_edge"}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse(words):
    stack = [Group("file", [])]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) < 2:
                raise ValueError("unbalanced '}'")
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = words.index(";", position)
            stack[-1].attributes[word] = " ".join(words[position + 2:end])
            position = end + 1
            continue
        if following != "(":
            raise ValueError(f"unexpected '{word}' at token {position}")
        close = words.index(")", position)
        arguments = [item for item in words[position + 2:close] if item != ","]
        after = words[close + 1] if close + 1 < len(words) else ";"
        if after == "{":
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].attributes.setdefault(word, arguments)
            position = close + 1
    if len(stack) != 1:
        raise ValueError("unterminated group")
    return stack[0]


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


def units(library):
    time = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
    load = library.attributes.get("capacitive_load_unit", ["1", "ff"])
    load_unit = load[1].lower()
    if time not in TIME_UNITS or load_unit not in CAPACITANCE_UNITS:
        raise ValueError(f"units {time} and {load} are not handled")
    return TIME_UNITS[time], float(load[0]) * CAPACITANCE_UNITS[load_unit]


def at_load(table, load, templates, load_scale):
    values = numbers(table.attributes["values"])
    if table.names == ["scalar"] or len(values) == 1:
        return values[0]
    if "index_1" in table.attributes:
        index = [point * load_scale for point in numbers(table.attributes["index_1"])]
    else:
        index = templates.get(table.names[0] if table.names else "", [])
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"{table.kind} is not a table over the load alone")
    # Outside the index the end segments are extended, as STA tools do.
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.children("pin")


def arcs(path, load):
    with open(path) as handle:
        root = parse(tokens(handle.read()))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0]
    time_scale, load_scale = units(library)
    templates = {}
    for template in library.children("lu_table_template"):
        if "index_1" in template.attributes:
            templates[template.names[0]] = [point * load_scale for point in numbers(template.attributes["index_1"])]
    found = []
    for cell in library.children("cell"):
        for pin in pins(cell):
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind in CONSTRAINTS:
                    tables = [group for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint")]
                elif kind in EDGES:
                    tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
                else:
                    continue
                if not tables:
                    raise ValueError(f"pin {' '.join(pin.names)} has a {kind} arc without tables")
                value = max(at_load(table, load, templates, load_scale) for table in tables)
                related = "+".join(timing.attributes.get("related_pin", "").split()) or "-"
                for name in pin.names:
                    found.append((name, kind, related, value * time_scale))
    if not found:
        raise ValueError("no setup, hold or clock-to-output arcs")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_compare.py LIBERTY LOAD_PF")
    try:
        found = arcs(sys.argv[1], float(sys.argv[2]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"model_compare.py: {sys.argv[1]}: {error}")
    for pin, kind, related, value in found:
        print(f"{pin} {kind} {related} {value:.6f}")


if __name__ == "__main__":
    main()
