# ----------------------------------------------------------------
# avezzano_model.py    Bit-accurate model of one tile
# ----------------------------------------------------------------

UNITY_GAIN = 8192
KNOT_MAX = 32767
CODE_MAX = 4095
OUT_MAX = 1023

ID_VALUE = 0xA7E0

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_FRAME_WIDTH = 0x0002
ADDR_FRAME_HEIGHT = 0x0003
ADDR_ZONE_W_RECIP = 0x0004
ADDR_ZONE_H_RECIP = 0x0005
ADDR_SMOOTH_ALPHA = 0x0006
ADDR_CURVE_STRENGTH = 0x0007
ADDR_STATUS = 0x0008
ADDR_FRAME_COUNT = 0x0009
ADDR_LINK_WEST = 0x000A
ADDR_LINK_EAST = 0x000B
ADDR_META_WRITTEN = 0x0010
ADDR_META_ACTIVE = 0x0020
ADDR_LUT = 0x4000

RESPONSE_OK = 2
RESPONSE_ERROR = 3
ERROR_UNMAPPED = 3

LUT_NODES = 729
SET_HEADER = 0x80000000
SET_WORDS = 64

WEST = 'west'
EAST = 'east'


class ModelError(Exception):
    pass


# ----------------------------------------------------------------
# Geometry limits and register clamps
# ----------------------------------------------------------------

