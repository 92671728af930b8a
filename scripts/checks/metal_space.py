"""Minimum metal spacing at every edge, over the whole layout.

The ASAP7 design rule manual (metal rules, M1.S.1, M2.S.1 and M3.S.1) sets
18 nm as the least gap between two edges of M1, M2 or M3. The flow's KLayout
deck drops every such marker that touches an edge of 36 nm or less, so it
misses a gap at the side of a via pad or at a line end, and the sign-off run
reads only some windows of a die this large ('signoff help decks', ASAP7).
This check measures every pair of facing edges of each layer, short edges
included, on the whole layout: drawing and pin shapes are merged, edges are
measured by projection, and every marker is written out. Not measured here:
corner-to-corner gaps (M3.S.6), and the larger gaps that the deck's M1.S.2 to
M3.S.5 set where short edges meet.

    python3 metal_space.py OUT_DIR GDS [GDS ...]

Each GDS is read with its one top cell. The check fails (exit 1) on any
marker, and on any input that it cannot read: a missing file, more than one
top cell, or a layer with no shapes.
"""

import os
import sys

import klayout.db as kdb

# rule, layer, datatypes (drawing and pin), least gap in nm
RULES = [
    ("M1.S.1", 19, (0, 251), 18),
    ("M2.S.1", 20, (0, 251), 18),
    ("M3.S.1", 30, (0, 251), 18),
]
PLACES_SHOWN = 20


def fail(message):
    print(f"metal_space: cannot check: {message}")
    sys.exit(2)


def check(gds, out_dir):
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    name = top.name
    total = 0
    lines = []
    for rule, layer, datatypes, space_nm in RULES:
        region = kdb.Region()
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(kdb.Region(top.begin_shapes_rec(index)))
        if region.is_empty():
            fail(f"{gds}: no shapes on layer {layer} for {rule}")
        region.merge()
        space = int(round(space_nm * 1e-3 / dbu))
        pairs = region.space_check(space, False, kdb.Metrics.Projection)
        places = []
        for pair in pairs.each():
            box = pair.bbox()
            gap = pair.distance() * dbu * 1e3
            places.append((box.center().x * dbu, box.center().y * dbu, gap))
        places.sort()
        total += len(places)
        print(f"{name} {rule} least gap {space_nm} nm: {len(places)} markers"
              f" ({region.count()} merged shapes)")
        for x, y, gap in places[:PLACES_SHOWN]:
            print(f"  {rule} at ({x:.3f}, {y:.3f}) um, gap {gap:.1f} nm")
        if len(places) > PLACES_SHOWN:
            print(f"  ... {len(places) - PLACES_SHOWN} more in the places file")
        lines += [f"{rule} {x:.4f} {y:.4f} {gap:.1f}\n" for x, y, gap in places]
    path = os.path.join(out_dir, f"{name}.places.txt")
    with open(path, "w") as out:
        out.write("# rule x_um y_um gap_nm, written by scripts/checks/metal_space.py\n")
        out.writelines(lines)
    print(f"{name}: {total} markers in all ({gds}); places in {path}")
    return total


def main():
    if len(sys.argv) < 3:
        fail("usage: metal_space.py OUT_DIR GDS [GDS ...]")
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    markers = 0
    for gds in sys.argv[2:]:
        markers += check(gds, out_dir)
    if markers:
        print(f"metal_space: FAIL, {markers} markers")
        sys.exit(1)
    print("metal_space: pass, no marker")


if __name__ == "__main__":
    main()
