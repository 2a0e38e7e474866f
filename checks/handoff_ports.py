#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DIRECTIONS = ("input", "output", "inout")
SIZE_TOLERANCE = 0.001   # um, one database unit
LISTED_NAMES = 5


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError as error:
        raise ViewError(f"{path} can't be read: {error.strerror}") from None


def expand_range(name, high, low):
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def direction_of(word, path, where):
    direction = word.lower()
    if direction not in DIRECTIONS:
        raise ViewError(f"{path} {where}: unknown direction '{word}'")
    return direction


# LEF
def read_lef(path, level):
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", read_text(path)))
    bus_chars = "[]"
    size = None
    signals = {}
    supplies = set()
    found = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "BUSBITCHARS" and index + 1 < len(tokens):
            bus_chars = tokens[index + 1].strip('"')
            if len(bus_chars) != 2:
                raise ViewError(f"{path}: BUSBITCHARS '{bus_chars}' is not two characters")
        if token == "MACRO" and index + 1 < len(tokens) and tokens[index + 1] == level:
            found = True
            index += 2
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == [level]):
                if tokens[index] == "SIZE":
                    try:
                        width, by, height = tokens[index + 1:index + 4]
                        if by != "BY":
                            raise ValueError
                        size = (float(width), float(height))
                    except ValueError:
                        raise ViewError(f"{path}: SIZE of {level} is not parsed") from None
                elif tokens[index] == "PIN":
                    index = read_lef_pin(path, tokens, index, bus_chars, signals, supplies)
                index += 1
            if index >= len(tokens):
                raise ViewError(f"{path}: MACRO {level} has no END")
        index += 1
    if not found:
        raise ViewError(f"{path}: no MACRO {level}")
    if size is None:
        raise ViewError(f"{path}: MACRO {level} has no SIZE")
    return size, signals, supplies


