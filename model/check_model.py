#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_model.py    Hand-computed checks of the tile model
# ----------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import avezzano_model as model
from avezzano_model import WEST, EAST

results = {'passed': 0, 'failed': 0}


def check(name, got, wanted):
    if got == wanted:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print('FAIL %s: got %r, wanted %r' % (name, got, wanted))


def pixel_word(red, green, blue, window=0, sof=False, last=False):
    tdata = blue << 24 | green << 12 | red
    return tdata, window << 1 | int(sof), int(last)


def identity_tile(hist_bins=16, width=80, height=4):
    tile = model.Tile(hist_bins)
    tile.ring_write(model.ADDR_FRAME_WIDTH, width)
    tile.ring_write(model.ADDR_FRAME_HEIGHT, height)
    for table in range(2):
        for node in range(model.LUT_NODES):
            coordinates = model.node_coordinates(node)
            for channel in range(3):
                address = model.ADDR_LUT + table * 0x1000 + node * 4 + channel
                tile.ring_write(address, min(4095, coordinates[channel] * 512))
    return tile


def run_frame(tile, width, height, colour, window=0):
    outputs = []
    for y in range(height):
        for x in range(width):
            red, green, blue = colour(x, y)
            outputs.append(tile.push_pixel(*pixel_word(red, green, blue, window, x == 0 and y == 0, x == width - 1)))
    return outputs


def output_codes(word):
    return word & 1023, (word >> 10) & 1023, (word >> 20) & 1023


# ----------------------------------------------------------------
# Luminance and histogram bin
# ----------------------------------------------------------------

check('luminance white', model.luminance(4095, 4095, 4095), 4095)
check('luminance red 1000', model.luminance(1000, 0, 0), 262)
check('luminance grey 256', model.luminance(256, 256, 256), 256)
check('bin 16 of 255', model.histogram_bin(255, 16), 0)
check('bin 16 of 256', model.histogram_bin(256, 16), 1)
check('bin 8 of 4095', model.histogram_bin(4095, 8), 7)
check('bin 32 of 128', model.histogram_bin(128, 32), 1)

# ----------------------------------------------------------------
# Zone pair and weights (ZW 24, RW 2731)
# ----------------------------------------------------------------

check('x 0 no west', model.zone_pair(0, 0, 24, 2731, 0, 6), (0, 0))
check('x 0 with west', model.zone_pair(0, 0, 24, 2731, -1, 6), (-1, 128))
check('x 12', model.zone_pair(0, 12, 24, 2731, 0, 6), (0, 0))
check('x 23', model.zone_pair(0, 23, 24, 2731, 0, 6), (0, 117))
check('x 191 no east', model.zone_pair(7, 23, 24, 2731, 0, 6), (6, 256))
check('x 191 with east', model.zone_pair(7, 23, 24, 2731, 0, 7), (7, 117))
check('odd zone width 11', model.zone_pair(3, 4, 11, 5958, 0, 6), (2, 232))
check('weight limit', model.zone_pair(2, 23, 24, 0xFFFF, 0, 6), (2, 256))
check('row clamp bottom', model.zone_pair(3, 7, 8, 8192, 0, 2), (2, 256))

# ----------------------------------------------------------------
# Curve evaluation, blend and gain
# ----------------------------------------------------------------

check('curve midpoint', model.evaluate_curve(8192, 16384, 128), 12288)
check('curve falling floor', model.evaluate_curve(101, 100, 1), 100)
check('curve falling', model.evaluate_curve(16384, 8192, 64), 14336)
check('blend unity', model.blend_gains(8192, 8192, 8192, 8192, 77, 200), 8192)
check('blend corners', model.blend_gains(8192, 16384, 0, 0, 128, 0), 12288)
check('blend vertical', model.blend_gains(0, 0, 32767, 32767, 0, 256), 32767)
check('gain clip', model.apply_gain(4095, 16384), 4095)
check('gain half', model.apply_gain(1001, 4096), 500)

# ----------------------------------------------------------------
# Gamut matcher
# ----------------------------------------------------------------

