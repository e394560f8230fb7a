# Layer-by-layer XOR of two GDS files, for the mask list of a metal ECO:
# klayout -zz -r gds_layers_diff.py -rd old=A.gds -rd new=B.gds -rd top=CELL -rd out=REPORT [-rd tile=UM -rd threads=N]
#   [-rd revision=base]

import collections
import os
import sys
import time

import klayout.db as db

# sky130 layers that occur in the GDS of both levels, named as in the PDK's
# KLayout layer properties. A change on a base layer fails the comparison,
# unless it is made for a base-layer revision (revision=base), where the
# list names every changed mask and a comparison without any base change
# fails instead.
BASE = "base"
METAL = "metal"
OTHER = "other"
LAYERS = {
    (64, 5): ("nwell.label", BASE),
    (64, 16): ("nwell.pin", BASE),
    (64, 18): ("dnwell.drawing", BASE),
    (64, 20): ("nwell.drawing", BASE),
    (64, 44): ("pwell.drawing", BASE),
    (64, 59): ("pwell.label", BASE),
    (122, 16): ("pwell.pin", BASE),
    (65, 5): ("tap.label", BASE),
    (65, 20): ("diff.drawing", BASE),
    (65, 44): ("tap.drawing", BASE),
    (66, 5): ("poly.label", BASE),
    (66, 15): ("poly.short", BASE),
    (66, 16): ("poly.pin", BASE),
    (66, 20): ("poly.drawing", BASE),
    (66, 44): ("licon1.drawing", BASE),
    (66, 83): ("poly.model", BASE),
    (67, 5): ("li1.label", BASE),
    (67, 16): ("li1.pin", BASE),
    (67, 20): ("li1.drawing", BASE),
    (78, 44): ("hvtp.drawing", BASE),
    (93, 44): ("nsdm.drawing", BASE),
    (94, 20): ("psdm.drawing", BASE),
    (95, 20): ("npc.drawing", BASE),
    (125, 44): ("lvtn.drawing", BASE),
    (22, 21): ("cfom.maskAdd", BASE),
    (22, 22): ("cfom.maskDrop", BASE),
    (33, 42): ("cp1m.maskDrop", BASE),
    (33, 43): ("cp1m.maskAdd", BASE),
    # The router draws mcon onto every li1 pin that it reaches, so mcon
    # changes with the metal.
    (67, 44): ("mcon.drawing", METAL),
    (68, 5): ("met1.label", METAL),
    (68, 16): ("met1.pin", METAL),
    (68, 20): ("met1.drawing", METAL),
    (68, 44): ("via.drawing", METAL),
    (69, 5): ("met2.label", METAL),
    (69, 16): ("met2.pin", METAL),
    (69, 20): ("met2.drawing", METAL),
    (69, 44): ("via2.drawing", METAL),
    (70, 5): ("met3.label", METAL),
    (70, 16): ("met3.pin", METAL),
    (70, 20): ("met3.drawing", METAL),
    (70, 44): ("via3.drawing", METAL),
    (71, 5): ("met4.label", METAL),
    (71, 16): ("met4.pin", METAL),
    (71, 20): ("met4.drawing", METAL),
    (71, 44): ("via4.drawing", METAL),
    (72, 5): ("met5.label", METAL),
    (72, 16): ("met5.pin", METAL),
    (72, 20): ("met5.drawing", METAL),
    (81, 2): ("areaid.core", OTHER),
    (81, 4): ("areaid.standardc", OTHER),
    (81, 23): ("areaid.diode", OTHER),
    (83, 44): ("text.drawing", OTHER),
    (235, 0): ("prBoundary.drawing", OTHER),
    (235, 4): ("prBoundary.boundary", OTHER),
    (236, 0): ("boundary", OTHER),
    # The stream-out writes the DEF's placement blockages on 14/0, a number
    # that the PDK does not use.
    (14, 0): ("placement blockage", OTHER),
}

SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

old_path = old  # noqa: F821 (set by -rd)
new_path = new  # noqa: F821
top_name = top  # noqa: F821
report_path = out  # noqa: F821
tile_um = float(globals().get("tile", "1000"))
threads = int(globals().get("threads", str(os.cpu_count() or 1)))
base_revision = globals().get("revision", "metal") == "base"

start = time.time()


def progress(step):
    print(f"gds_layers_diff: {step} after {time.time() - start:.1f} s", flush=True)


lines = [f"gds_layers_diff: old {old_path}, new {new_path}, top cell {top_name}"]


