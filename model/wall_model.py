#!/usr/bin/env python3
# ----------------------------------------------------------------
# wall_model.py    Four-tile wall model and its case writer
# ----------------------------------------------------------------

import argparse
import filecmp
import os
import random
import shutil
import subprocess
import sys
import tempfile

MODEL_ENV = 'WALL_MODEL_DIR'
MODEL_HOME = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL_HOME)

# Each variant runs in a process of its own, with the tile model of its
# revision ahead of model/ on the path.
sys.path.insert(0, os.environ.get(MODEL_ENV, MODEL_HOME))

import avezzano_model as model
from avezzano_model import WEST, EAST
from gen_cases import (OP_WRITE, OP_READ, SETUP, clip, geometry_ops, hdr_table, pack_pixel, read_op, sdr_table,
                       write_op)

CASES_DIR = os.path.join(REPOSITORY, 'tests', 'cases')

# Variant, case folder and the model patches of its revision. The link
# fix of B1 has no model part, so A0 and B0 share the case of A0.
VARIANTS = {
    'a0':      ('wall',         ()),
    'b1':      ('wall_b1',      ('eco/overlay_skip_test.patch', 'eco/late_set_test.patch')),
    'b1_flag': ('wall_b1_flag', ('eco/late_set_test.patch',)),
}

TILES = 4
SIDES = (WEST, EAST)
OPPOSITE = {WEST: EAST, EAST: WEST}
PORTS = TILES * 2

OP_REFUSED = 0x04
OP_LOST = 0x10
OP_PENDING = 0x20
OP_FLIGHT = 0x30
AFTER_SETS = 0x40
BEFORE_FRAME = 0x80

EVENT_NONE = 0
EVENT_RESET = 1
EVENT_RELEASE = 2

FILE_WIDTHS = {
    'pixels.hex': 15,
    'expect.hex': 12,
    'ring.hex': 14,
    'links.hex': 10,
    'frames.hex': 38,
}

FILE_LAYOUTS = {
    'pixels.hex': "{tile[7:0], frame[7:0], 2'b0, tuser[4:0], tlast, tdata[35:0]}",
    'expect.hex': '{tile[7:0], frame[7:0], tuser[0], tlast, tdata[29:0]}',
    'ring.hex': '{op[7:0], phase[7:0], tile[7:0], addr[15:0], data[15:0]}',
    'links.hex': '{port[7:0], word[31:0]}',
    'frames.hex': '{event[7:0], tile[7:0], mask[7:0], start_sets[port 7:0][7:0], end_sets[port 7:0][7:0]}',
}


# ----------------------------------------------------------------
# Ports and wiring
# ----------------------------------------------------------------

def port_index(tile, side):
    return tile * 2 + (0 if side == WEST else 1)


def port_of_index(index):
    return index // 2, SIDES[index % 2]


def neighbour(tile, side):
    other = tile - 1 if side == WEST else tile + 1
    return other if 0 <= other < TILES else None


def control_value(tile):
    west = 1 if neighbour(tile, WEST) is not None else 0
    east = 2 if neighbour(tile, EAST) is not None else 0
    return west | east


def inner_ports():
    return [port_index(tile, side) for tile in range(TILES) for side in SIDES if neighbour(tile, side) is not None]


# ----------------------------------------------------------------
# Wall of tiles
# ----------------------------------------------------------------

class WallTile(model.Tile):

    def __init__(self, wall, index, hist_bins):
        self.wall = wall
        self.index = index
        super().__init__(hist_bins)

    # Each build numbers its set, whether or not the set ever leaves.
    def send_set(self, side):
        super().send_set(side)
        self.wall.queue_set(self.index, side, self.sent[side][-(model.SET_WORDS + 1):])

    # SRAM contents and the discovery settings survive a core reset
    def core_reset(self):
        kept = (self.lut_banks, self.node_reads, self.lut_default)
        self.reset()
        self.lut_banks, self.node_reads, self.lut_default = kept


