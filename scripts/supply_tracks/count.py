"""Counts the routing track pieces that run closer to a supply shape than the
least gap without overlapping it, on M3 and M4, outside the macros.

A signal wire on such a piece would break the layer's spacing rule (18 nm on
M3, M3.S.1; 24 nm on M4, M4.S.1), so the router must leave it empty or leave a
violation. Tracks are the platform's (make_tracks.tcl: M3 at 9 + 36n nm, M4 at
12 + 48n nm, each 18 and 24 nm wide). A measurement, not a check: it prints
the counts and exits 0, or 2 on an input that it cannot read.

    python3 count.py SHAPES_FILE      (written by dump.tcl)
"""

import sys

import klayout.db as kdb

# layer, vertical, track offset, pitch, wire half width, least gap (nm = dbu)
LAYERS = [("M3", True, 9, 36, 9, 18), ("M4", False, 12, 48, 12, 24)]


def main():
    shapes = {"M3": kdb.Region(), "M4": kdb.Region()}
    macros = kdb.Region()
    die = None
    with open(sys.argv[1]) as lines:
        for line in lines:
            words = line.split()
            box = kdb.Box(*map(int, words[1:5]))
            if words[0] == "die":
                die = box
            elif words[0] == "macro":
                macros.insert(box)
            elif words[0] in shapes:
                shapes[words[0]].insert(box)
            else:
                print(f"count.py: cannot read '{line.strip()}'")
                sys.exit(2)
    if die is None or any(region.is_empty() for region in shapes.values()):
        print("count.py: no die or no supply shape")
        sys.exit(2)
    for layer, vertical, offset, pitch, half, space in LAYERS:
        supply = shapes[layer].merged()
        tracks = kdb.Region()
        position = offset
        end = die.right if vertical else die.top
        while position < end:
            if vertical:
                tracks.insert(kdb.Box(position - half, die.bottom, position + half, die.top))
            else:
                tracks.insert(kdb.Box(die.left, position - half, die.right, position + half))
            position += pitch
        grown = supply.sized(space - 1, 0, 2) if vertical else supply.sized(0, space - 1, 2)
        near = ((tracks - supply) & grown).merged()
        outside = near - macros
        print(f"{layer}: {supply.count()} merged supply shapes; {near.count()} track pieces"
              f" within {space} nm of one, {outside.count()} of them outside the macros")


if __name__ == "__main__":
    main()
