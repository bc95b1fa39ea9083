"""Bit-accurate reference of the rebinner: geometry, blends, ray order and output beats."""

from dataclasses import dataclass

ROWS = 16
TILE_CHANNELS = 32
TILE_BEATS = 256
SLOTS = 4
BANKS = 8
BANK_WORDS = 512
MAX_PLANES = 64
MAX_CHANNELS = 1024
FRACTION_BITS = 10
TERM_FRACTION_BITS = 14
ROW_MAX = 15 * 1024 - 1


# FIELD HELPERS

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack16(fields):
    word = 0
    for position, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * position)
    return word


# TABLE WORDS

def coef_word(a, b, c, d):
    return pack16((a, b, c, d))


def split_coef(word):
    return tuple(signed16(word >> shift) for shift in (0, 16, 32, 48))


def chan_word(sin, cos, g, weight):
    return pack16((sin, cos, g, weight))


def split_chan(word):
    sin, cos, g = (signed16(word >> shift) for shift in (0, 16, 32))
    return sin, cos, g, (word >> 48) & 0xFFFF


# RAY WORD

def ray_word(value, plane, clip, channel, tile):
    return value | plane << 16 | clip << 22 | channel << 23 | (tile % 16) << 28


def split_ray(word):
    return {
        "value": word & 0xFFFF,
        "plane": (word >> 16) & 0x3F,
        "clip": (word >> 22) & 1,
        "channel": (word >> 23) & 0x1F,
        "tile": (word >> 28) & 0xF,
    }


# GEOMETRY

def row_position(coef, chan):
    """Unclipped row position in Q.10 rows, rounded to nearest."""
    a, b, c, d = split_coef(coef)
    sin, cos, g, _ = split_chan(chan)
    acc = (a << TERM_FRACTION_BITS) + b * sin + c * cos + d * g
    return (acc + (1 << (TERM_FRACTION_BITS - 1))) >> TERM_FRACTION_BITS


def geometry(coef, chan):
    """Row index, fraction and clip flag of one ray."""
    y = row_position(coef, chan)
    clip = 0
    if y < 0:
        y = 0
        clip = 1
    elif y > ROW_MAX:
        y = ROW_MAX
        clip = 1
    return y >> FRACTION_BITS, y & ((1 << FRACTION_BITS) - 1), clip


# BLENDS

def row_blend(low, high, fraction):
    return low + ((fraction * (high - low) + 512) >> 10)


def view_blend(value0, value1, weight):
    return value0 + ((weight * (value1 - value0) + 32768) >> 16)


# TILES AND BANKS

def tile_beats(tile):
    """Stream beats of one tile, from tile[view][channel][row]."""
    beats = []
    for b in range(TILE_BEATS):
        view = b >> 7
        channel = (b >> 2) & 31
        group = b & 3
        beats.append(pack16(int(tile[view][channel][4 * group + k]) for k in range(4)))
    return beats


def bank_address(slot, beat):
    return slot << 7 | (beat & 3) << 5 | (beat >> 2) & 31


def write_tile(banks, slot, beats):
    for b, word in enumerate(beats):
        view = b >> 7
        address = bank_address(slot, b)
        for k in range(4):
            banks[4 * view + k][address] = (word >> (16 * k)) & 0xFFFF


def ray_samples(banks, slot, row, channel):
    """Samples s00, s01, s10, s11 of a ray at row index r."""
    samples = []
    for view in (0, 1):
        for sample_row in (row, row + 1):
            bank = 4 * view + sample_row % 4
            samples.append(banks[bank][slot << 7 | (sample_row >> 2) << 5 | channel])
    return samples


# FOUR-BANK ORGANIZATION
# Bank 2v + k holds the row pairs {4j + 2k, 4j + 2k + 1} of view v as one
# 32-bit word, the lower row in bits 15:0, at the address of group j.

WIDE_BANKS = 4


def wide_bank(view, pair_class):
    return 2 * view + pair_class


def word_address(slot, group, channel):
    return slot << 7 | group << 5 | channel


def wide_write_tile(banks, slot, beats):
    """Each beat writes both banks of its view at one address, bank k from bits 32k + 31 to 32k."""
    for b, word in enumerate(beats):
        view = b >> 7
        address = bank_address(slot, b)
        for k in range(2):
            banks[wide_bank(view, k)][address] = (word >> (32 * k)) & 0xFFFFFFFF


