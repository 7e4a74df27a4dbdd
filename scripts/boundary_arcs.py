# Boundary arcs of partition timing views

import argparse
import math
import re
import sys
from collections import Counter


class ArcError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def label(self):
        return f"{self.kind}({', '.join(self.arguments)})"

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def complex_attributes(self, name):
        return [entry for entry in self.complex if entry[0] == name]


TOKEN = re.compile(
    r"""(?P<space>(?:[ \t\r\f]|\\[ \t]*\r?\n)+)
      | (?P<newline>\n)
      | (?P<comment>/\*.*?\*/)
      | (?P<open_comment>/\*)
      | (?P<line_comment>//[^\n]*)
      | (?P<string>"(?:[^"\\\n]|\\\r?\n|\\.)*")
      | (?P<open_string>")
      | (?P<punctuation>[(){}:;,])
      | (?P<word>[^\s(){}:;,"\\]+(?:\\\S[^\s(){}:;,"\\]*)*|\\)
    """,
    re.VERBOSE | re.DOTALL,
)

CONTINUATION = re.compile(r"\\[ \t]*\r?\n")


# Split a Liberty file into tokens, each with its line
def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        kind = match.lastgroup
        value = match.group()
        if kind == "open_comment":
            raise ArcError(f"{path}:{line}: comment is never closed")
        if kind == "open_string":
            raise ArcError(f"{path}:{line}: quoted string is not closed on its line")
        if kind == "string":
            tokens.append(("string", CONTINUATION.sub("", value[1:-1]), line))
        elif kind in ("punctuation", "word"):
            tokens.append((value if kind == "punctuation" else "word", value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path
        self.open_groups = []

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        if token[0] != "end":
            self.index += 1
        return token

    def fail(self, line, message):
        raise ArcError(f"{self.path}:{line}: {message}")

    def fail_at_end(self, what):
        line = self.peek()[2]
        if self.open_groups:
            group = self.open_groups[-1]
            self.fail(line, f"file ends {what}, group {group.label()} opened at line {group.line} "
                            f"is not closed ({len(self.open_groups)} groups open)")
        self.fail(line, f"file ends {what}")

    # Read statements up to the closing brace of the group, or the end of the file at the top
    def statements(self, parent):
        while True:
            kind, value, line = self.take()
            if kind == "end":
                if self.open_groups:
                    self.fail_at_end("early")
                return
            if kind == "}":
                if not self.open_groups:
                    self.fail(line, "closing brace without an open group")
                return
            if kind == ";":
                continue
            if kind not in ("word", "string"):
                self.fail(line, f"expected a name, found '{value}'")
            following = self.peek()
            if following[0] == ":":
                self.take()
                parent.attributes[value] = (self.simple_value(value, following[2]), line)
            elif following[0] == "(":
                self.take()
                arguments = self.arguments(value, line)
                if self.peek()[0] == "{":
                    self.take()
                    group = Group(value, [text for text, _ in arguments], line)
                    parent.groups.append(group)
                    self.open_groups.append(group)
                    self.statements(group)
                    self.open_groups.pop()
                else:
                    parent.complex.append((value, [text for text, _ in arguments], line, [where for _, where in arguments]))
                    if self.peek()[0] == ";":
                        self.take()
            elif following[0] == "end":
                self.fail_at_end(f"after '{value}'")
            else:
                self.fail(following[2], f"expected ':' or '(' after '{value}', found '{following[1]}'")

    # Take a simple attribute's value, which ends with its line when the semicolon is missing
    def simple_value(self, name, line):
        parts = []
        while True:
            kind, value, token_line = self.peek()
            if kind == "end" and not parts:
                self.fail_at_end(f"in the value of '{name}'")
            if kind in ("end", ";", "}", "{") or token_line != line:
                break
            parts.append(value)
            self.take()
        if self.peek()[0] == ";":
            self.take()
        if not parts:
            self.fail(line, f"attribute '{name}' has no value")
        return " ".join(parts)

    def arguments(self, name, line):
        arguments = []
        while True:
            kind, value, token_line = self.take()
            if kind == ")":
                return arguments
            if kind == "end":
                self.fail_at_end(f"inside {name}( opened at line {line}")
            if kind in ("word", "string"):
                arguments.append((value, token_line))
            elif kind != ",":
                self.fail(token_line, f"unexpected '{value}' in the arguments of {name}")


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except OSError as error:
        raise ArcError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise ArcError(f"cannot read {path}: byte {error.start} is not UTF-8")
    top = Group("file", [], 1)
    Parser(tokenize(text, path), path).statements(top)
    return top


TIME_SCALE = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def nanoseconds_per_unit(library, path):
    entry = library.attribute("time_unit")
    if entry is None:
        return 1.0, "1ns (Liberty default, no time_unit given)"
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(fs|ps|ns|us|ms|s)\s*", entry[0])
    if not match:
        raise ArcError(f"{path}:{entry[1]}: time_unit '{entry[0]}' is not understood")
    return float(match.group(1)) * TIME_SCALE[match.group(2)], entry[0]


def index_length(group, name):
    entries = group.complex_attributes(name)
    if not entries:
        return None
    return len([part for part in ",".join(entries[-1][1]).split(",") if part.strip()])


def read_templates(library):
    templates = {}
    for group in library.children("lu_table_template"):
        if group.arguments:
            templates[group.arguments[0]] = group
    return templates


# Read one table's values and check them against its index lengths
def read_table(table, templates, path, pin):
    where = f"{path}:{table.line}: {table.kind} of pin {pin}"
    entries = table.complex_attributes("values")
    if len(entries) != 1:
        raise ArcError(f"{where} has {len(entries)} values attributes, expected one")
    rows = []
    for text, line in zip(entries[0][1], entries[0][3]):
        row = []
        for part in text.split(","):
            try:
                number = float(part)
            except ValueError:
                number = math.nan
            if not math.isfinite(number):
                raise ArcError(f"{path}:{line}: {table.kind} of pin {pin} holds '{part.strip()}', not a number")
            row.append(number)
        rows.append(row)
    if not rows:
        raise ArcError(f"{where} has an empty values attribute")
    if len({len(row) for row in rows}) != 1:
        raise ArcError(f"{where} has rows of different lengths {sorted({len(row) for row in rows})}")

    template_name = table.arguments[0] if table.arguments else "scalar"
    if template_name == "scalar":
        expected = (1, 1)
    else:
        template = templates.get(template_name)
        if template is None:
            raise ArcError(f"{where} uses template {template_name}, which the library does not define")
        lengths = []
        for name in ("index_1", "index_2", "index_3"):
            length = index_length(table, name) or index_length(template, name)
            if length:
                lengths.append(length)
        if len(lengths) == 1:
            expected = (1, lengths[0])
        elif len(lengths) == 2:
            expected = (lengths[0], lengths[1])
        elif len(lengths) == 3:
            expected = (lengths[0] * lengths[1], lengths[2])
        else:
            raise ArcError(f"{where} has no index lengths in the table or template {template_name}")
    if (len(rows), len(rows[0])) != expected:
        raise ArcError(f"{where} is {len(rows)} x {len(rows[0])}, its indices ask for {expected[0]} x {expected[1]}")
    return rows


# Collect pins with their direction, looking into bus and bundle groups
def collect_pins(cell, path):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((", ".join(group.arguments), group.attribute("direction"), group))
        elif group.kind in ("bus", "bundle"):
            bus_direction = group.attribute("direction")
            if group.children("timing"):
                pins.append((", ".join(group.arguments), bus_direction, group))
            for member in group.children("pin"):
                pins.append((", ".join(member.arguments), member.attribute("direction", bus_direction), member))
    result = []
    for name, direction, group in pins:
        if direction is None and group.children("timing"):
            raise ArcError(f"{path}:{group.line}: pin {name} has timing arcs but no direction")
        result.append((name, direction[0] if direction else None, group))
    return result


class Candidate:
    def __init__(self, value, pin, related, edge, condition):
        self.value = value
        self.pin = pin
        self.related = related
        self.edge = edge
        self.condition = condition

    def detail(self):
        text = f"{self.edge}, {self.related}"
        if self.condition:
            text += f", sdf_cond {self.condition}"
        return text


FIGURES = [
    ("setup", "Setup constraint, worst"),
    ("hold", "Hold constraint, worst"),
    ("clk_to_out_max", "Clock to output, largest"),
    ("clk_to_out_min", "Clock to output, smallest"),
    ("setup_first_index", "Setup constraint at the first index point"),
    ("hold_first_index", "Hold constraint at the first index point"),
    ("clk_to_out_max_first_index", "Clock to output at the first index point, largest"),
    ("clk_to_out_min_first_index", "Clock to output at the first index point, smallest"),
]

COUNTS = [
    ("setup_pins", "Input pins with setup arcs"),
    ("clk_to_out_pins", "Output pins with clock-to-output arcs"),
]


def keep(figures, name, candidate, larger):
    current = figures.get(name)
    if current is None or (candidate.value > current.value if larger else candidate.value < current.value):
        figures[name] = candidate


# Read one view and find its figures
def read_view(path, cell_name):
    top = parse_liberty(path)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ArcError(f"{path} holds {len(libraries)} library groups, expected one")
    library = libraries[0]
    scale, unit_text = nanoseconds_per_unit(library, path)
    templates = read_templates(library)

    cells = library.children("cell")
    if not cells:
        raise ArcError(f"{path} holds no cell")
    if cell_name:
        cells = [cell for cell in cells if cell.arguments and cell.arguments[0] == cell_name]
        if not cells:
            raise ArcError(f"{path} holds no cell {cell_name}")
    elif len(cells) > 1:
        names = ", ".join(cell.arguments[0] for cell in cells)
        raise ArcError(f"{path} holds {len(cells)} cells ({names}), choose one with --cell")
    cell = cells[0]

    figures = {}
    setup_pins = set()
    output_pins = set()
    arc_types = Counter()
    for pin, direction, group in collect_pins(cell, path):
        for timing in group.children("timing"):
            timing_type = timing.attribute("timing_type", ("combinational",))[0]
            arc_types[timing_type] += 1
            related = timing.attribute("related_pin", ("none",))[0]
            condition = timing.attribute("sdf_cond", (None,))[0]
            where = f"{path}:{timing.line}: {timing_type} arc of pin {pin}"

            # Setup and hold constraints at the inputs
            if timing_type.startswith(("setup_", "hold_")):
                kind = timing_type.split("_")[0]
                if direction not in ("input", "inout"):
                    raise ArcError(f"{where} sits on a pin of direction {direction}")
                tables = timing.children("rise_constraint") + timing.children("fall_constraint")
                if not tables:
                    raise ArcError(f"{where} has no rise_constraint or fall_constraint table")
                for table in tables:
                    rows = read_table(table, templates, path, pin)
                    edge = table.kind.split("_")[0]
                    largest = max(max(row) for row in rows)
                    keep(figures, kind, Candidate(largest * scale, pin, related, edge, condition), True)
                    keep(figures, f"{kind}_first_index", Candidate(rows[0][0] * scale, pin, related, edge, condition), True)
                if kind == "setup":
                    setup_pins.add(pin)

            # Take clock to output from every edge arc.
            # The views keep their early times in a second arc with an sdf_cond, so the smallest delay comes from that arc.
            elif timing_type in ("rising_edge", "falling_edge"):
                if direction not in ("output", "inout"):
                    raise ArcError(f"{where} sits on a pin of direction {direction}")
                tables = timing.children("cell_rise") + timing.children("cell_fall")
                if not tables:
                    raise ArcError(f"{where} has no cell_rise or cell_fall table")
                for table in tables:
                    rows = read_table(table, templates, path, pin)
                    edge = table.kind.split("_")[1]
                    largest = max(max(row) for row in rows)
                    smallest = min(min(row) for row in rows)
                    keep(figures, "clk_to_out_max", Candidate(largest * scale, pin, related, edge, condition), True)
                    keep(figures, "clk_to_out_min", Candidate(smallest * scale, pin, related, edge, condition), False)
                    first = rows[0][0] * scale
                    keep(figures, "clk_to_out_max_first_index", Candidate(first, pin, related, edge, condition), True)
                    keep(figures, "clk_to_out_min_first_index", Candidate(first, pin, related, edge, condition), False)
                output_pins.add(pin)

    # Refuse a view that lacks a kind of arc
    for kind, description in (("setup", "setup"), ("hold", "hold"), ("clk_to_out_max", "rising_edge or falling_edge")):
        if kind not in figures:
            raise ArcError(f"{path} cell {cell.arguments[0]} has no {description} arcs")

    summary = ", ".join(f"{count} {name}" for name, count in sorted(arc_types.items()))
    return {
        "figures": figures,
        "counts": {"setup_pins": len(setup_pins), "clk_to_out_pins": len(output_pins)},
        "cell": cell.arguments[0],
        "unit": unit_text,
        "summary": summary,
    }


def split_view(text, option):
    corner, separator, path = text.partition("=")
    if not separator or not corner or not path:
        raise ArcError(f"{option} {text} is not of the form CORNER=FILE")
    return corner, path


def read_views(entries, option, cell_name):
    views = {}
    for text in entries:
        corner, path = split_view(text, option)
        if corner in views:
            raise ArcError(f"corner {corner} is given twice with {option}")
        print(f"boundary arcs: reading {option[2:]} {corner} from {path}", flush=True)
        view = read_view(path, cell_name)
        print(f"boundary arcs: {corner} cell {view['cell']}, time unit {view['unit']}, arcs: {view['summary']}", flush=True)
        views[corner] = view
    return views


def report_lines(views, before):
    rows = []
    for corner, view in views.items():
        prior = before.get(corner)
        for name, title in FIGURES:
            after = view["figures"][name]
            value = round(after.value, 3)
            line = f"boundary arcs: {corner} {name} {value:.3f} ns at {after.pin} ({after.detail()})"
            row = {"corner": corner, "figure": title, "value": f"{value:.3f} ns", "pin": f"``{after.pin}``", "before": "", "difference": ""}
            if prior:
                earlier = prior["figures"][name]
                earlier_value = round(earlier.value, 3)
                # Add 0.0 so that a rounded -0.0 prints as +0.000
                difference = round(value - earlier_value, 3) + 0.0
                line += f", before {earlier_value:.3f} ns"
                if earlier.pin != after.pin:
                    line += f" at {earlier.pin}"
                line += f", difference {difference:+.3f} ns"
                row["before"] = f"{earlier_value:.3f} ns"
                row["difference"] = f"{difference:+.3f} ns"
            print(line, flush=True)
            rows.append(row)
        for name, title in COUNTS:
            count = view["counts"][name]
            line = f"boundary arcs: {corner} {name} {count}"
            row = {"corner": corner, "figure": title, "value": str(count), "pin": "", "before": "", "difference": ""}
            if prior:
                earlier = prior["counts"][name]
                line += f", before {earlier}, difference {count - earlier:+d}"
                row["before"] = str(earlier)
                row["difference"] = f"{count - earlier:+d}"
            print(line, flush=True)
            rows.append(row)
    return rows


# Write the figures as a grid table
def write_rst(path, rows, with_before):
    columns = [("corner", "Corner"), ("figure", "Figure"), ("value", "Value"), ("pin", "Pin")]
    if with_before:
        columns += [("before", "Before"), ("difference", "Difference")]
    cells = [[row[key] for key, _ in columns] for row in rows]
    headers = [title for _, title in columns]
    widths = [max(len(text) for text in [header] + [row[index] for row in cells]) for index, header in enumerate(headers)]

    def border(fill):
        return "+" + "+".join(fill * (width + 2) for width in widths) + "+"

    def line(values):
        return "|" + "|".join(f" {text:<{width}} " for text, width in zip(values, widths)) + "|"

    lines = [border("-"), line(headers), border("=")]
    for cell_row in cells:
        lines += [line(cell_row), border("-")]
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise ArcError(f"cannot write {path}: {error}")
    print(f"boundary arcs: wrote {path}", flush=True)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        print(f"boundary arcs: FAIL, {message}", flush=True)
        sys.exit(1)


def main():
    parser = Arguments(description="Setup, hold and clock-to-output figures of a partition's Liberty views")
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--before", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--cell", help="cell to read when a view holds several")
    parser.add_argument("--rst", metavar="OUT.rst")
    arguments = parser.parse_args()

    try:
        views = read_views(arguments.view, "--view", arguments.cell)
        before = read_views(arguments.before, "--before", arguments.cell)
        unmatched = sorted(set(before) - set(views))
        if unmatched:
            raise ArcError(f"--before corner {', '.join(unmatched)} has no --view")
        rows = report_lines(views, before)
        if arguments.rst:
            write_rst(arguments.rst, rows, bool(before))
    except ArcError as error:
        print(f"boundary arcs: FAIL, {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