class Wall:

    def __init__(self, hist_bins):
        self.tiles = [WallTile(self, index, hist_bins) for index in range(TILES)]
        self.pending = {}
        self.delivered = {port: [] for port in range(PORTS)}
        self.in_reset = set()

    def receiver_port(self, tile, side):
        other = neighbour(tile, side)
        return None if other is None else port_index(other, OPPOSITE[side])

    def sender_of(self, port):
        tile, side = port_of_index(port)
        return neighbour(tile, side), OPPOSITE[side]

    def queue_set(self, tile, side, words):
        port = self.receiver_port(tile, side)
        if port is not None:
            self.pending[port] = words

    def deliver(self, port):
        words = self.pending.pop(port, None)
        if words is None:
            return
        tile, side = port_of_index(port)
        for word in words:
            self.tiles[tile].link_receive(side, word)
        self.delivered[port].append(words)

    # set cut short before its last word
    def cut(self, port):
        self.pending.pop(port, None)

    def ports_touching(self, tile):
        touching = []
        for port in inner_ports():
            receiver, _ = port_of_index(port)
            sender, _ = self.sender_of(port)
            if tile in (receiver, sender):
                touching.append(port)
        return touching

    def deliver_all(self, skip=()):
        for port in inner_ports():
            receiver, _ = port_of_index(port)
            if port not in skip and receiver not in self.in_reset:
                self.deliver(port)

    def set_counts(self):
        return [len(self.delivered[port]) for port in range(PORTS)]

    def reset_tile(self, tile):
        self.in_reset.add(tile)
        self.tiles[tile].core_reset()

    def release_tile(self, tile):
        self.in_reset.discard(tile)


# ----------------------------------------------------------------
# Case description
# ----------------------------------------------------------------

class WallFrame:

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.tiles = list(range(TILES))
        self.pixels = {}
        self.ring = []
        self.after = []
        self.before = []
        self.event = EVENT_NONE
        self.event_tile = 0
        self.spans = False


class WallCase:

    def __init__(self):
        self.setup = []
        self.frames = []


def lut_ops(tables, touched):
    ops = []
    for table, content in enumerate(tables):
        for node in sorted(touched.get(table, ())):
            red, green, blue = model.node_coordinates(node)
            for channel in range(3):
                address = model.ADDR_LUT + table * 0x1000 + node * 4 + channel
                ops.append(write_op(address, content(red, green, blue, channel) & 0xFFFF))
    return ops


# STATUS of a tile in unread is left for a later read, so that a late-set
# flag of B0 stays set until then.
def status_reads(tiles, links=True, unread=()):
    ops = []
    for tile in tiles:
        if tile not in unread:
            ops.append((tile, read_op(model.ADDR_STATUS)))
        if links:
            ops.append((tile, read_op(model.ADDR_LINK_WEST)))
            ops.append((tile, read_op(model.ADDR_LINK_EAST)))
    return ops


def count_reads(tiles):
    return [(tile, read_op(model.ADDR_FRAME_COUNT)) for tile in tiles]


def tile_setup(tile, width, height):
    ops = geometry_ops(width, height) + [
        write_op(model.ADDR_CONTROL, control_value(tile)),
        write_op(model.ADDR_SMOOTH_ALPHA, 128),
        write_op(model.ADDR_CURVE_STRENGTH, 200),
        write_op(model.ADDR_META_WRITTEN + 3, 0x07),
        write_op(model.ADDR_META_WRITTEN + 5, 0x00),
        write_op(model.ADDR_META_WRITTEN + 6, 0x01),
    ]
    return [(tile, op) for op in ops]


# Access cut short by a ring reset: lost on the way to its tile, pending in
# the tile's core, or answered with the response still on the ring
def cut_op(how, op):
    return ('cut', how, op)


# Windows of the composited frame, each across a seam. Window 3 carries
# the overlay bit, which only the statistics of B1 (change 1) act on.
WINDOWS = (
    (3, 40, 100, 2, 8),
    (6, 112, 146, 0, 6),
    (5, 150, 210, 1, 7),
)


