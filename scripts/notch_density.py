# Density of the kit's 800 um windows that overlap the top's notch, over their part inside the L
#
# The kit's density deck counts the part of a window outside the prBoundary as empty, so a
# window that overlaps the notch reads under its minimum however full the block is beside it.
# The notch is the chip's, for its MAC. This check takes the same windows and judges each
# layer's coverage over the window's part inside the block's outline, against the kit's limits
# for any window, read from the kit's rule values.
#
#   klayout -zz -r scripts/notch_density.py -rd gds=TOP.gds [-rd outline=box]
#
# outline=box judges each window over its whole area, as the kit's deck does; it must fail.

import json
import os
import pathlib
import sys

import pya


def stop(text):
    print(f"notch density: FAIL, {text}", flush=True)
    sys.exit(1)


settings = globals()
gds = settings.get("gds")
if not gds or not pathlib.Path(gds).is_file():
    stop(f"missing stream {gds}")
as_box = settings.get("outline", "l") == "box"

# The kit's rule values: its technology file, with the deck's defaults under it
klayout_tech = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout"
values = {}
for path in (klayout_tech / "tech/drc/rule_decks/sg13g2_tech_default.json",
             klayout_tech / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    if not path.is_file():
        stop(f"missing the kit's rule values {path}")
    rules = json.loads(path.read_text()).get("drc_rules", {})
    values.update(rules)
try:
    activ_window = float(values["AFil_g_w"])
    metal_window = float(values["MFil_h_w"])
    activ_limits = (float(values["AFil_g2"]), float(values["AFil_g3"]))
    metal_limits = (float(values["MFil_h"]), float(values["MFil_k"]))
except KeyError as missing:
    stop(f"the kit's rule values lack {missing}")
if activ_window != metal_window:
    stop(f"window sizes differ: Activ {activ_window}, metals {metal_window} um")

# Layers as the kit's deck reads them: drawing and filler, less slits
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], [], activ_limits, "AFil.g2/g3"),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], metal_limits, "M1Fil.h/k"),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)], metal_limits, "M2Fil.h/k"),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)], metal_limits, "M3Fil.h/k"),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)], metal_limits, "M4Fil.h/k"),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)], metal_limits, "M5Fil.h/k"),
}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
boundary = layout.find_layer(189, 0)
outline = pya.Region(top.shapes(boundary)) if boundary is not None else pya.Region()
outline.merge()
if outline.is_empty():
    stop(f"{top.name} in {gds} holds no prBoundary (189/0)")
die = outline.bbox()
notch = pya.Region(die) - outline
if notch.is_empty():
    stop(f"the outline of {top.name} is its box: there is no notch")
area_um2 = lambda region: region.area() * dbu * dbu
print(f"notch density: {top.name}, outline {area_um2(outline) / 1e6:.3f} mm2 in a box of "
      f"{area_um2(pya.Region(die)) / 1e6:.3f} mm2, notch {notch.bbox().to_dtype(dbu)}")
print(f"notch density: windows of {activ_window:g} um, step {activ_window / 2:g} um; Activ "
      f"{activ_limits[0]:g} to {activ_limits[1]:g}, metals {metal_limits[0]:g} to {metal_limits[1]:g} "
      f"(fractions), judged over {'the whole window' if as_box else 'the part inside the outline'}")

# The kit's window grid: from the die's lower left at half-window steps, and a last window
# flush with the top and right edges where the steps fall short of them
size = int(round(activ_window / dbu))
step = size // 2


def starts(low, high):
    count = max(1 + (high - low - size) // step, 1)
    found = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        found.append(max(high - size, low))
    return found


windows = [pya.Box(x, y, min(x + size, die.right), min(y + size, die.top))
           for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]
windows = [window for window in windows if not (pya.Region(window) & notch).is_empty()]
if not windows:
    stop("no window overlaps the notch")
print(f"notch density: {len(windows)} windows overlap the notch")

failed = 0
judged_windows = 0
for window in windows:
    judged = pya.Region(window) if as_box else pya.Region(window) & outline
    judged_area = judged.area()
    if judged_area <= 0:
        print(f"notch density: window {window.to_dtype(dbu)} lies in the notch, outside the block: not judged")
        continue
    judged_windows += 1
    for name, (drawn, slits, (low, high), rule) in LAYERS.items():
        metal = pya.Region()
        for number, datatype in drawn:
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal += pya.Region(top.begin_shapes_rec_overlapping(index, window))
        for number, datatype in slits:
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal -= pya.Region(top.begin_shapes_rec_overlapping(index, window))
        metal.merge()
        ratio = (metal & judged).area() / judged_area
        verdict = "ok" if low <= ratio <= high else "FAIL"
        failed += verdict == "FAIL"
        where = window.to_dtype(dbu)
        print(f"notch density: {verdict}, {name} {100 * ratio:.2f}% over {area_um2(judged):.0f} um2 of "
              f"({where.left:.2f}, {where.bottom:.2f}) - ({where.right:.2f}, {where.top:.2f}), "
              f"{rule} {100 * low:g} to {100 * high:g}%")

if not judged_windows:
    stop("no window overlapping the notch has area inside the outline")
print(f"notch density: {'FAIL' if failed else 'PASS'}, {failed} of {judged_windows * len(LAYERS)} "
      f"window layers outside their limits, {judged_windows} windows judged")
sys.exit(1 if failed else 0)
