#!/usr/bin/env python3
"""Writes excerpts of a sign-off run's power and timing reports for the run records.

Usage: signoff_excerpts.py RUN_NAME SIGNOFF_DIR > runs/FILE.txt
SIGNOFF_DIR is the folder of a whole sign-off run (report.json, timing/). A missing report or a
report without a path stops the script with an error.
"""
import json
import re
import sys


def paths(report):
    """The timed paths of an OpenSTA report, with their slack, worst first."""
    text = open(report).read()
    found = []
    for index, chunk in enumerate(text.split('\nStartpoint: ')):
        chunk = ('Startpoint: ' + chunk) if index else chunk
        match = re.search(r'(-?\d+\.\d+)\s+slack', chunk)
        if match:
            found.append((float(match.group(1)), chunk.rstrip()))
    if not found:
        sys.exit(f'signoff_excerpts: no path in {report}')
    return sorted(found, key=lambda item: item[0])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run, folder = sys.argv[1:]
    report = json.load(open(f'{folder}/report.json'))
    power = report['checks']['power']
    slack = report['checks']['slack']
    print(f"Excerpts of the sign-off's power and timing reports of {run}, written by")
    print('flow/signoff_excerpts.py from the run\'s report.json and the slack check\'s path reports.')
    print()
    print('Power check (workload run, mode func, typical corner)')
    print('-----------------------------------------------------')
    for item in power['items']:
        print(f"{item['status']:5} {item['name']}: {item['text']}")
    print()
    print("Power figures of the check, mW:")
    for name, figure in power['figures'].items():
        if name.endswith('_mw'):
            print(f"  {name:26} {figure['value']:.3f}")
    print()
    print('Slack check items, mode func')
    print('----------------------------')
    for item in slack['items']:
        if '/func/' in item['name']:
            print(f"{item['status']:5} {item['name']}: {item['text']}")
    for title, path in [
            ('Worst setup path, mode func, slow corner', 'timing/func/slow_1p08V_125C/setup.rpt'),
            ('Worst hold path, mode func, fast corner', 'timing/func/fast_1p32V_m40C/hold.rpt')]:
        print()
        print(title)
        print('-' * len(title))
        print(paths(f'{folder}/{path}')[0][1])


if __name__ == '__main__':
    main()
