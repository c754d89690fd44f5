#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py    Test-vector generator for the tile testbench
# ----------------------------------------------------------------

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import avezzano_model as model
from avezzano_model import WEST, EAST

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, 'tests', 'cases')

OP_WRITE = 0x00
OP_READ = 0x01
OP_PEEK = 0x02
OP_REJECT = 0x03
SETUP = 0xFF

FILE_WIDTHS = {
    'pixels.hex': 11,
    'expect.hex': 8,
    'ring.hex': 12,
    'west_rx.hex': 10,
    'east_rx.hex': 10,
    'west_tx.hex': 8,
    'east_tx.hex': 8,
}

FILE_LAYOUTS = {
    'pixels.hex': '{2\'b0, tuser[4:0], tlast, tdata[35:0]}',
    'expect.hex': '{tuser[0], tlast, tdata[29:0]}',
    'ring.hex': '{op[7:0], frame[7:0], addr[15:0], data[15:0]}',
    'west_rx.hex': '{frame[7:0], word[31:0]}',
    'east_rx.hex': '{frame[7:0], word[31:0]}',
    'west_tx.hex': 'word[31:0]',
    'east_tx.hex': 'word[31:0]',
}


# ----------------------------------------------------------------
# Case description
# ----------------------------------------------------------------

class Frame:

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = []
        self.ring = []
        self.rx = {WEST: [], EAST: []}


class Case:

    def __init__(self, name):
        self.name = name
        self.setup = []
        self.frames = []


def write_op(address, data):
    return ('write', address, data)


def read_op(address):
    return ('read', address)


def peek_op(address):
    return ('peek', address)


def reject_op(address, data):
    return ('reject', address, data)


def lut_load(table, content, frames=None):
    return ('lut', table, content, frames)


def lut_readback(table, frames, count):
    return ('readback', table, frames, count)


