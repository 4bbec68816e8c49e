#!/usr/bin/env python3
# ==============================================================================
# check_handoff_sdc.py  A hand-off SDC gives the signed-off port budgets
# ==============================================================================
#
# Usage: flow/check_handoff_sdc.py --name NAME --sdc HANDOFF.sdc
#            --reference SIGNOFF_TABLE --plain PLAIN_TABLE [--tolerance PS]
#
# Both tables come from port_budgets.tcl on one layout: the reference from
# the sign-off's constraints read with the clock tree flag set, the other
# from the hand-off SDC read in a plain session. Every port delay (clock,
# reference pin and value), every port arrival and required time, both
# worst slacks and every other constraint must agree. The SDC must source
# nothing and name none of the sign-off's procedures.
import argparse
import collections
import re
import sys

SIGNOFF_NAMES = ('/opt/signoff', 'clock_tree_built', 'at_mean_arrival', 'mean_clock_arrival')
SHOWN = 20


class Table:
    def __init__(self, path):
        self.delays = collections.defaultdict(list)
        self.times = collections.defaultdict(list)
        self.slacks = {}
        self.constraints = collections.Counter()
        self.read = []
        with open(path) as handle:
            for number, line in enumerate(handle.read().splitlines(), 1):
                if not line.strip():
                    continue
                kind, _, rest = line.partition(' ')
                fields = rest.split()
                if kind == 'delay' and len(fields) == 7:
                    direction, port, edge, side, clock, reference, value = fields
                    self.delays[(direction, port, edge, side, clock)].append((reference, number_of(value, path, number)))
                elif kind == 'time' and len(fields) == 6:
                    direction, port, edge, side, clock, value = fields
                    # '---' stands for no time at all, which must agree too
                    if value != '---':
                        number_of(value, path, number)
                    self.times[(direction, port, edge, side, clock)].append(value)
                elif kind == 'slack' and len(fields) == 2:
                    self.slacks[fields[0]] = number_of(fields[1], path, number)
                elif kind == 'constraint':
                    self.constraints[rest] += 1
                elif kind == 'read':
                    self.read.append(rest)
                else:
                    raise ValueError(f'{path} line {number} unread: {line[:80]!r}')
        for values in list(self.delays.values()) + list(self.times.values()):
            values.sort()

    def ports(self):
        return {key[1] for key in self.delays}


def number_of(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f'{path} line {number}: {text!r} is no number')
    if value != value or value in (float('inf'), float('-inf')):
        raise ValueError(f'{path} line {number}: {text!r} is no finite number')
    return value


def label(key):
    direction, port, edge, side, clock = key
    return f'{port} {direction} {edge} {side} {clock}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--plain', required=True)
    parser.add_argument('--tolerance', type=float, default=0.1)
    args = parser.parse_args()
    tolerance = args.tolerance
    failures = []

    # The file as text
    with open(args.sdc) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            code = line.split('#', 1)[0] if line.lstrip().startswith('#') else line
            if re.match(r'\s*source\b', code):
                failures.append(f'{args.sdc} line {number} sources a file: {line.strip()[:80]}')
            for name in SIGNOFF_NAMES:
                if name in code:
                    failures.append(f'{args.sdc} line {number} names {name}')

    reference = Table(args.reference)
    plain = Table(args.plain)
    if not reference.delays:
        raise ValueError(f'{args.reference} holds no port delay')
    if reference.read:
        raise ValueError(f'{args.reference} holds lines of a plain read')

    # The plain read
    for line in plain.read:
        failures.append(f'plain read: {line}')

    # Port delays
    largest_delay = 0.0
    common = reference.ports() & plain.ports()
    for port in sorted(reference.ports() - plain.ports()):
        failures.append(f'{port}: no port delay in the plain session')
    for port in sorted(plain.ports() - reference.ports()):
        failures.append(f'{port}: port delay in the plain session only')
    for key in sorted(set(reference.delays) | set(plain.delays)):
        expected = reference.delays.get(key, [])
        found = plain.delays.get(key, [])
        if key[1] not in common:
            continue
        if len(expected) != len(found):
            failures.append(f'{label(key)}: {len(found)} delays in the plain session, {len(expected)} as signed off')
            continue
        for (expected_pin, expected_value), (found_pin, found_value) in zip(expected, found):
            difference = abs(found_value - expected_value)
            largest_delay = max(largest_delay, difference)
            if found_pin != expected_pin:
                failures.append(f'{label(key)}: counts from {found_pin}, signed off from {expected_pin}')
            if difference > tolerance:
                failures.append(f'{label(key)}: {found_value:.4f} ps, signed off {expected_value:.4f} ps')

    # Arrival and required times at the ports
    largest_time = 0.0
    for key in sorted(set(reference.times) | set(plain.times)):
        expected = reference.times.get(key, [])
        found = plain.times.get(key, [])
        if len(expected) != len(found):
            failures.append(f'{label(key)}: {len(found)} times in the plain session, {len(expected)} as signed off')
            continue
        for expected_value, found_value in zip(expected, found):
            if '---' in (expected_value, found_value):
                if found_value != expected_value:
                    failures.append(f'{label(key)}: time {found_value}, signed off {expected_value}')
                continue
            difference = abs(float(found_value) - float(expected_value))
            largest_time = max(largest_time, difference)
            if difference > tolerance:
                failures.append(f'{label(key)}: time {found_value} ps, signed off {expected_value} ps')

    for side in ('max', 'min'):
        if side not in reference.slacks or side not in plain.slacks:
            failures.append(f'worst {side} slack missing')
        elif abs(plain.slacks[side] - reference.slacks[side]) > tolerance:
            failures.append(f'worst {side} slack {plain.slacks[side]:.4f} ps, signed off {reference.slacks[side]:.4f} ps')

    # Clocks, exceptions and environment
    for text, count in sorted((reference.constraints - plain.constraints).items()):
        failures.append(f'missing in the plain session ({count}x): {text[:100]}')
    for text, count in sorted((plain.constraints - reference.constraints).items()):
        failures.append(f'in the plain session only ({count}x): {text[:100]}')

    for failure in failures[:SHOWN]:
        print(f'{args.name}: FAIL {failure}')
    if len(failures) > SHOWN:
        print(f'{args.name}: FAIL and {len(failures) - SHOWN} more')
    references = sorted({pin for values in reference.delays.values() for pin, _ in values})
    print(f'{args.name}: {len(reference.ports())} ports, {sum(map(len, reference.delays.values()))} delays, '
          f'{sum(map(len, reference.times.values()))} times, {sum(reference.constraints.values())} other constraints; '
          f'reference pins {" ".join(references)}')
    print(f'{args.name}: largest difference {largest_delay:.4f} ps in delays, {largest_time:.4f} ps in times, '
          f'{len(failures)} failures')
    print(f'{args.name}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'check_handoff_sdc: FAIL {error}')
        sys.exit(1)
