#!/usr/bin/env python3
"""Functional patch from two syntheses of a level onto its routed database.

Both netlists are simulated with the same random values on every input port and every
register, clock-gate and macro output. A register or macro input, or an output port, whose
values differ is a changed point, and so is every register, macro or port that only the new
netlist has.

A changed register input whose new values differ from its old ones exactly by the values of
a net of the routed database takes one gate between its old input and that net. Otherwise
the new netlist's fan-in cone is copied into the routed database. The copy stops at sources
(ports, registers, macros) and at nets whose values equal those of a net that the old
netlist and the routed database share by name, so that the patch reuses the existing logic.
Cells that nothing reads any more are swept.

Random simulation proves nothing. The routed result is proved against the new synthesis by
the sign-off's equivalence check.
"""

import argparse
import random
import re
import sys

VECTORS = 1 << 18
MASK = (1 << VECTORS) - 1
BALANCE = 64
DELTA_BALANCE = 8


def fail(message):
    sys.exit(f"eco patch: FAIL, {message}")


# Cells

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if opening != -1 and opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        body = text[match.end():index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        pins = {}
        starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        for number, pin in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
            chunk = body[pin.end():end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk)
            if not direction:
                fail(f"no direction for {name}/{pin.group(1)}")
            pins[pin.group(1)] = (direction.group(1), function.group(1) if function else None)
        cells[name] = {"pins": pins, "sequential": sequential}
    if not cells:
        fail(f"no cells in {path}")
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        fail(f"unparsed function {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return [], lambda values: value
    code = compile(expression, "function", "eval")
    return names, lambda values: eval(code, {}, values) & MASK


# Netlists

def read_netlist(path, top, assigns=False):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(1)
    ports, widths = {}, {}
    statements = [s.strip() for s in body.split(";")]
    instances = []
    for statement in statements[1:]:
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in re.findall(r"\\\S+|[\w$]+", names):
                name = name.lstrip("\\")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    ports[name] = kind
            continue
        if statement.startswith("assign") and assigns:
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not handled: {statement[:80]}")
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = expand(expression.strip(), widths)
        instances.append((cell, name.lstrip("\\"), pins))
    bits = {}
    for name, kind in ports.items():
        if name in widths:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = kind
        else:
            bits[name] = kind
    return bits, instances


def expand(expression, widths):
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,{}\s]+(?:\s*\[\d+\])?", expression[1:-1])
        result = []
        for part in parts:
            result.extend(expand(part.strip(), widths))
        return result
    if re.fullmatch(r"\d+'b[01]+", expression):
        return [f"const{digit}" for digit in expression.split("'b")[1]]
    name = expression.lstrip("\\").strip()
    bit = re.fullmatch(r"(.+?)\s*\[(\d+)\]", name)
    if bit and bit.group(1) in widths:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Design:
    """A flat netlist with its drivers, loads and simulated values"""

    def __init__(self, path, top, cells):
        self.ports, instances = read_netlist(path, top)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in instances:
            self.instances[name] = (cell, self.pin_bits(cell, pins))
            for pin, net in self.instances[name][1].items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        fail(f"{net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pin_bits(self, cell, pins):
        result = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if cell in self.cells or (len(nets) == 1 and (cell, pin) in self.macro_scalars):
                if len(nets) != 1:
                    fail(f"{cell}/{pin} takes {len(nets)} nets")
                result[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    result[f"{pin}[{index}]"] = net
        return result

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell]["pins"][pin][0]
        return self.macro_directions.get((cell, pin.split("[")[0]), "input")

    macro_directions = {}
    macro_scalars = set()

    def is_combinational(self, name):
        cell = self.instances[name][0]
        return cell in self.cells and not self.cells[cell]["sequential"]

    def simulate(self, sources):
        values = {"const0": 0, "const1": MASK}
        functions = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = sources(("net", current))
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                if not self.is_combinational(name):
                    values[current] = sources(("pin", name, pin))
                    stack.pop()
                    continue
                key = (cell, pin)
                if key not in functions:
                    functions[key] = compile_function(self.cells[cell]["pins"][pin][1])
                inputs, function = functions[key]
                missing = [pins[i] for i in inputs if pins.get(i) not in values]
                if any(pins.get(i) is None for i in inputs):
                    fail(f"{name} has an open input")
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = function({i: values[pins[i]] for i in inputs})
                stack.pop()
            return values[net]

        for port, kind in self.ports.items():
            if kind == "input":
                values[port] = sources(("port", port))
        for net in list(self.driver) + list(self.loads):
            value(net)
        self.values = values
        return values

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and output ports, with their nets"""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_combinational(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) != "output" and net:
                    points[("pin", name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                points[("port", port)] = port
        return points


def read_macro_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\b", macro.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    directions[(macro.group(1), pin.group(1).split("[")[0])] = direction.group(1).lower()
                if "[" not in pin.group(1):
                    Design.macro_scalars.add((macro.group(1), pin.group(1)))
    return directions


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesis of the routed database's RTL")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs for pin directions")
    parser.add_argument("--pins", help="pin file with the places of new ports")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for lib in args.lib:
        cells.update(read_liberty(lib))
    Design.macro_directions = read_macro_directions(args.lef)
    print("eco patch: reading the netlists")
    old = Design(args.old, args.top, cells)
    new = Design(args.new, args.top, cells)
    routed_nets = set()
    routed_ports, routed_instances = read_netlist(args.routed, args.top, assigns=True)
    routed_names = {}
    for cell, name, pins in routed_instances:
        routed_names[name.lstrip("\\")] = cell
        for nets in pins.values():
            routed_nets.update(nets)
    for macro in {cell for cell, _ in new.instances.values() if cell not in cells}:
        if not any(key[0] == macro for key in Design.macro_directions):
            fail(f"no LEF for macro {macro}")

    # Simulate both with the same source values
    generator = random.Random(args.seed)
    drawn = {}

    def source(key):
        if key[0] == "net":
            return 0
        if key not in drawn:
            drawn[key] = generator.getrandbits(VECTORS)
        return drawn[key]

    print(f"eco patch: simulating {VECTORS} vectors")
    old_values = old.simulate(source)
    new_values = new.simulate(source)

    # Find the changed points
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append((key, "added"))
        elif old_values[old_points[key]] != new_values[net]:
            changed.append((key, "changed"))
    removed = sorted(key for key in old_points if key not in new_points)
    for key in removed:
        if key[0] == "port" or key[1] in new.instances:
            fail(f"{key} is gone from the new netlist")
    removed_instances = sorted({key[1] for key in removed})
    print(f"eco patch: {len(changed)} points changed or added, {len(removed_instances)} instances removed")

    # Nets of the routed database by value, from the old netlist's names
    known = {}
    for net, value in old_values.items():
        if net in routed_nets and net in old.driver:
            known.setdefault(value, net)

    def balanced(value):
        ones = bin(value).count("1")
        return min(ones, VECTORS - ones) >= BALANCE

    # Registers shared by both netlists, for the clock and reset pins of new registers
    shared_pin_nets = {}
    for (kind, *rest), net in new_points.items():
        if kind == "pin" and (kind, *rest) in old_points and rest[0] in routed_names:
            shared_pin_nets.setdefault((net, rest[1]), (rest[0], rest[1]))

    # Copy the cones
    leaves = {}
    copies = {}
    order = []

    def leaf_of(net, pin_name=None):
        value = new_values.get(net)
        if net in leaves:
            return leaves[net]
        if net in new.ports and new.ports[net] == "input":
            leaves[net] = ("port", net)
        elif net in new.driver and not new.is_combinational(new.driver[net][0]):
            name, pin = new.driver[net]
            leaves[net] = ("pin", name, pin)
        elif value is not None and value in (0, MASK):
            leaves[net] = ("const", 1 if value else 0)
        elif value is not None and balanced(value) and value in known:
            leaves[net] = ("net", known[value])
        else:
            return None
        return leaves[net]

    anchors = {}

    def copy_cone(net, anchor):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in copies or leaf_of(current) is not None:
                continue
            if current not in new.driver:
                fail(f"{current} has no driver and no equal in the routed database")
            name, pin = new.driver[current]
            copies[current] = name
            order.append(name)
            anchors.setdefault(name, anchor)
            cell, pins = new.instances[name]
            for input_pin, input_net in pins.items():
                if new.direction(cell, input_pin) != "output":
                    stack.append(input_net)

    # A changed register input whose new value differs from its old one by a net that the
    # routed database holds takes one gate on its old input and that net, and keeps its cone
    def delta_gate(before, after):
        difference = before ^ after
        forms = []
        if before & difference == 0:
            forms = [(difference, "sg13g2_or2_1", "A", "B"), (~difference & MASK, "sg13g2_nand2b_1", "A_N", "B")]
        elif difference & ~before & MASK == 0:
            forms = [(difference, "sg13g2_nor2b_1", "B_N", "A"), (~difference & MASK, "sg13g2_and2_1", "A", "B")]
        else:
            forms = [(difference, "sg13g2_xor2_1", "A", "B"), (~difference & MASK, "sg13g2_xnor2_1", "A", "B")]
        ones = bin(difference).count("1")
        if min(ones, VECTORS - ones) < DELTA_BALANCE:
            return None
        for value, cell, old_pin, net_pin in forms:
            if value in known:
                return cell, old_pin, net_pin, known[value]
        return None

    deltas = []
    connections = []
    new_instances = []
    new_ports = []
    # Each new cell goes near the register that it feeds, a new register near one that shares
    # its clock, and a new port's cone near the new register that drives it
    for key, how in changed:
        if key[0] == "port":
            drivers = [anchors[n] for n in new_instances if new_values.get(new_points.get(("pin", n, "D"))) is not None]
            copy_cone(key[1], drivers[0] if drivers else ("port", key[1]))
            connections.append((key, key[1]))
            if how == "added":
                new_ports.append(key[1])
            continue
        _, name, pin = key
        net = new_points[key]
        if how == "added" and name not in new_instances:
            new_instances.append(name)
            siblings = [shared_pin_nets[(n, p)] for p, n in new.instances[name][1].items() if (n, p) in shared_pin_nets]
            anchors[name] = ("inst", siblings[0][0]) if siblings else ("port", "")
        if how == "added" and pin != "D" and (net, pin) in shared_pin_nets:
            leaves.setdefault(("shared", net, pin), shared_pin_nets[(net, pin)])
            connections.append((key, ("shared", net, pin)))
            continue
        if how == "added" and pin in ("CLK", "GATE"):
            fail(f"{name}/{pin} shares its net with no register of the routed database")
        if how == "changed":
            delta = delta_gate(old_values[old_points[key]], new_values[net])
            if delta:
                deltas.append((key, *delta))
                continue
        copy_cone(net, anchors[name] if name in new_instances else ("inst", name))
        connections.append((key, net))

    # Write the patch
    names = {}
    for index, instance in enumerate(dict.fromkeys(order)):
        names[instance] = f"eco_cell_{index}"
    nets_used = set()
    for instance in names:
        cell, pins = new.instances[instance]
        nets_used.update(n for n in pins.values() if n)
    with open(args.tcl, "w") as out:
        out.write(f"# Functional patch, written by scripts/eco_patch.py from {args.old} and {args.new}\n")
        out.write(f"# onto the database of {args.routed}. Do not edit: rerun the script.\n\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\nset eco_created {}\nset eco_released {}\n\n")
        out.write(TCL_PROCS)
        net_names = {}

        def tcl_net(net):
            if net in net_names:
                return net_names[net]
            leaf = leaves.get(net)
            if leaf is None and isinstance(net, tuple):
                leaf = leaves[net]
            variable = f"$eco_net({len(net_names)})"
            if leaf is None:
                out.write(f"set eco_net({len(net_names)}) [eco_new_net]\n")
            elif leaf[0] == "port":
                out.write(f"set eco_net({len(net_names)}) [eco_port_net {{{leaf[1]}}}]\n")
            elif leaf[0] == "pin":
                out.write(f"set eco_net({len(net_names)}) [eco_pin_net {{{odb(leaf[1])}}} {leaf[2]}]\n")
            elif leaf[0] == "const":
                out.write(f"set eco_net({len(net_names)}) [eco_tie {leaf[1]}]\n")
            elif leaf[0] == "net":
                out.write(f"set eco_net({len(net_names)}) [eco_named_net {{{leaf[1] if leaf[1] in routed_ports else odb(leaf[1])}}}]\n")
            else:
                out.write(f"set eco_net({len(net_names)}) [eco_pin_net {{{odb(leaf[0])}}} {leaf[1]}]\n")
            net_names[net] = variable
            return variable

        out.write("# New registers\n")
        for name in new_instances:
            cell = new.instances[name][0]
            out.write(f"eco_new_inst {cell} {{{odb(name)}}}\n")
        out.write("\n# Cone cells\n")
        for instance, short in names.items():
            out.write(f"eco_new_inst {new.instances[instance][0]} {short}\n")
        out.write("\n# Places to start from\nset ::eco_anchors {}\n")
        for name in new_instances + list(names):
            kind, where = anchors[name]
            target = odb(where) if kind == "inst" else where
            out.write(f"eco_anchor {{{odb(name) if name in new_instances else names[name]}}} {kind} {{{target}}}\n")
        out.write("\n# Nets of the cones, each input on the copy of its signal nearest the cell\n")
        for instance, short in names.items():
            cell, pins = new.instances[instance]
            for pin, net in sorted(pins.items()):
                if not net:
                    continue
                variable = tcl_net(net)
                if net in leaves and leaves[net][0] != "const" and new.direction(cell, pin) != "output":
                    out.write(f"eco_connect_near {short} {pin} {variable}\n")
                else:
                    out.write(f"eco_connect {short} {pin} {variable}\n")
        out.write("\n# Changed registers that take one gate on their old input\n")
        for key, cell, old_pin, net_pin, net in deltas:
            out.write(f"eco_delta {{{odb(key[1])}}} {key[2]} {cell} {old_pin} {net_pin} {{{odb(net)}}}\n")
        out.write("\n# Changed points and new ports\n")
        for key, net in connections:
            variable = tcl_net(net)
            if key[0] == "port" and key[1] in new_ports:
                if not args.pins:
                    fail(f"{key[1]} is new and no pin file gives its place")
                out.write(f"eco_new_port {{{key[1]}}} {variable}\n")
                out.write(f"eco_place_port {{{key[1]}}} {pin_shape(args.pins, key[1])}\n")
            elif key[0] == "port":
                out.write(f"eco_drive_port {{{key[1]}}} {variable}\n")
            else:
                out.write(f"eco_reconnect {{{odb(key[1])}}} {key[2]} {variable}\n")
        for name in removed_instances:
            out.write(f"eco_remove {{{odb(name)}}}\n")
        out.write("\n# Sweep what nothing reads any more\neco_sweep\n")
        out.write(f"puts \"eco patch: [llength $eco_created] cells added, $eco_swept swept\"\n")

    with open(args.report, "w") as report:
        report.write(f"# Changed points of {args.new} against {args.old}, written by scripts/eco_patch.py\n")
        for key, how in changed:
            report.write(f"{how:8s} {' '.join(str(k) for k in key[1:])}\n")
        for name in removed_instances:
            report.write(f"removed  {name}\n")
        for key, cell, old_pin, net_pin, net in deltas:
            report.write(f"gate     {key[1]} {key[2]} {cell} {old_pin}=old {net_pin}={net}\n")
        report.write(f"# {len(names)} cone cells copied, {len(deltas)} gates on old inputs, {len(new_instances)} registers added\n")
        for net, leaf in sorted(leaves.items(), key=str):
            report.write(f"leaf     {net} -> {' '.join(str(part) for part in leaf)}\n")
    for key, how in changed:
        print(f"eco patch: {how} {' '.join(str(k) for k in key[1:])}")
    for key, cell, old_pin, net_pin, net in deltas:
        print(f"eco patch: {key[1]} {key[2]} takes {cell} on its old input and {net}")
    print(f"eco patch: {len(names)} cone cells, {len(deltas)} gates on old inputs, {len(new_instances)} new registers, {len(leaves)} leaves")


def odb(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_shape(path, port):
    for line in open(path):
        fields = line.split()
        if fields and not line.startswith("#") and fields[0] == port:
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            return " ".join(fields[1:])
    fail(f"{port} has no place in {path}")


TCL_PROCS = r"""
proc eco_new_net {} {
  global block
  set index 0
  while {[$block findNet eco_net_$index] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block eco_net_$index]
}

proc eco_new_inst {cell name} {
  global block db eco_created
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  odb::dbInst_create $block $master $name
  lappend eco_created $name
}

proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

proc eco_connect {name pin net} {
  [eco_iterm $name $pin] connect $net
}

# Connect an input to the copy of a signal, through its buffers, whose driver lies nearest the
# cell's anchor, so that a new load does not hang a long branch on a far part of the net.
# Where every copy is driven from afar, the input takes a buffer of its own beside the nearest
# pin of any copy: the long net gains one short branch and the cell a sharp edge.
proc eco_connect_near {name pin net} {
  lassign [dict get $::eco_anchors $name] x y
  set copies [eco_copies $net]
  set best $net
  set best_distance 1e12
  foreach copy $copies {
    set distance [eco_distance $copy $x $y]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best_distance > $::eco_local_reach && $best_distance < 1e12} {
    set nearest 1e12
    set place [list $x $y]
    foreach copy $copies {
      lassign [eco_nearest_pin $copy $x $y] distance pin_x pin_y
      if {$distance < $nearest} {
        set nearest $distance
        set best $copy
        set place [list $pin_x $pin_y]
      }
    }
    if {![dict exists $::eco_local_buffers $best]} {
      set buffer eco_buffer_[dict size $::eco_local_buffers]
      eco_new_inst sg13g2_buf_2 $buffer
      dict set ::eco_anchors $buffer $place
      set local [eco_new_net]
      eco_connect $buffer A $best
      eco_connect $buffer X $local
      dict set ::eco_local_buffers $best $local
    }
    set best [dict get $::eco_local_buffers $best]
  }
  [eco_iterm $name $pin] connect $best
}

# The net and the nets that buffers of it drive, clock nets left out
proc eco_copies {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 512} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![eco_is_clock $next]} {
          lappend queue $next
        }
      }
    }
  }
  dict keys $seen
}

