#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_b0_cases.py    Testbench cases of revision B0
# ----------------------------------------------------------------

import argparse
import importlib
import os
import random
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, 'tests', 'cases')
MODEL_DIR = os.path.join(REPOSITORY, 'build', 'b0', 'model')

WIDTH = 96
HEIGHT = 8

NORMAL = 0
OVERLAY = 1
OVERLAY_UNMAPPED = 2
SWITCHED = 3


# ----------------------------------------------------------------
# Overlay skip
# ----------------------------------------------------------------

# Zones are 12 x 2 pixels. Overlay pixels are bright, as alarm text is,
# and a counted one would move the curve of its zone far.
def overlay_window(frame_index, x, y):
    column, row = x // 12, y // 2

    # whole zone (0, 0) and half of zone (1, 0)
    if column == 0 and row == 0:
        return OVERLAY
    if column == 1 and row == 0:
        return OVERLAY if x % 12 < 6 else NORMAL

    # a window on zone edges, x 24 to 47 of row 1, and one a pixel off them
    if row == 1 and 24 <= x < 48:
        return OVERLAY_UNMAPPED
    if row == 2 and 35 <= x < 61:
        return OVERLAY

    # zone (4, 1) is counted in frame 0 and covered from frame 1 on
    if column == 4 and row == 1:
        return NORMAL if frame_index == 0 else OVERLAY

    # window 3 turns to overlay through its metadata from frame 2 on
    if column == 6 and row in (0, 1):
        return SWITCHED

    # stall positions: middle of line 1, end of line 2 and the end of the
    # frame, where counted and overlay pixels alternate
    if (x, y) in ((48, 1), (95, 2)):
        return OVERLAY
    if y == HEIGHT - 1 and x >= 72:
        return OVERLAY if x % 2 else NORMAL
    if row == 3 and column == 7:
        return OVERLAY
    return NORMAL


