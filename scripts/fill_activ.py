# Active fill of a streamed layout
#
# Adds Activ filler (Activ, datatype 22) to the top cell, outside every
# instance, so that Activ reaches the kit's global density bar (AFil.g, 35% of
# the die) where the rows, full of cells, leave it short. The layout tool's
# fill knows only the layers of the technology LEF, which has no Activ, so this
# step runs on the GDS. It adds no other layer. The figures keep within the
# kit's Activ filler rules, with a margin:
#   squares 5.0 um, then 2.0 um in what is left (AFil.a at most 5 um,
#   AFil.a1 at least 1 um)
#   0.5 um between filler shapes (AFil.b, 0.42 um)
#   1.1 um from every instance's outline, which holds the cells' and SRAMs'
#   Activ, GatPoly, Cont and NWell (AFil.c1 0.42 um to Activ, AFil.c 1.1 um to
#   Cont and GatPoly, AFil.d 1.0 um to NWell)
#   1.0 um inside the die edge
# It also moves the metal fill that the DEF brought in from its own cell into
# the top cell. Environment: FILL_IN (GDS to read), FILL_OUT (GDS to write).
import os
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
SQUARES = ((5.0, 0.5), (2.0, 0.5))     # side and space, um, in the order of filling
INSTANCE_MARGIN = 1.1
DIE_MARGIN = 1.0


def fail(message):
    print(f"fill_activ: FAIL {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(os.environ["FILL_IN"])
except RuntimeError as error:
    fail(f"cannot read {os.environ['FILL_IN']}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells, 1 expected")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


if layout.find_layer(*ACTIV_FILLER) is not None and not top.shapes(layout.find_layer(*ACTIV_FILLER)).is_empty():
    fail("the layout already holds Activ filler")

# The metal fill that the DEF holds comes in as one cell of its own: put its
# shapes into the top cell, where fill belongs
fill_cell = layout.cell(f"{top.name}_DEF_FILL")
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    fill_cell.delete()

# Where filler may go: the die, less its edge and every instance grown by the margin
instances = pya.Region()
for instance in top.each_inst():
    instances.insert(instance.bbox())
instances.merge()
die = pya.Region(top.bbox())
free = die.sized(-um(DIE_MARGIN)) - instances.sized(um(INSTANCE_MARGIN))

# Fill the free region with squares, each footprint a square's pitch, so
# that neighbours from one pass or two keep the space apart
filler = layout.layer(*ACTIV_FILLER)
scratch = layout.create_cell("ACTIV_FILL_SCRATCH")
for side, space in SQUARES:
    square = layout.create_cell(f"ACTIV_FILL_{int(side * 1000)}")
    square.shapes(filler).insert(pya.Box(0, 0, um(side), um(side)))
    half = um(space / 2)
    footprint = pya.Box(-half, -half, um(side) + half, um(side) + half)
    pitch = um(side + space)
    rest = pya.Region()
    free.fill(scratch, square.cell_index(), footprint, pya.Vector(pitch, 0), pya.Vector(0, pitch), None, rest,
              pya.Vector(0, 0), None)
    free = rest

# Put the squares into the top cell as plain shapes
added = pya.Region(scratch.begin_shapes_rec(filler))
added.merge()
if added.is_empty():
    fail("no filler square fits")
top.shapes(filler).insert(added)
for cell in [c for c in layout.each_cell() if c.name.startswith("ACTIV_FILL_")]:
    cell.delete()

# The fill must keep its own space and stay off every instance
if added.space_check(um(0.42)).count() or (added & instances.sized(um(1.0))).count():
    fail("a filler square is too close to another or to an instance")

activ = pya.Region(top.begin_shapes_rec(layout.layer(*ACTIV)))
activ.merge()
die_area = die.area() * dbu * dbu
added_area = added.area() * dbu * dbu
print(f"fill_activ: {added.count()} squares, {added_area:.0f} um2; Activ and filler "
      f"{100 * (activ.area() * dbu * dbu + added_area) / die_area:.2f}% of the die")
layout.write(os.environ["FILL_OUT"])
