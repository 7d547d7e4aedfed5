#!/usr/bin/env python3
# =============================================================================
# handoff_sdc.py    One mode's constraints with local sources inlined
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

BESIDE = re.compile(r'^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$')
ABSOLUTE = re.compile(r'^\s*source\s+(/\S+)\s*$')
ANY_SOURCE = re.compile(r'^\s*source\b')


# Files sourced beside the SDC are inlined, so that the copy reads alone.
# A file sourced by absolute path belongs to the machine's sign-off
# installation, and its source line is kept as it stands.
def expand(path, absolute_sources, depth=0):
    if depth > 8:
        raise ValueError(f'{path}: sources nest too deep')
    lines = []
    for line in path.read_text().splitlines():
        beside = BESIDE.match(line)
        absolute = ABSOLUTE.match(line)
        if beside:
            lines.extend(expand(path.parent / beside.group(1), absolute_sources, depth + 1))
        elif absolute:
            if not Path(absolute.group(1)).is_file():
                raise ValueError(f'{path}: sourced file {absolute.group(1)} is missing')
            absolute_sources.append(absolute.group(1))
            lines.append(line)
        elif ANY_SOURCE.match(line):
            raise ValueError(f'{path}: cannot resolve "{line.strip()}"')
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write a mode SDC with its sourced files resolved.')
    parser.add_argument('sdc', type=Path)
    parser.add_argument('output', type=Path)
    parser.add_argument('--drop', action='append', default=[],
                        help='leave out the commands that start with this word')
    arguments = parser.parse_args()

    absolute_sources = []
    try:
        lines = expand(arguments.sdc, absolute_sources)
    except (OSError, ValueError) as error:
        print(f'handoff_sdc: {error}', file=sys.stderr)
        return 1
    lines = [line for line in lines if not line.split() or line.split()[0] not in arguments.drop]
    arguments.output.write_text('\n'.join(lines) + '\n')
    for source in absolute_sources:
        print(f'{arguments.output.name}: still sources {source}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
