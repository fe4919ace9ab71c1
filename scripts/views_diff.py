#!/usr/bin/env python3
import argparse
import bisect
import collections
import difflib
import hashlib
import os
import re
import sys

LEF_NAME = "srr_rx.lef"
PINS_NAME = "srr_rx.pins"
LIBERTY_VIEWS = ("func_slow_1p08V_125C", "func_typ_1p20V_25C", "func_fast_1p32V_m40C",
                 "shift_slow_1p08V_125C", "shift_fast_1p32V_m40C")
LIBERTY_NAME = re.compile(r"srr_rx_((?:func|shift)_\w+)\.lib$")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
HEADER_IGNORED = ("comment", "date")
TIME_UNITS_PS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
EXPECTED_TO_DIFFER = re.compile(r"(\.spef|\.gds|\.v|\.cdl|_manifest\.txt)$")
LARGEST = 10
ATTRIBUTES_LARGEST = 5


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def same_value(old, new):
    old_number, new_number = number(old), number(new)
    if old_number is not None and new_number is not None:
        return old_number == new_number
    return old == new


def plain_number(text):
    value = number(text)
    if value is None:
        return text
    if value == 0:
        return "0"
    return f"{value:.6f}".rstrip("0").rstrip(".")


def only_in(label, old_names, new_names, lines):
    for side, names in (("old", sorted(set(old_names) - set(new_names))),
                        ("new", sorted(set(new_names) - set(old_names)))):
        if names:
            lines.append(f"  {label} only in {side} ({len(names)}): {', '.join(names)}")


# LIBERTY READER
# Comments, strings and line continuations are taken apart here, so that the parser sees only names,
# values and punctuation. An unterminated comment or string fails, because a file cut short may end in one.
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
PUNCTUATION = ("(", ")", "{", "}", ":", ";", ",")


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.complex = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value in self.attributes if key == name]
        return values[-1] if values else None


class LibertyParser:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8") as source:
            text = source.read()
        line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
        self.tokens = []
        position = 0
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            line = bisect.bisect_right(line_starts, position)
            if not match or (match.group().startswith("/*") and not match.group().endswith("*/")):
                raise ValueError(f"{path}:{line}: unterminated comment or string")
            token = match.group()
            if not (token[0].isspace() or token.startswith(("/*", "\\"))):
                self.tokens.append((token.strip('"') if token.startswith('"') else token, line, token[0] == '"'))
            position = match.end()
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 1
        raise ValueError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            token, line, quoted = self.tokens[self.position]
            return token if not quoted else '"'
        return None

    def take(self):
        if self.position >= len(self.tokens):
            self.position = len(self.tokens)
            self.fail("the file ends inside a group or statement")
        token, line, quoted = self.tokens[self.position]
        self.position += 1
        return token, quoted

    def arguments(self):
        arguments = []
        words = []
        while True:
            token, quoted = self.take()
            if not quoted and token == ")":
                break
            if not quoted and token == ",":
                arguments.append(" ".join(words))
                words = []
                continue
            if not quoted and token in PUNCTUATION:
                self.fail(f"unexpected '{token}' in an argument list")
            words.append(token)
        if words or arguments:
            arguments.append(" ".join(words))
        return arguments

    def statement(self, parent):
        line = self.tokens[self.position][1]
        name, quoted = self.take()
        if quoted or name in PUNCTUATION:
            self.fail(f"expected a name, found '{name}'")
        token, quoted = self.take()
        if not quoted and token == ":":
            words = []
            while self.peek() != ";":
                word, quoted = self.take()
                if not quoted and word in PUNCTUATION:
                    self.fail(f"attribute {name} is not closed by ';'")
                words.append(word)
            self.take()
            parent.attributes.append((name, " ".join(words)))
        elif not quoted and token == "(":
            arguments = self.arguments()
            if self.peek() == "{":
                self.take()
                group = Group(name, arguments, line)
                while self.peek() != "}":
                    if self.peek() is None:
                        self.fail(f"group {name}({', '.join(arguments)}) of line {line} is not closed")
                    self.statement(group)
                self.take()
                parent.groups.append(group)
            else:
                if self.peek() == ";":
                    self.take()
                parent.complex.append((name, arguments))
        else:
            self.fail(f"expected ':' or '(' after {name}, found '{token}'")


