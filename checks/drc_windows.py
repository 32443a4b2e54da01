#!/usr/bin/env python3
"""Counts the DRC windows that several sign-off runs covered together.

usage: drc_windows.py RUN_DIR...

Each RUN_DIR is a sign-off run's output folder; its drc/window*.gds files are the windows that the deck
ran on. A window's file keeps whole the long shapes that cross it (straps, rails), so a window is known by
the box that the bounding boxes of its layers of 1,000 shapes or more have in common (in a window without
such a layer, its layers of at least half the shapes of the densest), and by that box's centre, to the
nearest micron. Prints the windows of each run, how many of them the runs before it had
not covered, and the windows that the runs cover together. Fails on a run without windows or a window
that it cannot read.
"""
import glob
import os
import sys

import klayout.db as kdb


def windows(run_dir):
    """The set of window boxes of one run, in database units."""
    files = sorted(glob.glob(os.path.join(run_dir, 'drc', 'window*.gds')))
    if not files:
        raise SystemExit(f'FAIL {run_dir}: no drc/window*.gds')
    boxes = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f'FAIL {path}: {len(tops)} top cells')
        layers = {layer: list(tops[0].shapes(layer).each()) for layer in layout.layer_indexes()}
        # a sparse window, beside a macro, may have no layer of 1,000 shapes: then its layers of at
        # least half the shapes of its densest one are taken
        densest = max((len(shapes) for shapes in layers.values()), default=0)
        least = 1000 if densest >= 1000 else max(1, densest // 2)
        common = None
        for shapes in layers.values():
            if len(shapes) < least:
                continue
            box = kdb.Box()
            for shape in shapes:
                box = box + shape.bbox()
            common = box if common is None else common & box
        if common is None or common.empty():
            raise SystemExit(f'FAIL {path}: no common box of its layers')
        centre = common.center()
        boxes.add((round(centre.x * layout.dbu), round(centre.y * layout.dbu)))
    return boxes


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    union = set()
    for run_dir in sys.argv[1:]:
        boxes = windows(run_dir)
        print(f'{run_dir}: {len(boxes)} windows, {len(boxes - union)} not in the runs before it')
        union |= boxes
    print(f'together: {len(union)} windows')
    return 0


if __name__ == '__main__':
    sys.exit(main())