def finish(status):
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


# both files and their top cells
layouts = []
tops = []
for path in (old_path, new_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        lines.append(f"FAIL  cannot read {path}: {error}")
        finish(2)
    cell = layout.cell(top_name)
    if cell is None:
        lines.append(f"FAIL  {path} has no cell {top_name}")
    layouts.append(layout)
    tops.append(cell)
if None in tops:
    finish(2)

old_layout, new_layout = layouts
progress("read")
old_top, new_top = tops
dbu = old_layout.dbu
if abs(new_layout.dbu - dbu) > 1e-12:
    lines.append(f"note: database units differ ({dbu} and {new_layout.dbu} um); the new file is scaled to the old one's")

pairs = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))
pairs = sorted(pairs)


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        index = layout.layer(*pair)
    return index


def shape_iterator(layout, cell, pair):
    iterator = db.RecursiveShapeIterator(layout, cell, layer_index(layout, pair))
    iterator.shape_flags = SHAPES
    return iterator


def name_of(pair):
    return LAYERS.get(pair, ("unnamed", OTHER))


def key_of(pair):
    return f"{pair[0]}/{pair[1]}"


# XOR of the flattened shapes of each layer, tile by tile on every thread.
# The processor brings each input to its own database unit. The output is
# clipped to the tile, so the pieces are merged again before polygons are
# counted.
processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(tile_um, tile_um)
results = {}
for number, pair in enumerate(pairs):
    processor.input(f"a{number}", shape_iterator(old_layout, old_top, pair))
    processor.input(f"b{number}", shape_iterator(new_layout, new_top, pair))
    results[pair] = db.Region()
    processor.output(f"x{number}", results[pair])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("gds_layers_diff")
progress(f"XOR of {len(pairs)} layers on {threads} threads in tiles of {tile_um:g} um")

lines.append("")
lines.append(f"{'layer':<9}{'name':<22}{'class':<7}{'xor_um2':>16}{'polygons':>10}")
changed = []
for pair in pairs:
    name, kind = name_of(pair)
    difference = results[pair].merged()
    area = difference.area() * dbu * dbu
    count = difference.count()
    lines.append(f"{key_of(pair):<9}{name:<22}{kind:<7}{area:>16.4f}{count:>10}")
    if count:
        changed.append((pair, name, kind))


# labels: string and position, flattened to the top cell
def labels(layout, cell, pair, transformation):
    iterator = db.RecursiveShapeIterator(layout, cell, layer_index(layout, pair))
    iterator.shape_flags = db.Shapes.STexts
    texts = db.Texts(iterator).transformed_icplx(transformation)
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


to_old_units = db.ICplxTrans(new_layout.dbu / dbu)
lines.append("")
lines.append(f"{'labels':<9}{'name':<22}{'old':>10}{'new':>10}{'only_old':>10}{'only_new':>10}")
changed_labels = []
for pair in pairs:
    old_labels = labels(old_layout, old_top, pair, db.ICplxTrans())
    new_labels = labels(new_layout, new_top, pair, to_old_units)
    if not old_labels and not new_labels:
        continue
    only_old = old_labels - new_labels
    only_new = new_labels - old_labels
    name = name_of(pair)[0]
    lines.append(f"{key_of(pair):<9}{name:<22}{sum(old_labels.values()):>10}"
                 f"{sum(new_labels.values()):>10}{sum(only_old.values()):>10}{sum(only_new.values()):>10}")
    for side, differing in (("old", only_old), ("new", only_new)):
        for (string, x, y), _ in sorted(differing.items())[:5]:
            lines.append(f"  only in {side}: '{string}' at ({x * dbu:.3f}, {y * dbu:.3f})")
    if only_old or only_new:
        changed_labels.append(f"{key_of(pair)} {name}")

progress("labels")
lines.append("")
lines.append("labels changed: " + (", ".join(changed_labels) if changed_labels else "none"))
base_changed = [f"{key_of(pair)} {name}" for pair, name, kind in changed if kind == BASE]
listed = ", ".join(f"{key_of(pair)} {name} ({kind})" for pair, name, kind in changed)
verdict = "yes (" + ", ".join(base_changed) + ")" if base_changed else "no"
lines.append(f"changed: {listed or 'none'}; base layers changed: {verdict}")
if base_revision:
    lines.append("revision: base layers" + ("" if base_changed else "; FAIL  no base layer changed"))
    finish(0 if base_changed else 1)
finish(1 if base_changed else 0)