check('order descending', model.tetrahedron_order([10, 300, 20]), [1, 2, 0])
check('order ties', model.tetrahedron_order([5, 5, 5]), [0, 1, 2])
check('order tie green blue', model.tetrahedron_order([1, 9, 9]), [1, 2, 0])
check('interpolate floor', model.interpolate([10, 9, 9, 9], [1, 0, 0], [0, 1, 2]), 9)
check('round 1', model.round_to_10_bits(1), 0)
check('round 2', model.round_to_10_bits(2), 1)
check('round top', model.round_to_10_bits(4095), 1023)
check('round negative', model.round_to_10_bits(-20), 0)
check('lut bank', model.lut_bank(1, 2, 3), 5)
check('lut address', model.lut_address(1, 1, 2, 3), 134)
check('lut register decode', model.decode_lut_register(0x4000 + 0x1000 + 102 * 4 + 2), (1, 102, 2))
check('lut register channel 3', model.decode_lut_register(0x4003), None)

# ----------------------------------------------------------------
# Curve build
# ----------------------------------------------------------------

bottom_bin = [64] + [0] * 15
gains = model.build_zone_curve(bottom_bin, 128, 64, None, False)
check('one bin low knot 0', gains[0], 32767)
check('one bin low knot 8', gains[8], 12288)
check('one bin low knot 16', gains[16], 8192)

top_bin = [0] * 15 + [64]
gains = model.build_zone_curve(top_bin, 128, 64, None, False)
check('one bin high knot 3', gains[3], 4095)
check('one bin high knot 15', gains[15], 4095)
check('one bin high knot 16', gains[16], 8192)

# The truncated reciprocal RK[k] leaves 8191 wherever k is not a power of two.
flat = [4] * 16
near_unity = [8192 if k in (0, 1, 2, 4, 8, 16) else 8191 for k in range(17)]
check('flat histogram unity', model.build_zone_curve(flat, 256, 64, None, False), near_unity)
check('strength 0 unity', model.build_zone_curve(bottom_bin, 0, 64, None, False), near_unity)

previous = [1000 + 100 * k for k in range(17)]
check('empty zone keeps curve', model.build_zone_curve([0] * 16, 128, 64, previous, True), previous)
check('empty zone first build', model.build_zone_curve([0] * 16, 128, 64, None, False), [8192] * 17)
check('smooth rising', model.smooth_knots([8192], [12288], 64), [9216])
check('smooth falling', model.smooth_knots([12288], [8192], 64), [11264])
check('smooth floor', model.smooth_knots([100], [99], 1), [99])
check('smooth alpha 256', model.smooth_knots([100], [5000], 256), [5000])
check('curve word', model.curve_word([8192, 32767] + [0] * 15, 0), 0x7FFF2000)

# ----------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------

tile = model.Tile(16)
check('ID', tile.ring_read(model.ADDR_ID), (model.RESPONSE_OK, 0xA7E0))
check('reset control', tile.ring_read(model.ADDR_CONTROL), (model.RESPONSE_OK, 3))
check('reset recip', tile.ring_read(model.ADDR_ZONE_W_RECIP), (model.RESPONSE_OK, 273))
check('reset meta', tile.ring_read(model.ADDR_META_ACTIVE + 15), (model.RESPONSE_OK, 2))
tile.ring_write(model.ADDR_FRAME_WIDTH, 2000)
check('width clamp high', tile.ring_read(model.ADDR_FRAME_WIDTH)[1], 1920)
tile.ring_write(model.ADDR_FRAME_WIDTH, 5)
check('width clamp low', tile.ring_read(model.ADDR_FRAME_WIDTH)[1], 80)
tile.ring_write(model.ADDR_FRAME_WIDTH, 101)
check('width low bits', tile.ring_read(model.ADDR_FRAME_WIDTH)[1], 96)
check('width minimum 32 bins', model.clamp_frame_width(100, 32), 144)
tile.ring_write(model.ADDR_FRAME_HEIGHT, 3)
check('height clamp low', tile.ring_read(model.ADDR_FRAME_HEIGHT)[1], 4)
tile.ring_write(model.ADDR_SMOOTH_ALPHA, 300)
check('alpha clamp', tile.ring_read(model.ADDR_SMOOTH_ALPHA)[1], 256)
check('unmapped write', tile.ring_write(0x000C, 1), (model.RESPONSE_ERROR, 3))
check('read-only write', tile.ring_write(model.ADDR_STATUS, 1), (model.RESPONSE_ERROR, 3))
check('active meta write', tile.ring_write(model.ADDR_META_ACTIVE, 1), (model.RESPONSE_ERROR, 3))
check('node 729 write', tile.ring_write(0x4000 + 729 * 4, 1), (model.RESPONSE_ERROR, 3))
tile.ring_write(model.ADDR_META_WRITTEN + 4, 0x1FF)
check('meta written', tile.ring_read(model.ADDR_META_WRITTEN + 4)[1], 0xFF)
check('meta active before frame', tile.ring_read(model.ADDR_META_ACTIVE + 4)[1], 0x02)

