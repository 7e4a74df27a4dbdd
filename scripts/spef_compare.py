#!/usr/bin/env python3
"""Compare the flow's parasitics of a layout with sign-off's, net by net.

For each net that both SPEF files hold, the script takes the total capacitance (ground
and coupling capacitance of the net's nodes, in pF, each file's C_UNIT applied) and the
Elmore delay from the net's driver to its farthest load pin (in ps, coupling counted as
grounded, each file's R_UNIT applied). It prints the spread of the ratio flow over
sign-off for both (median, 95th percentile, least and worst), names the worst nets, and
fails when a net that sign-off times differs by more than the tolerance.

A net is compared for delay only where it has resistance in both files, and for either
figure only where the sign-off figure is above a floor (0.5 fF, 0.5 ps by default), since
ratios of near-zero figures say nothing. Nets whose names are missing from either file
fail, as do unparsed lines of the sections read.

Usage: spef_compare.py --flow F.spef --signoff S.spef --label NAME [--tolerance 0.05]
       [--report FILE]
"""

import argparse
import collections
import math
import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Net:
    __slots__ = ("name", "driver", "loads", "pins", "caps", "edges")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.loads = []
        self.pins = set()
        self.caps = collections.defaultdict(float)
        self.edges = []


def own_node(net, node):
    """Whether NODE is an internal node or a pin of NET."""
    return node.startswith(net.name + ":") or node == net.driver or node in net.pins


def read_spef(path):
    """Return {net name: Net} with capacitance in pF and resistance in ohm."""
    name_map = {}
    c_scale = r_scale = None
    nets = {}
    net = None
    section = None

    def unmap(token):
        if token.startswith("*"):
            key, _, pin = token.partition(":")
            if key not in name_map:
                raise ValueError(f"{path}: unmapped name {token}")
            return name_map[key] + (":" + pin if pin else "")
        return token

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()]
                continue
            if head == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                name_map[head] = words[1].replace("\\", "")
                continue
            if head == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise ValueError(f"{path}: no C_UNIT or R_UNIT before the nets")
                net = Net(unmap(words[1]))
                nets[net.name] = net
                section = "net"
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if section == "*CONN" and head in ("*P", "*I"):
                pin = unmap(words[1])
                net.pins.add(pin)
                direction = words[2]
                if direction == "O":
                    net.driver = pin
                else:
                    net.loads.append(pin)
                    if direction == "B" and net.driver is None:
                        net.driver = pin
                continue
            if section == "*CONN" and head in ("*N", "*C", "*L", "*D", "*S"):
                continue
            if section == "*CAP" and len(words) == 3:
                net.caps[unmap(words[1])] += float(words[2]) * c_scale
                continue
            if section == "*CAP" and len(words) == 4:
                # A coupling capacitance, counted as grounded at whichever node is this net's
                first, second = unmap(words[1]), unmap(words[2])
                node = first if own_node(net, first) else second
                if not own_node(net, node):
                    raise ValueError(f"{path}:{number}: coupling between two other nets: {line.strip()}")
                net.caps[node] += float(words[3]) * c_scale
                continue
            if section == "*RES" and len(words) == 4:
                net.edges.append((unmap(words[1]), unmap(words[2]), float(words[3]) * r_scale))
                continue
            raise ValueError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def elmore(net):
    """Elmore delay (ps) from the driver to the farthest load, or None without resistance."""
    if not net.edges or net.driver is None:
        return None
    adjacent = collections.defaultdict(list)
    for a, b, ohms in net.edges:
        adjacent[a].append((b, ohms))
        adjacent[b].append((a, ohms))
    if net.driver not in adjacent:
        return None
    # A spanning tree from the driver, breadth first; loops are rare and their extra
    # resistors are left out
    parent = {net.driver: (None, 0.0)}
    order = [net.driver]
    for node in order:
        for other, ohms in adjacent[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = collections.defaultdict(float)
    for node in reversed(order):
        downstream[node] += net.caps.get(node, 0.0)
        up, _ = parent[node]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {net.driver: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node]
    reached = [delay[pin] for pin in net.loads if pin in delay]
    if not reached:
        return None
    return max(reached)


def spread(pairs):
    ratios = sorted(ratio for ratio, _ in pairs)
    if not ratios:
        return None
    n = len(ratios)
    return {
        "nets": n,
        "median": ratios[n // 2],
        "p95": ratios[min(n - 1, math.ceil(0.95 * n) - 1)],
        "least": ratios[0],
        "most": ratios[-1],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest |ratio - 1| of any net")
    parser.add_argument("--cap-floor-ff", type=float, default=0.5)
    parser.add_argument("--delay-floor-ps", type=float, default=0.5)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--report")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    missing = sorted(set(signoff) - set(flow))
    extra = sorted(set(flow) - set(signoff))

    cap_pairs = []
    delay_pairs = []
    for name, theirs in signoff.items():
        ours = flow.get(name)
        if ours is None:
            continue
        their_cap = sum(theirs.caps.values())
        our_cap = sum(ours.caps.values())
        if their_cap * 1e3 >= args.cap_floor_ff:
            cap_pairs.append((our_cap / their_cap, name))
        their_delay = elmore(theirs)
        our_delay = elmore(ours)
        if their_delay is not None and their_delay >= args.delay_floor_ps:
            if our_delay is None:
                delay_pairs.append((0.0, name))
            else:
                delay_pairs.append((our_delay / their_delay, name))

    lines = [f"spef compare: {args.label}: {len(signoff)} sign-off nets, {len(flow)} flow nets, "
             f"{len(missing)} missing from the flow, {len(extra)} only in the flow"]
    failed = bool(missing or extra)
    for name in missing[: args.worst]:
        lines.append(f"  missing from the flow: {name}")
    for name in extra[: args.worst]:
        lines.append(f"  only in the flow: {name}")
    for figure, pairs in (("capacitance", cap_pairs), ("elmore", delay_pairs)):
        stats = spread(pairs)
        if stats is None:
            lines.append(f"spef compare: {args.label}: no net to compare for {figure}")
            failed = True
            continue
        outside = [(ratio, name) for ratio, name in pairs if abs(ratio - 1) > args.tolerance]
        lines.append(
            f"spef compare: {args.label} {figure} flow/sign-off over {stats['nets']} nets: median {stats['median']:.4f}, "
            f"p95 {stats['p95']:.4f}, least {stats['least']:.4f}, most {stats['most']:.4f}, "
            f"{len(outside)} outside +-{args.tolerance:g}")
        worst = sorted(pairs, key=lambda pair: -abs(pair[0] - 1))[: args.worst]
        for ratio, name in worst:
            ours, theirs = flow[name], signoff[name]
            if figure == "capacitance":
                detail = f"{sum(ours.caps.values()) * 1e3:.3f} fF against {sum(theirs.caps.values()) * 1e3:.3f} fF"
            else:
                mine = elmore(ours)
                detail = f"{mine if mine is not None else float('nan'):.3f} ps against {elmore(theirs):.3f} ps"
            lines.append(f"  worst {figure}: {name} ratio {ratio:.4f} ({detail})")
        failed = failed or bool(outside)
    lines.append(f"spef compare: {args.label}: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, KeyError) as error:
        print(f"spef compare: FAIL, {error}")
        sys.exit(1)
