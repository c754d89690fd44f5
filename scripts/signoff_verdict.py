#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_verdict.py    Exit status of make signoff
# ----------------------------------------------------------------
"""Usage: signoff_verdict.py --failures FILE --listed FILE --reports DIR NAME...

Every sign-off verdict must read PASS, and every failing step must be an
own check of a released revision that the listed file names. A step that
failed on named items is accepted only when each item has a row of its
own or the step has one. The item bench means the run could not be
judged, so it is never accepted. A step of a revision under change, or a
flow, hand-off or sign-off step, is never accepted as listed.
"""
import argparse
import json
import os
import re
import sys

RELEASED = ('a0', 'b0', 'b0_flag')
ROW = re.compile(r'^own-([a-z0-9_]+):(check-[a-z0-9-]+)(?::([a-z0-9_]+))?\s+(\S.*)$')
BENCH = 'bench'


def read_listed(path):
    listed = {}
    problems = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text.startswith('own-'):
                continue
            match = ROW.match(text)
            if not match:
                problems.append(f'{path}:{number}: own row not read: {text}')
                continue
            revision, check, item, reason = match.groups()
            if revision not in RELEASED:
                problems.append(f'{path}:{number}: revision {revision} is not released, so none of its checks may be listed')
                continue
            if item == BENCH:
                problems.append(f'{path}:{number}: the item bench may never be listed')
                continue
            listed[(revision, check, item)] = reason
    return listed, problems


def read_failures(path):
    failures = []
    problems = []
    if not os.path.exists(path):
        return failures, problems
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2:
                problems.append(f'{path}:{number}: failure not read: {line.strip()}')
                continue
            failures.append((fields[0], fields[1], tuple(fields[2:])))
    return failures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--failures', required=True)
    parser.add_argument('--listed', required=True)
    parser.add_argument('--reports', required=True)
    parser.add_argument('names', nargs='+')
    arguments = parser.parse_args()

    errors = 0

    # Sign-off verdicts
    for name in arguments.names:
        path = os.path.join(arguments.reports, name, 'report.json')
        try:
            with open(path) as stream:
                verdict = json.load(stream)['verdict']
        except (OSError, ValueError, KeyError) as problem:
            print(f'FAIL  sign-off {name}: no verdict read from {path} ({problem})')
            errors += 1
            continue
        if verdict == 'PASS':
            print(f'PASS  sign-off {name}: SIGNOFF PASS')
        else:
            print(f'FAIL  sign-off {name}: SIGNOFF {verdict}')
            errors += 1

    listed, problems = read_listed(arguments.listed)
    failures, more = read_failures(arguments.failures)
    for problem in problems + more:
        print(f'FAIL  {problem}')
        errors += 1

    # Failing steps and their items
    used = set()
    items_failed = 0
    for revision, step, items in failures:
        whole = (revision, step, None)
        if whole in listed:
            used.add(whole)

        # A step that failed without items, or on its bench, says nothing
        # of its listed items, so their rows are not taken as passed.
        if not items or BENCH in items:
            used.update(key for key in listed if key[:2] == (revision, step))

        if not items:
            if whole in listed:
                print(f'LISTED  {revision} {step}: {listed[whole]}')
            else:
                print(f'FAIL  {revision} {step}: failed and not listed')
                errors += 1
            continue
        for item in items:
            items_failed += 1
            key = (revision, step, item)
            if item == BENCH:
                print(f'FAIL  {revision} {step} {item}: the run could not be judged, which no row can list')
                errors += 1
            elif key in listed:
                used.add(key)
                print(f'LISTED  {revision} {step} {item}: {listed[key]}')
            elif whole in listed:
                print(f'LISTED  {revision} {step} {item}: {listed[whole]}')
            else:
                print(f'FAIL  {revision} {step} {item}: failed and not listed')
                errors += 1

    # Rows with nothing failed under them
    for revision, check, item in sorted(set(listed) - used, key=lambda key: (key[0], key[1], key[2] or '')):
        name = f'{revision} {check} {item}' if item else f'{revision} {check}'
        print(f'FAIL  {name}: listed but passed, so its row must be removed')
        errors += 1

    print(f'{len(failures)} failing steps with {items_failed} failed items, {errors} not accepted')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
