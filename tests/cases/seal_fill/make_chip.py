# ----------------------------------------------------------------------------
# make_chip.py : small chip GDS for the seal ring and fill step
# ----------------------------------------------------------------------------
# $PYTHON_EXE make_chip.py OUT.gds [good|no_die|sealed|no_lef]
import os
import random
import sys

import klayout.db as db

out = sys.argv[1]
kind = sys.argv[2] if len(sys.argv) > 2 else "good"
random.seed(1)

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/gds/"
layout = db.Layout()
layout.dbu = 0.001
for path in ["sg13g2_stdcell.gds", "bondpad_70x70.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds", "sg13g2_io.gds"]:
    layout.read(platform + path)


def um(value):
    return int(round(value * 1000))


top = layout.create_cell("beauly_chip")
die = 1600.0
core0, core1 = 362.88, die - 362.88
pad0, pad1 = 140.0, die - 140.0
span = (560.0, 1040.0)

# Faults
if kind != "no_die":
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, um(die), um(die)))
if kind == "sealed":
    top.shapes(layout.layer(39, 0)).insert(db.Box(um(32.2), um(32.2), um(36.4), um(die - 32.2)))


def place(name, x, y, rotation=0, mirror=False, instance_name=None):
    instance = top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(rotation, mirror, um(x), um(y))))
    if instance_name:
        instance.set_property(1, instance_name)


# Pad ring with bond pads outside the I/O cells
place("sg13g2_Corner", pad0, pad0, 0)
place("sg13g2_Corner", pad1, pad0, 1)
place("sg13g2_Corner", pad1, pad1, 2)
place("sg13g2_Corner", pad0, pad1, 3)
count = 0
for side in range(4):
    position = pad0 + 200.0
    while position + 80 <= pad1 - 200.0:
        if side == 3 and span[0] - 80 < position < span[1]:
            position += 100
            continue
        name = "sg13g2_IOPadIn" if count % 3 else "sg13g2_IOPadVdd"
        if side == 0:
            place(name, position, pad0, 0, instance_name=f"u_pad_{count}")
            place("bondpad_70x70", position + 40, pad0 - 35)
        elif side == 1:
            place(name, pad1, position, 1, instance_name=f"u_pad_{count}")
            place("bondpad_70x70", pad1 + 35, position + 40)
        elif side == 2:
            place(name, position + 80, pad1, 2, instance_name=f"u_pad_{count}")
            place("bondpad_70x70", position + 40, pad1 + 35)
        else:
            place(name, pad0, position + 80, 3, instance_name=f"u_pad_{count}")
            place("bondpad_70x70", pad0 - 35, position + 40)
        count += 1
        position += 100

# Converter without layout, its span of bond pads and the TopMetal1 straps
converter = layout.create_cell("beauly_adc")
place("beauly_adc", core0, die / 2 - 300, instance_name="u_adc")
straps = top.shapes(layout.layer(126, 0))
for index in range(6):
    pad_y = span[0] + 40 + index * 80
    pin_y = die / 2 - 250 + index * 100
    turn = pad0 + 20 + abs(index - 3) * 30
    place("bondpad_70x70", pad0 - 35, pad_y, instance_name=f"u_pad_adc_{index}")
    straps.insert(db.Box(um(pad0 - 10), um(pad_y - 10), um(turn + 10), um(pad_y + 10)))
    straps.insert(db.Box(um(turn - 10), um(min(pad_y, pin_y) - 10), um(turn + 10), um(max(pad_y, pin_y) + 10)))
    straps.insert(db.Box(um(turn - 10), um(pin_y - 10), um(core0 + 2), um(pin_y + 10)))

# SRAM against the north edge of the core
place("RM_IHPSG13_1P_512x64_c2_bm_bist", core1 - 784.48, core1 - 191.34, instance_name="u_obj0")

# Standard-cell rows clear of the converter and SRAM halos
cells = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbpq_1", "sg13g2_xor2_1", "sg13g2_a21oi_1",
         "sg13g2_buf_2", "sg13g2_mux2_1", "sg13g2_fill_2", "sg13g2_fill_1", "sg13g2_sdfrbpq_1"]
widths = {name: layout.cell(name).bbox(layout.layer(189, 4)).width() / 1000 for name in cells}
row = 0
while core0 + (row + 1) * 3.78 <= core1 - 191.34 - 20:
    y = core0 + row * 3.78
    x = core0 + 440 if die / 2 - 340 < y < die / 2 + 340 else core0
    while True:
        name = random.choice(cells)
        if x + widths[name] > core1:
            break
        if row % 2:
            place(name, x, y + 3.78, 0, True)
        else:
            place(name, x, y)
        x += widths[name]
    row += 1

# Signal wires on Metal2 to Metal4
for number, horizontal in ((10, True), (30, False), (50, True)):
    shapes = top.shapes(layout.layer(number, 0))
    for _ in range(800):
        x, y = random.uniform(core0 + 420, core1 - 60), random.uniform(core0, core1 - 230)
        length = random.uniform(5, 60)
        shapes.insert(db.Box(um(x), um(y), um(x + length), um(y + 0.2)) if horizontal
                      else db.Box(um(x), um(y), um(x + 0.2), um(y + length)))

# TopMetal grid and core ring, the ring open on TopMetal1 along the converter
for number, horizontal in ((126, False), (134, True)):
    shapes = top.shapes(layout.layer(number, 0))
    for index in range(int((core1 - core0 - 440) / 40)):
        position = core0 + 460 + index * 40
        shapes.insert(db.Box(um(core0 + 440), um(position), um(core1), um(position + 5)) if horizontal
                      else db.Box(um(position), um(core0), um(position + 5), um(core1)))
    ring = db.Region(db.Box(um(core0 - 26), um(core0 - 26), um(core1 + 26), um(core1 + 26)))
    ring -= db.Region(db.Box(um(core0 - 16), um(core0 - 16), um(core1 + 16), um(core1 + 16)))
    if number == 126:
        ring -= db.Region(db.Box(um(core0 - 30), um(die / 2 - 300), um(core0), um(die / 2 + 300)))
    shapes.insert(ring)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if kind == "no_lef":
    converter.name = "beauly_other"
layout.write(out)
print(f"{out}: {kind}, {len(list(top.each_inst()))} instances")
