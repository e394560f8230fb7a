# Two small GDS files for the mask-list check: klayout -zz -r make_pair.py -rd out=DIR
#
# A cell with poly and li1, placed twice under a top with met1 and met2 wires,
# as a routed block holds its standard cells. The new file moves one poly
# gate of the top, widens one met2 wire and moves one met1 label; the cell's
# own shapes stay as they are.

import os

import klayout.db as db

POLY = (66, 20)
LI1 = (67, 20)
MET1 = (68, 20)
MET1_LABEL = (68, 5)
MET2 = (69, 20)

folder = out  # noqa: F821 (set by -rd)
os.makedirs(folder, exist_ok=True)


def draw(changed):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {pair: layout.layer(*pair) for pair in (POLY, LI1, MET1, MET1_LABEL, MET2)}

    # standard cell
    cell = layout.create_cell("pair_cell")
    cell.shapes(layer[POLY]).insert(db.Box(430, 0, 580, 2720))
    cell.shapes(layer[LI1]).insert(db.Box(0, 0, 920, 240))
    cell.shapes(layer[LI1]).insert(db.Box(0, 2480, 920, 2720))

    # top with two placements and its own wiring
    top = layout.create_cell("pair_top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, db.Point(0, 5440))))
    top.shapes(layer[MET1]).insert(db.Box(0, 1200, 5000, 1340))
    top.shapes(layer[MET1]).insert(db.Box(0, 4100, 5000, 4240))
    top.shapes(layer[MET1]).insert(db.Path([db.Point(2000, 0), db.Point(2000, 5440)], 140))
    top.shapes(layer[POLY]).insert(db.Box(3000, 300 + (200 if changed else 0), 3150, 2400))
    top.shapes(layer[MET2]).insert(db.Box(4000, 0, 4140 + (60 if changed else 0), 5440))
    label_x = 2500 if changed else 2400
    top.shapes(layer[MET1_LABEL]).insert(db.Text("net_a", db.Trans(db.Point(label_x, 1270))))
    top.shapes(layer[MET1_LABEL]).insert(db.Text("net_b", db.Trans(db.Point(2400, 4170))))
    return layout


draw(False).write(os.path.join(folder, "old.gds"))
draw(True).write(os.path.join(folder, "new.gds"))
print(f"make_pair: old.gds and new.gds in {folder}")