def geometry_ops(width, height):
    zone_w = width // 8
    zone_h = height // 4
    return [
        write_op(model.ADDR_FRAME_WIDTH, width),
        write_op(model.ADDR_FRAME_HEIGHT, height),
        write_op(model.ADDR_ZONE_W_RECIP, min(0xFFFF, (65536 + zone_w // 2) // zone_w)),
        write_op(model.ADDR_ZONE_H_RECIP, min(0xFFFF, (65536 + zone_h // 2) // zone_h)),
    ]


def pack_pixel(red, green, blue, window, sof, last):
    tdata = (blue & 0xFFF) << 24 | (green & 0xFFF) << 12 | (red & 0xFFF)
    tuser = (window & 15) << 1 | int(sof)
    return tdata, tuser, int(last)


def fill_frame(frame, colour):
    for y in range(frame.height):
        for x in range(frame.width):
            red, green, blue, window = colour(x, y)
            frame.pixels.append(pack_pixel(red, green, blue, window, x == 0 and y == 0, x == frame.width - 1))


def clip(value):
    return max(0, min(4095, int(value)))


def random_curve_set(rng, number, low=2000, high=30000):
    words = [model.SET_HEADER | (number & 0xFF)]
    for row in range(4):
        knots = []
        level = rng.randint(low, high)
        for _ in range(17):
            level = max(0, min(model.KNOT_MAX, level + rng.randint(-2500, 2500)))
            knots.append(level)
        for segment in range(16):
            words.append(model.curve_word(knots, segment))
    return words


# ----------------------------------------------------------------
# LUT contents
# ----------------------------------------------------------------

def lattice_code(index):
    return min(4095, index * 512)


def identity_table(red, green, blue, channel):
    return lattice_code((red, green, blue)[channel])


def hdr_table(red, green, blue, channel):
    matrix = (
        (1.6605, -0.5876, -0.0728),
        (-0.1246, 1.1329, -0.0083),
        (-0.0182, -0.1006, 1.1187),
    )
    codes = [lattice_code(index) for index in (red, green, blue)]
    return clip(round(sum(matrix[channel][k] * codes[k] for k in range(3))))


def sdr_table(red, green, blue, channel):
    tint = (1.00, 0.96, 0.90)[channel]
    code = lattice_code((red, green, blue)[channel])
    level = clip(round(4095 * (code / 4095) ** 0.8 * tint + 40))
    return ((red + green + blue + channel) & 0xF) << 12 | level


def inverted_table(red, green, blue, channel):
    code = 4095 - lattice_code((red, green, blue)[channel])
    return ((red * 3 + blue) & 0xF) << 12 | clip(code)


def warm_table(red, green, blue, channel):
    codes = [lattice_code(index) for index in (red, green, blue)]
    mix = (0.80 * codes[channel] + 0.10 * codes[(channel + 1) % 3] + 0.10 * codes[(channel + 2) % 3])
    return clip(round(mix * (1.05, 1.0, 0.85)[channel]))


# ----------------------------------------------------------------
# Playback through the model
# ----------------------------------------------------------------

class Recording:

    def __init__(self):
        self.pixels = []
        self.expect = []
        self.ring = []
        self.rx = {WEST: [], EAST: []}
        self.tx = {WEST: [], EAST: []}
        self.lut_writes = 0


def touched_nodes(table, frames, touched):
    if frames is None:
        return list(range(model.LUT_NODES))
    return sorted({node for (frame, used_table, node) in touched if used_table == table and frame in frames})


def expand_lut(tile, tag, table, content, frames, touched, recording):
    for node in touched_nodes(table, frames, touched):
        red, green, blue = model.node_coordinates(node)
        for channel in range(3):
            address = model.ADDR_LUT + table * 0x1000 + node * 4 + channel
            run_op(tile, tag, write_op(address, content(red, green, blue, channel) & 0xFFFF), recording)
            recording.lut_writes += 1


def run_op(tile, tag, op, recording):
    kind = op[0]
    if kind == 'write' or kind == 'reject':
        response, _ = tile.ring_write(op[1], op[2])
        wanted = model.RESPONSE_OK if kind == 'write' else model.RESPONSE_ERROR
        if response != wanted:
            raise model.ModelError('%s of 0x%04x gave response %d' % (kind, op[1], response))
        code = OP_WRITE if kind == 'write' else OP_REJECT
        recording.ring.append((code, tag, op[1], op[2] & 0xFFFF))
    else:
        response, data = tile.ring_read(op[1])
        if response != model.RESPONSE_OK:
            raise model.ModelError('read of 0x%04x gave an error' % op[1])
        if kind == 'read':
            recording.ring.append((OP_READ, tag, op[1], data))
        else:
            recording.ring.append((OP_PEEK, tag, op[1], 0))


def expand_readback(tile, tag, table, frames, count, touched, recording):
    nodes = touched_nodes(table, frames, touched)
    for node in nodes[:count // 2] + nodes[-(count - count // 2):]:
        for channel in range(3):
            run_op(tile, tag, read_op(model.ADDR_LUT + table * 0x1000 + node * 4 + channel), recording)


def run_ops(tile, tag, ops, touched, recording):
    for op in ops:
        if op[0] == 'lut':
            if touched is not None:
                expand_lut(tile, tag, op[1], op[2], op[3], touched, recording)
        elif op[0] == 'readback':
            if touched is not None:
                expand_readback(tile, tag, op[1], op[2], op[3], touched, recording)
        else:
            run_op(tile, tag, op, recording)


def play(case, hist_bins, touched=None):
    tile = model.Tile(hist_bins)
    if touched is None:
        tile.node_reads = set()
        tile.lut_default = 0
    recording = Recording()

    run_ops(tile, SETUP, case.setup, touched, recording)
    for index, frame in enumerate(case.frames):
        for side in (WEST, EAST):
            for word in frame.rx[side]:
                tile.link_receive(side, word)
                recording.rx[side].append((index, word))

        for position, (tdata, tuser, tlast) in enumerate(frame.pixels):
            recording.pixels.append((tdata, tuser, tlast))
            recording.expect.append(tile.push_pixel(tdata, tuser, tlast))
            if position == 0:
                run_ops(tile, index, frame.ring, touched, recording)
        if tile.frame_index != index or tile.x != 0 or tile.y != frame.height:
            raise model.ModelError('frame %d does not match its geometry' % index)

    for side in (WEST, EAST):
        recording.tx[side] = list(tile.sent[side])
    return tile, recording


def generate(case, hist_bins):
    discovery, _ = play(case, hist_bins)
    _, recording = play(case, hist_bins, discovery.node_reads)
    return recording


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

def case_workload(hist_bins):
    rng = random.Random(1101)
    case = Case('workload')
    width, height = 192, 32
    case.setup += geometry_ops(width, height)
    case.setup += [
        write_op(model.ADDR_CONTROL, 0x0003),
        write_op(model.ADDR_CURVE_STRENGTH, 160),
        write_op(model.ADDR_META_WRITTEN + 3, 0x03),
        write_op(model.ADDR_META_WRITTEN + 5, 0x03),
        lut_load(0, hdr_table),
        lut_load(1, sdr_table),
        read_op(model.ADDR_ID),
        read_op(model.ADDR_STATUS),
    ]

    frame_rings = [
        [write_op(model.ADDR_SMOOTH_ALPHA, 96), write_op(model.ADDR_CURVE_STRENGTH, 200),
         read_op(model.ADDR_STATUS), read_op(model.ADDR_META_ACTIVE + 3)],
        [write_op(model.ADDR_SMOOTH_ALPHA, 160), write_op(model.ADDR_CURVE_STRENGTH, 64),
         write_op(model.ADDR_META_WRITTEN + 5, 0x01), read_op(model.ADDR_STATUS),
         read_op(model.ADDR_LINK_WEST), read_op(model.ADDR_LINK_EAST)],
        [read_op(model.ADDR_STATUS), read_op(model.ADDR_FRAME_COUNT), read_op(model.ADDR_META_ACTIVE + 5),
         read_op(model.ADDR_LINK_WEST), read_op(model.ADDR_LINK_EAST)],
    ]

    for index in range(3):
        frame = Frame(width, height)
        levels = [[rng.randint(150, 3900) for _ in range(8)] for _ in range(4)]
        levels[rng.randrange(4)][rng.randrange(8)] = rng.randint(20, 120)
        tints = [[(rng.uniform(0.7, 1.3), rng.uniform(0.8, 1.2), rng.uniform(0.6, 1.4)) for _ in range(8)]
                 for _ in range(4)]
        spread = 200 + 300 * index

        def colour(x, y):
            row, column = y // 8, x // 24
            level = levels[row][column] + rng.randint(-spread, spread)
            tint = tints[row][column]
            red = clip(level * tint[0] + rng.randint(-60, 60))
            green = clip(level * tint[1] + rng.randint(-60, 60))
            blue = clip(level * tint[2] + rng.randint(-60, 60))
            window = 0
            if 56 <= x < 136 and 6 <= y < 22:
                window = 3
            if index == 2 and 150 <= x < 190 and 20 <= y < 30:
                window = 5
            return red, green, blue, window

        fill_frame(frame, colour)
        frame.ring = frame_rings[index]
        if index > 0:
            frame.rx[WEST] = random_curve_set(rng, 0x40 + index)
            frame.rx[EAST] = random_curve_set(rng, 0x90 + index)
        case.frames.append(frame)
    return case


def case_basic(hist_bins):
    rng = random.Random(2202)
    case = Case('basic')
    width, height = max(96, model.min_frame_width(hist_bins)), 8
    case.setup += geometry_ops(width, height)
    case.setup += [
        write_op(model.ADDR_CONTROL, 0x0000),
        lut_load(0, warm_table, frames=(0, 1)),
    ]

    for index in range(2):
        frame = Frame(width, height)
        base = rng.randint(600, 1400)

        def colour(x, y):
            level = base + (x * 2600) // width + y * 90 - (1200 if x // (width // 8) in (2, 5) else 0)
            level += rng.randint(-40, 40)
            return clip(level * 1.05), clip(level), clip(level * 0.9), 0

        fill_frame(frame, colour)
        case.frames.append(frame)
    case.frames[1].ring = [read_op(model.ADDR_STATUS), read_op(model.ADDR_FRAME_COUNT)]
    return case


def grey_with_luma(rng, luma):
    while True:
        green = rng.randint(max(0, luma - 400), min(4095, luma + 400))
        red = rng.randint(max(0, luma - 400), min(4095, luma + 400))
        remainder = luma * 4096 - 1076 * red - 2777 * green
        blue = -(-remainder // 243)
        if 0 <= blue <= 4095 and model.luminance(red, green, blue) == luma:
            return red, green, blue


def case_edges(hist_bins):
    rng = random.Random(3303)
    case = Case('edges')
    small_w = model.min_frame_width(hist_bins)
    large_w = small_w + 8
    sizes = [(small_w, 4), (small_w, 4), (large_w, 12), (large_w, 12)]
    case.setup += geometry_ops(*sizes[0])
    case.setup += [
        write_op(model.ADDR_CONTROL, 0x0001),
        write_op(model.ADDR_CURVE_STRENGTH, 256),
        write_op(model.ADDR_SMOOTH_ALPHA, 256),
        lut_load(0, hdr_table, frames=(0, 1, 2, 3)),
    ]

    extremes = [
        (0, 0, 0), (4095, 4095, 4095), (4095, 0, 0), (0, 4095, 0), (0, 0, 4095),
        (4095, 4095, 0), (0, 4095, 4095), (4095, 0, 4095),
        (255, 255, 255), (256, 256, 256), (511, 511, 511), (512, 512, 512),
        (3839, 3839, 3839), (3840, 3840, 3840), (4094, 4094, 4094), (1, 1, 1),
    ]
    for luma in (255, 256, 767, 768, 2047, 2048, 4095):
        extremes.append(grey_with_luma(rng, luma))

    rings = [
        [read_op(model.ADDR_FRAME_WIDTH), read_op(model.ADDR_STATUS)],
        geometry_ops(*sizes[2]) + [read_op(model.ADDR_STATUS), read_op(model.ADDR_LINK_WEST)],
        [read_op(model.ADDR_FRAME_WIDTH), read_op(model.ADDR_FRAME_HEIGHT), read_op(model.ADDR_STATUS)],
        [read_op(model.ADDR_STATUS)],
    ]

    for index, (width, height) in enumerate(sizes):
        frame = Frame(width, height)
        zone_w = width // 8
        zone_h = height // 4
        dark = rng.randrange(8)

        def colour(x, y):
            offset_x = x % zone_w
            offset_y = y % zone_h
            on_edge = offset_x in (0, zone_w - 1, zone_w // 2) or offset_y in (0, zone_h - 1)
            if on_edge and rng.random() < 0.7:
                red, green, blue = rng.choice(extremes)
            elif x // zone_w == dark:
                red, green, blue = rng.choice(extremes[:1] + extremes[15:16] + [(8, 8, 8)])
            else:
                level = rng.randint(0, 4095)
                red, green, blue = clip(level + rng.randint(-300, 300)), level, clip(level - rng.randint(0, 400))
            return red, green, blue, 0

        fill_frame(frame, colour)
        frame.ring = rings[index]
        case.frames.append(frame)

    knots_high = [model.KNOT_MAX] * 17
    knots_low = [0, 0] + [4096 * (k // 4) for k in range(2, 17)]
    west_set = [model.SET_HEADER | 0x21]
    for row in range(4):
        knots = knots_high if row in (0, 3) else knots_low
        west_set += [model.curve_word(knots, segment) for segment in range(16)]
    case.frames[1].rx[WEST] = west_set
    return case


def case_tables(hist_bins):
    rng = random.Random(4404)
    case = Case('tables')
    width, height = max(96, model.min_frame_width(hist_bins)), 8
    stripe = width // 4
    case.setup += geometry_ops(width, height)
    case.setup += [
        write_op(model.ADDR_CONTROL, 0x0000),
        write_op(model.ADDR_META_WRITTEN + 0, 0x02),
        write_op(model.ADDR_META_WRITTEN + 1, 0x00),
        write_op(model.ADDR_META_WRITTEN + 2, 0x06),
        write_op(model.ADDR_META_WRITTEN + 3, 0xFA),
        read_op(model.ADDR_META_WRITTEN + 3),
        read_op(model.ADDR_META_ACTIVE + 3),
        lut_load(0, identity_table, frames=(0,)),
        read_op(model.ADDR_ID),
        read_op(model.ADDR_CONTROL),
        read_op(model.ADDR_STATUS),
        read_op(model.ADDR_FRAME_COUNT),
    ]

    clamp_checks = [
        write_op(model.ADDR_FRAME_WIDTH, 2000), read_op(model.ADDR_FRAME_WIDTH),
        write_op(model.ADDR_FRAME_WIDTH, 5), read_op(model.ADDR_FRAME_WIDTH),
        write_op(model.ADDR_FRAME_WIDTH, width + 3), read_op(model.ADDR_FRAME_WIDTH),
        write_op(model.ADDR_FRAME_HEIGHT, 1090), read_op(model.ADDR_FRAME_HEIGHT),
        write_op(model.ADDR_FRAME_HEIGHT, 3), read_op(model.ADDR_FRAME_HEIGHT),
        write_op(model.ADDR_FRAME_HEIGHT, height + 2), read_op(model.ADDR_FRAME_HEIGHT),
        write_op(model.ADDR_SMOOTH_ALPHA, 300), read_op(model.ADDR_SMOOTH_ALPHA),
        write_op(model.ADDR_SMOOTH_ALPHA, 200), read_op(model.ADDR_SMOOTH_ALPHA),
        write_op(model.ADDR_CURVE_STRENGTH, 257), read_op(model.ADDR_CURVE_STRENGTH),
        write_op(model.ADDR_CURVE_STRENGTH, 90), read_op(model.ADDR_CURVE_STRENGTH),
        write_op(model.ADDR_CONTROL, 0xFFFC), read_op(model.ADDR_CONTROL),
        write_op(model.ADDR_META_WRITTEN + 9, 0x1FF), read_op(model.ADDR_META_WRITTEN + 9),
        read_op(model.ADDR_ZONE_W_RECIP), read_op(model.ADDR_ZONE_H_RECIP),
    ]
    rejects = [
        reject_op(0x000C, 0x1234), reject_op(0x0000, 0x5555), reject_op(model.ADDR_STATUS, 0x0001),
        reject_op(model.ADDR_FRAME_COUNT, 0x0000), reject_op(model.ADDR_LINK_EAST, 0x00FF),
        reject_op(model.ADDR_META_ACTIVE + 4, 0x03), reject_op(0x0030, 0x0000), reject_op(0x4003, 0x0123),
        reject_op(0x4000 + 729 * 4, 0x0123), reject_op(0x6000, 0x0001), reject_op(0xFFFF, 0xFFFF),
    ]
    frame_rings = [
        [lut_load(1, inverted_table, frames=(1,)),
         lut_readback(1, (1,), 6),
         read_op(model.ADDR_META_ACTIVE + 0)]
        + [write_op(model.ADDR_META_WRITTEN + n, value) for n, value in ((0, 0x03), (1, 0x01), (2, 0x07), (3, 0xFB))]
        + [read_op(model.ADDR_META_WRITTEN + n) for n in range(4)]
        + [read_op(model.ADDR_META_ACTIVE + n) for n in range(4)]
        + clamp_checks + rejects,
        [lut_readback(0, (0,), 4),
         lut_load(0, hdr_table, frames=(2,)),
         lut_readback(0, (2,), 4),
         read_op(model.ADDR_META_ACTIVE + 2), read_op(model.ADDR_STATUS), read_op(model.ADDR_FRAME_COUNT)]
        + [write_op(model.ADDR_META_WRITTEN + n, value) for n, value in ((0, 0x02), (1, 0x00), (3, 0xFA))]
        + [read_op(model.ADDR_META_WRITTEN + n) for n in range(4)]
        + [read_op(model.ADDR_META_ACTIVE + n) for n in range(4)],
        [read_op(model.ADDR_META_ACTIVE + n) for n in range(4)]
        + [read_op(model.ADDR_FRAME_WIDTH), read_op(model.ADDR_FRAME_HEIGHT),
           read_op(model.ADDR_SMOOTH_ALPHA), read_op(model.ADDR_CURVE_STRENGTH)],
    ]

    for index in range(3):
        frame = Frame(width, height)
        shift = rng.randint(-500, 500)

        def colour(x, y):
            level = clip(300 + (x * 3300) // width + y * 50 + shift + rng.randint(-250, 250))
            return clip(level + rng.randint(-200, 200)), level, clip(level * 0.8), x // stripe

        fill_frame(frame, colour)
        frame.ring = frame_rings[index]
        case.frames.append(frame)
    return case


def case_exchange(hist_bins):
    rng = random.Random(5505)
    case = Case('exchange')
    width, height = max(96, model.min_frame_width(hist_bins)), 8
    case.setup += geometry_ops(width, height)
    case.setup += [
        write_op(model.ADDR_CONTROL, 0x0003),
        write_op(model.ADDR_SMOOTH_ALPHA, 128),
        lut_load(0, warm_table, frames=(0, 1, 2, 3, 4)),
    ]

    for index in range(5):
        frame = Frame(width, height)
        bias = rng.randint(-300, 300)

        def colour(x, y):
            column = x // (width // 8)
            level = clip((700 if column in (0, 7) else 1800) + bias + y * 40 + rng.randint(-200, 200))
            return clip(level * 1.1), level, clip(level * 0.85), 0

        fill_frame(frame, colour)
        frame.ring = [read_op(model.ADDR_STATUS), read_op(model.ADDR_LINK_WEST), read_op(model.ADDR_LINK_EAST)]
        case.frames.append(frame)

    stray = [word & 0x7FFF7FFF for word in random_curve_set(rng, 0)[1:11]]
    cut_short = random_curve_set(rng, 0x05)[:31]
    complete = random_curve_set(rng, 0x06)
    late = random_curve_set(rng, 0x07)
    discarded = random_curve_set(rng, 0x08)

    case.frames[1].rx[WEST] = stray + cut_short + complete
    case.frames[2].rx[WEST] = late[:41]
    case.frames[3].rx[WEST] = late[41:]
    case.frames[3].ring.append(write_op(model.ADDR_CONTROL, 0x0002))
    case.frames[3].ring.append(read_op(model.ADDR_CONTROL))
    case.frames[4].rx[WEST] = discarded + stray[:3]
    return case


CASES = {
    'workload': case_workload,
    'basic': case_basic,
    'edges': case_edges,
    'tables': case_tables,
    'exchange': case_exchange,
}


# ----------------------------------------------------------------
# Output files
# ----------------------------------------------------------------

def hex_lines(name, case_name, hist_bins, values):
    digits = FILE_WIDTHS[name]
    lines = [
        '// Generated by model/gen_cases.py, do not edit',
        '// case %s, HIST_BINS %d, %s, %d words' % (case_name, hist_bins, FILE_LAYOUTS[name], len(values)),
    ]
    lines += ['%0*x' % (digits, value) for value in values]
    lines.append('f' * digits)
    return '\n'.join(lines) + '\n'


def file_words(recording):
    return {
        'pixels.hex': [tuser << 37 | tlast << 36 | tdata for tdata, tuser, tlast in recording.pixels],
        'expect.hex': recording.expect,
        'ring.hex': [op << 40 | tag << 32 | address << 16 | data for op, tag, address, data in recording.ring],
        'west_rx.hex': [frame << 32 | word for frame, word in recording.rx[WEST]],
        'east_rx.hex': [frame << 32 | word for frame, word in recording.rx[EAST]],
        'west_tx.hex': recording.tx[WEST],
        'east_tx.hex': recording.tx[EAST],
    }


def write_case(directory, name, hist_bins):
    case = CASES[name](hist_bins)
    recording = generate(case, hist_bins)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    for file_name, values in file_words(recording).items():
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.write(hex_lines(file_name, name, hist_bins, values))

    sizes = sorted({(frame.width, frame.height) for frame in case.frames})
    print('%-9s %d frames %s, %d pixels, %d ring accesses (%d LUT writes), rx west %d east %d, tx west %d east %d'
          % (name, len(case.frames), ' '.join('%dx%d' % size for size in sizes), len(recording.pixels),
             len(recording.ring), recording.lut_writes, len(recording.rx[WEST]), len(recording.rx[EAST]),
             len(recording.tx[WEST]), len(recording.tx[EAST])))


def compare_trees(reference, candidate, names):
    differences = []
    for name in names:
        for file_name in FILE_WIDTHS:
            committed = os.path.join(reference, name, file_name)
            fresh = os.path.join(candidate, name, file_name)
            if not os.path.exists(committed):
                differences.append('%s/%s missing' % (name, file_name))
            elif not filecmp.cmp(committed, fresh, shallow=False):
                differences.append('%s/%s differs' % (name, file_name))
    return differences


def main():
    parser = argparse.ArgumentParser(description='Write the tile test cases.')
    parser.add_argument('--hist-bins', type=int, default=8, choices=(8, 16, 32))
    parser.add_argument('--out', default=CASES_DIR)
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and compare with the committed cases')
    parser.add_argument('cases', nargs='*', default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        if name not in CASES:
            parser.error('unknown case %s' % name)

    if not arguments.check:
        for name in arguments.cases:
            write_case(arguments.out, name, arguments.hist_bins)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        for name in arguments.cases:
            write_case(scratch, name, arguments.hist_bins)
        differences = compare_trees(arguments.out, scratch, arguments.cases)
    for line in differences:
        print('CHECK FAIL %s' % line)
    if differences:
        print('CHECK FAIL %d files differ from the generator' % len(differences))
        return 1
    print('CHECK PASS %d cases match the generator' % len(arguments.cases))
    return 0


if __name__ == '__main__':
    sys.exit(main())
