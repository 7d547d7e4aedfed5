#!/usr/bin/env python3
# =============================================================================
# device_fill.py    Activ fill where no cell stands
# =============================================================================

import argparse
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
FRONT_END_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                    (31, 0), (32, 0), (46, 0), (46, 21)]

# Squares of 5 um, the widest that AFil.a allows, 0.5 um apart (AFil.b
# asks for 0.42 um).
SIDE  = 5.0
PITCH = 5.5

# Every shape of a cell lies inside its bounding box. Keeping 1.5 um from
# the boxes clears the widest spacing of the Activ fill rules (AFil.i,
# 1.5 um to PWell:block).
MARGIN = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('input')
    parser.add_argument('output')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    die = top.bbox()
    dbu = layout.dbu

    # Cells with any front-end shape
    front_end = [layout.find_layer(*pair) for pair in FRONT_END_LAYERS]
    front_end = [index for index in front_end if index is not None]
    device_cells = set()
    for cell in layout.each_cell():
        if any(not cell.bbox_per_layer(index).empty() for index in front_end):
            device_cells.add(cell.cell_index())

    occupied = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in device_cells:
            occupied.insert(instance.bbox())
    for index in front_end:
        occupied.insert(top.shapes(index))
    occupied.merge()
    free = db.Region(die) - occupied
    allowed = free.sized(-round(MARGIN / dbu))

    # Squares on a fixed grid, kept where they lie wholly in the free area
    pitch = round(PITCH / dbu)
    size = round(SIDE / dbu)
    candidates = db.Region()
    for column in range(die.left // pitch, die.right // pitch + 1):
        for row in range(die.bottom // pitch, die.top // pitch + 1):
            x = column * pitch
            y = row * pitch
            candidates.insert(db.Box(x, y, x + size, y + size))
    fill = candidates.inside(allowed)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(fill)

    layout.write(args.output)

    um2 = dbu ** 2
    print(f'Free of cells: {free.area() * um2:,.0f} um2 of {die.area() * um2:,.0f} um2')
    print(f'Activ fill: {fill.count()} squares, {fill.area() * um2:,.0f} um2')
    if fill.is_empty():
        sys.exit('device_fill.py: no room for Activ fill')


if __name__ == '__main__':
    main()
