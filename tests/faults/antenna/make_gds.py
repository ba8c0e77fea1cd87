# One gate under a 100 um2 Metal3 plate, as a GDS for the antenna check's
# test: "bare" has no diode, "low" a diode that Metal1 joins to the gate and
# "high" one that only Metal4 joins. Run as
#   klayout -b -r make_gds.py -rd variant=bare -rd output=bare.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_test")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(x1, y1, x2, y2))


# gate of 0.2 um2 and its path to the plate
box(1, 0, 0, 0, 2, 1)
box(5, 0, 0.9, -0.5, 1.1, 1.5)
box(5, 0, 0.7, 1.5, 1.3, 2.1)
box(6, 0, 0.92, 1.72, 1.08, 1.88)
box(8, 0, 0.6, 1.5, 4.0, 2.2)
box(19, 0, 3.5, 1.7, 3.7, 1.9)
box(10, 0, 3.3, 1.5, 4.0, 2.2)
box(29, 0, 3.5, 1.7, 3.7, 1.9)
box(30, 0, 3.3, 1.5, 13.3, 11.5)

# n diode of 1 um2
if variant in ("low", "high"):
    box(1, 0, 6, -3, 7, -2)
    box(6, 0, 6.42, -2.58, 6.58, -2.42)
if variant == "low":
    box(8, 0, 3.3, -2.8, 7, -2.2)
    box(8, 0, 3.3, -2.8, 4.0, 2.2)
elif variant == "high":
    box(8, 0, 6.2, -2.8, 6.8, -2.2)
    box(19, 0, 6.4, -2.6, 6.6, -2.4)
    box(10, 0, 6.2, -2.8, 6.8, -2.2)
    box(29, 0, 6.4, -2.6, 6.6, -2.4)
    box(30, 0, 6.2, -2.8, 6.8, -2.2)
    box(49, 0, 6.4, -2.6, 6.6, -2.4)
    box(50, 0, 6.2, -2.8, 15, -2.2)
    box(50, 0, 14, -2.8, 15, 11)
    box(49, 0, 14.2, 10.5, 14.4, 10.7)
    box(30, 0, 13.0, 10.2, 15, 11)
elif variant != "bare":
    raise ValueError(f"unknown variant {variant}")

layout.write(output)
