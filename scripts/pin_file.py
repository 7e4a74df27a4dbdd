# Pin file of the top from its abstract

import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class PinError(Exception):
    pass


class Pin:
    def __init__(self, name, use, shapes):
        self.name = name
        self.use = use
        self.shapes = shapes


TOKEN = re.compile(r'"[^"\n]*"|;|[^\s;]+')
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
SUPPLY_USES = {"POWER", "GROUND"}


# Split a LEF file into tokens, each with its line
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens.extend((token, number) for token in TOKEN.findall(line))
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path}:{self.tokens[self.position][1]}"
        return f"{self.path}: end of file"

    def peek(self):
        if self.position >= len(self.tokens):
            raise PinError(f"{self.where()}: the file ends inside a statement")
        return self.tokens[self.position][0]

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    # Take the rest of a statement up to its semicolon
    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect(self, word):
        where = self.where()
        token = self.next()
        if token != word:
            raise PinError(f"{where}: expected {word}, found {token}")

    # Skip a block such as UNITS up to its END line
    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise PinError(f"{where}: {word} is no number") from None


def to_units(value, units, where):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        raise PinError(f"{where}: {value} is off the {units} units per micron grid")
    return int(scaled)


# Read the one macro of an abstract: its size and its pins
def read_lef(path):
    reader = Reader(tokenize(Path(path).read_text()), path)
    units = None
    macro = None
    while not reader.done():
        where = reader.where()
        token = reader.next()
        if token == "UNITS":
            while True:
                where = reader.where()
                words = [reader.next()]
                if words == ["END"]:
                    reader.expect("UNITS")
                    break
                words += reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(number(words[2], where))
        elif token in ("PROPERTYDEFINITIONS", "SITE"):
            reader.skip_block(reader.next() if token == "SITE" else token)
        elif token == "MACRO":
            if macro is not None:
                raise PinError(f"{where}: a second macro, {reader.peek()}")
            if units is None:
                raise PinError(f"{where}: no DATABASE MICRONS ahead of the macro")
            macro = read_macro(reader, reader.next(), units)
        elif token == "END":
            reader.next()
        else:
            reader.statement()
    if macro is None:
        raise PinError(f"{path}: no macro")
    return macro


