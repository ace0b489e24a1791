import math
import re
from dataclasses import dataclass
from pathlib import Path

# FORMATS

CHAN_BITS = 10
CHAN_MASK = (1 << CHAN_BITS) - 1
TILE_SIZE = 32
NUM_LEVELS = 6
QUADS_PER_TILE = 256
CREDITS = 13

LOG2_TABLE = [0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
              19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31]

DEFAULT_LOD_BIAS = 0x00
DEFAULT_LEVEL_CLAMP = 0x50


def weight_bits_from_package(path):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+WEIGHT_BITS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"WEIGHT_BITS not found in {path}")
    return int(match.group(1))


def check_log2_table():
    for i, value in enumerate(LOG2_TABLE):
        exact = math.floor(32 * math.log2(1 + i / 32) + 0.5)
        if exact != value:
            raise AssertionError(f"log2 table entry {i} is {value}, formula gives {exact}")


def level_width(level):
    return TILE_SIZE >> level


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TEXELS

def split_texel(word):
    return (word & CHAN_MASK, (word >> 10) & CHAN_MASK, (word >> 20) & CHAN_MASK)


def join_texel(channels):
    y, cb, cr = channels
    return (cr << 20) | (cb << 10) | y


def tile_from_quads(quads):
    texels = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for q, quad in enumerate(quads):
        qx, qy = q % 16, q // 16
        for k in range(4):
            word = (quad >> (32 * k)) & 0x3FFFFFFF
            texels[2 * qy + k // 2][2 * qx + k % 2] = word
    return texels


def quads_from_tile(texels):
    quads = []
    for q in range(QUADS_PER_TILE):
        qx, qy = q % 16, q // 16
        quad = 0
        for k in range(4):
            quad |= texels[2 * qy + k // 2][2 * qx + k % 2] << (32 * k)
        quads.append(quad)
    return quads


# PYRAMID

def build_pyramid(texels):
    levels = [[row[:] for row in texels]]
    for n in range(1, NUM_LEVELS):
        below = levels[-1]
        width = level_width(n)
        level = [[0] * width for _ in range(width)]
        for y in range(width):
            for x in range(width):
                quad = [split_texel(below[2 * y + dy][2 * x + dx]) for dy in (0, 1) for dx in (0, 1)]
                level[y][x] = join_texel(tuple((sum(t[c] for t in quad) + 2) >> 2 for c in range(3)))
        levels.append(level)
    return levels


# STORAGE MAP

LEVEL_BASE = [0, 320, 256, 384, 272, 388]
SCRATCH_BASE = 400


def bank_of(x, y):
    return 2 * (y % 2) + (x % 2)


def word_offset(level, x, y):
    return (y >> 1) * (level_width(level) // 2) + (x >> 1)


def word_address(level, x, y):
    offset = word_offset(level, x, y)
    if LEVEL_BASE[level] & offset:
        raise AssertionError(f"level {level} offset {offset} overlaps its base")
    return LEVEL_BASE[level] | offset


def macro_of(level, role):
    return role ^ (level & 1)


def check_storage_map():
    """Walk every (level, x, y) and scratch slot of both roles and count the claims on every word."""
    for role in (0, 1):
        claims = {}
        for level in range(NUM_LEVELS):
            width = level_width(level)
            for y in range(width):
                for x in range(width):
                    key = (macro_of(level, role), bank_of(x, y), word_address(level, x, y))
                    claims.setdefault(key, []).append(("level", level, x, y))
        for bank in range(4):
            for slot in range(16):
                key = (role ^ 1, bank, SCRATCH_BASE | slot)
                claims.setdefault(key, []).append(("scratch", bank, slot))
        shared = {key: who for key, who in claims.items() if len(who) != 1}
        if shared:
            raise AssertionError(f"role {role}: words with more than one claim: {shared}")
        if any(word > 511 for _, _, word in claims):
            raise AssertionError(f"role {role}: a word address is beyond the macro")
    return True


# REQUESTS

@dataclass
class Request:
    u: int
    v: int
    dudx: int
    dvdx: int
    dudy: int
    dvdy: int
    tag: int
    last: int = 0

    def pack(self):
        word = self.u & 0x1FFF
        word |= (self.v & 0x1FFF) << 13
        word |= (self.dudx & 0xFFFF) << 26
        word |= (self.dvdx & 0xFFFF) << 42
        word |= (self.dudy & 0xFFFF) << 58
        word |= (self.dvdy & 0xFFFF) << 74
        word |= (self.tag & 0xFFFF) << 90
        word |= (self.last & 1) << 106
        return word

    @classmethod
    def unpack(cls, word):
        return cls(u=word & 0x1FFF,
                   v=(word >> 13) & 0x1FFF,
                   dudx=signed(word >> 26, 16),
                   dvdx=signed(word >> 42, 16),
                   dudy=signed(word >> 58, 16),
                   dvdy=signed(word >> 74, 16),
                   tag=(word >> 90) & 0xFFFF,
                   last=(word >> 106) & 1)


@dataclass
class Settings:
    lod_bias: int = DEFAULT_LOD_BIAS
    level_clamp: int = DEFAULT_LEVEL_CLAMP

    @property
    def bias(self):
        return signed(self.lod_bias, 8)

    @property
    def min_level(self):
        return min(self.level_clamp & 7, 5)

    @property
    def max_level(self):
        return min((self.level_clamp >> 4) & 7, 5)


# LEVEL OF DETAIL

def level_of_detail(request, settings):
    sx = request.dudx * request.dudx + request.dvdx * request.dvdx
    sy = request.dudy * request.dudy + request.dvdy * request.dvdy
    m_value = max(sx, sy)
    if m_value == 0:
        m_value = 1
    p = m_value.bit_length() - 1
    mantissa = ((m_value << (31 - p)) >> 26) & 31
    g_value = 32 * (p - 16) + LOG2_TABLE[mantissa]
    lod = (g_value + 2) >> 2

    biased = lod + settings.bias
    clamped = min(max(biased, 16 * settings.min_level), 16 * settings.max_level)
    level = clamped >> 4
    fraction = clamped & 15
    coarse = 4 if level == 5 else level + 1
    return level, fraction, coarse


# COORDINATES AND WEIGHTS

def axis_footprint(coord, level, weight_bits):
    shift = 8 + level
    centred = coord - (1 << (7 + level))
    first = centred >> shift
    fraction = centred & ((1 << shift) - 1)
    weight = (fraction << weight_bits) >> shift
    last_texel = level_width(level) - 1
    near = min(max(first, 0), last_texel)
    far = min(max(first + 1, 0), last_texel)
    return near, far, weight


# FILTER

def lerp(a, b, weight, weight_bits):
    scale = 1 << weight_bits
    return (a * (scale - weight) + b * weight + scale // 2) >> weight_bits


def bilinear(level_texels, request, level, weight_bits):
    xa, xb, wx = axis_footprint(request.u, level, weight_bits)
    ya, yb, wy = axis_footprint(request.v, level, weight_bits)
    t00 = split_texel(level_texels[ya][xa])
    t10 = split_texel(level_texels[ya][xb])
    t01 = split_texel(level_texels[yb][xa])
    t11 = split_texel(level_texels[yb][xb])
    result = []
    for c in range(3):
        h0 = lerp(t00[c], t10[c], wx, weight_bits)
        h1 = lerp(t01[c], t11[c], wx, weight_bits)
        result.append(lerp(h0, h1, wy, weight_bits))
    return result


def sample(pyramid, request, settings, weight_bits):
    level, fraction, coarse = level_of_detail(request, settings)
    fine_value = bilinear(pyramid[level], request, level, weight_bits)
    coarse_value = bilinear(pyramid[coarse], request, coarse, weight_bits)
    blended = [(fine_value[c] * (16 - fraction) + coarse_value[c] * fraction + 8) >> 4 for c in range(3)]
    return (request.tag << 30) | join_texel(blended)


# ORDERING

def run_stream(tiles, requests, settings, weight_bits):
    """Results of a request stream: the first tile serves until a request marked last, then the next."""
    pyramids = [build_pyramid(t) for t in tiles]
    results = []
    tile = 0
    for request in requests:
        results.append(sample(pyramids[tile], request, settings, weight_bits))
        if request.last:
            tile += 1
    return results