def case_overlay(generator, model, hist_bins):
    rng = random.Random(6606)
    case = generator.Case('b0_overlay')
    case.setup += generator.geometry_ops(WIDTH, HEIGHT)
    case.setup += [
        generator.write_op(model.ADDR_CONTROL, 0x0000),
        generator.write_op(model.ADDR_SMOOTH_ALPHA, 256),
        generator.write_op(model.ADDR_CURVE_STRENGTH, 256),
        generator.write_op(model.ADDR_META_WRITTEN + OVERLAY, 0x06),
        generator.write_op(model.ADDR_META_WRITTEN + OVERLAY_UNMAPPED, 0x04),
        generator.write_op(model.ADDR_META_WRITTEN + SWITCHED, 0x02),
        generator.read_op(model.ADDR_META_ACTIVE + OVERLAY),
        generator.lut_load(0, generator.warm_table, frames=(0, 1, 2, 3)),
    ]

    rings = [
        [generator.read_op(model.ADDR_STATUS), generator.read_op(model.ADDR_META_ACTIVE + OVERLAY_UNMAPPED)],
        [generator.write_op(model.ADDR_META_WRITTEN + SWITCHED, 0x06),
         generator.read_op(model.ADDR_META_ACTIVE + SWITCHED)],
        [generator.read_op(model.ADDR_META_ACTIVE + SWITCHED), generator.read_op(model.ADDR_FRAME_COUNT)],
        [generator.read_op(model.ADDR_STATUS)],
    ]

    for index in range(4):
        frame = generator.Frame(WIDTH, HEIGHT)
        base = rng.randint(500, 1500)

        def colour(x, y):
            window = overlay_window(index, x, y)
            if window in (OVERLAY, OVERLAY_UNMAPPED) or (window == SWITCHED and index >= 2):
                level = rng.randint(3500, 4000)
            else:
                level = generator.clip(base + (x * 1800) // WIDTH + rng.randint(-300, 300))
            return generator.clip(level * 1.05), level, generator.clip(level * 0.9), window

        generator.fill_frame(frame, colour)
        frame.ring = rings[index]
        case.frames.append(frame)
    return case


def case_tables(generator, model, hist_bins):
    case = generator.case_tables(hist_bins)
    case.name = 'b0_tables'
    return case


# ----------------------------------------------------------------
# Late-set flag
# ----------------------------------------------------------------

# Sets in rx arrive before their frame, those in late_rx inside it. Every
# frame with late words opens its ring list with the sync.
def case_late(generator, model, hist_bins):
    rng = random.Random(7707)
    case = generator.Case('b0_late')
    case.setup += generator.geometry_ops(WIDTH, HEIGHT)
    case.setup += [
        generator.write_op(model.ADDR_CONTROL, 0x0003),
        generator.write_op(model.ADDR_SMOOTH_ALPHA, 128),
        generator.lut_load(0, generator.warm_table, frames=(0, 1, 2, 3, 4)),
        generator.read_op(model.ADDR_STATUS),
    ]

    status = generator.read_op(model.ADDR_STATUS)
    west = generator.read_op(model.ADDR_LINK_WEST)
    east = generator.read_op(model.ADDR_LINK_EAST)
    rings = [
        [generator.sync_op(), status, status, east],
        [status, west, east],
        [generator.sync_op(), status, status, west],
        [status, west, east],
        [generator.sync_op(), east],
    ]

    for index in range(5):
        frame = generator.Frame(WIDTH, HEIGHT)
        bias = rng.randint(-300, 300)

        def colour(x, y):
            column = x // (WIDTH // 8)
            level = generator.clip((800 if column in (0, 7) else 1900) + bias + y * 40 + rng.randint(-200, 200))
            return generator.clip(level * 1.1), level, generator.clip(level * 0.85), 0

        generator.fill_frame(frame, colour)
        frame.ring = rings[index]
        case.frames.append(frame)

    random_set = generator.random_curve_set
    spanning = random_set(rng, 0x17)
    split = 30
    case.frames[0].rx[model.WEST] = random_set(rng, 0x10)
    case.frames[0].late_rx[model.EAST] = random_set(rng, 0x11)
    case.frames[1].rx[model.WEST] = random_set(rng, 0x12)
    case.frames[1].rx[model.EAST] = random_set(rng, 0x13)
    case.frames[2].rx[model.EAST] = random_set(rng, 0x14)
    case.frames[2].late_rx[model.WEST] = random_set(rng, 0x15) + spanning[:split]
    case.frames[3].rx[model.WEST] = spanning[split:]
    case.frames[4].late_rx[model.EAST] = random_set(rng, 0x16)
    return case


CASES = {
    'b0_overlay': case_overlay,
    'b0_tables': case_tables,
    'b0_late': case_late,
}


# ----------------------------------------------------------------
# Output files
# ----------------------------------------------------------------

# Shared with the generators of later revisions, which pass their own
# cases, model folder and, where the title line differs, writer
def run(description, cases, model_dir, write=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument('--model', default=model_dir, help='folder of the patched model and case generator')
    parser.add_argument('--hist-bins', type=int, default=8, choices=(8, 16, 32))
    parser.add_argument('--out', default=CASES_DIR)
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and compare with the committed cases')
    parser.add_argument('cases', nargs='*', default=list(cases))
    arguments = parser.parse_args()

    for name in arguments.cases:
        if name not in cases:
            parser.error('unknown case %s' % name)

    model_path = os.path.abspath(arguments.model)
    if not os.path.isfile(os.path.join(model_path, 'gen_cases.py')):
        parser.error('no case generator in %s' % model_path)
    sys.path.insert(0, model_path)
    generator = importlib.import_module('gen_cases')
    model = importlib.import_module('avezzano_model')
    for name in arguments.cases:
        generator.CASES[name] = lambda hist_bins, build=cases[name]: build(generator, model, hist_bins)
    if write is None:
        write = lambda generator, directory, name, hist_bins: generator.write_case(directory, name, hist_bins)

    if not arguments.check:
        for name in arguments.cases:
            write(generator, arguments.out, name, arguments.hist_bins)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        for name in arguments.cases:
            write(generator, scratch, name, arguments.hist_bins)
        differences = generator.compare_trees(arguments.out, scratch, arguments.cases)
    for line in differences:
        print('CHECK FAIL %s' % line)
    if differences:
        print('CHECK FAIL %d files differ from the generator' % len(differences))
        return 1
    print('CHECK PASS %d cases match the generator' % len(arguments.cases))
    return 0


def main():
    return run('Write the B0 test cases with the patched reference model.', CASES, MODEL_DIR)


if __name__ == '__main__':
    sys.exit(main())