def flatten(group, prefix, skipped, result):
    for name, value in group.attributes:
        put(result, prefix + name, value)
    for name, arguments in group.complex:
        put(result, prefix + name, ", ".join(arguments))
    for child in group.groups:
        if child.kind not in skipped:
            flatten(child, f"{prefix}{child.kind}({', '.join(child.arguments)}) ", (), result)
    return result


def put(result, key, value):
    unique = key
    count = 1
    while unique in result:
        count += 1
        unique = f"{key} #{count}"
    result[unique] = value


def table_numbers(path, group, name):
    numbers = []
    for key, arguments in group.complex:
        if key == name:
            for argument in arguments:
                for field in argument.split(","):
                    value = number(field.strip())
                    if value is None:
                        raise ValueError(f"{path}:{group.line}: {group.kind} {name} holds '{field.strip()}'")
                    numbers.append(value)
    return numbers


def pin_groups(cell):
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.arguments:
                yield name, group
        elif group.kind in ("bus", "bundle"):
            for name in group.arguments:
                yield f"{name} ({group.kind})", group
                for child in group.groups:
                    if child.kind == "pin":
                        for bit in child.arguments:
                            yield (bit if "[" in bit else f"{name}[{bit}]"), child


def arc_name(pin, timing):
    related = timing.attribute("related_pin")
    parts = [pin, timing.attribute("timing_type") or "combinational"]
    if related:
        parts.append(f"from {related}")
    for name in ("timing_sense", "when"):
        if timing.attribute(name):
            parts.append(timing.attribute(name))
    return " ".join(parts)


def read_liberty(path):
    parser = LibertyParser(path)
    root = Group("file", [], 1)
    while parser.peek() is not None:
        parser.statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library" or root.attributes or root.complex:
        raise ValueError(f"{path}: expected one library group and nothing outside it")
    library = root.groups[0]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected the block alone")
    cell = cells[0]

    # Units
    time_unit = re.fullmatch(r"(1|10|100)\s*(ps|ns|us)", library.attribute("time_unit") or "")
    if not time_unit:
        raise ValueError(f"{path}: time_unit '{library.attribute('time_unit')}' is not one of 1, 10 or 100 ps, ns or us")
    capacitance_unit = [arguments for name, arguments in library.complex if name == "capacitive_load_unit"]
    view = {
        "path": path,
        "ps": float(time_unit.group(1)) * TIME_UNITS_PS[time_unit.group(2)],
        "time_unit": time_unit.group(2),
        "capacitance_unit": capacitance_unit[-1][-1] if capacitance_unit else "",
        "leakage_unit": library.attribute("leakage_power_unit") or "",
        "header": {"library": ", ".join(library.arguments)},
        "cell": ", ".join(cell.arguments),
        "cell_attributes": flatten(cell, "", ("pin", "bus", "bundle"), {}),
        "pins": {},
        "arcs": {},
    }
    flatten(library, "", ("cell",), view["header"])
    for key in list(view["header"]):
        if key.split(" #")[0].split()[-1] in HEADER_IGNORED:
            del view["header"][key]

    # Pins and arcs
    for pin, group in pin_groups(cell):
        if pin in view["pins"]:
            raise ValueError(f"{path}:{group.line}: pin {pin} is written twice")
        view["pins"][pin] = {name: value for name, value in group.attributes}
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    indices = tuple(tuple(table_numbers(path, table, f"index_{axis}")) for axis in (1, 2, 3))
                    tables[table.kind] = (indices, table_numbers(path, table, "values"))
            put(view["arcs"], arc_name(pin, timing), {"pin": pin, "tables": tables})
    if not view["pins"]:
        raise ValueError(f"{path}: cell {view['cell']} has no pins")
    return view


