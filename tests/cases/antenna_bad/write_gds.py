import sys

import klayout.db as db

# LAYERS
# Layer numbers of the kit's sg13g2.lyp (drawing purpose).
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

variant, path = sys.argv[1], sys.argv[2]
if variant not in ("antenna_bad", "late_diode"):
    sys.exit(f"unknown variant {variant}")

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(variant)


def box(layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


# GATE
# One transistor of 0.13 um by 1 um, 0.13 um2 of gate, its poly taken
# up to a contacted pad with nothing on its source and drain.
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.18, 0.565, 1.6)
box(GATPOLY, 0.3, 1.2, 0.7, 1.6)
box(CONT, 0.42, 1.32, 0.58, 1.48)
box(METAL1, 0.3, 1.25, 0.7, 1.55)

# WIRES
# 400 um of Metal1 and 400 um of Metal2 at 0.2 um, 80 um2 each, so the
# cumulative ratio is about 615 after Metal1 and 1,230 after Metal2.
box(METAL1, 0.7, 1.3, 400.7, 1.5)
box(METAL1, 400.3, 1.25, 400.7, 1.55)
box(VIA1, 400.405, 1.305, 400.595, 1.495)
box(METAL2, 0.6, 1.3, 400.6, 1.5)

# LATE DIODE
# An n diffusion of 1 um2 that joins the gate's net on Metal2 only. The
# kit's deck takes the whole net as protected, the strict copy does not
# until Metal2.
if variant == "late_diode":
    box(ACTIV, 0.0, 4.0, 1.0, 5.0)
    box(CONT, 0.42, 4.42, 0.58, 4.58)
    box(METAL1, 0.3, 4.3, 0.7, 4.7)
    box(VIA1, 0.405, 4.405, 0.595, 4.595)
    box(METAL2, 0.3, 1.3, 0.7, 4.7)

layout.write(path)