def read_lef_pin(path, tokens, index, bus_chars, signals, supplies):
    if index + 1 >= len(tokens):
        raise ViewError(f"{path}: PIN without a name")
    written = tokens[index + 1]
    name = written
    if bus_chars != "[]":
        name = name.replace(bus_chars[0], "[").replace(bus_chars[1], "]")
    direction = None
    use = "SIGNAL"
    index += 2
    while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == [written]):
        if tokens[index] == "DIRECTION":
            direction = direction_of(tokens[index + 1], path, f"pin {name}")
        elif tokens[index] == "USE":
            use = tokens[index + 1].upper()
        index += 1
    if index >= len(tokens):
        raise ViewError(f"{path}: PIN {name} has no END")
    if use in ("POWER", "GROUND"):
        supplies.add(name)
    elif direction is None:
        raise ViewError(f"{path}: PIN {name} has no DIRECTION")
    else:
        signals[name] = direction
    return index + 1


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = text.replace("\\\n", " \n")
    tokens = []
    for line_number, line in enumerate(text.split("\n"), start=1):
        for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', line):
            tokens.append((match.group(0), line_number))
        tokens.append(("\n", line_number))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path))
    position = 0

    def peek(skip_lines=True):
        nonlocal position
        while skip_lines and position < len(tokens) and tokens[position][0] == "\n":
            position += 1
        return tokens[position] if position < len(tokens) else (None, tokens[-1][1] if tokens else 0)

    def take(expected=None):
        nonlocal position
        token, line = peek()
        if token is None or (expected is not None and token != expected):
            raise ViewError(f"{path} line {line}: expected '{expected or 'more'}', found '{token or 'the end'}'")
        position += 1
        return token

    def statement_list(group):
        while True:
            token, line = peek()
            if token in (None, "}"):
                return
            name = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise ViewError(f"{path} line {line}: unexpected '{name}'")
            token, line = peek()
            if token == ":":
                take(":")
                value = []
                while True:
                    token, line = peek(skip_lines=False)
                    if token in (";", "\n"):
                        take_line_end()
                        break
                    if token is None or token in "{}":
                        raise ViewError(f"{path} line {line}: attribute {name} is not closed")
                    value.append(take())
                group.attributes[name] = " ".join(value).strip('"')
            elif token == "(":
                take("(")
                arguments = []
                while peek()[0] != ")":
                    token, line = peek()
                    if token is None or token in "{};":
                        raise ViewError(f"{path} line {line}: arguments of {name} are not closed")
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                token, line = peek()
                if token == "{":
                    take("{")
                    child = Group(name, arguments)
                    statement_list(child)
                    take("}")
                    group.groups.append(child)
                elif token == ";":
                    take(";")
                else:
                    take_line_end()
            else:
                raise ViewError(f"{path} line {line}: '{name}' is followed by '{token or 'the end'}'")

    def take_line_end():
        nonlocal position
        token, line = peek(skip_lines=False)
        if token in (";", "\n"):
            position += 1
        else:
            raise ViewError(f"{path} line {line}: expected ';', found '{token or 'the end'}'")

    root = Group("file", [])
    statement_list(root)
    token, line = peek()
    if token is not None:
        raise ViewError(f"{path} line {line}: unexpected '{token}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def read_liberty(path, level):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if level in cell.names]
    if not cells:
        raise ViewError(f"{path}: no cell {level}")
    cell = cells[0]
    types = {group.names[0]: group for group in library.children("type") + cell.children("type") if group.names}

    signals = {}
    for pin in cell.children("pin"):
        for name in pin.names:
            signals.update(pin_bits(path, name, pin))
    for bus in cell.children("bus"):
        signals.update(bus_bits(path, bus, types))
    supplies = {name for group in cell.children("pg_pin") for name in group.names}
    return signals, supplies


def pin_bits(path, name, pin, inherited=None):
    word = pin.attributes.get("direction", inherited)
    if word is None:
        raise ViewError(f"{path}: pin {name} has no direction")
    direction = direction_of(word, path, f"pin {name}")
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    names = expand_range(match.group(1), int(match.group(2)), int(match.group(3))) if match else [name]
    return {bit: direction for bit in names}


# Every bit of the bus type belongs to the bus, and the pin groups inside it
# only add attributes to some of them.
def bus_bits(path, bus, types):
    if len(bus.names) != 1:
        raise ViewError(f"{path}: bus group with names {bus.names}")
    name = bus.names[0]
    bits = {}
    type_name = bus.attributes.get("bus_type")
    if type_name is not None:
        if type_name not in types:
            raise ViewError(f"{path}: bus {name} names the unknown type {type_name}")
        attributes = types[type_name].attributes
        try:
            high, low = int(attributes["bit_from"]), int(attributes["bit_to"])
        except (KeyError, ValueError):
            raise ViewError(f"{path}: type {type_name} has no bit_from and bit_to") from None
        word = bus.attributes.get("direction")
        if word is None:
            raise ViewError(f"{path}: bus {name} has no direction")
        bits = dict.fromkeys(expand_range(name, high, low), direction_of(word, path, f"bus {name}"))
    for pin in bus.children("pin"):
        for pin_name in pin.names:
            if not pin_name.startswith(name):
                pin_name = f"{name}[{pin_name}]"
            bits.update(pin_bits(path, pin_name, pin, bus.attributes.get("direction")))
    if not bits:
        raise ViewError(f"{path}: bus {name} has neither a type nor pins")
    return bits


# NETLIST
def read_netlist(path, level):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(level)}\b(.*?)\bendmodule\b", text, flags=re.DOTALL)
    if match is None:
        raise ViewError(f"{path}: no module {level}")
    body = match.group(1)
    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.DOTALL)
    if header is None:
        raise ViewError(f"{path}: the port list of {level} is not parsed")

    signals = {}
    ansi = re.search(r"\b(input|output|inout)\b", header.group(1))
    if ansi:
        declarations(path, re.split(r",(?=\s*(?:input|output|inout)\b)", header.group(1)), signals)
        return signals
    order = [verilog_name(item) for item in header.group(1).split(",") if item.strip()]
    statements = [statement for statement in body[header.end():].split(";")
                  if re.match(r"\s*(input|output|inout)\b", statement)]
    declarations(path, statements, signals)
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in signals}
    undeclared = [name for name in order if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: port {undeclared[0]} of {level} has no direction")
    return signals


def verilog_name(text):
    text = text.strip()
    return text[1:].split()[0] if text.startswith("\\") else text


def declarations(path, statements, signals):
    for statement in statements:
        match = re.match(r"\s*(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)",
                         statement, flags=re.DOTALL)
        if match is None:
            raise ViewError(f"{path}: declaration '{statement.strip()[:60]}' is not parsed")
        direction, high, low, names = match.groups()
        for name in (verilog_name(item) for item in names.split(",") if item.strip()):
            if high is None:
                signals[name] = direction
            else:
                signals.update(dict.fromkeys(expand_range(name, int(high), int(low)), direction))


# COMPARISON
def listed(names):
    names = sorted(names)
    shown = ", ".join(names[:LISTED_NAMES])
    return shown + (f" and {len(names) - LISTED_NAMES} more" if len(names) > LISTED_NAMES else "")


def ports_count(count):
    return f"{count} port" if count == 1 else f"{count} ports"


def compare(level, view, path, reference, ports):
    failures = []
    missing = reference.keys() - ports.keys()
    extra = ports.keys() - reference.keys()
    turned = sorted(name for name in reference.keys() & ports.keys() if reference[name] != ports[name])
    if missing:
        failures.append(f"FAIL {level} {view} {path}: lacks {len(missing)} of the LEF's ports ({listed(missing)})")
    if extra:
        failures.append(f"FAIL {level} {view} {path}: has {ports_count(len(extra))} that the LEF lacks ({listed(extra)})")
    if turned:
        shown = "; ".join(f"{name} is {ports[name]}, LEF {reference[name]}" for name in turned[:LISTED_NAMES])
        more = f" and {len(turned) - LISTED_NAMES} more" if len(turned) > LISTED_NAMES else ""
        failures.append(f"FAIL {level} {view} {path}: direction differs from the LEF on {ports_count(len(turned))} "
                        f"({shown}{more})")
    if not failures:
        print(f"PASS {level} {view} {path}: {len(ports)} ports agree with the LEF")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Compares a level's port names and directions across its LEF, Liberty and netlist, "
                    "and the LEF size with the frozen outline.")
    parser.add_argument("--level", required=True, help="macro, cell and module name")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    options = parser.parse_args()
    level = options.level

    try:
        size, reference, lef_supplies = read_lef(options.lef, level)
        views = [("liberty", path, *read_liberty(path, level)) for path in options.liberty]
        views.append(("netlist", options.netlist, read_netlist(options.netlist, level), None))
    except ViewError as error:
        print(f"ERROR {error}")
        return 2
    if not reference:
        print(f"ERROR {options.lef}: MACRO {level} has no signal pins")
        return 2

    failures = []
    width, height = options.size
    if abs(size[0] - width) > SIZE_TOLERANCE or abs(size[1] - height) > SIZE_TOLERANCE:
        failures.append(f"FAIL {level} size {options.lef}: {size[0]:g} x {size[1]:g} um, "
                        f"frozen outline {width:g} x {height:g} um")
        print(failures[-1])
    else:
        print(f"PASS {level} size {options.lef}: {size[0]:g} x {size[1]:g} um")

    for view, path, ports, supplies in views:
        found = compare(level, view, path, reference, ports)
        # The netlist is written without supply ports.
        if supplies is not None and supplies != lef_supplies:
            found.append(f"FAIL {level} {view} {path}: supply pins {listed(supplies) or 'none'}, "
                         f"LEF {listed(lef_supplies) or 'none'}")
        for line in found:
            print(line)
        failures += found

    print(f"handoff ports {level}: {'FAIL' if failures else 'PASS'}, {len(reference)} ports, "
          f"{len(options.liberty)} Liberty views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
