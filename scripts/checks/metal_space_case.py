"""Writes a test layout for metal_space.py from a text case.

    python3 metal_space_case.py CASE.txt OUT.gds

A case holds one 'cell NAME' line and lines 'LAYER x0 y0 x1 y1' of boxes in
um on M1, M2 or M3 (drawing datatype); '#' starts a comment.
"""

import sys

import klayout.db as kdb

LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def main():
    case, out = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = None
    with open(case) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "cell" and len(words) == 2 and cell is None:
                cell = layout.create_cell(words[1])
            elif words[0] in LAYERS and len(words) == 5 and cell is not None:
                index = layout.layer(LAYERS[words[0]], 0)
                cell.shapes(index).insert(kdb.DBox(*map(float, words[1:])))
            else:
                sys.exit(f"{case}:{number}: cannot read '{line.strip()}'")
    if cell is None:
        sys.exit(f"{case}: no cell line")
    layout.write(out)


if __name__ == "__main__":
    main()
