#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: size, pins, their shapes and the obstructions"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"lef compare: FAIL, {message}")


def read(path, name):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + re.escape(name) + r"\s*$(.*?)^END\s+" + re.escape(name) + r"\s*$", text, re.S | re.M)
    if not macro:
        fail(f"no macro {name} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        shapes = [line for line in lines if not line.startswith("ANTENNA")]
        antenna = [line for line in lines if line.startswith("ANTENNA")]
        if not any(line.startswith("RECT") or line.startswith("POLYGON") for line in shapes):
            fail(f"pin {pin.group(1)} of {path} has no shape")
        pins[pin.group(1)] = (shapes, antenna)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = [line.strip() for line in obstruction.group(1).splitlines() if line.strip()] if obstruction else []
    if not pins:
        fail(f"no pins in {path}")
    return size.group(1), pins, obstructions


parser = argparse.ArgumentParser()
parser.add_argument("--macro", required=True)
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--added", nargs="*", default=[], help="pins that may be new")
args = parser.parse_args()

before_size, before_pins, before_obstructions = read(args.before, args.macro)
after_size, after_pins, after_obstructions = read(args.after, args.macro)
print(f"lef compare: {len(before_pins)} pins before, {len(after_pins)} after")

problems = []
if before_size != after_size:
    problems.append(f"size {before_size} became {after_size}")
if before_obstructions != after_obstructions:
    problems.append("the obstructions differ")
added = sorted(set(after_pins) - set(before_pins))
removed = sorted(set(before_pins) - set(after_pins))
for pin in added:
    print(f"lef compare: added {pin}")
    if pin not in args.added:
        problems.append(f"{pin} is new")
for pin in removed:
    problems.append(f"{pin} is gone")
moved = [pin for pin in sorted(set(before_pins) & set(after_pins)) if before_pins[pin][0] != after_pins[pin][0]]
for pin in moved:
    problems.append(f"{pin} changed its shape, layer or direction")
antenna = [pin for pin in sorted(set(before_pins) & set(after_pins)) if before_pins[pin][1] != after_pins[pin][1]]
for pin in antenna:
    print(f"lef compare: antenna figures of {pin} changed, its net was routed again")
for pin in args.added:
    if pin not in added:
        problems.append(f"{pin} was to be added and is not")

print(f"lef compare: size, obstructions and {len(set(before_pins) & set(after_pins)) - len(moved)} pins unchanged, "
      f"{len(added)} added, {len(antenna)} with new antenna figures")
if problems:
    fail("; ".join(problems))
print("lef compare: PASS")
