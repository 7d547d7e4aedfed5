#!/usr/bin/env python3
# =============================================================================
# fill_rules.py    Metal fill rules of the 133 MHz grade
# =============================================================================

import json
import os
import subprocess
import sys

# The grade's routing takes more Metal3 than the base's, and with fill held
# 0.8 um from other metal its global Metal3 density came to 34.99% against
# the kit's 35% (M3.j). Metal3 fill therefore comes to 0.5 um of other
# metal, as Metal2 fill does, still above MFil.c (0.42 um).
SPACE_TO_NON_FILL = {'Metal3': 0.5}


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: fill_rules.py PLATFORM_RULES OUTPUT')
    base = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'fill_rules.py')
    subprocess.run([sys.executable, base] + sys.argv[1:], check=True)

    with open(sys.argv[2]) as handle:
        rules = json.load(handle)
    for name, space in SPACE_TO_NON_FILL.items():
        rules['layers'][name]['non-opc']['space_to_non_fill'] = space
    with open(sys.argv[2], 'w') as handle:
        json.dump(rules, handle, indent=4)
        handle.write('\n')
    print(f'Fill of the grade: {", ".join(f"{n} {s} um from other metal" for n, s in SPACE_TO_NON_FILL.items())}')


if __name__ == '__main__':
    main()
