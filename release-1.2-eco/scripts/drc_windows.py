#!/usr/bin/env python3
"""Which of the sign-off DRC's windows cover the nets that a metal-only change routed.

The sign-off command's DRC reads a sample of windows of the die (its notes say how many).
This script reads the windows that it wrote (drc/window*.gds in the sign-off's folder),
takes each window's box as the common part of its layers' extents, and compares them
with the wire boxes of the nets that the change routed again (the change stage's log
names them, and the changed layout's DEF holds their wires). With the base's DEF it also
finds the nets that the stage did not touch but whose wires differ, where the detailed
router reworked a neighbour while repairing its markers, and compares the box of their
changed shapes alone. It reports each net with the windows that overlap its box, and the
nets that no window covers. It judges nothing: a net outside every window is one whose
new metal the sign-off's DRC did not read.

    $PYTHON_EXE scripts/drc_windows.py --drc build/signoff-eco/drc \
        --log build/mld/eco/logs/spare_eco.log --def build/mld/eco/final.def \
        --base-def build/mld/final.def
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f'drc_windows: FAIL {text}')
    sys.exit(1)


# the DRC's windows are a grid over the die, 308 of them here: 22 columns and 14 rows of
# about 9.9 um. A window's GDS holds the shapes that touch it, so its cut layers' extent is
# the window with a small margin, and its centre names the grid cell.
COLUMNS, ROWS = 22, 14
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_boxes(folder):
    boxes = {}
    for path in sorted(glob.glob(os.path.join(folder, 'window*.gds')),
                       key=lambda p: int(re.search(r'window(\d+)\.gds$', p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = None
        cuts = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            extent = top.bbox_per_layer(index)
            if extent.empty():
                continue
            if info.layer == 235:
                die = extent.to_dtype(layout.dbu)
            elif info.layer in CUT_LAYERS:
                cuts.append(extent.to_dtype(layout.dbu))
        if die is None or not cuts:
            fail(f'{path} holds no boundary or no cut shapes')
        extent = min(cuts, key=lambda box: box.area())
        width, height = die.width() / COLUMNS, die.height() / ROWS
        column = int((extent.center().x - die.left) / width)
        row = int((extent.center().y - die.bottom) / height)
        box = db.DBox(die.left + column * width, die.bottom + row * height,
                      die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        if not box.enlarged(1.0, 1.0).contains(extent.center()) or extent.width() > 2.5 * width:
            fail(f'{path}: its cut shapes ({extent}) do not mark one window')
        boxes[os.path.basename(path)[:-4]] = box
    if not boxes:
        fail(f'no window*.gds in {folder}')
    return boxes


def routed_nets(log):
    with open(log) as stream:
        text = stream.read()
    match = re.search(r'^spare_eco: (\d+) nets routed again: (.*)$', text, re.M)
    if not match:
        fail(f'{log} names no routed nets')
    names = match.group(2).split()
    if len(names) != int(match.group(1)):
        fail(f'{log}: {match.group(1)} nets announced, {len(names)} named')
    return names


def net_boxes(def_path, names):
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('END NETS')]
    wanted = set(names)
    boxes = {}
    for statement in section.split(';'):
        head = re.match(r'\s*-\s+(\S+)', statement)
        if not head:
            continue
        name = head.group(1).replace('\\', '')
        if name not in wanted:
            continue
        # a '*' repeats the previous coordinate; a RECT gives offsets from the last point
        statement = re.sub(r'RECT\s*\([^)]*\)', '', statement)
        coordinates = []
        for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)', statement):
            last = coordinates[-1] if coordinates else (None, None)
            coordinates.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
        coordinates = [c for c in coordinates if None not in c]
        if not coordinates:
            continue
        xs = [c[0] for c in coordinates]
        ys = [c[1] for c in coordinates]
        boxes[name] = db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    missing = sorted(wanted - set(boxes))
    if missing:
        fail(f'no wire in {def_path} for {len(missing)} routed nets, for example {missing[0]}')
    return boxes


def net_shapes(def_path):
    """Each net's routing as a set of shapes (a wire, a via or a patch, each with its own
    points), so that the same wires written in another order compare equal."""
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('END NETS')]
    shapes = {}
    for statement in section.split(';'):
        head = re.match(r'\s*-\s+(\S+)', statement)
        if not head:
            continue
        parts = re.split(r'\+\s*ROUTED|\bNEW\b', statement)[1:]
        shapes[head.group(1).replace('\\', '')] = {' '.join(part.split()) for part in parts}
    if not shapes:
        fail(f'no nets in {def_path}')
    return units, shapes


def shapes_box(shapes, units):
    points = []
    for shape in shapes:
        last = (None, None)
        for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)', re.sub(r'RECT\s*\([^)]*\)', '', shape)):
            last = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            if None not in last:
                points.append(last)
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def reworked_nets(base_def, changed_def, routed):
    """Nets that the stage did not route again, whose wires differ from the base's, with
    the box of the shapes that were added or removed."""
    units, base = net_shapes(base_def)
    changed_units, changed = net_shapes(changed_def)
    if units != changed_units:
        fail(f'{base_def} and {changed_def} have other units')
    boxes = {}
    for name in sorted(set(base) | set(changed)):
        if name in routed:
            continue
        before, after = base.get(name, set()), changed.get(name, set())
        if before != after:
            box = shapes_box(before ^ after, units)
            if box is None:
                fail(f'{name} differs from the base, but no point of its changed shapes was read')
            boxes[name] = box
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--drc', required=True, help="the sign-off's drc folder")
    parser.add_argument('--log', required=True, help="the change stage's log")
    parser.add_argument('--def', dest='def_path', required=True, help="the changed layout's DEF")
    parser.add_argument('--base-def', help="the base's DEF: nets that the router reworked besides")
    args = parser.parse_args()
    windows = window_boxes(args.drc)
    names = sorted(routed_nets(args.log))
    boxes = net_boxes(args.def_path, names)
    uncovered = []
    for name in names:
        box = boxes[name]
        hits = [window for window, extent in windows.items() if extent.overlaps(box)]
        print(f'drc_windows: {name} wire box ({box.left:.1f} {box.bottom:.1f}) ({box.right:.1f} {box.top:.1f}) '
              f'windows {" ".join(hits) if hits else "none"}')
        if not hits:
            uncovered.append(name)
    for window, extent in windows.items():
        print(f'drc_windows: {window} ({extent.left:.1f} {extent.bottom:.1f}) ({extent.right:.1f} {extent.top:.1f})')
    print(f'drc_windows: {len(windows)} windows read; {len(names) - len(uncovered)} of {len(names)} routed nets have a wire box '
          f'that overlaps a window; not read by the DRC: {" ".join(uncovered) if uncovered else "none"}')
    if args.base_def:
        reworked = reworked_nets(args.base_def, args.def_path, set(names))
        missed = []
        for name, box in reworked.items():
            hits = [window for window, extent in windows.items() if extent.overlaps(box)]
            print(f'drc_windows: {name} reworked by the router, changed shapes ({box.left:.1f} {box.bottom:.1f}) '
                  f'({box.right:.1f} {box.top:.1f}) windows {" ".join(hits) if hits else "none"}')
            if not hits:
                missed.append(name)
        print(f'drc_windows: {len(reworked)} nets reworked by the router besides the routed ones; '
              f'{len(reworked) - len(missed)} have changed shapes that overlap a window; '
              f'not read by the DRC: {" ".join(missed) if missed else "none"}')


if __name__ == '__main__':
    main()