# ----------------------------------------------------------------
# Frames through the tile
# ----------------------------------------------------------------

tile = identity_tile()
first = run_frame(tile, 80, 4, lambda x, y: (x * 51, 4095 - x * 51, (x * 7 + y) & 4095))
check('identity frame 0 red', output_codes(first[10])[0], (510 + 2) >> 2)
check('identity frame 0 green', output_codes(first[10])[1], (3585 + 2) >> 2)
check('identity frame 0 blue', output_codes(first[10])[2], (70 + 2) >> 2)
mismatches = 0
for red, green, blue in ((0, 0, 0), (1, 2, 3), (511, 512, 513), (1000, 3000, 2000), (3583, 17, 2900), (2222, 2222, 9)):
    for table in range(2):
        if tile.gamut_match([red, green, blue], table) != [(code + 2) >> 2 for code in (red, green, blue)]:
            mismatches += 1
check('identity lut rounding', mismatches, 0)
check('identity top node', tile.gamut_match([4095, 4095, 4095], 0), [1023, 1023, 1023])
check('identity white', model.round_to_10_bits(3584 + ((511 * 511) >> 9)), 1023)
check('flags sof', first[0] >> 30, 2)
check('flags last', first[79] >> 30, 1)
check('frame count', tile.ring_read(model.ADDR_FRAME_COUNT)[1], 1)
check('curves valid', tile.ring_read(model.ADDR_STATUS)[1], 1)
check('first build sends west', tile.sent[WEST][0], 0x80000000)
check('first build sends east', len(tile.sent[EAST]), 65)

tile = identity_tile()
run_frame(tile, 80, 4, lambda x, y: (128, 128, 128))
check('dark zone knot word', tile.sent[WEST][1], 0x7FFF7FFF)
check('dark zone last word', tile.sent[WEST][16], model.curve_word(
    model.build_zone_curve([40] + [0] * 15, 128, 64, None, False), 15))
second = run_frame(tile, 80, 4, lambda x, y: (128, 128, 128))
check('dark zone gain', output_codes(second[40]), (128, 128, 128))

tile = identity_tile()
tile.ring_write(model.ADDR_META_WRITTEN, 0x00)
run_frame(tile, 80, 4, lambda x, y: (128, 128, 128))
second = run_frame(tile, 80, 4, lambda x, y: (128, 128, 128))
check('tone mapping off', output_codes(second[40]), (32, 32, 32))

# ----------------------------------------------------------------
# Neighbour sets
# ----------------------------------------------------------------

tile = identity_tile()
set_words = [0x80000007] + [model.curve_word([16384] * 17, 0)] * 64
tile.link_receive(WEST, 0x12345)
tile.link_receive(WEST, 0x80000003)
for word in set_words[1:20]:
    tile.link_receive(WEST, word)
for word in set_words:
    tile.link_receive(WEST, word)
check('west sets completed', tile.ring_read(model.ADDR_LINK_WEST)[1], 0x0100)
run_frame(tile, 80, 4, lambda x, y: (2048, 2048, 2048))
check('west in use', tile.ring_read(model.ADDR_LINK_WEST)[1], 0x0107)
check('west available', tile.ring_read(model.ADDR_STATUS)[1], 0x3)
tile.ring_write(model.ADDR_CONTROL, 0x2)
tile.link_receive(WEST, 0x80000009)
check('disabled link discards', tile.receivers[WEST].receiving, None)

print('%d passed, %d failed' % (results['passed'], results['failed']))
sys.exit(1 if results['failed'] else 0)
