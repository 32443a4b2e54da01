#!/usr/bin/env python3
"""Sets the worst slacks read from the hand-off folder beside the signed-off ones.

usage: handoff_compare.py REPORT_JSON RESULT...

REPORT_JSON is the sign-off run's report of the level; each RESULT is one line written by
checks/handoff_timing.tcl for one mode and corner. Prints one row a mode, corner and check with both
slacks and their difference, and the mean register clock latency. Exits 1 on a result that it cannot
parse or a figure that the report lacks: a comparison that cannot be made is no match.
"""
import json
import re
import sys

LINE = re.compile(r'^(\S+) (\S+) (\S+) setup_wns_ps (\S+) hold_wns_ps (\S+) register_latency_ps (\S+) registers (\d+)$')


def figure(figures, check, mode, corner):
    """The signed-off slack in ps of a check in a mode and corner, or None."""
    wanted = f'{check}_slack_{mode}_{corner}_ns'.lower()
    for name, value in figures.items():
        if name.lower() == wanted:
            return float(value) * 1000.0
    return None


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    figures = report.get('figures')
    if not isinstance(figures, dict) or not figures:
        print(f'FAIL {sys.argv[1]} holds no figures')
        return 1
    failed = False
    rows = []
    for path in sys.argv[2:]:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != 1 or not LINE.match(lines[0]):
            print(f'FAIL {path}: not one result line: {lines[:2]}')
            failed = True
            continue
        design, mode, corner, setup, hold, latency, registers = LINE.match(lines[0]).groups()
        for check, value in (('setup', float(setup)), ('hold', float(hold))):
            signed = figure(figures, check, mode, corner)
            if signed is None:
                # the typical corner is read for the clock latency only where sign-off gives no slack there
                if corner.lower() == 'tt':
                    rows.append(f'{design:14} {mode:6} {corner:3} {check:6} {value:10.1f} {"-":>10} {"-":>8}')
                    continue
                print(f'FAIL {sys.argv[1]} has no {check} slack for {mode} at {corner}')
                failed = True
                continue
            rows.append(f'{design:14} {mode:6} {corner:3} {check:6} {value:10.1f} {signed:10.1f} {value - signed:+8.1f}')
        rows.append(f'{design:14} {mode:6} {corner:3} latency {float(latency):9.1f} ps mean over {registers} registers')
    print('hand-off read alone against sign-off, worst slack in ps: level, mode, corner, check, hand-off, '
          'sign-off, difference')
    print('\n'.join(rows))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
