# Fill shapes of a stream

import sys

import pya

# Metal fill of the kit's layer map, on its filler datatype
FILL_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILLER = 22

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
print(f"fill shapes: {gds}, top cell {top.name}")

# Write each fill rectangle of the level, in database units of a micron over 1000.
# The partitions carry their own fill, which the top's extraction does not see either.
skipped = [name for name in skip.split() if name] if "skip" in globals() else []
scale = layout.dbu * 1000
shapes = 0
with open(out, "w") as handle:
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        count = 0
        iterator = layout.begin_shapes(top, index)
        for cell in skipped:
            iterator.unselect_cells(cell)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            if not iterator.shape().is_box():
                print(f"fill shapes: a {name} fill shape is no rectangle, its box is taken")
            handle.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                         f"{round(box.right * scale)} {round(box.top * scale)}\n")
            count += 1
            iterator.next()
        print(f"fill shapes: {name} {count}")
        shapes += count

if not shapes:
    sys.exit(f"fill shapes: FAIL, no fill in {gds}")
print(f"fill shapes: {shapes} in {out}")
