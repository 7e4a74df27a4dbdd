# Corner parasitics from the nominal extraction

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--nominal", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--capacitance", type=float, required=True)
args = parser.parse_args()


def scaled(word):
    return f"{float(word) * args.capacitance:.6g}"


# Scale every capacitance, ground and coupling, and each net's total
nets = 0
values = 0
section = None
with open(args.nominal) as nominal, open(args.out, "w") as out:
    for line in nominal:
        words = line.split()
        if words and words[0] == "*D_NET" and len(words) == 3:
            line = f"*D_NET {words[1]} {scaled(words[2])}\n"
            nets += 1
            section = None
        elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CAP" and len(words) in (3, 4):
            line = " ".join(words[:-1] + [scaled(words[-1])]) + "\n"
            values += 1
        elif section == "*CAP" and words:
            sys.exit(f"spef scale: unparsed capacitance line: {line.strip()}")
        out.write(line)

if not nets or not values:
    sys.exit(f"spef scale: no nets or capacitances in {args.nominal}")
print(f"spef scale: {args.out}, {nets} nets, {values} capacitances at {args.capacitance:g} of nominal")
