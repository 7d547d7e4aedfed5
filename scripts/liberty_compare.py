#!/usr/bin/env python3
# =============================================================================
# liberty_compare.py    Block timing model against the block's own timing
# =============================================================================

import argparse
import bisect
import re
import sys

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                return
            raise ValueError(f'cannot read Liberty at offset {position}')
        position = match.end()
        comment, quoted, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if quoted is not None:
            yield quoted[1:-1]
        elif punctuation:
            yield punctuation
        elif word is not None:
            yield word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def arguments():
        nonlocal index
        values = []
        while stream[index] != ')':
            if stream[index] != ',':
                values.append(stream[index])
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        while stream[index] != '}':
            key = stream[index]
            index += 1
            if stream[index] == ':':
                index += 1
                value = []
                while stream[index] != ';':
                    value.append(stream[index])
                    index += 1
                index += 1
                group.attributes[key] = ' '.join(value)
            elif stream[index] == '(':
                index += 1
                values = arguments()
                if stream[index] == '{':
                    index += 1
                    child = Group(key, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ';':
                        index += 1
                    group.attributes[key] = values
            else:
                raise ValueError(f'unexpected {stream[index]!r} after {key}')
        index += 1

    if stream[index + 1] != '(':
        raise ValueError('file does not start with a library group')
    kind = stream[index]
    index += 2
    top = Group(kind, arguments())
    index += 1
    body(top)
    return top


def numbers(text):
    return [float(value) for value in re.split(r'[\s,]+', text.strip()) if value]


# -----------------------------------------------------------------------------
# Table lookup
# -----------------------------------------------------------------------------

def axis_position(axis, value):
    # Linear between points and linear beyond both ends, as timers read tables.
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, template, point):
    variables = [template.attributes.get(f'variable_{n}') for n in (1, 2, 3)]
    axes = []
    for n, variable in enumerate(variables, start=1):
        if variable is None:
            break
        values = table.attributes.get(f'index_{n}', template.attributes.get(f'index_{n}'))
        if variable not in point:
            raise ValueError(f'no lookup value for {variable}')
        axes.append((numbers(values[0]), point[variable]))
    rows = [numbers(row) for row in table.attributes['values']]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        axis, value = axes[0]
        low, high, fraction = axis_position(axis, value)
        return row[low] + fraction * (row[high] - row[low])
    (axis_1, value_1), (axis_2, value_2) = axes[:2]
    low_1, high_1, fraction_1 = axis_position(axis_1, value_1)
    low_2, high_2, fraction_2 = axis_position(axis_2, value_2)

    def along_2(row):
        return rows[row][low_2] + fraction_2 * (rows[row][high_2] - rows[row][low_2])

    return along_2(low_1) + fraction_1 * (along_2(high_1) - along_2(low_1))


# -----------------------------------------------------------------------------
# Model arcs
# -----------------------------------------------------------------------------

CHECK_TYPES = {'setup': 'setup_rising', 'hold': 'hold_rising'}


class Model:
    def __init__(self, path, static_inputs=()):
        with open(path) as handle:
            library = parse(handle.read())
        self.templates = {group.name(): group for group in library.children('lu_table_template')}
        cells = library.children('cell')
        if len(cells) != 1:
            raise ValueError(f'{path}: expected one cell, found {len(cells)}')
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == 'pin':
                self.pins[group.name()] = group
            elif group.kind == 'bus':
                for pin in group.children('pin'):
                    self.pins[pin.name()] = pin
        # Port to port arcs are not timed by the check, so a model with one
        # can't pass it, unless the arc starts at an input that is constant in
        # every mode. Those arcs are listed as not compared.
        self.untimed = []
        combinational = []
        for name, pin in self.pins.items():
            for timing in pin.children('timing'):
                if not timing.attributes.get('timing_type', 'combinational').startswith('combinational'):
                    continue
                related = timing.attributes.get('related_pin', '').strip('"')
                if related in static_inputs:
                    self.untimed.append((related, name))
                else:
                    combinational.append((related, name))
        if combinational:
            raise ValueError(f'{path}: {len(combinational)} combinational arcs, which the check does not time '
                             f'(first from {combinational[0][0]} to {combinational[0][1]})')

    def arcs(self, port, clock, timing_type):
        if port not in self.pins:
            raise ValueError(f'the model has no pin {port}')
        found = [timing for timing in self.pins[port].children('timing')
                 if timing.attributes.get('related_pin') == clock
                 and timing.attributes.get('timing_type') == timing_type]
        if not found:
            raise ValueError(f'the model has no {timing_type} arc from {clock} to {port}')
        return found

    def value(self, table_kind, arcs, point):
        values = []
        for timing in arcs:
            for table in timing.children(table_kind):
                template = self.templates.get(table.name())
                if template is None and table.name() != 'scalar':
                    raise ValueError(f'unknown table template {table.name()}')
                values.append(lookup(table, template or Group('scalar', []), point))
        if not values:
            raise ValueError(f'no {table_kind} table')
        return values

    def pin_capacitance(self, port, edge):
        attributes = self.pins[port].attributes
        return float(attributes.get(f'{edge}_capacitance', attributes.get('capacitance', '0')))

    # Setup and hold tables are indexed by the clock port's slew and the data
    # port's slew. Where several arcs match, the worst one counts.
    def check(self, port, clock, check, edge, slew):
        point = {'related_pin_transition': slew, 'constrained_pin_transition': slew}
        values = self.value(f'{edge}_constraint', self.arcs(port, clock, CHECK_TYPES[check]), point)
        return max(values)

    # A timer adds the model's own pin capacitance to the load on the net,
    # so the table is read at the external load plus that capacitance. The
    # early time is the least of the rising_edge arcs, the late one the most.
    def clock_to_output(self, port, clock, side, edge, slew, load):
        total = load + self.pin_capacitance(port, edge)
        point = {'input_net_transition': slew, 'total_output_net_capacitance': total,
                 'related_pin_transition': slew}
        values = self.value(f'cell_{edge}', self.arcs(port, clock, 'rising_edge'), point)
        return (max if side == 'max' else min)(values), total


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def read_times(path):
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        rows = [dict(zip(header, line.rstrip('\n').split('\t'))) for line in handle if line.strip()]
    if not rows:
        raise ValueError(f'{path} holds no timing')
    return rows


