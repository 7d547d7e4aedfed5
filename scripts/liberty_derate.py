#!/usr/bin/env python3
# =============================================================================
# liberty_derate.py    Block derates onto the model's delay arcs
# =============================================================================

import argparse
import re
import sys

# The model writer derates the check arcs (setup, hold, pulse width,
# period) but writes delay arcs nominal. Every delay on a path scales by the
# same factor when one derate holds for cells and nets, clock and data, so
# the derated delay is the nominal one times that factor. Slews are not
# derated and stay as written.
DELAY_TYPES = {
    'combinational', 'combinational_rise', 'combinational_fall', 'rising_edge', 'falling_edge',
    'three_state_enable', 'three_state_disable', 'max_clock_tree_path', 'min_clock_tree_path',
}
DELAY_TABLES = ('cell_rise', 'cell_fall')


def sdc_derates(path):
    factors = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] != 'set_timing_derate':
            continue
        options = [word for word in words[1:] if word.startswith('-')]
        values = [word for word in words[1:] if not word.startswith('-')]
        side = [option for option in options if option in ('-early', '-late')]
        kinds = set(options) - {'-early', '-late'}
        if len(side) != 1 or len(values) != 1 or not kinds <= {'-cell_delay', '-net_delay'}:
            raise ValueError(f'{path}: "{line.strip()}" is not one derate for the whole design')
        for kind in kinds or {'-cell_delay', '-net_delay'}:
            factors.setdefault(side[0][1:], {})[kind] = float(values[0])
    result = {}
    for side in ('early', 'late'):
        kinds = factors.get(side, {})
        if set(kinds) != {'-cell_delay', '-net_delay'} or len(set(kinds.values())) != 1:
            raise ValueError(f'{path}: {side} derates differ between cells and nets, or are missing')
        result[side] = kinds['-cell_delay']
    return result


def block_end(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError(f'unbalanced group at offset {start}')


def scale_values(group, factor):
    def scaled(match):
        rows = re.findall(r'"([^"]*)"', match.group(1))
        new_rows = ['"' + ','.join(f'{float(value) * factor:.5f}' for value in row.split(',')) + '"'
                    for row in rows]
        return 'values(' + ',\\\n '.join(new_rows) + ');'

    return re.sub(r'values\((.*?)\);', scaled, group, flags=re.S)


def derate(text, factors):
    pieces = []
    position = 0
    counts = {'early': 0, 'late': 0}
    pins = {}
    pin = None
    for match in re.finditer(r'\bpin\("?([^")]*)"?\)\s*{|\btiming\(\)\s*{', text):
        if match.group(0).startswith('pin'):
            pin = match.group(1)
            continue
        start = match.start()
        end = block_end(text, start)
        group = text[start:end]
        kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
        kind = kind.group(1) if kind else 'combinational'
        if kind not in DELAY_TYPES:
            continue
        if kind == 'max_clock_tree_path':
            side = 'late'
        elif kind == 'min_clock_tree_path':
            side = 'early'
        else:
            side = 'early' if 'sdf_cond' in group else 'late'
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
            key = (pin, related.group(1) if related else '', kind)
            pins.setdefault(key, []).append(side)
        for table in DELAY_TABLES:
            group = re.sub(rf'({table}\([^)]*\)\s*{{.*?}})', lambda found: scale_values(found.group(1), factors[side]),
                           group, flags=re.S)
        pieces.append(text[position:start])
        pieces.append(group)
        position = end
        counts[side] += 1
    pieces.append(text[position:])

    # One early and one late arc for each delay, or the two derates could
    # not both be carried.
    for key, sides in pins.items():
        if sorted(sides) != ['early', 'late']:
            raise ValueError(f'{key[2]} arc from {key[1]} to {key[0]} has {len(sides)} groups, not an early and a late one')
    return ''.join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description='Carry the block derates onto a model\'s delay arcs.')
    parser.add_argument('--sdc', required=True, help='SDC with the derates that the model was written with')
    parser.add_argument('lib')
    parser.add_argument('output')
    arguments = parser.parse_args()
    try:
        factors = sdc_derates(arguments.sdc)
        with open(arguments.lib) as handle:
            text, counts = derate(handle.read(), factors)
    except (OSError, ValueError) as error:
        print(f'liberty_derate: {error}', file=sys.stderr)
        return 1
    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print(f'{arguments.output}: {counts["late"]} late delay arcs times {factors["late"]}, '
          f'{counts["early"]} early ones times {factors["early"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
