#!/usr/bin/env python3
# ==============================================================================
# eco_report.py  Change report of a late change against its start
# ==============================================================================

import argparse
import hashlib
import re
import sys

SKIPPED = re.compile(r'^(FILLER|DECAP|TAPCELL)')
MACROS = re.compile(r'^(fakeram7_|cdu_cluster$)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def read_def(path):
    design = {'cells': {}, 'nets': {}, 'clock_nets': {}, 'pins': [], 'outline': [], 'power': hashlib.sha256()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ''
            if section is None:
                if head in ('COMPONENTS', 'NETS', 'PINS', 'SPECIALNETS'):
                    section = head
                    body = []
                elif head in ('DIEAREA', 'ROW'):
                    design['outline'].append(line.strip())
                continue
            if head == 'END':
                take_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def take_section(design, section, body):
    if section == 'PINS':
        design['pins'] = [' '.join(line.split()) for line in body]
        return
    if section == 'SPECIALNETS':
        for line in body:
            design['power'].update(line.encode())
        return
    for statement in statements(body):
        words = statement.split()
        if len(words) < 3 or words[0] != '-':
            continue
        if section == 'COMPONENTS':
            place = re.search(r'\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
            where = place.group(1, 2, 3, 4) if place else None
            design['cells'][words[1]] = (words[2], where)
            continue
        name = words[1]
        cut = statement.find('+')
        connections = CONNECTION.findall(statement[:cut] if cut >= 0 else statement)
        routing = statement[cut:] if cut >= 0 else ''
        design['nets'][name] = hashlib.sha256(routing.encode()).hexdigest()
        if '+ USE CLOCK' in statement:
            design['clock_nets'][name] = set(connections)


def count_cells(path):
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                if not SKIPPED.match(line.split()[2]):
                    count += 1
    return count


def clock_cells(design):
    cells = {}
    for connections in design['clock_nets'].values():
        for inst, pin in connections:
            if pin in ('Y', 'GCLK'):
                cells[inst] = design['cells'].get(inst)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--share', type=float, default=0.005)
    parser.add_argument('--frozen', help='DEF of the frozen level whose cells set the budget; default the start')
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    start = read_def(options.start)
    final = read_def(options.final)
    lines = []
    failed = False

    def note(text):
        lines.append(text)

    def fail(text):
        nonlocal failed
        failed = True
        lines.append('FAIL  ' + text)

    # Cells
    # Macros count among the cells, as in the specification's figures
    def counted(design):
        return {name: cell for name, cell in design['cells'].items() if not SKIPPED.match(cell[0])}

    before = counted(start)
    after = counted(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])
    changed = len(added) + len(removed) + len(set(resized) | set(moved))
    frozen = count_cells(options.frozen) if options.frozen else len(before)
    budget = int(options.share * frozen)

    note(f'{options.name}: change report against {options.start}')
    note('')
    note(f'{"cells at the start":<28} {len(before):>8}')
    note(f'{"cells at the end":<28} {len(after):>8}')
    note(f'{"added":<28} {len(added):>8}')
    note(f'{"removed":<28} {len(removed):>8}')
    note(f'{"resized":<28} {len(resized):>8}')
    note(f'{"moved":<28} {len(moved):>8}')
    note(f'{"changed in all":<28} {changed:>8}')
    note(f'{"cells of the frozen level":<28} {frozen:>8}')
    note(f'{"budget ({:.1f}%)".format(100 * options.share):<28} {budget:>8}')

    nets_before = start['nets']
    nets_after = final['nets']
    rerouted = sum(1 for name, routing in nets_after.items() if nets_before.get(name) != routing)
    gone = sum(1 for name in nets_before if name not in nets_after)
    note(f'{"nets rerouted or new":<28} {rerouted:>8}')
    note(f'{"nets removed":<28} {gone:>8}')
    note('')
    if changed > budget:
        fail(f'{changed} cells changed, over the budget of {budget}')

    # Frozen items
    macros_before = {name: cell for name, cell in start['cells'].items() if MACROS.match(cell[0])}
    macros_after = {name: cell for name, cell in final['cells'].items() if MACROS.match(cell[0])}
    if macros_before != macros_after:
        fail('macros differ in name, master or place')
    else:
        note(f'macros unchanged ({len(macros_before)})')

    if start['pins'] != final['pins']:
        fail('pins differ')
    else:
        note(f'pins unchanged ({len(start["pins"])} lines)')

    if start['outline'] != final['outline']:
        fail('die area or rows differ')
    else:
        note('die area and rows unchanged')

    if start['power'].hexdigest() != final['power'].hexdigest():
        fail('power grid differs')
    else:
        note('power grid unchanged')

    # The clock tree keeps its cells and places, and its leaves their sinks.
    # Sinks that the change added or removed are listed, nothing else may move.
    tree_before = clock_cells(start)
    tree_after = clock_cells(final)
    if tree_before != tree_after:
        differ = sorted(set(tree_before.items()) ^ set(tree_after.items()))
        fail(f'clock tree cells differ: {differ[:5]}')
    else:
        note(f'clock tree cells unchanged ({len(tree_before)})')
    new_sinks = []
    for net, connections in final['clock_nets'].items():
        old = start['clock_nets'].get(net)
        if old is None:
            fail(f'clock net {net} is new')
            continue
        for inst, pin in sorted(connections - old):
            if inst in added:
                new_sinks.append(f'{inst}/{pin} on {net}')
            else:
                fail(f'{inst}/{pin} joined clock net {net}')
        for inst, pin in sorted(old - connections):
            if inst not in removed:
                fail(f'{inst}/{pin} left clock net {net}')
    for net in start['clock_nets']:
        if net not in final['clock_nets']:
            fail(f'clock net {net} is gone')
    note(f'clock sinks added by the change: {len(new_sinks)}')
    for sink in new_sinks:
        note(f'  {sink}')

    note('')
    for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        for name in names:
            cell = after.get(name) or before.get(name)
            note(f'cell {title:<8} {name} {cell[0]}')

    note('')
    note(f'{options.name}: {"FAIL" if failed else "PASS"}')
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        if not line.startswith('cell '):
            print(line)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
