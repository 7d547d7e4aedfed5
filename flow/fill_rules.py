#!/usr/bin/env python3
# =============================================================================
# fill_rules.py    Metal fill rules of the block
# =============================================================================

import argparse
import json
import sys

# TopMetal2 is the chip's layer, so the block gets no fill on it.
CHIP_LAYERS = ['TopMetal2']

# The platform's 2 x 5 um shapes, 1.2 um apart and 1.0 um from other metal,
# leave Metal1 to Metal5 below the kit's 35% global density (Mn.j). Shapes
# of up to 5 x 5 um (MFil.a2), 0.5 um apart (MFil.b, 0.42 um) and 0.8 um
# from other metal (MFil.c, 0.42 um) reach it. Metal2 fill comes to 0.5 um
# of other metal, because at 0.8 um the window between the bank columns
# stays at 22% (M2Fil.h, 25%).
METAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
SHAPES = [(5.0, 5.0), (5.0, 2.0), (2.0, 2.0), (1.0, 5.0)]
SPACE_TO_FILL = 0.5
SPACE_TO_NON_FILL = {'Metal1': 0.8, 'Metal2': 0.5, 'Metal3': 0.8, 'Metal4': 0.8, 'Metal5': 0.8}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('platform_rules')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.platform_rules) as handle:
        rules = json.load(handle)

    layers = rules['layers']
    for name in CHIP_LAYERS + METAL_LAYERS:
        if name not in layers:
            sys.exit(f'fill_rules.py: no layer {name} in {args.platform_rules}')
    for name in CHIP_LAYERS:
        del layers[name]

    for name in METAL_LAYERS:
        shapes = layers[name]['non-opc']
        shapes['width'] = [width for width, height in SHAPES]
        shapes['height'] = [height for width, height in SHAPES]
        shapes['space_to_fill'] = SPACE_TO_FILL
        shapes['space_to_non_fill'] = SPACE_TO_NON_FILL[name]

    with open(args.output, 'w') as handle:
        json.dump(rules, handle, indent=4)
        handle.write('\n')
    print(f'Fill rules for {", ".join(layers)} written to {args.output}')


if __name__ == '__main__':
    main()
