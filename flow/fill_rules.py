#!/usr/bin/env python3
# =============================================================================
# fill_rules.py    Metal fill rules of the block
# =============================================================================

import argparse
import json
import sys

# TopMetal2 is the chip's layer, so the block gets no fill on it.
CHIP_LAYERS = ['TopMetal2']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('platform_rules')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.platform_rules) as handle:
        rules = json.load(handle)

    layers = rules['layers']
    for name in CHIP_LAYERS:
        if name not in layers:
            sys.exit(f'fill_rules.py: no layer {name} in {args.platform_rules}')
        del layers[name]

    with open(args.output, 'w') as handle:
        json.dump(rules, handle, indent=4)
        handle.write('\n')
    print(f'Fill rules for {", ".join(layers)} written to {args.output}')


if __name__ == '__main__':
    main()
