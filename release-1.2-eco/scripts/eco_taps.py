#!/usr/bin/env python3
"""Base paths through the nets that a metal-only change taps, before and after it.

Reads the logs of scripts/eco_paths.tcl run with ECO_PATHS_TAPS on the base and on the
changed layout (lines 'eco_paths: tap NET MODE CORNER setup|hold slack X ps to ENDPOINT')
and prints, for each tapped net, the worst slack of a base path through it on both, and
how far it moved.

    python3 scripts/eco_taps.py --base base-SS.log base-FF.log --changed eco-SS.log eco-FF.log
"""
import argparse
import re
import sys

LINE = re.compile(r'^eco_paths: tap (\S+) (\S+) (\S+) (setup|hold) slack (\S+) ps to (\S+)', re.M)


def read(paths):
    rows = {}
    for path in paths:
        with open(path) as stream:
            for net, mode, corner, side, slack, endpoint in LINE.findall(stream.read()):
                rows[(net, mode, corner, side)] = (float(slack), endpoint)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--base', nargs='+', required=True)
    parser.add_argument('--changed', nargs='+', required=True)
    args = parser.parse_args()
    base, changed = read(args.base), read(args.changed)
    if not base or not changed:
        print('eco_taps: FAIL no figures read')
        return 1
    moved = 0
    for key in sorted(base):
        if key not in changed:
            print(f'eco_taps: FAIL {" ".join(key)} has no figure on the changed layout')
            return 1
        before, after = base[key][0], changed[key][0]
        shift = after - before
        moved += abs(shift) >= 1.0
        print(f'eco_taps: {" ".join(key)} base {before:.1f} ps, changed {after:.1f} ps, '
              f'{"moved" if abs(shift) >= 1.0 else "same"} {shift:+.1f} ps (to {changed[key][1]})')
    nets = {key[0] for key in base}
    print(f'eco_taps: PASS {len(nets)} tapped nets compared, {moved} figures moved by 1 ps or more')
    return 0


if __name__ == '__main__':
    sys.exit(main())