def read_macro(reader, name, units):
    size = None
    origin = (0, 0)
    pins = []
    while True:
        where = reader.where()
        token = reader.next()
        if token == "END":
            reader.expect(name)
            break
        if token == "PIN":
            pins.append(read_pin(reader, reader.next(), units))
        elif token == "OBS":
            while reader.peek() != "END":
                reader.statement()
            reader.next()
        elif token == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise PinError(f"{where}: unparsed SIZE {' '.join(words)}")
            size = (to_units(number(words[0], where), units, where), to_units(number(words[2], where), units, where))
        elif token == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                raise PinError(f"{where}: unparsed ORIGIN {' '.join(words)}")
            origin = tuple(to_units(number(word, where), units, where) for word in words)
        else:
            reader.statement()
    if size is None:
        raise PinError(f"macro {name} has no SIZE")
    for pin in pins:
        pin.shapes = [
            (layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
            for layer, (x1, y1, x2, y2) in pin.shapes
        ]
    return {"name": name, "units": units, "size": size, "pins": pins}


def read_pin(reader, name, units):
    use = "SIGNAL"
    shapes = []
    while True:
        where = reader.where()
        token = reader.next()
        if token == "END":
            reader.expect(name)
            return Pin(name, use, shapes)
        if token == "PORT":
            shapes += read_port(reader, name, units)
        elif token in PIN_STATEMENTS or token.startswith("ANTENNA"):
            words = reader.statement()
            if token == "USE":
                use = words[0]
        else:
            raise PinError(f"{where}: unparsed statement {token} in pin {name}")


def read_port(reader, pin_name, units):
    layer = None
    shapes = []
    while True:
        where = reader.where()
        token = reader.next()
        if token == "END":
            return shapes
        words = reader.statement()
        if token == "LAYER":
            layer = words[0]
        elif token == "CLASS":
            pass
        elif token == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                raise PinError(f"{where}: unparsed RECT in pin {pin_name}")
            x1, y1, x2, y2 = (to_units(number(word, where), units, where) for word in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise PinError(f"{where}: unparsed shape {token} in pin {pin_name}")


def natural_key(name):
    parts = re.split(r"(\d+)", name)
    return [int(part) if index % 2 else part for index, part in enumerate(parts)], name


# Reduce each signal pin to its one shape, leaving out the supply pins
def signal_pins(macro):
    pins = {}
    supplies = []
    for pin in macro["pins"]:
        if pin.use in SUPPLY_USES:
            supplies.append(pin.name)
            continue
        if not pin.shapes:
            raise PinError(f"pin {pin.name} has no shape")
        if len(pin.shapes) > 1:
            raise PinError(f"pin {pin.name} has {len(pin.shapes)} shapes, where the pin file takes one")
        if pin.name in pins:
            raise PinError(f"pin {pin.name} appears twice")
        pins[pin.name] = pin.shapes[0]
    return pins, supplies


def grid_pitches(text, units):
    try:
        x_pitch, y_pitch = (Decimal(word) for word in text.split(","))
    except (ValueError, InvalidOperation):
        raise PinError(f"--grid {text} is not two pitches X,Y") from None
    return to_units(x_pitch, units, "--grid"), to_units(y_pitch, units, "--grid")


def format_units(value, units):
    text = format((Decimal(value) / units).normalize(), "f")
    return "0" if text in ("-0", "0") else text


# Find the nearest free slot beside a pin along its edge.
# A pin wider than high lies on an east or west edge and moves along y, else along x. The
# neighbours are the pins of its layer whose extent across the edge overlaps its own, and a
# slot is free when it keeps the least centre distance found between those neighbours.
def add_beside(pins, name, other, pitches, macro):
    units = macro["units"]
    if name in pins:
        raise PinError(f"--add {name}: the LEF already has that pin")
    if other not in pins:
        raise PinError(f"--add {name}: no pin {other} to stand beside")
    layer, box = pins[other]
    width, height = box[2] - box[0], box[3] - box[1]
    if width == height:
        raise PinError(f"--add {name}: pin {other} is square, so its edge is unknown")
    along = 1 if width > height else 0
    across = 1 - along
    pitch = pitches[along]

    # Work in doubled coordinates, so that every centre is a whole number
    def centre(shape, axis):
        return shape[axis] + shape[axis + 2]

    line = sorted(
        centre(shape, along)
        for shape_layer, shape in pins.values()
        if shape_layer == layer and shape[across] < box[across + 2] and shape[across + 2] > box[across]
    )
    gaps = [high - low for low, high in zip(line, line[1:])]
    if not gaps:
        raise PinError(f"--add {name}: {other} has no neighbour on its edge to take the spacing from")
    spacing = min(gaps)
    if spacing <= 0:
        raise PinError(f"--add {name}: two pins on the edge of {other} share a place")
    axis = "y" if along else "x"
    print(
        f"pin file: {len(line)} pins on the edge of {other} on {layer}, least spacing "
        f"{format_units(spacing, 2 * units)} um, slots every {format_units(pitch, units)} um in {axis}",
        flush=True,
    )

    start = centre(box, along)
    extent = box[along + 2] - box[along]
    limit = 2 * macro["size"][along]
    step = 1
    while True:
        inside = False
        for offset in (-2 * step * pitch, 2 * step * pitch):
            slot = start + offset
            if slot - extent < 0 or slot + extent > limit:
                continue
            inside = True
            if all(abs(slot - taken) >= spacing for taken in line):
                shape = list(box)
                shape[along] += offset // 2
                shape[along + 2] += offset // 2
                nearest = min(abs(taken - slot) for taken in line)
                print(
                    f"pin file: {name} beside {other} at {axis} {format_units(slot, 2 * units)} um, "
                    f"{step} tracks from it, nearest pin {format_units(nearest, 2 * units)} um away",
                    flush=True,
                )
                return layer, tuple(shape)
        if not inside:
            raise PinError(f"--add {name}: no free slot beside {other} on its edge")
        step += 1


def main():
    parser = argparse.ArgumentParser(description="Pin file of a block, one line per pin, from its LEF abstract")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("-o", "--output", required=True, help="pin file to write")
    parser.add_argument(
        "--add",
        action="append",
        default=[],
        metavar="NAME=beside:OTHER",
        help="add a pin at the nearest free slot beside OTHER, on its edge and layer and of its size; "
        "of two slots at the same distance the lower one is taken",
    )
    parser.add_argument("--grid", default="0.48,0.42", metavar="X,Y", help="track pitches in um, as the floorplan makes them")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        units = macro["units"]
        pins, supplies = signal_pins(macro)
        print(
            f"pin file: {len(pins)} signal pins of {macro['name']} in {arguments.lef}, "
            f"supply pins left out: {' '.join(supplies) or 'none'}",
            flush=True,
        )
        pitches = grid_pitches(arguments.grid, units)
        added = []
        for request in arguments.add:
            match = re.fullmatch(r"([^=\s]+)=beside:(\S+)", request)
            if not match:
                raise PinError(f"--add {request} is not NAME=beside:OTHER")
            pins[match.group(1)] = add_beside(pins, match.group(1), match.group(2), pitches, macro)
            added.append(f"{match.group(1)} beside {match.group(2)}")
    except (PinError, OSError) as error:
        print(f"pin file: FAIL, {error}", flush=True)
        return 1

    digest = hashlib.sha256(Path(arguments.lef).read_bytes()).hexdigest()
    command = shlex.join(["python3", "scripts/pin_file.py", *sys.argv[1:]])
    lines = [
        f"# Pins of {macro['name']}, generated by scripts/pin_file.py. Do not edit.",
        f"# Source: {arguments.lef} (SHA-256 {digest[:16]})",
    ]
    if added:
        lines.append(f"# Added: {', '.join(added)}")
    lines += [
        f"# Regenerate: {command}",
        "# Columns: port layer xmin ymin xmax ymax, in um in die coordinates",
    ]
    for name in sorted(pins, key=natural_key):
        layer, box = pins[name]
        lines.append(" ".join([name, layer, *(format_units(value, units) for value in box)]))
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"pin file: {len(pins)} pins written to {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
