#!/usr/bin/env python3
# =============================================================================
# fill_rules.py    Metal fill rules of the narrowed revision
# =============================================================================

import json
import os
import subprocess
import sys

# The base's rules, with Metal3 fill coming to 0.5 um of other metal, as
# Metal2 fill does, still above MFil.c (0.42 um). With the base's 0.8 um the
# narrowed revision of release 1.5, whose smaller outline holds the base's
# routing, came to a global Metal3 density of 34.85% against the kit's 35%
# (M3.j, density configuration, run 28); at 0.5 um its fill on the same
# routed database rose from 14.36% to 16.82% of the outline.
SPACE_TO_NON_FILL = {'Metal3': 0.5}


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: fill_rules.py PLATFORM_RULES OUTPUT')
    base = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'fill_rules.py')
    subprocess.run([sys.executable, base] + sys.argv[1:], check=True)

    with open(sys.argv[2]) as handle:
        rules = json.load(handle)
    for name, space in SPACE_TO_NON_FILL.items():
        rules['layers'][name]['non-opc']['space_to_non_fill'] = space
    with open(sys.argv[2], 'w') as handle:
        json.dump(rules, handle, indent=4)
        handle.write('\n')
    print('Fill of the narrowed revision: '
          + ', '.join(f'{name} {space} um from other metal' for name, space in SPACE_TO_NON_FILL.items()))


if __name__ == '__main__':
    main()
