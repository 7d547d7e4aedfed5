#!/usr/bin/env python3
# =============================================================================
# slack_check.py    Bank SRAM pin and worst slack against limits
# =============================================================================

import argparse
import sys

from timing_classes import TableError, read_banks, read_endpoints

BANKS = 8
PIN_CLASSES = ('A_ADDR', 'A_DIN', 'A_MEN', 'A_WEN', 'A_REN', 'A_BM')
# Byte masks are tied off in the RTL, so they have no timed path.
TIED_CLASSES = ('A_BM',)
EXPECTED = {'setup': ('func', 'slow'), 'hold': ('func', 'fast')}


def check_header(path, header, check):
    mode, corner = EXPECTED[check]
    found = (header.get('mode'), header.get('corner'), header.get('check'))
    if found != (mode, corner, check):
        raise TableError(f'{path}: table of {" ".join(map(str, found))}, expected {mode} {corner} {check}')


# -----------------------------------------------------------------------------
# Bank SRAM input pins
# -----------------------------------------------------------------------------

def check_banks(arguments):
    tables = {}
    for check, path in (('setup', arguments.setup), ('hold', arguments.hold)):
        header, figures = read_banks(path)
        check_header(path, header, check)
        tables[check] = figures

    faults = []
    for bank in range(BANKS):
        print(f'Bank {bank}, func mode')
        print(f'  {"pins":<8} {"setup slow":>10} {"hold fast":>10}  worst setup from')
        for pins in PIN_CLASSES:
            cells = []
            for check in ('setup', 'hold'):
                figure = tables[check].get((bank, pins))
                if figure is None:
                    raise TableError(f'bank {bank} has no {pins} row in the {check} table')
                slack = figure['slack']
                if slack is None:
                    cells.append(f'{"tied":>10}')
                    if pins not in TIED_CLASSES:
                        faults.append(f'bank {bank} {pins}: no timed {check} path')
                    continue
                cells.append(f'{slack:>10.3f}')
                if slack < arguments.margin:
                    faults.append(f'bank {bank} {pins}: {check} slack {slack:.3f} ns, below {arguments.margin:.3f} ns')
            source = tables['setup'][(bank, pins)]['startpoint']
            print(f'  {pins:<8} {cells[0]} {cells[1]}  {source}')
        print()
    extra = sorted({key[0] for figures in tables.values() for key in figures} - set(range(BANKS)))
    if extra:
        raise TableError(f'banks {extra} beyond the {BANKS} expected')

    for fault in faults:
        print(f'FAIL: {fault}')
    verdict = 'FAIL' if faults else 'PASS'
    print(f'SRAM PINS {verdict}: {BANKS} banks, {len(PIN_CLASSES)} pin classes, setup at slow and hold at fast, '
          f'margin {arguments.margin:.3f} ns')
    return 1 if faults else 0


# -----------------------------------------------------------------------------
# Worst slack of a layout
# -----------------------------------------------------------------------------

def check_worst(arguments):
    faults = []
    for check, path in (('setup', arguments.setup), ('hold', arguments.hold)):
        header, rows = read_endpoints(path)
        check_header(path, header, check)
        period, worst = float(header['period']), float(header['worst'])
        if abs(period - arguments.period) > 1e-6:
            raise TableError(f'{path}: clk period {period:.3f} ns, expected {arguments.period:.3f} ns')
        mode, corner = EXPECTED[check]
        print(f'  {arguments.label} {mode} {corner} {check}: clk {period:.3f} ns, WNS {worst:.3f} ns, '
              f'TNS {float(header["total"]):.3f} ns, {len(rows)} endpoints')
        for row in rows[:3]:
            print(f'    {row["slack"]:.3f} ns at {row["endpoint"]}, from {row["startpoint"]}')
        if worst < 0:
            faults.append(f'{check} WNS {worst:.3f} ns at {corner}')

    for fault in faults:
        print(f'FAIL: {fault}')
    print(f'{arguments.label.upper()} {"FAIL" if faults else "PASS"}: setup at slow and hold at fast, '
          f'clk {arguments.period:.3f} ns')
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description='Hold timing tables to their limits.')
    commands = parser.add_subparsers(dest='command', required=True)
    banks = commands.add_parser('banks', help='every input pin class of every bank SRAM')
    banks.add_argument('--setup', required=True, help='bank table of func mode, setup at slow')
    banks.add_argument('--hold', required=True, help='bank table of func mode, hold at fast')
    banks.add_argument('--margin', type=float, default=0.0, help='least slack allowed, ns')
    worst = commands.add_parser('worst', help='worst setup and hold slack of a layout')
    worst.add_argument('--setup', required=True, help='endpoint table of func mode, setup at slow')
    worst.add_argument('--hold', required=True, help='endpoint table of func mode, hold at fast')
    worst.add_argument('--period', type=float, required=True, help='clk period that the tables must give, ns')
    worst.add_argument('--label', default='timing', help='name of the check in its verdict line')
    arguments = parser.parse_args()

    try:
        return check_banks(arguments) if arguments.command == 'banks' else check_worst(arguments)
    except (OSError, TableError) as error:
        label = 'SRAM PINS' if arguments.command == 'banks' else arguments.label.upper()
        print(f'{label} FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