def compare(arguments):
    bound_ns = arguments.bound_ps / 1000.0
    lines = []
    failures = 0
    untimed = set()
    for corner_spec in arguments.corner:
        corner, lib_path, times_path = corner_spec.split(',')
        model = Model(lib_path, arguments.static_input or ())
        untimed.update(model.untimed)
        for row in read_times(times_path):
            slew = float(row['slew'])
            load = float(row['load'])
            own = float(row['own'])
            if row['kind'] == 'input':
                arc = f"{row['port']} {row['check']} {row['edge']} to {row['clock']}"
                liberty = model.check(row['port'], row['clock'], row['check'], row['edge'], slew)
                load_text = '-'
            else:
                arc = f"{row['clock']} to {row['port']} {row['edge']} {row['check']}"
                liberty, total = model.clock_to_output(row['port'], row['clock'], row['check'],
                                                       row['edge'], slew, load)
                load_text = f'{total * 1000:.2f}'
            difference = liberty - own
            bound = max(bound_ns, abs(own) * arguments.bound_percent / 100.0)
            status = 'ok' if abs(difference) <= bound else 'FAIL'
            failures += status == 'FAIL'
            lines.append(f'{arc:<36} {corner:<5} {slew:>6.3f} {load_text:>7} {liberty:>9.4f} '
                         f'{own:>9.4f} {round(difference * 1000, 1) + 0.0:>8.1f} {bound * 1000:>6.1f}  {status}')

    header = [
        f'Liberty model against the routed block ({arguments.revision})',
        '',
        'Every arc is compared with the block timed with its derates. Setup and hold',
        'are the model\'s constraint at the clock and data port slew, against the block',
        'timing with the data leaving the port at the clock edge. Clock to output is',
        'the model\'s delay at the clock port slew and the external load plus the',
        'model\'s pin capacitance, against the block\'s late (max) or early (min)',
        'arrival at the port with that load.',
        'Times in ns, load in fF, difference and bound in ps. The bound is the larger',
        f'of {arguments.bound_ps:g} ps and {arguments.bound_percent:g}% of the block\'s figure.',
        '',
    ]
    if untimed:
        starts = sorted({start for start, _ in untimed})
        ends = sorted({end for _, end in untimed})
        header += [
            f'Not compared: the combinational arcs from {", ".join(starts)} to {", ".join(ends)}',
            f'({len(untimed)} start and end pairs). These inputs are constant in every mode of the block,',
            'so no timed path runs through the arcs. Every other combinational arc fails the check.',
            '',
        ]
    else:
        header += ['The model has no combinational arc.', '']
    header += [
        f'{"arc":<36} {"corner":<5} {"slew":>6} {"load":>7} {"liberty":>9} {"own":>9} '
        f'{"diff":>8} {"bound":>6}  status',
    ]
    summary = f'{len(lines) - failures} of {len(lines)} arcs within the bound, {failures} beyond it'
    report = '\n'.join(header + lines + ['', summary]) + '\n'
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(report)
    for line in lines:
        if line.endswith('FAIL'):
            print(line)
    print(summary)
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Scaled model for the failure test
# -----------------------------------------------------------------------------

def scale(arguments):
    with open(arguments.lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        raise ValueError(f'no pin {arguments.pin} in {arguments.lib}')
    timing = text.find(f'timing_type : {arguments.timing_type};', start)
    if timing < 0:
        raise ValueError(f'no {arguments.timing_type} arc on {arguments.pin}')
    stop = text.find('timing()', timing)
    stop = stop if stop > 0 else len(text)

    def scaled(match):
        rows = re.findall(r'"([^"]*)"', match.group(1))
        new_rows = ['"' + ','.join(f'{value * arguments.factor:.5f}' for value in numbers(row)) + '"'
                    for row in rows]
        return 'values(' + ',\\\n '.join(new_rows) + ');'

    section, count = re.subn(r'values\((.*?)\);', scaled, text[timing:stop], flags=re.S)
    with open(arguments.output, 'w') as handle:
        handle.write(text[:timing] + section + text[stop:])
    print(f'Scaled {count} tables of the {arguments.timing_type} arc on {arguments.pin} by {arguments.factor}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Compare a block timing model with the block timing.')
    commands = parser.add_subparsers(dest='command', required=True)

    check = commands.add_parser('compare', help='compare a model with the block timing')
    check.add_argument('--revision', required=True)
    check.add_argument('--corner', action='append', required=True,
                       help='CORNER,LIBERTY,TIMES for each corner')
    check.add_argument('--bound-ps', type=float, default=20.0)
    check.add_argument('--bound-percent', type=float, default=2.0)
    check.add_argument('--output')
    check.add_argument('--static-input', action='append',
                       help='an input constant in every mode, whose combinational arcs are listed and not compared')

    change = commands.add_parser('scale', help='write a model with one arc scaled')
    change.add_argument('--lib', required=True)
    change.add_argument('--pin', required=True)
    change.add_argument('--timing-type', required=True)
    change.add_argument('--factor', type=float, required=True)
    change.add_argument('--output', required=True)

    arguments = parser.parse_args()
    try:
        return compare(arguments) if arguments.command == 'compare' else scale(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f'liberty_compare: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