def min_frame_width(hist_bins):
    return 8 * (hist_bins // 2 + 2)


def clamp_frame_width(value, hist_bins):
    value &= ~7
    return max(min_frame_width(hist_bins), min(1920, value))


def clamp_frame_height(value):
    value &= ~3
    return max(4, min(1080, value))


def clamp_coefficient(value):
    return min(256, value)


# ----------------------------------------------------------------
# Luminance and zone position
# ----------------------------------------------------------------

def luminance(red, green, blue):
    return (1076 * red + 2777 * green + 243 * blue) >> 12


def zone_of_position(position, zone_size):
    index = position // zone_size
    return index, position - index * zone_size


def zone_pair(index, offset, zone_size, reciprocal, low, high):
    half = zone_size >> 1
    if offset < half:
        first = index - 1
        distance = offset + (zone_size - half)
    else:
        first = index
        distance = offset - half
    weight = min(256, (distance * reciprocal) >> 8)

    if first < low:
        first = low
        weight = 0
    if first > high:
        first = high
        weight = 256
    return first, weight


# ----------------------------------------------------------------
# Curve evaluation, blend and gain
# ----------------------------------------------------------------

def curve_segment(luma):
    return luma >> 8, luma & 255


def evaluate_curve(low_knot, high_knot, fraction):
    return low_knot + (((high_knot - low_knot) * fraction) >> 8)


def blend_gains(g00, g01, g10, g11, weight_x, weight_y):
    top = g00 * (256 - weight_x) + g01 * weight_x
    bottom = g10 * (256 - weight_x) + g11 * weight_x
    return (top * (256 - weight_y) + bottom * weight_y) >> 16


def apply_gain(code, gain):
    return min(CODE_MAX, (code * gain) >> 13)


# ----------------------------------------------------------------
# Gamut matcher
# ----------------------------------------------------------------

def lattice_index(code):
    return code >> 9, code & 511


def tetrahedron_order(fractions):
    return sorted(range(3), key=lambda axis: (-fractions[axis], axis))


def tetrahedron_vertices(node, order):
    vertices = [tuple(node)]
    current = list(node)
    for axis in order:
        current[axis] += 1
        vertices.append(tuple(current))
    return vertices


def interpolate(points, fractions, order):
    p0, p1, p2, p3 = points
    first, second, third = (fractions[axis] for axis in order)
    return p0 + (((p1 - p0) * first + (p2 - p1) * second + (p3 - p2) * third) >> 9)


def round_to_10_bits(value):
    value = max(0, min(CODE_MAX, value))
    return min(OUT_MAX, (value + 2) >> 2)


def node_number(red, green, blue):
    return red * 81 + green * 9 + blue


def node_coordinates(number):
    return number // 81, (number // 9) % 9, number % 9


def lut_bank(red, green, blue):
    return (red & 1) | (green & 1) << 1 | (blue & 1) << 2


def lut_address(table, red, green, blue):
    return table * 128 + (red >> 1) * 25 + (green >> 1) * 5 + (blue >> 1)


def decode_lut_register(address):
    offset = address - ADDR_LUT
    table = offset >> 12
    node = (offset & 0xFFF) >> 2
    channel = offset & 3
    if channel > 2 or node >= LUT_NODES:
        return None
    return table, node, channel


# ----------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------

def histogram_bin(luma, hist_bins):
    return luma >> (12 - (hist_bins.bit_length() - 1))


def stats_address(zone, word, hist_bins):
    return zone * (hist_bins // 4) + word


def pack_statistics(histograms, hist_bins):
    bank = {}
    for zone in range(32):
        for word in range(hist_bins // 4):
            value = 0
            for j in range(4):
                value |= (histograms[zone][4 * word + j] & 0xFFFF) << (16 * j)
            bank[stats_address(zone, word, hist_bins)] = value
    return bank


def unpack_statistics(bank, zone, hist_bins):
    histogram = []
    for word in range(hist_bins // 4):
        value = bank[stats_address(zone, word, hist_bins)]
        for j in range(4):
            histogram.append((value >> (16 * j)) & 0xFFFF)
    return histogram


# ----------------------------------------------------------------
# Curve build
# ----------------------------------------------------------------

def cumulative_counts(histogram):
    bins = len(histogram)
    return [sum(histogram[:k * bins // 16]) for k in range(17)]


def equalized_targets(cumulative, total):
    reciprocal = (1 << 28) // total
    return [(count * reciprocal) >> 16 for count in cumulative]


def strength_targets(equalized, strength):
    return [(256 * k * (256 - strength) + level * strength) >> 8
            for k, level in enumerate(equalized)]


def target_gains(targets):
    gains = [0] * 17
    for k in range(1, 17):
        gains[k] = min(KNOT_MAX, (targets[k] * (2097152 // k)) >> 16)
    gains[0] = gains[1]
    return gains


def smooth_knots(old_knots, gains, alpha):
    return [old + (((gain - old) * alpha) >> 8) for old, gain in zip(old_knots, gains)]


def build_zone_curve(histogram, strength, alpha, old_knots, curves_valid):
    total = sum(histogram)
    if total == 0:
        return list(old_knots) if curves_valid else [UNITY_GAIN] * 17

    equalized = equalized_targets(cumulative_counts(histogram), total)
    gains = target_gains(strength_targets(equalized, strength))
    if curves_valid:
        return smooth_knots(old_knots, gains, alpha)
    return gains


def curve_word(knots, segment):
    return (knots[segment + 1] & 0x7FFF) << 16 | (knots[segment] & 0x7FFF)


def word_knots(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF


# ----------------------------------------------------------------
# Curve banks
# ----------------------------------------------------------------

def curve_bank(column, row):
    return (column & 1) | (row & 1) << 1


def own_curve_address(column, row, segment):
    return ((row >> 1) * 4 + (column >> 1)) * 16 + segment


def neighbour_curve_address(copy, row, segment):
    return 128 + copy * 32 + (row >> 1) * 16 + segment


def neighbour_column(side):
    return -1 if side == WEST else 8


def send_column(side):
    return 0 if side == WEST else 7


# ----------------------------------------------------------------
# Edge-curve exchange
# ----------------------------------------------------------------

class LinkReceiver:

    def __init__(self, side):
        self.side = side
        self.copy_number = [0, 0, 0]
        self.in_use = None
        self.newest = None
        self.newer_ready = False
        self.receiving = None
        self.received = 0
        self.sets_completed = 0
        self.available = False

    def free_copy(self):
        for copy in range(3):
            if copy != self.in_use and copy != self.newest:
                return copy
        raise ModelError('no free neighbour copy')

    def receive(self, word, enabled, write_word):
        if not enabled:
            self.receiving = None
            return
        if word & SET_HEADER:
            self.receiving = self.free_copy()
            self.copy_number[self.receiving] = word & 0xFF
            self.received = 0
            return
        if self.receiving is None:
            return

        row = self.received >> 4
        segment = self.received & 15
        bank = curve_bank(neighbour_column(self.side), row)
        write_word(bank, neighbour_curve_address(self.receiving, row, segment), word)
        self.received += 1
        if self.received == SET_WORDS:
            self.newest = self.receiving
            self.newer_ready = True
            self.receiving = None
            self.sets_completed = (self.sets_completed + 1) & 0xFF

    def frame_start(self, enabled):
        if self.newer_ready:
            self.in_use = self.newest
            self.newer_ready = False
        self.available = bool(enabled) and self.in_use is not None

    def status(self):
        number = self.copy_number[self.in_use] if self.in_use is not None else 0
        return self.sets_completed << 8 | number


# ----------------------------------------------------------------
# Tile
# ----------------------------------------------------------------

class Tile:

    def __init__(self, hist_bins=16):
        if hist_bins not in (8, 16, 32):
            raise ModelError('HIST_BINS must be 8, 16 or 32')
        self.hist_bins = hist_bins
        self.reset()

    def reset(self):
        self.control = 0x0003
        self.frame_width = 1920
        self.frame_height = 1080
        self.zone_w_recip = 273
        self.zone_h_recip = 243
        self.smooth_alpha = 64
        self.curve_strength = 128
        self.meta_written = [0x02] * 16
        self.active = None
        self.meta_active = [0x02] * 16

        self.curves_valid = False
        self.frame_count = 0
        self.frame_index = -1
        self.curve_banks = [[None] * 256 for _ in range(4)]
        self.lut_banks = [[[None, None, None] for _ in range(256)] for _ in range(8)]
        self.stats_banks = [{}, {}]
        self.histograms = None

        self.receivers = {WEST: LinkReceiver(WEST), EAST: LinkReceiver(EAST)}
        self.set_number = {WEST: 0, EAST: 0}
        self.sent = {WEST: [], EAST: []}

        self.x = None
        self.y = None

        self.node_reads = None
        self.lut_default = None

    # ------------------------------------------------------------
    # Register ring access
    # ------------------------------------------------------------

    def status_word(self):
        west = self.receivers[WEST].available
        east = self.receivers[EAST].available
        return int(self.curves_valid) | int(west) << 1 | int(east) << 2

    def ring_read(self, address):
        if address == ADDR_ID:
            return RESPONSE_OK, ID_VALUE
        if address == ADDR_CONTROL:
            return RESPONSE_OK, self.control
        if address == ADDR_FRAME_WIDTH:
            return RESPONSE_OK, self.frame_width
        if address == ADDR_FRAME_HEIGHT:
            return RESPONSE_OK, self.frame_height
        if address == ADDR_ZONE_W_RECIP:
            return RESPONSE_OK, self.zone_w_recip
        if address == ADDR_ZONE_H_RECIP:
            return RESPONSE_OK, self.zone_h_recip
        if address == ADDR_SMOOTH_ALPHA:
            return RESPONSE_OK, self.smooth_alpha
        if address == ADDR_CURVE_STRENGTH:
            return RESPONSE_OK, self.curve_strength
        if address == ADDR_STATUS:
            return RESPONSE_OK, self.status_word()
        if address == ADDR_FRAME_COUNT:
            return RESPONSE_OK, self.frame_count
        if address == ADDR_LINK_WEST:
            return RESPONSE_OK, self.receivers[WEST].status()
        if address == ADDR_LINK_EAST:
            return RESPONSE_OK, self.receivers[EAST].status()
        if ADDR_META_WRITTEN <= address < ADDR_META_WRITTEN + 16:
            return RESPONSE_OK, self.meta_written[address - ADDR_META_WRITTEN]
        if ADDR_META_ACTIVE <= address < ADDR_META_ACTIVE + 16:
            return RESPONSE_OK, self.meta_active[address - ADDR_META_ACTIVE]
        if ADDR_LUT <= address < ADDR_LUT + 0x2000:
            decoded = decode_lut_register(address)
            if decoded is not None:
                table, node, channel = decoded
                red, green, blue = node_coordinates(node)
                word = self.lut_banks[lut_bank(red, green, blue)][lut_address(table, red, green, blue)]
                if word[channel] is None:
                    raise ModelError('read of unwritten LUT field 0x%04x' % address)
                return RESPONSE_OK, word[channel]
        return RESPONSE_ERROR, ERROR_UNMAPPED

    def ring_write(self, address, data):
        data &= 0xFFFF
        if address == ADDR_CONTROL:
            self.control = data & 3
        elif address == ADDR_FRAME_WIDTH:
            self.frame_width = clamp_frame_width(data, self.hist_bins)
        elif address == ADDR_FRAME_HEIGHT:
            self.frame_height = clamp_frame_height(data)
        elif address == ADDR_ZONE_W_RECIP:
            self.zone_w_recip = data
        elif address == ADDR_ZONE_H_RECIP:
            self.zone_h_recip = data
        elif address == ADDR_SMOOTH_ALPHA:
            self.smooth_alpha = clamp_coefficient(data)
        elif address == ADDR_CURVE_STRENGTH:
            self.curve_strength = clamp_coefficient(data)
        elif ADDR_META_WRITTEN <= address < ADDR_META_WRITTEN + 16:
            self.meta_written[address - ADDR_META_WRITTEN] = data & 0xFF
        elif ADDR_LUT <= address < ADDR_LUT + 0x2000 and decode_lut_register(address) is not None:
            table, node, channel = decode_lut_register(address)
            red, green, blue = node_coordinates(node)
            self.lut_banks[lut_bank(red, green, blue)][lut_address(table, red, green, blue)][channel] = data
        else:
            return RESPONSE_ERROR, ERROR_UNMAPPED
        return RESPONSE_OK, 0

    # ------------------------------------------------------------
    # Exchange links
    # ------------------------------------------------------------

    def link_enabled(self, side):
        return bool(self.control & (1 if side == WEST else 2))

    def write_curve_word(self, bank, address, word):
        self.curve_banks[bank][address] = word

    def read_curve_word(self, bank, address):
        word = self.curve_banks[bank][address]
        if word is None:
            raise ModelError('read of unwritten curve word %d:%d' % (bank, address))
        return word

    def link_receive(self, side, word):
        self.receivers[side].receive(word, self.link_enabled(side), self.write_curve_word)

    def send_set(self, side):
        words = [SET_HEADER | self.set_number[side]]
        self.set_number[side] = (self.set_number[side] + 1) & 0xFF
        column = send_column(side)
        for index in range(SET_WORDS):
            row = index >> 4
            segment = index & 15
            word = self.read_curve_word(curve_bank(column, row), own_curve_address(column, row, segment))
            words.append(word & 0x7FFF7FFF)
        self.sent[side].extend(words)

    # ------------------------------------------------------------
    # Frame sequence
    # ------------------------------------------------------------

    def start_frame(self):
        self.frame_index += 1
        self.active = {
            'width': self.frame_width,
            'height': self.frame_height,
            'zone_w_recip': self.zone_w_recip,
            'zone_h_recip': self.zone_h_recip,
            'alpha': self.smooth_alpha,
            'strength': self.curve_strength,
        }
        self.meta_active = list(self.meta_written)
        for side in (WEST, EAST):
            self.receivers[side].frame_start(self.link_enabled(side))
        self.histograms = [[0] * self.hist_bins for _ in range(32)]

    def own_knots(self, column, row):
        knots = []
        for segment in range(16):
            word = self.read_curve_word(curve_bank(column, row), own_curve_address(column, row, segment))
            low, high = word_knots(word)
            knots.append(low)
        knots.append(high)
        return knots

    def build_curves(self):
        bank = self.stats_banks[self.frame_index & 1]
        bank.clear()
        bank.update(pack_statistics(self.histograms, self.hist_bins))

        for zone in range(32):
            row, column = divmod(zone, 8)
            histogram = unpack_statistics(bank, zone, self.hist_bins)
            old_knots = self.own_knots(column, row) if self.curves_valid else None
            knots = build_zone_curve(histogram, self.active['strength'], self.active['alpha'],
                                     old_knots, self.curves_valid)
            for segment in range(16):
                self.write_curve_word(curve_bank(column, row), own_curve_address(column, row, segment),
                                      curve_word(knots, segment))

        self.curves_valid = True
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        for side in (WEST, EAST):
            if self.link_enabled(side):
                self.send_set(side)

    # ------------------------------------------------------------
    # Pixel transform
    # ------------------------------------------------------------

    def zone_curve_word(self, column, row, segment):
        if column == -1 or column == 8:
            side = WEST if column == -1 else EAST
            copy = self.receivers[side].in_use
            address = neighbour_curve_address(copy, row, segment)
        else:
            address = own_curve_address(column, row, segment)
        return self.read_curve_word(curve_bank(column, row), address)

    def zone_gain(self, column, row, luma):
        segment, fraction = curve_segment(luma)
        low, high = word_knots(self.zone_curve_word(column, row, segment))
        return evaluate_curve(low, high, fraction)

    def pixel_gain(self, x, y, luma, metadata):
        if not self.curves_valid or not metadata & 2:
            return UNITY_GAIN

        zone_w = self.active['width'] // 8
        zone_h = self.active['height'] // 4
        column, offset_x = zone_of_position(x, zone_w)
        row, offset_y = zone_of_position(y, zone_h)
        low = -1 if self.receivers[WEST].available else 0
        high = 7 if self.receivers[EAST].available else 6
        c0, weight_x = zone_pair(column, offset_x, zone_w, self.active['zone_w_recip'], low, high)
        r0, weight_y = zone_pair(row, offset_y, zone_h, self.active['zone_h_recip'], 0, 2)

        g00 = self.zone_gain(c0, r0, luma)
        g01 = self.zone_gain(c0 + 1, r0, luma)
        g10 = self.zone_gain(c0, r0 + 1, luma)
        g11 = self.zone_gain(c0 + 1, r0 + 1, luma)
        return blend_gains(g00, g01, g10, g11, weight_x, weight_y)

    def lut_field(self, table, vertex, channel):
        red, green, blue = vertex
        if self.node_reads is not None:
            self.node_reads.add((self.frame_index, table, node_number(red, green, blue)))
        field = self.lut_banks[lut_bank(red, green, blue)][lut_address(table, red, green, blue)][channel]
        if field is None:
            if self.lut_default is None:
                raise ModelError('pixel reads unwritten LUT node %d of table %d'
                                 % (node_number(red, green, blue), table))
            field = self.lut_default
        return field & 0xFFF

    def gamut_match(self, codes, table):
        node = []
        fractions = []
        for code in codes:
            index, fraction = lattice_index(code)
            node.append(index)
            fractions.append(fraction)
        order = tetrahedron_order(fractions)
        vertices = tetrahedron_vertices(node, order)

        result = []
        for channel in range(3):
            points = [self.lut_field(table, vertex, channel) for vertex in vertices]
            result.append(round_to_10_bits(interpolate(points, fractions, order)))
        return result

    def push_pixel(self, tdata, tuser, tlast):
        if tuser & 1:
            self.start_frame()
            self.x = 0
            self.y = 0
        if self.active is None:
            raise ModelError('pixel before the first start of frame')
        x = self.x
        y = self.y
        width = self.active['width']
        height = self.active['height']
        if x >= width or y >= height:
            raise ModelError('pixel (%d, %d) outside the %dx%d frame' % (x, y, width, height))

        red = tdata & 0xFFF
        green = (tdata >> 12) & 0xFFF
        blue = (tdata >> 24) & 0xFFF
        metadata = self.meta_active[(tuser >> 1) & 15]
        luma = luminance(red, green, blue)

        column = x // (width // 8)
        row = y // (height // 4)
        self.histograms[row * 8 + column][histogram_bin(luma, self.hist_bins)] += 1

        gain = self.pixel_gain(x, y, luma, metadata)
        codes = [apply_gain(code, gain) for code in (red, green, blue)]
        out_red, out_green, out_blue = self.gamut_match(codes, metadata & 1)

        if tlast:
            self.x = 0
            self.y += 1
        else:
            self.x += 1
        if x == width - 1 and y == height - 1:
            self.build_curves()

        return (tuser & 1) << 31 | int(bool(tlast)) << 30 | out_blue << 20 | out_green << 10 | out_red
