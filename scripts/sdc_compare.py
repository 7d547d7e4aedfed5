#!/usr/bin/env python3
# =============================================================================
# sdc_compare.py    Hand-off SDC timing against the mode's own SDC
# =============================================================================

import argparse
import sys


def read_times(path):
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['item', 'side', 'slack']:
            raise ValueError(f'{path}: unexpected header {header}')
        times = {}
        for line in handle:
            if not line.strip():
                continue
            item, side, slack = line.rstrip('\n').split('\t')
            times[(item, side)] = None if slack == 'none' else float(slack)
    if not any(key[0] == 'wns' for key in times) or not any(key[0].startswith('port ') for key in times):
        raise ValueError(f'{path} lacks the design or the port figures')
    return times


def compare(mode_times, handoff_times, bound_ns):
    failures = []
    largest = 0.0
    for key in sorted(set(mode_times) | set(handoff_times)):
        if key not in mode_times or key not in handoff_times:
            failures.append(f'{key[0]} {key[1]}: only under one of the two SDCs')
            continue
        own, handoff = mode_times[key], handoff_times[key]
        if own is None or handoff is None:
            if own is not handoff:
                failures.append(f'{key[0]} {key[1]}: constrained under one SDC only ({own} against {handoff})')
            continue
        difference = handoff - own
        largest = max(largest, abs(difference))
        if abs(difference) > bound_ns:
            failures.append(f'{key[0]} {key[1]}: {handoff:.4f} ns against {own:.4f} ns')
    return largest, failures


def main():
    parser = argparse.ArgumentParser(description='Compare the timing of the hand-off SDCs with the mode SDCs.')
    parser.add_argument('--revision', required=True)
    parser.add_argument('--case', action='append', required=True,
                        help='MODE,CORNER,MODE_TIMES,HANDOFF_TIMES for each mode and corner')
    parser.add_argument('--bound-ps', type=float, default=1.0)
    parser.add_argument('--output')
    arguments = parser.parse_args()

    bound_ns = arguments.bound_ps / 1000.0
    rows = []
    details = []
    total_failures = 0
    try:
        for case in arguments.case:
            mode, corner, mode_path, handoff_path = case.split(',')
            mode_times = read_times(mode_path)
            handoff_times = read_times(handoff_path)
            largest, failures = compare(mode_times, handoff_times, bound_ns)
            total_failures += len(failures)
            details.extend(f'{mode:<8} {corner:<5} {failure}' for failure in failures)
            ports = sum(1 for key, value in mode_times.items() if key[0].startswith('port ') and value is not None)
            rows.append(f'{mode:<8} {corner:<5} {mode_times[("wns", "max")]:>9.4f} {mode_times[("tns", "max")]:>9.4f} '
                        f'{mode_times[("wns", "min")]:>9.4f} {mode_times[("tns", "min")]:>9.4f} {ports:>6} '
                        f'{largest * 1000:>8.2f}  {"FAIL" if failures else "ok"}')
    except (OSError, ValueError, KeyError) as error:
        print(f'sdc_compare: {error}', file=sys.stderr)
        return 2

    header = [
        f'Hand-off SDC against the mode SDC ({arguments.revision})',
        '',
        'Each mode is timed on the routed block with its extracted SPEF, once with',
        'its own SDC and once with the hand-off SDC of the corner. Compared are the',
        'setup and hold WNS and TNS and the worst setup and hold slack from each',
        'input and to each output. The figures below are the mode SDC\'s, in ns;',
        'ports counts the constrained port paths, and diff is the largest',
        f'difference in ps. The bound is {arguments.bound_ps:g} ps.',
        '',
        f'{"mode":<8} {"corner":<5} {"setup":>9} {"TNS":>9} {"hold":>9} {"TNS":>9} {"ports":>6} {"diff":>8}  status',
    ]
    summary = f'{len(rows)} cases, {total_failures} figures beyond the bound'
    report = '\n'.join(header + rows + [''] + details + ([''] if details else []) + [summary]) + '\n'
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(report)
    print('\n'.join(rows + details[:20] + [summary]))
    return 1 if total_failures else 0


if __name__ == '__main__':
    sys.exit(main())
