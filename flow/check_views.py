#!/usr/bin/env python3
# ==============================================================================
# check_views.py  A level's timing views at SS, TT and FF differ as corners do
# ==============================================================================
#
# Usage: flow/check_views.py --name NAME --ss SS.lib --tt TT.lib --ff FF.lib
#
# A view written with several corners loaded takes the slow corner's delays
# into the fast view, which hides hold misses at the level above. Each view
# is read group by group; every pin and timing arc must stand in all three,
# and every clock-to-output arc's least delay (its table's smallest entry:
# the tables' grids differ by corner) must be least at FF and greatest at SS. An unread line, a missing arc or no clock-to-
# output arc at all fails.
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f'unread text at offset {position}: {text[position:position + 40]!r}')
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ('string', string[1:-1])
        elif punctuation is not None:
            yield ('punct', punctuation)
        elif word is not None:
            yield ('word', word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value:
            found = stream[index] if index < len(stream) else 'the end'
            raise ValueError(f'expected {value!r}, found {found}')
        index += 1

    def statement(parent):
        nonlocal index
        kind, name = stream[index]
        if kind != 'word':
            raise ValueError(f'expected a name, found {name!r}')
        index += 1
        if stream[index][1] == ':':
            index += 1
            values = []
            while stream[index][1] != ';':
                values.append(stream[index][1])
                index += 1
            index += 1
            parent.attributes[name] = ' '.join(values)
            return
        expect('(')
        arguments = []
        while stream[index][1] != ')':
            if stream[index][1] != ',':
                arguments.append(stream[index][1])
            index += 1
        index += 1
        if stream[index][1] == '{':
            index += 1
            group = Group(name, arguments)
            while stream[index][1] != '}':
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index][1] == ';':
                index += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group('root', [])
    while index < len(stream):
        statement(root)
    libraries = [group for group in root.groups if group.kind == 'library']
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups, one expected')
    return libraries[0]


def numbers(table):
    values = []
    for row in table.complex.get('values', []):
        for entry in row:
            values.extend(float(value) for value in entry.replace('\\', '').split(',') if value.strip())
    return values


def arcs(library):
    """Every timing arc by (pin, related pin, type, early or late) with its tables."""
    found = {}
    pins = set()
    for cell in library.groups:
        if cell.kind != 'cell':
            continue
        members = []
        for pin in cell.groups:
            if pin.kind == 'pin':
                members.append(pin)
            elif pin.kind == 'bus':
                members.extend(bit for bit in pin.groups if bit.kind == 'pin')
                if any(group.kind == 'timing' for group in pin.groups):
                    raise ValueError(f'bus {pin.arguments[0]} holds timing outside its bits')
        for pin in members:
            pin_name = pin.arguments[0]
            pins.add(pin_name)
            for timing in pin.groups:
                if timing.kind != 'timing':
                    continue
                related = timing.attributes.get('related_pin', '').strip('"')
                kind = timing.attributes.get('timing_type', 'combinational')
                early = 'sdf_cond' in timing.attributes
                key = (pin_name, related, kind, 'early' if early else 'late')
                tables = {table.kind: numbers(table) for table in timing.groups}
                if key in found:
                    raise ValueError(f'arc {key} stands twice')
                found[key] = tables
    return pins, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--ss', required=True)
    parser.add_argument('--tt', required=True)
    parser.add_argument('--ff', required=True)
    options = parser.parse_args()

    failures = []
    views = {}
    for corner, path in (('SS', options.ss), ('TT', options.tt), ('FF', options.ff)):
        try:
            with open(path) as handle:
                library = parse(handle.read())
        except (OSError, ValueError, IndexError) as error:
            print(f'{options.name}: FAIL, {path} not read: {error}')
            return 1
        views[corner] = arcs(library)
        print(f'{options.name}: {corner} view {path}: {len(views[corner][0])} pins, {len(views[corner][1])} arcs')

    reference_pins, reference_arcs = views['SS']
    for corner in ('TT', 'FF'):
        pins, found = views[corner]
        if pins != reference_pins:
            failures.append(f'{corner} pins differ from SS: {sorted(pins ^ reference_pins)[:5]}')
        if set(found) != set(reference_arcs):
            failures.append(f'{corner} arcs differ from SS: {sorted(set(found) ^ set(reference_arcs))[:5]}')

    ordered = 0
    for key, tables in sorted(reference_arcs.items()):
        if key[2] not in ('rising_edge', 'falling_edge'):
            continue
        for table in ('cell_rise', 'cell_fall'):
            if table not in tables:
                continue
            series = [views[corner][1].get(key, {}).get(table) for corner in ('FF', 'TT', 'SS')]
            if any(not values for values in series):
                failures.append(f'{key} {table}: missing at some corner')
                continue
            ff, tt, ss = (min(values) for values in series)
            if ff < tt < ss:
                ordered += 1
            else:
                failures.append(f'{key} {table}: least delay FF {ff}, TT {tt}, SS {ss} not in corner order')
    if ordered == 0:
        failures.append('no clock-to-output delay table found')

    print(f'{options.name}: {ordered} clock-to-output delay tables in corner order (least delay FF < TT < SS)')
    for failure in failures[:20]:
        print(f'{options.name}: {failure}')
    if len(failures) > 20:
        print(f'{options.name}: and {len(failures) - 20} more')
    print(f'{options.name}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
