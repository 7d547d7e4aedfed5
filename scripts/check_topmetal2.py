#!/usr/bin/env python3
# =============================================================================
# check_topmetal2.py    No block shape on the chip's TopMetal2
# =============================================================================
"""Usage: check_topmetal2.py GDS [--make-bad OUT]

Passes when the GDS's top cell and every cell below it hold no shape on
TopMetal2 (134/0) or its fill (134/22), so that the chip's grid and fill
can cover the block. --make-bad writes a copy with one TopMetal2 square,
on which the check must fail."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = [(134, 0), (134, 22)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--make-bad", metavar="OUT")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if args.make_bad:
        layer = layout.layer(*TOPMETAL2[0])
        top.shapes(layer).insert(db.Box(0, 0, int(10 / layout.dbu), int(10 / layout.dbu)))
        layout.write(args.make_bad)
        print(f"wrote {args.make_bad} with one TopMetal2 square")
        return 0

    found = 0
    for pair in TOPMETAL2:
        index = layout.find_layer(*pair)
        if index is None:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        print(f"layer {pair[0]}/{pair[1]}: {count} shapes")
        found += count
    print(f"check_topmetal2 {args.gds}: " + ("PASS, TopMetal2 is left to the chip" if found == 0 else f"FAIL, {found} shapes"))
    return 0 if found == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
