#!/usr/bin/env python3
# =============================================================================
# timing_classes.py    Violating endpoints sorted by path class
# =============================================================================

import argparse
import re
import sys

BANK_SRAM = 'RM_IHPSG13_1P_512x64_c2_bm_bist'
DESCRIPTOR_SRAM = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
CLOCK_GATE = 'sg13g2_slgcp_1'
TEST_MODES = ('shift', 'capture')

DOUT_REGISTER = re.compile(r'^u_arbiter\.g_bank\[\d+\]\.u_bank\.dout_q\[\d+\]')
LANE_UNIT = re.compile(r'^g_lane\[\d+\]\.u_lane\.(u_[a-z]+)\.')
LANE_UNITS = {
    'u_gain': 'complex gain',
    'u_interp': 'interpolator',
    'u_rotate': 'rotator',
    'u_nco': 'NCO',
    'u_code': 'code generator',
    'u_fifo': 'replica FIFO',
}
STROBES = ('A_MEN', 'A_WEN', 'A_REN')
HEADER_KEYS = ('mode', 'corner', 'check', 'period', 'endpoints', 'worst', 'total')
COLUMNS = 'slack startpoint endpoint start_cell end_cell start_clock end_clock'.split()


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def read_header(path, line, keys):
    fields = line.split()
    if len(fields) < 2 or fields[0] != '#' or len(fields) % 2 == 0:
        raise TableError(f'{path}: header expected, got {line.strip()!r}')
    header = dict(zip(fields[1::2], fields[2::2]))
    missing = [key for key in keys if key not in header]
    if missing:
        raise TableError(f'{path}: header lacks {", ".join(missing)}')
    return header


def read_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith('#='):
        if len(lines) < 3 or not lines[2].startswith('#='):
            raise TableError(f'{path}: banner not closed')
        return 3, lines[3:]
    return 0, lines


MARGINS = False


def read_endpoints(path):
    skipped, lines = read_lines(path)
    if len(lines) < 2:
        raise TableError(f'{path}: empty table')
    header = read_header(path, lines[0], HEADER_KEYS)
    if lines[1].split() != ['#'] + COLUMNS:
        raise TableError(f'{path}: column line expected, got {lines[1]!r}')
    rows = []
    for number, line in enumerate(lines[2:], start=skipped + 3):
        fields = line.split()
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            row = dict(zip(COLUMNS, fields))
            row['slack'] = float(row['slack'])
        except ValueError:
            raise TableError(f'{path}:{number}: unparsed line {line!r}') from None
        if row['slack'] >= 0 and not MARGINS:
            raise TableError(f'{path}:{number}: slack {row["slack"]} is not a violation')
        rows.append(row)

    # The rows must add up to the timer's own count and total.
    try:
        count = int(header['endpoints'])
        total = float(header['total'])
        float(header['period'])
        float(header['worst'])
    except ValueError:
        raise TableError(f'{path}: unparsed header {lines[0]!r}') from None
    listed = sum(row['slack'] for row in rows)
    if len(rows) != count or abs(listed - total) > 0.001 + 0.00005 * count:
        raise TableError(f'{path}: {len(rows)} endpoints with {listed:.4f} ns listed, '
                         f'the header gives {count} with {total:.4f} ns')
    return header, rows


def read_banks(path):
    skipped, lines = read_lines(path)
    if len(lines) < 3:
        raise TableError(f'{path}: empty table')
    header = read_header(path, lines[0], ('mode', 'corner', 'check'))
    figures = {}
    for number, line in enumerate(lines[2:], start=skipped + 3):
        fields = line.split()
        try:
            if len(fields) != 6:
                raise ValueError
            bank, pins, slack, startpoint, endpoint, arc = fields
            figure = {'slack': None if slack == 'tied' else float(slack), 'startpoint': startpoint,
                      'endpoint': endpoint, 'arc': None if arc == '-' else float(arc)}
            figures[(int(bank), pins)] = figure
        except ValueError:
            raise TableError(f'{path}:{number}: unparsed line {line!r}') from None
    return header, figures


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else None


def pin_name(pin):
    return re.sub(r'\[\d+\]$', '', pin.rsplit('/', 1)[1])


def unit(pin):
    name = instance(pin)
    if name is None:
        return 'port'
    levels = [re.sub(r'\[\d+\]', '[*]', level) for level in name.split('.')[:-1]]
    return '.'.join(levels[:2]) if levels else 'top level'