# LIBERTY COMPARISON
def compare_tables(old, new, old_ps, new_ps):
    largest = None
    notes = []
    for table in TABLES:
        if table not in old and table not in new:
            continue
        if table not in new or table not in old:
            notes.append(f"{table} only in {'old' if table in old else 'new'}")
            continue
        (old_indices, old_values), (new_indices, new_values) = old[table], new[table]
        if len(old_values) != len(new_values):
            notes.append(f"{table} has {len(old_values)} values in old and {len(new_values)} in new")
            continue
        if old_indices != new_indices:
            notes.append(f"{table} indices differ")
        for old_value, new_value in zip(old_values, new_values):
            difference = new_value * new_ps - old_value * old_ps
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, table)
    if not notes and (largest is None or largest[0] == 0):
        return None
    return largest, notes


def compare_liberty(view, old, new):
    lines = []
    findings = {"arcs": 0, "largest": None, "attributes": 0, "header": 0, "cell": 0,
                "only": len(set(old["pins"]) ^ set(new["pins"]))}

    # Header
    for key in sorted(set(old["header"]) | set(new["header"])):
        old_value, new_value = old["header"].get(key), new["header"].get(key)
        if old_value is None or new_value is None or not same_value(old_value, new_value):
            findings["header"] += 1
            lines.append(f"  header {key}: {old_value if old_value is not None else '(none)'}"
                         f" -> {new_value if new_value is not None else '(none)'}")

    # Cell
    cell = f"cell {new['cell']}" if old["cell"] == new["cell"] else f"cell {old['cell']} -> {new['cell']}"
    figures = []
    for key, unit in (("area", ""), ("cell_leakage_power", new["leakage_unit"])):
        old_value, new_value = old["cell_attributes"].get(key), new["cell_attributes"].get(key)
        if old_value is None and new_value is None:
            figures.append(f"{key} in neither")
        elif old_value is None or new_value is None:
            figures.append(f"{key} {old_value or '(none)'} -> {new_value or '(none)'}")
            findings["cell"] += 1
        elif same_value(old_value, new_value):
            figures.append(f"{key} {new_value} equal")
        else:
            difference = number(new_value) - number(old_value) if number(new_value) is not None else None
            figures.append(f"{key} {old_value} -> {new_value}"
                           + (f" ({difference:+.6g}{' ' + unit if unit else ''})" if difference is not None else ""))
            findings["cell"] += 1
    cell_line = f"{cell}: {', '.join(figures)}"
    for key in sorted(set(old["cell_attributes"]) | set(new["cell_attributes"])):
        if key in ("area", "cell_leakage_power"):
            continue
        old_value, new_value = old["cell_attributes"].get(key), new["cell_attributes"].get(key)
        if old_value is None or new_value is None or not same_value(old_value, new_value):
            findings["cell"] += 1
            lines.append(f"  cell {key}: {old_value if old_value is not None else '(none)'}"
                         f" -> {new_value if new_value is not None else '(none)'}")

    # Pins in one view only
    only_in("pins", old["pins"], new["pins"], lines)
    common = [pin for pin in new["pins"] if pin in old["pins"]]

    # Pin attributes
    units = {"capacitance": new["capacitance_unit"], "max_capacitance": new["capacitance_unit"],
             "max_transition": new["time_unit"]}
    changes = collections.defaultdict(list)
    for pin in common:
        for name in sorted(set(old["pins"][pin]) | set(new["pins"][pin])):
            old_value, new_value = old["pins"][pin].get(name), new["pins"][pin].get(name)
            if old_value is not None and new_value is not None and same_value(old_value, new_value):
                continue
            size = abs(number(new_value) - number(old_value)) \
                if number(old_value) is not None and number(new_value) is not None else float("inf")
            changes[name].append((size, pin, old_value, new_value))
    for name in sorted(changes):
        findings["attributes"] += len(changes[name])
        listed = sorted(changes[name], key=lambda change: -change[0])[:ATTRIBUTES_LARGEST]
        unit = f" ({units[name]})" if units.get(name) else ""
        count = len(changes[name])
        lines.append(f"  pin {name}{unit}, largest {len(listed)} of {count} difference{'s' if count > 1 else ''}:")
        width = max(len(pin) for size, pin, old_value, new_value in listed)
        for size, pin, old_value, new_value in listed:
            lines.append(f"    {pin:<{width}}  {old_value if old_value is not None else '(none)'}"
                         f" -> {new_value if new_value is not None else '(none)'}")

    # Arcs
    arc_pins = set(common)
    old_arcs = [arc for arc in old["arcs"] if old["arcs"][arc]["pin"] in arc_pins]
    new_arcs = [arc for arc in new["arcs"] if new["arcs"][arc]["pin"] in arc_pins]
    only_in("arcs", old_arcs, new_arcs, lines)
    findings["only"] += len(set(old_arcs) ^ set(new_arcs))
    differences = []
    compared = 0
    for arc in new_arcs:
        if arc not in old["arcs"]:
            continue
        compared += 1
        result = compare_tables(old["arcs"][arc]["tables"], new["arcs"][arc]["tables"], old["ps"], new["ps"])
        if result is not None:
            differences.append((arc, result[0], result[1]))
    findings["arcs"] = len(differences)
    findings["compared"] = compared
    differences.sort(key=lambda item: -abs(item[1][0]) if item[1] else 0)
    if differences:
        top = differences[0]
        if top[1]:
            findings["largest"] = (abs(top[1][0]), f"{view} {top[0]}")
        lines.append(f"  arcs, largest {min(LARGEST, len(differences))} of {len(differences)} differences"
                     f" (new minus old, ps):")
        width = max(len(arc) for arc, largest, notes in differences[:LARGEST])
        for arc, largest, notes in differences[:LARGEST]:
            figure = f"{largest[0]:+9.2f}  {arc:<{width}}  {largest[1]}" if largest else f"{'':9}  {arc:<{width}}"
            lines.append(f"    {figure}{'  ' + ', '.join(notes) if notes else ''}")
    for arc, notes in [(arc, notes) for arc, largest, notes in differences[LARGEST:] if notes]:
        lines.append(f"    {arc}: {', '.join(notes)}")

    buses = sum(1 for pin in common if pin.endswith(")"))
    summary = f"{len(common) - buses} pins, {buses} buses and {compared} arcs in both"
    if not lines:
        return [f"{view}: equal, {summary}, {cell_line}"], findings
    largest = f", largest {findings['largest'][0]:.2f} ps" if findings["largest"] else ""
    return [f"{view}: differs, {summary}, {len(differences)} arcs differ{largest}", f"  {cell_line}"] + lines, findings


