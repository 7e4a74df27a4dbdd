# Density of the top's layers over each partition

import sys

import pya

# The kit's global density window of each layer that the partition leaves to the top
LIMITS = {"TopMetal2": (134, 25.0, 70.0)}
DRAWING, FILLER, SLIT = 0, 22, 24

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
placements = [instance for instance in top.each_inst() if instance.cell.name == partition]
if not placements:
    print(f"partition density: FAIL, {gds} places no {partition}")
    sys.exit(1)
low = float(globals().get("min_pct", "nan"))
print(f"partition density: {len(placements)} placements of {partition} in {gds}")

# Take each layer flat over the die, drawing and fill less slits
failed = 0
for name, (number, minimum, maximum) in LIMITS.items():
    if low == low:
        minimum = low
    metal = pya.Region()
    for datatype in (DRAWING, FILLER):
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += pya.Region(layout.begin_shapes(top, index))
    index = layout.find_layer(number, SLIT)
    if index is not None:
        metal -= pya.Region(layout.begin_shapes(top, index))
    metal.merge()
    for instance in placements:
        box = instance.bbox()
        area = box.area()
        covered = (metal & pya.Region(box)).area()
        percent = 100.0 * covered / area
        verdict = "ok" if minimum <= percent <= maximum else "FAIL"
        failed += verdict == "FAIL"
        where = box.to_dtype(layout.dbu)
        print(f"partition density: {verdict}, {name} {percent:.2f}% over {partition} at "
              f"({where.left:.2f}, {where.bottom:.2f}), limits {minimum:g} to {maximum:g}%")

print(f"partition density: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