def function_class(row):
    start, end = row['startpoint'], row['endpoint']
    if row['start_cell'] == BANK_SRAM:
        if DOUT_REGISTER.match(instance(end) or ''):
            return 'S2 SRAM read'
        return 'other, from a bank SRAM'
    if DOUT_REGISTER.match(instance(start) or ''):
        return 'S3 read return'
    if row['end_cell'] == BANK_SRAM:
        if pin_name(end) == 'A_ADDR':
            return 'S1 at A_ADDR'
        return 'S1 at strobes and A_DIN'
    if DESCRIPTOR_SRAM in (row['start_cell'], row['end_cell']):
        return 'descriptor SRAM'
    if row['end_cell'] == CLOCK_GATE and pin_name(end) in ('GATE', 'SCE'):
        return 'clock-gate enables'
    if 'port' in (row['start_cell'], row['end_cell']):
        return 'port paths'
    lane = LANE_UNIT.match(end)
    if lane:
        return f'lane {lane.group(1)} ({LANE_UNITS.get(lane.group(1), "lane unit")})'
    if end.startswith('g_lane['):
        return 'lane registers'
    return f'other, {unit(end)}'


def path_class(mode, row):
    if mode in TEST_MODES:
        return f'test mode, {function_class(row)}'
    return function_class(row)


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def report_endpoints(header, rows):
    print(f'{header["mode"]} {header["corner"]} {header["check"]}, clk {float(header["period"]):.3f} ns: '
          f'{header["endpoints"]} endpoints, worst {float(header["worst"]):+.3f} ns, '
          f'total {float(header["total"]):.3f} ns')
    if not rows:
        print('  no violating endpoint\n')
        return
    if MARGINS:
        print(f'  every endpoint under the margin of the table, worst by class')
    classes = {}
    for row in rows:
        classes.setdefault(path_class(header['mode'], row), []).append(row)
    print(f'  {"class":<34} {"count":>5} {"worst ns":>9} {"TNS ns":>9}  worst endpoint, from')
    for name, members in sorted(classes.items(), key=lambda item: min(row['slack'] for row in item[1])):
        worst = min(members, key=lambda row: row['slack'])
        print(f'  {name:<34} {len(members):>5} {worst["slack"]:>9.3f} {sum(row["slack"] for row in members):>9.3f}'
              f'  {worst["endpoint"]}, from {worst["startpoint"]}')
    print()


def report_banks(tables):
    by_check = {}
    for header, figures in tables:
        if header['check'] in by_check:
            raise TableError(f'two bank tables for {header["check"]}')
        by_check[header['check']] = (header, figures)
    banks = sorted({key[0] for _, figures in by_check.values() for key in figures})
    checks = [check for check in ('setup', 'hold') if check in by_check]
    if len(checks) != len(by_check):
        raise TableError(f'unknown check in the bank tables: {sorted(by_check)}')

    def worst(figures, bank, pins):
        slacks = []
        for name in pins:
            if (bank, name) not in figures:
                raise TableError(f'bank {bank} has no {name} row')
            slacks.append(figures[(bank, name)]['slack'])
        if all(slack is None for slack in slacks):
            return '    tied'
        return f'{min(slack for slack in slacks if slack is not None):>8.3f}'

    groups = [('A_ADDR', ('A_ADDR',)), ('A_DIN', ('A_DIN',)), ('strobes', STROBES), ('A_BM', ('A_BM',))]
    for check in checks:
        header, figures = by_check[check]
        print(f'Bank SRAM inputs, {header["mode"]} {header["corner"]} {check}, worst slack (ns)')
        print(f'  {"bank":>4} ' + ' '.join(f'{name:>8}' for name, _ in groups))
        for bank in banks:
            print(f'  {bank:>4} ' + ' '.join(worst(figures, bank, pins) for _, pins in groups))
        print()

    print('Bank SRAM read path (DOUT to its register), worst slack (ns)')
    columns = ''.join(f' {check + " " + by_check[check][0]["corner"]:>12} {"clock-DOUT":>10}' for check in checks)
    print(f'  {"bank":>4}{columns}  endpoint')
    for bank in banks:
        line = f'  {bank:>4}'
        for check in checks:
            figure = by_check[check][1].get((bank, 'A_DOUT'))
            if figure is None or figure['slack'] is None or figure['arc'] is None:
                raise TableError(f'bank {bank} has no read path in the {check} table')
            line += f' {figure["slack"]:>12.3f} {figure["arc"]:>10.3f}'
        print(f'{line}  {by_check[checks[0]][1][(bank, "A_DOUT")]["endpoint"]}')
    print()


def main():
    parser = argparse.ArgumentParser(description='Sort violating endpoints by path class.')
    parser.add_argument('tables', nargs='+', help='endpoint tables, one for each mode, corner and check')
    parser.add_argument('--banks', nargs='*', default=[], help='bank SRAM pin tables')
    parser.add_argument('--margins', action='store_true',
                        help='tables list every endpoint under a slack above 0 (SIC_SLACK_MAX), not only violations')
    arguments = parser.parse_args()
    global MARGINS
    MARGINS = arguments.margins

    try:
        for path in arguments.tables:
            report_endpoints(*read_endpoints(path))
        if arguments.banks:
            report_banks([read_banks(path) for path in arguments.banks])
    except (OSError, TableError) as error:
        print(f'TIMING CLASSES FAIL: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