def wide_reads(slot, row, channel):
    """Bank words that a ray at row index r reads, as {bank: address}; other banks stay idle."""
    pair_class = (row >> 1) & 1
    group = row >> 2
    reads = {}
    for view in (0, 1):
        reads[wide_bank(view, pair_class)] = word_address(slot, group, channel)
        if row & 1:
            reads[wide_bank(view, 1 - pair_class)] = word_address(slot, group + pair_class, channel)
    return reads


def wide_samples(banks, slot, row, channel):
    """Samples s00, s01, s10, s11 of a ray at row index r from the four wide banks."""
    pair_class = (row >> 1) & 1
    reads = wide_reads(slot, row, channel)
    samples = []
    for view in (0, 1):
        own = banks[wide_bank(view, pair_class)][reads[wide_bank(view, pair_class)]]
        if row & 1:
            other = banks[wide_bank(view, 1 - pair_class)][reads[wide_bank(view, 1 - pair_class)]]
            samples += [own >> 16, other & 0xFFFF]
        else:
            samples += [own & 0xFFFF, own >> 16]
    return samples


# RAY ORDER

def lane_order(planes, lanes, lane):
    """(plane, channel) of the rays of one lane within a tile, in issue order."""
    if lanes == 1:
        return [(i // 32, i % 32) for i in range(32 * planes)]
    if lane == 0:
        return [(i // 16, 2 * (i % 16)) for i in range(16 * planes)]
    return [((i // 16 + planes // 2) % planes, 2 * (i % 16) + 1) for i in range(16 * planes)]


def beat_order(planes, lanes):
    """(plane, channel) of the low and the high ray of every output beat of a tile."""
    if lanes == 1:
        rays = lane_order(planes, 1, 0)
        return [(rays[2 * j], rays[2 * j + 1]) for j in range(16 * planes)]
    return list(zip(lane_order(planes, 2, 0), lane_order(planes, 2, 1)))


# STREAM

@dataclass
class Beat:
    data: int
    last: int
    first: int


def ray(coefs, chans, banks, slot, tile_index, plane, channel):
    chan = chans[TILE_CHANNELS * tile_index + channel]
    row, fraction, clip = geometry(coefs[plane], chan)
    s00, s01, s10, s11 = ray_samples(banks, slot, row, channel)
    value0 = row_blend(s00, s01, fraction)
    value1 = row_blend(s10, s11, fraction)
    value = view_blend(value0, value1, chan >> 48)
    return ray_word(value, plane, clip, channel, tile_index), row


def run(coefs, chans, tiles, planes, lanes):
    """Output beats for a stream of tiles given as (tile index, first of view, beats)."""
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    order = beat_order(planes, lanes)
    output = []
    rows = []
    for count, (tile_index, first_of_view, beats) in enumerate(tiles):
        slot = count % SLOTS
        write_tile(banks, slot, beats)
        for i, (low, high) in enumerate(order):
            low_word, low_row = ray(coefs, chans, banks, slot, tile_index, *low)
            high_word, high_row = ray(coefs, chans, banks, slot, tile_index, *high)
            output.append(Beat(data=high_word << 32 | low_word,
                               last=int(i == len(order) - 1),
                               first=int(first_of_view and i == 0)))
            rows.append((low_row, high_row))
    return output, rows


def stream_tiles(samples):
    """Tiles of samples[view][tile][fan view][channel][row] as run() takes them."""
    tiles = []
    for view in samples:
        for tile_index, tile in enumerate(view):
            tiles.append((tile_index, tile_index == 0, tile_beats(tile)))
    return tiles


def lane_rows(coefs, chans, planes, tiles, lanes):
    """Row index of every ray of each lane over a view of tiles, in issue order."""
    result = []
    for lane in range(lanes):
        rows = []
        for tile_index in range(tiles):
            for plane, channel in lane_order(planes, lanes, lane):
                chan = chans[TILE_CHANNELS * tile_index + channel]
                rows.append(geometry(coefs[plane], chan)[0])
        result.append(rows)
    return result
