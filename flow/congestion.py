# ----------------------------------------------------------------------------
# congestion.py : RUDY wiring-demand map of a placed database
# ----------------------------------------------------------------------------
import subprocess
import sys

import numpy
import odb
from openroad import Design, Tech

odb_file, png_file = sys.argv[1], sys.argv[2]
tile_um = 20.0

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.dx() / scale / tile_um) + 1
rows = int(die.dy() / scale / tile_um) + 1
demand = numpy.zeros((rows, columns))

# Each net spreads its half-perimeter evenly over its bounding box
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = [iterm.getBBox() for iterm in net.getITerms()]
    points += [pin.getBBox() for bterm in net.getBTerms() for pin in bterm.getBPins()]
    if len(points) < 2:
        continue
    x_low = min(box.xMin() for box in points) / scale
    x_high = max(box.xMax() for box in points) / scale
    y_low = min(box.yMin() for box in points) / scale
    y_high = max(box.yMax() for box in points) / scale
    width = max(x_high - x_low, tile_um)
    height = max(y_high - y_low, tile_um)
    density = (width + height) / (width * height)
    column_low, column_high = int(x_low / tile_um), int(x_high / tile_um)
    row_low, row_high = int(y_low / tile_um), int(y_high / tile_um)
    demand[row_low:row_high + 1, column_low:column_high + 1] += density

# Wire length per tile area, in um per um2, scaled to the map's 99th percentile
top = numpy.percentile(demand, 99.0)
print(f"tiles {columns} x {rows} of {tile_um} um, 99th percentile {top:.3f} um/um2, peak {demand.max():.3f}")
level = numpy.clip(demand / top * 255.0, 0, 255).astype(numpy.uint8)[::-1, :]
with open(png_file + ".pgm", "wb") as image:
    image.write(f"P5 {columns} {rows} 255\n".encode())
    image.write(level.tobytes())

# Navy for no demand, through green and yellow, to red at the 99th percentile
subprocess.run(["convert", png_file + ".pgm", "-filter", "point", "-resize", "600x600",
                "(", "-size", "1x85", "gradient:navy-green", "-size", "1x85", "gradient:green-yellow",
                "-size", "1x86", "gradient:yellow-red", "-append", ")", "-clut", png_file], check=True)
