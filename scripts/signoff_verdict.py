#!/usr/bin/env python3
# ----------------------------------------------------------------
# signoff_verdict.py    Exit status of make signoff
# ----------------------------------------------------------------
"""Usage: signoff_verdict.py --failures FILE --listed FILE --reports DIR NAME...

Every sign-off verdict must read PASS, and every failing step must be an
own check of a released revision that the listed file names. A step of
a revision under change, or a flow, hand-off or sign-off step, is never
accepted as listed.
"""
import argparse
import json
import os
import re
import sys

RELEASED = ('a0', 'b0', 'b0_flag')
ROW = re.compile(r'^own-([a-z0-9_]+):(check-[a-z0-9-]+)\s+(\S.*)$')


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
            revision, check, reason = match.groups()
            if revision not in RELEASED:
                problems.append(f'{path}:{number}: revision {revision} is not released, so none of its checks may be listed')
                continue
            listed[(revision, check)] = reason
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
            if len(fields) != 2:
                problems.append(f'{path}:{number}: failure not read: {line.strip()}')
                continue
            failures.append(tuple(fields))
    return failures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--failures', required=True)
    parser.add_argument('--listed', required=True)
    parser.add_argument('--reports', required=True)
    parser.add_argument('names', nargs='+')
    arguments = parser.parse_args()

    errors = 0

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

    for revision, step in failures:
        reason = listed.get((revision, step))
        if reason is not None:
            print(f'LISTED  {revision} {step}: {reason}')
        else:
            print(f'FAIL  {revision} {step}: failed and not listed')
            errors += 1

    for revision, check in sorted(set(listed) - set(failures)):
        print(f'FAIL  {revision} {check}: listed but passed, so its row must be removed')
        errors += 1

    print(f'{len(failures)} failing steps, {errors} not accepted')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