# LEF READER
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SHAPES = ("RECT", "POLYGON", "PATH", "VIA", "WIDTH")


class LefMacro:
    def __init__(self, path, name, tokens):
        self.path = path
        self.name = name
        self.tokens = tokens
        self.position = 0
        self.attributes = collections.defaultdict(list)
        self.pins = {}
        self.obstructions = collections.Counter()
        while self.position < len(tokens):
            keyword = self.take()
            if keyword == "PIN":
                self.pin(self.take())
            elif keyword == "OBS":
                self.geometry(self.obstructions, None)
            else:
                self.attributes[keyword].append(self.rest())

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ValueError(f"{self.path}:{line}: MACRO {self.name}: {message}")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def rest(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return " ".join(plain_number(text) for text in words)
            if word in ("END", "PIN", "OBS", "PORT", "MACRO"):
                self.fail(f"{word} inside a statement")
            words.append(word)

    def pin(self, name):
        if name in self.pins:
            self.fail(f"PIN {name} is written twice")
        pin = {"attributes": collections.defaultdict(list), "shapes": collections.Counter()}
        while True:
            keyword = self.take()
            if keyword == "PORT":
                self.geometry(pin["shapes"], pin["attributes"])
            elif keyword == "END":
                if self.take() != name:
                    self.fail(f"PIN {name} is not closed by END {name}")
                break
            elif keyword in ("PIN", "OBS", "MACRO"):
                self.fail(f"PIN {name} is not closed")
            else:
                pin["attributes"][keyword].append(self.rest())
        self.pins[name] = pin

    def geometry(self, shapes, attributes):
        layer = ""
        while True:
            keyword = self.take()
            if keyword == "END":
                return
            if keyword in ("PIN", "OBS", "PORT", "MACRO"):
                self.fail(f"{keyword} inside a PORT or OBS")
            text = self.rest()
            if keyword == "LAYER":
                layer = text
            elif keyword in SHAPES:
                shapes[(layer, f"{keyword} {text}")] += 1
            elif attributes is not None:
                attributes[f"PORT {keyword}"].append(text)
            else:
                shapes[(layer, f"{keyword} {text}")] += 1


def read_lef(path):
    with open(path, encoding="utf-8") as source:
        lines = source.read().split("\n")
    header = []
    macros = {}
    index = 0
    while index < len(lines):
        text = lines[index].split("#", 1)[0].strip()
        fields = text.split()
        if fields[:1] == ["MACRO"] and len(fields) == 2:
            name = fields[1]
            end = next((number for number in range(index + 1, len(lines))
                        if lines[number].split("#", 1)[0].split() == ["END", name]), None)
            if end is None:
                raise ValueError(f"{path}:{index + 1}: MACRO {name} is not closed by END {name}")
            tokens = [(token, number + 1) for number in range(index + 1, end)
                      for token in LEF_TOKEN.findall(lines[number].split("#", 1)[0])]
            macros[name] = LefMacro(path, name, tokens)
            index = end + 1
            continue
        if text:
            header.append(text)
        index += 1
    if not macros:
        raise ValueError(f"{path}: no MACRO")

    # A LEF cut short between two macros is found only by its missing last line.
    if header[-1:] != ["END LIBRARY"]:
        raise ValueError(f"{path}: no END LIBRARY at the end")
    return header, macros


# LEF COMPARISON
def compare_shapes(label, old, new, lines):
    for side, shapes in (("removed", old - new), ("added", new - old)):
        for (layer, shape), count in sorted(shapes.items()):
            lines.append(f"  {label} {side} {layer} {shape}{f' x{count}' if count > 1 else ''}")


def compare_attributes(label, old, new, lines):
    for keyword in sorted(set(old) | set(new)):
        if old.get(keyword, []) != new.get(keyword, []):
            lines.append(f"  {label} {keyword}: {'; '.join(old.get(keyword, [])) or '(none)'}"
                         f" -> {'; '.join(new.get(keyword, [])) or '(none)'}")


def compare_lef(old_path, new_path):
    old_header, old_macros = read_lef(old_path)
    new_header, new_macros = read_lef(new_path)
    if file_digest(old_path) == file_digest(new_path):
        return [f"LEF {LEF_NAME}: equal, byte for byte"], 0

    lines = []
    for line in difflib.ndiff(old_header, new_header):
        if line[:1] in "-+":
            lines.append(f"  header {'old' if line[0] == '-' else 'new'}: {line[2:]}")
    only_in("MACRO", old_macros, new_macros, lines)
    for name in sorted(set(old_macros) & set(new_macros)):
        old_macro, new_macro = old_macros[name], new_macros[name]
        compare_attributes(f"MACRO {name}", old_macro.attributes, new_macro.attributes, lines)
        only_in(f"MACRO {name} PIN", old_macro.pins, new_macro.pins, lines)
        for pin in sorted(set(old_macro.pins) & set(new_macro.pins)):
            compare_attributes(f"PIN {pin}", old_macro.pins[pin]["attributes"], new_macro.pins[pin]["attributes"], lines)
            compare_shapes(f"PIN {pin}", old_macro.pins[pin]["shapes"], new_macro.pins[pin]["shapes"], lines)
        compare_shapes(f"MACRO {name} OBS", old_macro.obstructions, new_macro.obstructions, lines)
    if not lines:
        return [f"LEF {LEF_NAME}: equal in content, the bytes differ in layout or comments"], 0
    return [f"LEF {LEF_NAME}: differs, {len(lines)} items"] + lines, len(lines)


# PIN ORDER AND OTHER FILES
def compare_pins(old_path, new_path):
    with open(old_path, encoding="utf-8") as source:
        old = source.read().splitlines()
    with open(new_path, encoding="utf-8") as source:
        new = source.read().splitlines()
    if old == new:
        return [f"Pin order {PINS_NAME}: equal, {len(new)} lines"], 0
    lines = []
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        for number in range(old_start, old_end):
            lines.append(f"  old line {number + 1}: {old[number]}")
        for number in range(new_start, new_end):
            lines.append(f"  new line {number + 1}: {new[number]}")
    return [f"Pin order {PINS_NAME}: differs, {len(lines)} lines"] + lines, len(lines)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_others(old_folder, new_folder, names):
    lines = ["Other files:"]
    counts = collections.Counter()
    width = max((len(name) for name in names), default=0)
    for name in names:
        old_path, new_path = os.path.join(old_folder, name), os.path.join(new_folder, name)
        if not os.path.isfile(old_path) or not os.path.isfile(new_path):
            verdict = "only in old" if os.path.isfile(old_path) else "only in new"
            counts["only"] += 1
        elif file_digest(old_path) == file_digest(new_path):
            verdict = "equal"
            counts["equal"] += 1
        else:
            verdict = "differs (expected)" if EXPECTED_TO_DIFFER.search(name) else "differs"
            counts["differs"] += 1
        lines.append(f"  {name:<{width}}  {verdict}")
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description="Differences between two sets of srr_rx hand-off views.")
    parser.add_argument("old", help="views folder of the earlier release")
    parser.add_argument("new", help="views folder of the later release")
    parser.add_argument("--out", help="write the report here and print only its summary line")
    arguments = parser.parse_args()

    # Files
    listings = {}
    for folder in (arguments.old, arguments.new):
        if not os.path.isdir(folder):
            print(f"views_diff: cannot compare, {folder} is not a folder", file=sys.stderr)
            return 1
        listings[folder] = {entry.name for entry in os.scandir(folder) if entry.is_file()}
    needed = [LEF_NAME, PINS_NAME] + [f"srr_rx_{view}.lib" for view in LIBERTY_VIEWS]
    missing = [f"{os.path.join(folder, name)}" for folder in (arguments.old, arguments.new)
               for name in needed if name not in listings[folder]]
    if missing:
        print(f"views_diff: cannot compare, missing {', '.join(missing)}", file=sys.stderr)
        return 1
    names = sorted(listings[arguments.old] | listings[arguments.new])
    liberty_names = [name for name in names if LIBERTY_NAME.match(name)]
    other_names = [name for name in names if name not in (LEF_NAME, PINS_NAME) and name not in liberty_names]

    try:
        report, lef_items = compare_lef(os.path.join(arguments.old, LEF_NAME), os.path.join(arguments.new, LEF_NAME))
        pin_lines, pin_items = compare_pins(os.path.join(arguments.old, PINS_NAME), os.path.join(arguments.new, PINS_NAME))
        report += pin_lines

        # Liberty views in both folders
        totals = collections.Counter()
        largest = None
        for name in liberty_names:
            view = LIBERTY_NAME.match(name).group(1)
            old_path, new_path = os.path.join(arguments.old, name), os.path.join(arguments.new, name)
            if not os.path.isfile(old_path) or not os.path.isfile(new_path):
                report.append(f"{view}: only in {'old' if os.path.isfile(old_path) else 'new'}")
                totals["views only"] += 1
                continue
            lines, findings = compare_liberty(view, read_liberty(old_path), read_liberty(new_path))
            report += lines
            totals["views"] += 1
            for key in ("arcs", "compared", "attributes", "header", "cell", "only"):
                totals[key] += findings[key]
            if findings["largest"] and (largest is None or findings["largest"][0] > largest[0]):
                largest = findings["largest"]

        other_lines, counts = compare_others(arguments.old, arguments.new, other_names)
        report += other_lines
    except (OSError, ValueError) as error:
        print(f"views_diff: cannot compare, {error}", file=sys.stderr)
        return 1

    # Summary
    worst = f" (largest {largest[0]:.2f} ps, {largest[1]})" if largest else ""
    report.append(
        f"SUMMARY: LEF {'differs in ' + str(lef_items) + ' items' if lef_items else 'equal'}, "
        f"pin order {'differs in ' + str(pin_items) + ' lines' if pin_items else 'equal'}, "
        f"{totals['views']} Liberty views with {totals['arcs']} of {totals['compared']} arcs differing{worst}, "
        f"{totals['attributes']} pin attribute, {totals['cell']} cell and {totals['header']} header differences, "
        f"{totals['only'] + totals['views only']} pins, arcs or views in one set only; "
        f"other files {counts['differs']} differ, {counts['equal']} equal, {counts['only']} in one set only")
    text = "\n".join(report) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text)
        print(report[-1])
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