def composite_frame(rng, index, wall_width, height):
    levels = [rng.randint(200, 3800) for _ in range(wall_width // 8 + 1)]
    tints = [(rng.uniform(0.8, 1.2), rng.uniform(0.9, 1.1), rng.uniform(0.7, 1.3)) for _ in levels]
    picture = []
    for y in range(height):
        line = []
        for x in range(wall_width):
            block = x // 8
            blend = (x % 8) / 8.0
            level = levels[block] * (1 - blend) + levels[block + 1] * blend + 60 * y - 200 * index
            level += rng.randint(-120, 120)
            tint = tints[block]
            window = 0
            for number, left, right, top, bottom in WINDOWS:
                if left <= x < right and top <= y < bottom:
                    window = number
            line.append((clip(level * tint[0]), clip(level * tint[1]), clip(level * tint[2]), window))
        picture.append(line)
    return picture


def quarter(picture, tile, width):
    pixels = []
    height = len(picture)
    for y in range(height):
        for x in range(width):
            red, green, blue, window = picture[y][tile * width + x]
            pixels.append(pack_pixel(red, green, blue, window, x == 0 and y == 0, x == width - 1))
    return pixels


# Frame R starts with the last sets still on the links, and the tile is
# cut off in mid-frame and mid-set. Its STATUS and links are read once the
# sets between the others have arrived. It misses frame R + 1 and rejoins
# at R + 2 after its registers are written again.
def reset_and_rejoin(case, first, tile, unread=()):
    width, height = case.frames[first].width, case.frames[first].height
    others = [other for other in range(TILES) if other != tile]
    spanning = case.frames[first]
    spanning.spans = True
    spanning.event = EVENT_RESET
    spanning.event_tile = tile
    spanning.ring = []
    spanning.after = status_reads(others, unread=unread)

    absent = case.frames[first + 1]
    absent.tiles = others
    absent.ring = [(tile, ('refused', model.ADDR_STATUS))] + status_reads(others, unread=unread)

    rejoin = case.frames[first + 2]
    rejoin.event = EVENT_RELEASE
    rejoin.event_tile = tile
    rejoin.before = [(tile, read_op(model.ADDR_CONTROL)), (tile, read_op(model.ADDR_FRAME_WIDTH)),
                     (tile, read_op(model.ADDR_STATUS))]
    rejoin.before += tile_setup(tile, width, height)
    rejoin.ring = status_reads(range(TILES)) + count_reads(range(TILES))


# Three ring resets while the core runs, in the frame that the reset tile
# misses. The read of STATUS in tile 2 is cut while pending in its core,
# the write to tile 1 once its response has left the tile, and the write
# to tile 3 before it reaches the tile. The master repeats only the lost
# write, after a read shows that it was not done, and the next frame shows
# the two writes in its pixels. The tile still in core reset must refuse
# its read, and core registers, with the late-set flag of tile 3, must
# read as before the resets.
def ring_resets(case, index):
    frame = case.frames[index]
    running = list(frame.tiles)
    absent = [tile for tile in range(TILES) if tile not in running]
    frame.ring = [
        (2, cut_op('pending', read_op(model.ADDR_STATUS))),
        (2, read_op(model.ADDR_STATUS)),
        (1, cut_op('flight', write_op(model.ADDR_META_WRITTEN + 6, 0x03))),
        (1, read_op(model.ADDR_META_WRITTEN + 6)),
        (3, cut_op('lost', write_op(model.ADDR_META_WRITTEN + 5, 0x02))),
        (3, read_op(model.ADDR_META_WRITTEN + 5)),
        (3, write_op(model.ADDR_META_WRITTEN + 5, 0x02)),
    ]
    frame.ring += [(tile, ('refused', model.ADDR_STATUS)) for tile in absent]
    frame.ring += status_reads(running) + count_reads(running)
    frame.ring += [(tile, read_op(address)) for tile in running
                   for address in (model.ADDR_CONTROL, model.ADDR_CURVE_STRENGTH)]

    after = case.frames[index + 1]
    after.ring += [(1, read_op(model.ADDR_META_ACTIVE + 6)), (3, read_op(model.ADDR_META_ACTIVE + 5))]


FRAMES = 12
INNER_RESET = (3, 1)
END_RESET = (8, 0)
RING_RESETS = 9


def case_wall():
    rng = random.Random(6606)
    case = WallCase()
    width, height = 64, 8
    for tile in range(TILES):
        case.setup += tile_setup(tile, width, height)
        case.setup += [(tile, read_op(model.ADDR_ID)), (tile, read_op(model.ADDR_STATUS))]

    # Frames 8 on repeat the pictures of frames 0 on, which keeps the LUT
    # nodes to load, and with them the setup time, close to those of the
    # first eight frames.
    pictures = []
    for index in range(FRAMES):
        frame = WallFrame(width, height)
        if index < 8:
            pictures.append(composite_frame(rng, index, width * TILES, height))
        picture = pictures[index % 8]
        for tile in range(TILES):
            frame.pixels[tile] = quarter(picture, tile, width)
        frame.ring = status_reads(range(TILES))
        case.frames.append(frame)

    # Tiles 2 and 3 keep the late sets of frame 8 unread until the ring resets
    reset_and_rejoin(case, *INNER_RESET)
    reset_and_rejoin(case, *END_RESET, unread=(2, 3))
    ring_resets(case, RING_RESETS)
    return case


# ----------------------------------------------------------------
# Playback through the model
# ----------------------------------------------------------------

class Recording:

    def __init__(self):
        self.pixels = []
        self.expect = []
        self.ring = []
        self.frames = []
        self.links = {}
        self.lut_writes = 0


CUT_CODES = {'lost': OP_LOST, 'pending': OP_PENDING, 'flight': OP_FLIGHT}


# An access cut by a ring reset gets no response. One that reached its
# core is done there, unless undone is set for the bad input.
def run_cut(wall, phase, tile, how, op, recording, undone):
    if how == 'lost' and tile == 0:
        raise model.ModelError('no link of the ring leads into tile 0 ahead of its node')
    if how == 'flight' and tile == TILES - 1:
        raise model.ModelError('the response of tile %d leaves the ring at once' % tile)
    done = how != 'lost' and not undone
    target = wall.tiles[tile]
    if op[0] == 'write':
        if done and target.ring_write(op[1], op[2])[0] != model.RESPONSE_OK:
            raise model.ModelError('write of 0x%04x to tile %d refused' % (op[1], tile))
        recording.ring.append((CUT_CODES[how] | OP_WRITE, phase, tile, op[1], op[2] & 0xFFFF))
    else:
        data = target.ring_read(op[1])[1] if done else 0
        recording.ring.append((CUT_CODES[how] | OP_READ, phase, tile, op[1], data))


def run_ring(wall, phase, ops, recording, undone=False):
    for tile, op in ops:
        kind = op[0]
        target = wall.tiles[tile]
        if kind == 'write':
            response, _ = target.ring_write(op[1], op[2])
            if response != model.RESPONSE_OK:
                raise model.ModelError('write of 0x%04x to tile %d refused' % (op[1], tile))
            recording.ring.append((OP_WRITE, phase, tile, op[1], op[2] & 0xFFFF))
        elif kind == 'refused':
            if tile not in wall.in_reset:
                raise model.ModelError('tile %d is not in reset' % tile)
            recording.ring.append((OP_REFUSED, phase, tile, op[1], 1))
        elif kind == 'cut':
            run_cut(wall, phase, tile, op[1], op[2], recording, undone)
        else:
            response, data = target.ring_read(op[1])
            if response != model.RESPONSE_OK:
                raise model.ModelError('read of 0x%04x from tile %d refused' % (op[1], tile))
            recording.ring.append((OP_READ, phase, tile, op[1], data))


def push_pixels(wall, index, tile, pixels, recording):
    for tdata, tuser, tlast in pixels:
        recording.pixels.append((tile, index, tdata, tuser, tlast))
        recording.expect.append((tile, index, wall.tiles[tile].push_pixel(tdata, tuser, tlast)))


def play(case, hist_bins, touched=None, undone=False):
    if len(case.frames) > AFTER_SETS:
        raise model.ModelError('%d frames do not fit the phase field' % len(case.frames))
    wall = Wall(hist_bins)
    if touched is None:
        for tile in wall.tiles:
            tile.node_reads = set()
            tile.lut_default = 0
    recording = Recording()

    setup = list(case.setup)
    if touched is not None:
        for tile in range(TILES):
            setup += [(tile, op) for op in lut_ops((hdr_table, sdr_table), touched[tile])]
            recording.lut_writes += sum(3 * len(nodes) for nodes in touched[tile].values())
    run_ring(wall, SETUP, setup, recording)

    for index, frame in enumerate(case.frames):
        if frame.event == EVENT_RELEASE:
            wall.release_tile(frame.event_tile)
            run_ring(wall, BEFORE_FRAME | index, frame.before, recording, undone)
        if not frame.spans:
            wall.deliver_all()
        start_sets = wall.set_counts()

        # first pixel, the frame's ring accesses, then the rest
        for tile in frame.tiles:
            push_pixels(wall, index, tile, frame.pixels[tile][:1], recording)
        run_ring(wall, index, frame.ring, recording, undone)
        for tile in frame.tiles:
            push_pixels(wall, index, tile, frame.pixels[tile][1:-1], recording)

        # sets of the last build arriving inside the frame
        if frame.spans:
            touching = wall.ports_touching(frame.event_tile) if frame.event == EVENT_RESET else []
            for port in touching:
                wall.cut(port)
            wall.deliver_all(skip=touching)
        end_sets = wall.set_counts()
        run_ring(wall, AFTER_SETS | index, frame.after, recording, undone)

        for tile in frame.tiles:
            if frame.event == EVENT_RESET and tile == frame.event_tile:
                continue
            push_pixels(wall, index, tile, frame.pixels[tile][-1:], recording)
        if frame.event == EVENT_RESET:
            wall.reset_tile(frame.event_tile)

        mask = sum(1 << tile for tile in frame.tiles)
        recording.frames.append((frame.event, frame.event_tile, mask, start_sets, end_sets))

    recording.links = wall.delivered
    return wall, recording


def touched_nodes(wall):
    touched = []
    for tile in wall.tiles:
        tables = {}
        for _, table, node in tile.node_reads:
            tables.setdefault(table, set()).add(node)
        touched.append(tables)
    return touched


def generate(case, hist_bins, undone=False):
    discovery, _ = play(case, hist_bins, undone=undone)
    _, recording = play(case, hist_bins, touched_nodes(discovery), undone=undone)
    return recording


# ----------------------------------------------------------------
# Output files
# ----------------------------------------------------------------

def file_words(recording):
    frames = []
    for event, tile, mask, start_sets, end_sets in recording.frames:
        word = event << 144 | tile << 136 | mask << 128
        for port in range(PORTS):
            word |= (start_sets[port] & 0xFF) << (64 + 8 * port)
            word |= (end_sets[port] & 0xFF) << (8 * port)
        frames.append(word)
    links = []
    for port in range(PORTS):
        for words in recording.links[port]:
            links += [port << 32 | word for word in words]
    pixels = sorted(recording.pixels, key=lambda entry: entry[0])
    expect = sorted(recording.expect, key=lambda entry: entry[0])
    return {
        'pixels.hex': [tile << 52 | frame << 44 | tuser << 37 | tlast << 36 | tdata
                       for tile, frame, tdata, tuser, tlast in pixels],
        'expect.hex': [tile << 40 | frame << 32 | word for tile, frame, word in expect],
        'ring.hex': [op << 48 | phase << 40 | tile << 32 | address << 16 | data
                     for op, phase, tile, address, data in recording.ring],
        'links.hex': links,
        'frames.hex': frames,
    }


def hex_lines(name, variant, hist_bins, values):
    folder, patches = VARIANTS[variant]
    revision = 'model of A0' + (' with ' + ' and '.join(patches) if patches else '')
    digits = FILE_WIDTHS[name]
    lines = [
        '// Generated by model/wall_model.py --variant %s, do not edit' % variant,
        '// case %s, %s, HIST_BINS %d, %s, %d words' % (folder, revision, hist_bins, FILE_LAYOUTS[name],
                                                        len(values)),
    ]
    lines += ['%0*x' % (digits, value) for value in values]
    lines.append('f' * digits)
    return '\n'.join(lines) + '\n'


def write_case(directory, variant, hist_bins, undone):
    case = case_wall()
    recording = generate(case, hist_bins, undone)
    os.makedirs(directory, exist_ok=True)
    for name, values in file_words(recording).items():
        with open(os.path.join(directory, name), 'w') as handle:
            handle.write(hex_lines(name, variant, hist_bins, values))

    sets = sum(len(recording.links[port]) for port in range(PORTS))
    print('%s: %d frames %dx%d per tile, %d pixels, %d ring accesses (%d LUT writes), %d link sets'
          % (VARIANTS[variant][0], len(case.frames), case.frames[0].width, case.frames[0].height,
             len(recording.pixels), len(recording.ring), recording.lut_writes, sets))


# ----------------------------------------------------------------
# Variants
# ----------------------------------------------------------------

# Only the model/ parts of a revision's patches apply here. Each must apply
# without fuzz, so a patch left behind by a change of model/ fails.
def patched_model(patches, scratch):
    shutil.copytree(MODEL_HOME, os.path.join(scratch, 'model'),
                    ignore=shutil.ignore_patterns('__pycache__'))
    for name in patches:
        with open(os.path.join(REPOSITORY, name)) as handle:
            sections = ['diff ' + section for section in ('\n' + handle.read()).split('\ndiff ')[1:]]
        kept = [section for section in sections if section.split()[2].startswith('a/model/')]
        if not kept:
            raise model.ModelError('%s has no model part' % name)
        text = '\n'.join(kept)
        result = subprocess.run(['patch', '-d', scratch, '-p1', '-s', '--fuzz=0', '--no-backup-if-mismatch'],
                                input=text + '\n', text=True, capture_output=True)
        if result.returncode != 0:
            raise model.ModelError('%s does not apply to model/: %s' % (name, result.stdout + result.stderr))
    return os.path.join(scratch, 'model')


def run_variant(arguments):
    variant = arguments.variant[0]
    folder, patches = VARIANTS[variant]
    if hasattr(model.Tile(arguments.hist_bins), 'late_set') != ('eco/late_set_test.patch' in patches):
        print('CHECK FAIL %s: the tile model in %s is not the model of the variant' % (folder, model.__file__))
        return 1
    out = arguments.out or os.path.join(CASES_DIR, folder)
    if not arguments.check:
        write_case(out, variant, arguments.hist_bins, arguments.bad_ring_reset)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write_case(scratch, variant, arguments.hist_bins, arguments.bad_ring_reset)
        differences = []
        for name in FILE_WIDTHS:
            committed = os.path.join(out, name)
            if not os.path.exists(committed):
                differences.append('%s missing' % name)
            elif not filecmp.cmp(committed, os.path.join(scratch, name), shallow=False):
                differences.append('%s differs' % name)
    for line in differences:
        print('CHECK FAIL %s/%s' % (folder, line))
    if differences:
        print('CHECK FAIL %d %s files differ from the generator' % (len(differences), folder))
        return 1
    print('CHECK PASS %s case matches the generator' % folder)
    return 0


def main():
    parser = argparse.ArgumentParser(description='Write the four-tile wall case of each variant.')
    parser.add_argument('--variant', action='append', choices=sorted(VARIANTS),
                        help='variant to write or check, all when not given')
    parser.add_argument('--hist-bins', type=int, default=8, choices=(8, 16, 32))
    parser.add_argument('--out', help='case folder, tests/cases/ and the variant\'s folder when not given')
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and compare with the committed case')
    parser.add_argument('--bad-ring-reset', action='store_true',
                        help='bad input: take the accesses cut by a ring reset in their core as never done')
    arguments = parser.parse_args()

    if os.environ.get(MODEL_ENV):
        return run_variant(arguments)

    variants = arguments.variant or list(VARIANTS)
    if len(variants) > 1 and arguments.out:
        parser.error('--out takes one variant')
    if arguments.bad_ring_reset and not arguments.out:
        parser.error('--bad-ring-reset writes only outside tests/cases, so it needs --out')

    status = 0
    for variant in variants:
        command = [sys.executable, os.path.abspath(__file__), '--variant', variant,
                   '--hist-bins', str(arguments.hist_bins)]
        if arguments.out:
            command += ['--out', os.path.abspath(arguments.out)]
        if arguments.check:
            command.append('--check')
        if arguments.bad_ring_reset:
            command.append('--bad-ring-reset')
        with tempfile.TemporaryDirectory() as scratch:
            try:
                model_dir = patched_model(VARIANTS[variant][1], scratch)
            except model.ModelError as error:
                print('CHECK FAIL %s: %s' % (VARIANTS[variant][0], error))
                status = 1
                continue
            sys.stdout.flush()
            if subprocess.call(command, env=dict(os.environ, **{MODEL_ENV: model_dir})) != 0:
                status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