proc eco_is_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Manhattan distance in um from a point to a net's driver. A copy driven nearby gives the new
# load a short net with a sharp edge, where the far end of a long net would not.
proc eco_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ni {NONE UNPLACED}} {
      set box [[$iterm getInst] getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [$bterm getBPins]]} {
      set box [$bterm getBBox]
    }
  }
  if {$box eq ""} {
    return 1e12
  }
  expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}
}

# Distance in um from a point to the nearest placed cell on a net, and that cell's place
proc eco_nearest_pin {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best [list 1e12 $x $y]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# Distance in um beyond which a signal gets a local buffer
set ::eco_local_reach 150.0
set ::eco_local_buffers {}

# Take the net on a source's pin, or give an open pin a net
proc eco_pin_net {name pin} {
  set iterm [eco_iterm $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net]
    $iterm connect $net
  }
  return $net
}

proc eco_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT"} {
    return $net
  }

  # Take an input's port buffer as the driver, so that the port's own wire stays as routed
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc eco_named_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_tie {value} {
  set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set name eco_tie_[llength $::eco_created]
  eco_new_inst $cell $name
  set net [eco_new_net]
  eco_connect $name $pin $net
  return $net
}

proc eco_new_port {name net} {
  global block
  if {[$block findNet $name] eq "NULL"} {
    $net rename $name
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
}

proc eco_place_port {name layer x0 y0 x1 y1} {
  global block db
  set dbu [$block getDbUnitsPerMicron]
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin [[$db getTech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
}

# Drive a port from a net, through that net itself
proc eco_drive_port {name net} {
  global block eco_released
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  lappend eco_released $old
  if {[$net getName] ne $name && [$old getName] eq $name} {
    $old rename eco_released_[llength $eco_released]
  }
  $bterm disconnect
  $bterm connect $net
}

proc eco_reconnect {name pin net} {
  global eco_released
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_released $old
  }
  $iterm disconnect
  $iterm connect $net
}

proc eco_anchor {name kind target} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  if {$kind eq "inst"} {
    set box [[eco_inst $target] getBBox]
  } else {
    set bterm [$block findBTerm $target]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      error "eco: no place for $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set ::eco_anchors $name [list $x $y]
}

proc eco_delta {name pin cell old_pin net_pin net} {
  global block
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  set gate eco_delta_[llength $::eco_created]
  eco_new_inst $cell $gate
  set box [[eco_inst $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  dict set ::eco_anchors $gate [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set output [eco_new_net]
  $iterm disconnect
  eco_connect $gate $old_pin $old
  eco_connect_near $gate $net_pin [eco_named_net $net]
  foreach gate_iterm [[eco_inst $gate] getITerms] {
    if {[$gate_iterm isOutputSignal]} {
      $gate_iterm connect $output
    }
  }
  $iterm connect $output
}

proc eco_remove {name} {
  global eco_released
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend eco_released [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Remove the combinational cells and nets that nothing reads, from the released nets back
proc eco_sweep {} {
  global eco_released eco_swept
  set eco_swept 0
  set queue $eco_released
  set done {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $done $net]} {
      continue
    }
    dict set done $net 1
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [$inst getITerms]] && [eco_reads_elsewhere $inst $net]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend queue $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr eco_swept
  }
}

# A cell with another output that is read stays
proc eco_reads_elsewhere {inst net} {
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
      if {[llength [$other getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

"""

if __name__ == "__main__":
    main()
