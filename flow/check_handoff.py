#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py  A hand-off folder holds what its sign-off runs read
# ==============================================================================
#
# Usage: flow/check_handoff.py --folder DIR --report LEVEL=REPORT.json...
#            --pair HANDOFF_FILE=BUILD_FILE:LEVEL[+LEVEL]...
#            --written HANDOFF_FILE=SOURCE:LEVEL:MARKER...
#            --unread HANDOFF_FILE:REASON...
#
# The sign-off command records the checksum of every file it reads. Each
# pair names a hand-off file, the build file it was copied from and the
# levels whose sign-off reports must show that build file with the same
# checksum. The cluster's views and GDS are read by the top's run, so the
# top was timed against exactly the views that are handed off. A written
# file is no copy: its source must be the file that the level's sign-off
# read, and the marker of the check that compared the two must hold the
# written file's checksum. Every file of the folder is paired, written or
# listed as unread with its reason.
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    sums = {}
    with open(os.path.join(folder, 'MANIFEST.txt')) as handle:
        lines = handle.read().splitlines()
    for line in lines[3:]:
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise ValueError(f'unread manifest line: {line!r}')
        sums[os.path.normpath(fields[1])] = fields[0]
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--report', action='append', default=[])
    parser.add_argument('--pair', action='append', default=[])
    parser.add_argument('--written', action='append', default=[])
    parser.add_argument('--unread', action='append', default=[])
    args = parser.parse_args()

    failures = []
    reports = {}
    for entry in args.report:
        level, path = entry.split('=', 1)
        with open(path) as handle:
            report = json.load(handle)
        if not isinstance(report.get('inputs'), dict) or not report['inputs']:
            raise ValueError(f'{path} lists no inputs')
        reports[level] = report
        print(f'{args.name}: report {level} {path}: {report.get("name")} {report.get("verdict")}')

    # Manifest against the folder's files
    manifest = read_manifest(args.folder)
    present = set()
    for root, _, files in os.walk(args.folder):
        for name in files:
            relative = os.path.normpath(os.path.relpath(os.path.join(root, name), args.folder))
            if relative != 'MANIFEST.txt':
                present.add(relative)
    for relative in sorted(set(manifest) | present):
        if relative not in present:
            failures.append(f'{relative}: in the manifest but not in the folder')
        elif relative not in manifest:
            failures.append(f'{relative}: in the folder but not in the manifest')
        elif sha256(os.path.join(args.folder, relative)) != manifest[relative]:
            failures.append(f'{relative}: differs from its manifest checksum')

    # Hand-off files against the sign-off reports' inputs
    judged = set()
    for entry in args.pair:
        handoff, rest = entry.split('=', 1)
        build, levels = rest.rsplit(':', 1)
        handoff = os.path.normpath(handoff)
        judged.add(handoff)
        expected = manifest.get(handoff)
        if expected is None:
            failures.append(f'{handoff}: not in the hand-off folder')
            continue
        for level in levels.split('+'):
            if level not in reports:
                raise ValueError(f'no report given for level {level}')
            recorded = reports[level]['inputs'].get(build)
            if recorded is None:
                failures.append(f'{handoff}: the {level} sign-off did not read {build}')
            elif recorded != expected:
                failures.append(f'{handoff}: differs from {build} as the {level} sign-off read it')
            else:
                print(f'{args.name}: {handoff} is {build} as the {level} sign-off read it')

    # Hand-off files written from signed-off sources
    for entry in args.written:
        handoff, rest = entry.split('=', 1)
        source, level, marker = rest.split(':')
        handoff = os.path.normpath(handoff)
        judged.add(handoff)
        expected = manifest.get(handoff)
        if expected is None:
            failures.append(f'{handoff}: not in the hand-off folder')
            continue
        if level not in reports:
            raise ValueError(f'no report given for level {level}')
        recorded = reports[level]['inputs'].get(source)
        if recorded is None:
            failures.append(f'{handoff}: the {level} sign-off did not read {source}')
        elif recorded != sha256(source):
            failures.append(f'{handoff}: {source} differs from the file that the {level} sign-off read')
        elif not os.path.exists(marker):
            failures.append(f'{handoff}: no check passed it ({marker} is missing)')
        else:
            with open(marker) as handle:
                checked = handle.read().split()
            if not checked or checked[0] != expected:
                failures.append(f'{handoff}: differs from the file that passed {marker}')
            else:
                print(f'{args.name}: {handoff} written from {source} as the {level} sign-off read it, '
                      f'its budgets compared in a plain session ({marker})')

    for entry in args.unread:
        handoff, reason = entry.split(':', 1)
        handoff = os.path.normpath(handoff)
        if handoff not in manifest:
            failures.append(f'{handoff}: not in the hand-off folder')
        judged.add(handoff)
        print(f'{args.name}: {handoff} not read by a sign-off run ({reason})')

    for relative in sorted(set(manifest) - judged):
        failures.append(f'{relative}: neither paired with a sign-off input nor listed as unread')

    for failure in failures:
        print(f'{args.name}: FAIL {failure}')
    paired = len(judged) - len(args.written) - len(args.unread)
    print(f'{args.name}: {paired} files as signed off, {len(args.written)} written from signed-off sources, '
          f'{len(args.unread)} not read by sign-off, {len(failures)} failures')
    print(f'{args.name}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f'check_handoff: FAIL {error}')
        sys.exit(1)
