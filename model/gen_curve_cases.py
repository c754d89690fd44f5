#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_curve_cases.py    Test vectors for the curve_gen unit testbench
# ----------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import avezzano_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, 'tests', 'cases', 'curve_gen')

ZONES = 32
ZONE_PIXELS = 64800
PARTIAL_PIXELS = 32400
BANK_WORDS = 128
SEGMENTS = 16

FILE_WIDTHS = {
    'builds.hex': 12,
    'stats.hex': 16,
    'expect.hex': 8,
}

FILE_LAYOUTS = {
    'builds.hex': '{strength[15:0], alpha[15:0], writes[15:0]}',
    'stats.hex': 'build-major statistics bank words, word[63:0]',
    'expect.hex': 'build-major {bank[1:0], address[6:0]}, word[31:0]',
}


# ----------------------------------------------------------------
# Zone histograms
# ----------------------------------------------------------------

def spread(rng, bins, total, used):
    histogram = [0] * bins
    for index in rng.choices(used, k=total):
        histogram[index] += 1
    return histogram


def zone_histogram(kind, bins, rng):
    histogram = [0] * bins
    if kind == 'empty':
        return histogram
    if kind == 'pixel_low':
        histogram[0] = 1
    elif kind == 'pixel_high':
        histogram[bins - 1] = 1
    elif kind == 'full_low':
        histogram[0] = ZONE_PIXELS
    elif kind == 'full_mid':
        histogram[bins // 2] = ZONE_PIXELS
    elif kind == 'full_high':
        histogram[bins - 1] = ZONE_PIXELS
    elif kind == 'uniform':
        histogram = [ZONE_PIXELS // bins] * bins
    elif kind == 'partial':
        low = rng.randrange(bins // 2)
        used = list(range(low, rng.randrange(low + 1, bins + 1)))
        histogram = spread(rng, bins, PARTIAL_PIXELS, used)
    elif kind == 'partial_any':
        used = rng.sample(range(bins), rng.randint(1, bins))
        histogram = spread(rng, bins, rng.randint(1, ZONE_PIXELS), used)
    elif kind == 'full_random':
        histogram = spread(rng, bins, ZONE_PIXELS, list(range(bins)))
    else:
        raise ValueError('unknown zone kind %s' % kind)
    return histogram


# Each row is one build, one kind per zone. Build 0 is the first build after
# reset, so its empty zones get unity curves. The later builds empty zones
# that had a curve, and zones 0 and 31 stay empty throughout.
PLAN = [
    (128, 64, ['empty', 'pixel_low', 'full_mid', 'partial', 'pixel_high', 'uniform', 'full_random', 'empty',
               'full_low', 'full_high', 'partial', 'partial_any', 'empty', 'full_random', 'partial', 'pixel_low',
               'uniform', 'partial_any', 'full_mid', 'empty', 'partial', 'full_random', 'pixel_high', 'full_low',
               'partial', 'full_high', 'empty', 'partial_any', 'uniform', 'full_random', 'partial', 'empty']),
    (256, 256, ['empty', 'empty', 'partial', 'full_mid', 'empty', 'pixel_low', 'partial', 'full_random',
                'empty', 'partial_any', 'full_high', 'empty', 'partial', 'pixel_high', 'full_low', 'empty',
                'full_random', 'uniform', 'partial', 'partial_any', 'empty', 'full_mid', 'partial', 'pixel_low',
                'empty', 'partial_any', 'full_random', 'full_high', 'partial', 'empty', 'pixel_high', 'empty']),
    (0, 17, ['empty', 'partial', 'pixel_high', 'empty', 'full_low', 'partial', 'uniform', 'partial_any',
             'full_random', 'empty', 'pixel_low', 'full_mid', 'empty', 'partial', 'partial_any', 'full_high',
             'partial', 'empty', 'full_random', 'pixel_low', 'uniform', 'partial_any', 'empty', 'partial',
             'full_mid', 'pixel_high', 'partial', 'empty', 'full_low', 'partial_any', 'full_random', 'empty']),
    (77, 0, ['empty', 'full_random', 'partial', 'partial_any', 'pixel_low', 'empty', 'full_high', 'partial',
             'uniform', 'full_mid', 'empty', 'pixel_high', 'partial_any', 'full_low', 'partial', 'full_random',
             'empty', 'partial', 'partial_any', 'full_mid', 'pixel_low', 'empty', 'uniform', 'partial',
             'full_random', 'partial_any', 'pixel_high', 'partial', 'empty', 'full_high', 'partial', 'empty']),
    (200, 128, ['empty', 'partial_any', 'partial_any', 'full_random', 'partial', 'partial_any', 'empty', 'full_low',
                'pixel_high', 'partial_any', 'partial', 'full_random', 'pixel_low', 'empty', 'partial_any',
                'uniform', 'full_high', 'partial_any', 'empty', 'partial', 'full_mid', 'partial_any',
                'full_random', 'empty', 'partial_any', 'partial', 'pixel_low', 'partial_any', 'full_random',
                'partial_any', 'partial', 'empty']),
]


# ----------------------------------------------------------------
# Builds
# ----------------------------------------------------------------

def bank_image(curves):
    image = [0] * (4 * BANK_WORDS)
    for zone, knots in enumerate(curves):
        row, column = divmod(zone, 8)
        base = model.curve_bank(column, row) * BANK_WORDS
        for segment in range(SEGMENTS):
            image[base + model.own_curve_address(column, row, segment)] = model.curve_word(knots, segment)
    return image


def run_builds(bins):
    rng = random.Random(4200 + bins)
    builds = []
    stats = []
    expect = []
    curves = None
    for strength, alpha, kinds in PLAN:
        histograms = [zone_histogram(kind, bins, rng) for kind in kinds]
        valid = curves is not None
        curves = [model.build_zone_curve(histograms[zone], strength, alpha, curves[zone] if valid else None, valid)
                  for zone in range(ZONES)]
        writes = sum(1 for histogram in histograms if sum(histogram) or not valid) * SEGMENTS

        bank = model.pack_statistics(histograms, bins)
        stats += [bank[address] for address in range(ZONES * bins // 4)]
        expect += bank_image(curves)
        builds.append(strength << 32 | alpha << 16 | writes)
        print('HIST_BINS %-2d strength %3d alpha %3d  %2d empty zones, %3d words written'
              % (bins, strength, alpha, kinds.count('empty'), writes))
    return builds, stats, expect


def hex_lines(name, bins, values):
    digits = FILE_WIDTHS[name]
    lines = [
        '// Generated by model/gen_curve_cases.py, do not edit',
        '// curve_gen, HIST_BINS %d, %d builds, %s, %d words' % (bins, len(PLAN), FILE_LAYOUTS[name], len(values)),
    ]
    lines += ['%0*x' % (digits, value) for value in values]
    lines.append('f' * digits)
    return '\n'.join(lines) + '\n'


def write_cases(directory, bins):
    builds, stats, expect = run_builds(bins)
    folder = os.path.join(directory, 'bins_%d' % bins)
    os.makedirs(folder, exist_ok=True)
    for name, values in (('builds.hex', builds), ('stats.hex', stats), ('expect.hex', expect)):
        with open(os.path.join(folder, name), 'w') as handle:
            handle.write(hex_lines(name, bins, values))


def main():
    parser = argparse.ArgumentParser(description='Write the curve_gen unit test cases.')
    parser.add_argument('--out', default=CASES_DIR)
    parser.add_argument('--hist-bins', type=int, nargs='*', default=[8, 16, 32], choices=(8, 16, 32))
    arguments = parser.parse_args()

    for bins in arguments.hist_bins:
        write_cases(arguments.out, bins)
    return 0


if __name__ == '__main__':
    sys.exit(main())
