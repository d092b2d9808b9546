"""Bit-exact reference model of the Cuenca-DMS hit-to-result function."""

from dataclasses import dataclass, field

LANES = 4
LEVEL_MAX = 5
GRID = 32
SIZE_MIN = 4
SIZE_MAX = 12
TILE_SIDE = 16
TILE_STEP = 12
BLOCK_BYTES = 32
BURST_BOUNDARY = 4096
POSITION_BITS = 20
NORMAL_BITS = 12
TEX_BITS = 16
HIT_BITS = 48
RESULT_BITS = 216
REQUEST_BITS = 95


# bit helpers

def mask(width):
    return (1 << width) - 1


def bits(value, low, width):
    return (value >> low) & mask(width)


def to_signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


class Coverage:
    """Counts of events seen by the model, keyed by tuples."""

    def __init__(self):
        self.events = {}

    def add(self, *key):
        self.events[key] = self.events.get(key, 0) + 1

    def count(self, *key):
        return self.events.get(key, 0)

    def merge(self, other):
        for key, count in other.events.items():
            self.events[key] = self.events.get(key, 0) + count


def rne(x, k, site=None, coverage=None):
    """Round x / 2^k to the nearest integer, ties to even."""
    q = x >> k
    r = x - (q << k)
    half = 1 << (k - 1)
    if r == half and coverage is not None:
        coverage.add("tie", site, "odd" if q & 1 else "even")
        if x < 0:
            coverage.add("tie", site, "negative")
    if r > half or (r == half and q & 1):
        q += 1
    return q


# hit word

@dataclass
class Hit:
    ray_id: int
    level: int
    index: int
    slot: int


def pack_hit(hit):
    assert 0 <= hit.ray_id < 1 << 29
    assert 0 <= hit.level < 8
    assert 0 <= hit.index < 1 << 10
    assert 0 <= hit.slot < 64
    return (hit.ray_id << 19) | (hit.level << 16) | (hit.index << 6) | hit.slot


def unpack_hit(word):
    return Hit(bits(word, 19, 29), bits(word, 16, 3), bits(word, 6, 10), bits(word, 0, 6))


# triangle record

@dataclass
class Vertex:
    position: tuple
    normal: tuple
    tex: tuple


@dataclass
class Attributes:
    tex_base: int
    log2_size: int
    height_scale: int
    height_bias: int


def pack_vertex(vertex):
    word = 0
    for c in range(3):
        assert -(1 << 19) <= vertex.position[c] < 1 << 19
        word |= (vertex.position[c] & mask(20)) << (20 * c)
    for c in range(3):
        assert -(1 << 11) <= vertex.normal[c] < 1 << 11
        word |= (vertex.normal[c] & mask(12)) << (60 + 12 * c)
    for c in range(2):
        assert 0 <= vertex.tex[c] < 1 << 16
        word |= vertex.tex[c] << (96 + 16 * c)
    return word


def unpack_vertex(word):
    position = tuple(to_signed(bits(word, 20 * c, 20), 20) for c in range(3))
    normal = tuple(to_signed(bits(word, 60 + 12 * c, 12), 12) for c in range(3))
    tex = tuple(bits(word, 96 + 16 * c, 16) for c in range(2))
    return Vertex(position, normal, tex)


def pack_attributes(attributes):
    assert 0 <= attributes.tex_base < 1 << 40
    assert 0 <= attributes.log2_size < 16
    assert -(1 << 15) <= attributes.height_scale < 1 << 15
    assert -(1 << 19) <= attributes.height_bias < 1 << 19
    word = attributes.tex_base
    word |= attributes.log2_size << 40
    word |= (attributes.height_scale & mask(16)) << 44
    word |= (attributes.height_bias & mask(20)) << 60
    return word


def unpack_attributes(word):
    return Attributes(bits(word, 0, 40), bits(word, 40, 4),
                      to_signed(bits(word, 44, 16), 16), to_signed(bits(word, 60, 20), 20))


def pack_record(vertices, attributes):
    word = 0
    for k in range(3):
        word |= pack_vertex(vertices[k]) << (128 * k)
    return word | (pack_attributes(attributes) << 384)


def unpack_record(word):
    vertices = [unpack_vertex(bits(word, 128 * k, 128)) for k in range(3)]
    return vertices, unpack_attributes(bits(word, 384, 128))


def table_words(record):
    """Word A = {v1, v0}, word B = {attr, v2} of the triangle table."""
    return bits(record, 0, 256), bits(record, 256, 256)


def stream_beats(record):
    return [bits(record, 128 * n, 128) for n in range(4)]


def dispatch_beats(hit_word, record):
    """The three 192-bit disp_data beats that carry one hit to a tile."""
    v0, v1, v2, attr = stream_beats(record)
    beat0 = hit_word | (v0 << 48)
    beat1 = v1 | (bits(attr, 0, 64) << 128)
    beat2 = v2 | (bits(attr, 64, 64) << 128)
    return [beat0, beat1, beat2]


def effective_level(level):
    return min(level, LEVEL_MAX)


def effective_log2_size(log2_size):
    return clamp(log2_size, SIZE_MIN, SIZE_MAX)


# micro-triangle corners

ROOT = ((GRID, 0, 0), (0, GRID, 0), (0, 0, GRID))


def midpoint(p, q):
    total = tuple(p[i] + q[i] for i in range(3))
    assert all(t % 2 == 0 for t in total)
    return tuple(t // 2 for t in total)


def child(triangle, number):
    a, b, c = triangle
    mid_ab = midpoint(a, b)
    mid_bc = midpoint(b, c)
    mid_ca = midpoint(c, a)
    if number == 0:
        return (a, mid_ab, mid_ca)
    if number == 1:
        return (mid_ab, b, mid_bc)
    if number == 2:
        return (mid_ca, mid_bc, c)
    return (mid_bc, mid_ca, mid_ab)


def corner_weights(level, index, coverage=None):
    """Barycentric weights (sum 32) of the three corners, coarsest split in the highest used pair."""
    level = effective_level(level)
    triangle = ROOT
    for depth in range(level):
        number = (index >> (2 * (level - 1 - depth))) & 3
        triangle = child(triangle, number)
        if coverage is not None:
            coverage.add("child", level, depth, number)
    return triangle


# texture memory layout

def mip_width(log2_size, mip):
    return 1 << (log2_size - mip)


def mip_base(tex_base, log2_size, mip):
    base = tex_base & ~(BLOCK_BYTES - 1)
    for j in range(mip):
        base += 2 * 4 ** (log2_size - j)
    return base


def texture_bytes(log2_size):
    return sum(2 * 4 ** (log2_size - j) for j in range(log2_size - SIZE_MIN + 1))


def block_address(base, width, x, y):
    """Byte address of the 4x4 block holding texel (x, y) of a mip stored at base."""
    return base + BLOCK_BYTES * ((y // 4) * (width // 4) + x // 4)


def texel_shift(x, y):
    return 16 * (4 * (y % 4) + x % 4)


def tile_origin(window, width):
    return min(TILE_STEP * (window // TILE_STEP), width - TILE_SIDE)


def row_pitch(lw):
    return 1 << (lw + 3)


def tile_block_addresses(tag, lw):
    """Block addresses of a cached tile in fill beat order (block row n/4, column n%4)."""
    return [tag + (n // 4) * row_pitch(lw) + BLOCK_BYTES * (n % 4) for n in range(16)]


def fill_bursts(tag, lw):
    """INCR bursts of one fill as (byte address, beats); a 128-byte row is split at a 4 KB boundary."""
    bursts = []
    for row in range(4):
        start = tag + row * row_pitch(lw)
        end = start + 4 * BLOCK_BYTES
        boundary = (start // BURST_BOUNDARY + 1) * BURST_BOUNDARY
        if end > boundary:
            bursts.append((start, (boundary - start) // BLOCK_BYTES))
            bursts.append((boundary, (end - boundary) // BLOCK_BYTES))
        else:
            bursts.append((start, 4))
    return bursts


def crosses_boundary(address, beats):
    return address // BURST_BOUNDARY != (address + beats * BLOCK_BYTES - 1) // BURST_BOUNDARY


# cache banks

def quad_word(block, qx, qy):
    """Bank word of quad (qx, qy) of a block: texels (0,0), (1,0), (0,1), (1,1) from bit 0 up."""
    word = 0
    for n, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
        texel = bits(block, texel_shift(2 * qx + dx, 2 * qy + dy), 16)
        word |= texel << (16 * n)
    return word


def bank_address(slot, block_row, block_column):
    return (slot << 4) | (block_row << 2) | block_column


def fill_beat_writes(slot, beat, block):
    """(bank, address, word) for the four bank writes of fill beat 0..15."""
    writes = []
    for bank in range(4):
        qx = bank & 1
        qy = bank >> 1
        writes.append((bank, bank_address(slot, beat // 4, beat % 4), quad_word(block, qx, qy)))
    return writes


def window_bank_addresses(slot, ox, oy):
    """Read address of each bank for a window at offset (ox, oy) in the cached tile."""
    quad_column = ox >> 1
    quad_row = oy >> 1
    addresses = []
    for bank in range(4):
        px = bank & 1
        py = bank >> 1
        column = quad_column if (quad_column & 1) == px else quad_column + 1
        row = quad_row if (quad_row & 1) == py else quad_row + 1
        addresses.append(bank_address(slot, row >> 1, column >> 1))
    return addresses


def return_data(banks, slot, ox, oy):
    """256-bit return of a window read; banks is a list of four dicts address -> 64-bit word."""
    data = 0
    for bank, address in enumerate(window_bank_addresses(slot, ox, oy)):
        data |= banks[bank][address] << (64 * bank)
    return data


def window_from_return(data, ox, oy):
    """3x3 texels [row][column] selected from a 256-bit return."""
    quad_column = ox >> 1
    quad_row = oy >> 1
    window = []
    for j_row in range(3):
        region_row = (oy & 1) + j_row
        py = (quad_row + (region_row >> 1)) & 1
        ty = region_row & 1
        line = []
        for j_column in range(3):
            region_column = (ox & 1) + j_column
            px = (quad_column + (region_column >> 1)) & 1
            tx = region_column & 1
            bank = 2 * py + px
            line.append(bits(data, 64 * bank + 16 * (2 * ty + tx), 16))
        window.append(line)
    return window


class Memory:
    """Texture memory as 256-bit words keyed by byte address >> 5; reading an absent word fails."""

    def __init__(self):
        self.words = {}

    def write_block(self, address, data):
        assert address % BLOCK_BYTES == 0
        self.words[address >> 5] = data

    def read_block(self, address):
        assert address % BLOCK_BYTES == 0
        return self.words[address >> 5]

    def has_block(self, address):
        return (address >> 5) in self.words

    def texel(self, base, width, x, y):
        return bits(self.read_block(block_address(base, width, x, y)), texel_shift(x, y), 16)

    def hex_lines(self):
        lines = []
        previous = None
        for index in sorted(self.words):
            if previous is None or index != previous + 1:
                lines.append("@%x" % index)
            lines.append("%064x" % self.words[index])
            previous = index
        return lines

    @classmethod
    def from_hex(cls, lines):
        memory = cls()
        index = 0
        for line in lines:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                index = int(line[1:], 16)
                continue
            memory.words[index] = int(line, 16)
            index += 1
        return memory


def load_tile(memory, banks, slot, tag, lw):
    """Write a cached tile into the banks the way the 16 fill beats do."""
    for beat, address in enumerate(tile_block_addresses(tag, lw)):
        for bank, bank_addr, word in fill_beat_writes(slot, beat, memory.read_block(address)):
            banks[bank][bank_addr] = word


# sampling

@dataclass
class Axis:
    window: int
    taps: list  # per corner (t0, t1, fraction)


@dataclass
class Sample:
    hit: Hit
    weights: tuple
    positions: list
    normals: list
    tex: list
    log2_size: int
    mip: int
    width: int
    axis_x: Axis = None
    axis_y: Axis = None
    tile_x: int = 0
    tile_y: int = 0
    ox: int = 0
    oy: int = 0
    tag: int = 0
    window: list = None
    heights: list = field(default_factory=list)
    displacements: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    saturated: list = field(default_factory=list)
    result: int = 0

    @property
    def lw(self):
        return self.log2_size - self.mip

    @property
    def request(self):
        return pack_request(pack_hit(self.hit), self.tag, self.lw, self.ox, self.oy)


def interpolate(weights, values, coverage=None):
    total = sum(w * v for w, v in zip(weights, values))
    return rne(total, 5, "interpolate", coverage)


def pick_mip(us, vs, log2_size, coverage=None):
    top = log2_size - SIZE_MIN
    for m in range(top + 1):
        span_u = (max(us) >> m) - (min(us) >> m)
        span_v = (max(vs) >> m) - (min(vs) >> m)
        if span_u <= 16 and span_v <= 16:
            return m
    if coverage is not None:
        coverage.add("mip_capped")
    return top


def window_axis(coordinates, mip, width, names, coverage=None):
    points = [(c >> mip) - 8 for c in coordinates]
    integers = [p >> 4 for p in points]
    window = clamp(min(integers), 0, width - 3)
    taps = []
    for p, i in zip(points, integers):
        t0 = clamp(i, window, window + 2)
        t1 = clamp(i + 1, window, window + 2)
        taps.append((t0, t1, p & 15))
        if coverage is not None:
            if i < 0:
                coverage.add("clamp", names[0])
            if i + 1 > width - 1:
                coverage.add("clamp", names[1])
            if i + 1 > window + 2 and window + 2 < width - 1:
                coverage.add("clamp", "window")
    return Axis(window, taps)


def geometry(hit_word, record, coverage=None):
    """Everything up to the fetch request: corners, interpolation, mip, window and cached tile."""
    hit = unpack_hit(hit_word)
    vertices, attributes = unpack_record(record)
    if coverage is not None:
        coverage.add("level", effective_level(hit.level))
        if hit.level > LEVEL_MAX:
            coverage.add("level_illegal")
        if attributes.log2_size != effective_log2_size(attributes.log2_size):
            coverage.add("size_clamped", "low" if attributes.log2_size < SIZE_MIN else "high")
        for vertex in vertices:
            for c in range(3):
                if vertex.normal[c] < 0:
                    coverage.add("normal_negative", c)
    weights = corner_weights(hit.level, hit.index, coverage)
    positions = []
    normals = []
    tex = []
    for w in weights:
        positions.append([interpolate(w, [v.position[c] for v in vertices], coverage) for c in range(3)])
        normals.append([interpolate(w, [v.normal[c] for v in vertices], coverage) for c in range(3)])
        tex.append([interpolate(w, [v.tex[c] for v in vertices], coverage) for c in range(2)])
    log2_size = effective_log2_size(attributes.log2_size)
    us = [t[0] for t in tex]
    vs = [t[1] for t in tex]
    mip = pick_mip(us, vs, log2_size, coverage)
    width = mip_width(log2_size, mip)
    if coverage is not None:
        coverage.add("size", log2_size)
        coverage.add("mip", mip)
    sample = Sample(hit, weights, positions, normals, tex, log2_size, mip, width)
    sample.axis_x = window_axis(us, mip, width, ("left", "right"), coverage)
    sample.axis_y = window_axis(vs, mip, width, ("top", "bottom"), coverage)
    sample.tile_x = tile_origin(sample.axis_x.window, width)
    sample.tile_y = tile_origin(sample.axis_y.window, width)
    sample.ox = sample.axis_x.window - sample.tile_x
    sample.oy = sample.axis_y.window - sample.tile_y
    base = mip_base(attributes.tex_base, log2_size, mip)
    sample.tag = block_address(base, width, sample.tile_x, sample.tile_y)
    return sample


def read_window(sample, memory, record):
    """The 3x3 window read straight from memory and again through the bank layout; both must agree."""
    _, attributes = unpack_record(record)
    base = mip_base(attributes.tex_base, sample.log2_size, sample.mip)
    wx = sample.axis_x.window
    wy = sample.axis_y.window
    direct = [[memory.texel(base, sample.width, wx + i, wy + j) for i in range(3)] for j in range(3)]
    banks = [{}, {}, {}, {}]
    slot = 5
    load_tile(memory, banks, slot, sample.tag, sample.lw)
    through_banks = window_from_return(return_data(banks, slot, sample.ox, sample.oy),
                                       sample.ox, sample.oy)
    assert direct == through_banks, "bank layout disagrees with memory layout"
    return direct


def sample_hit(hit_word, record, memory, coverage=None):
    """Full hit-to-result function: returns a Sample whose .result is the 216-bit result word."""
    sample = geometry(hit_word, record, coverage)
    _, attributes = unpack_record(record)
    sample.window = read_window(sample, memory, record)
    wx = sample.axis_x.window
    wy = sample.axis_y.window
    for k in range(3):
        x0, x1, fx = sample.axis_x.taps[k]
        y0, y1, fy = sample.axis_y.taps[k]
        total = 0
        for tx, weight_x in ((x0, 16 - fx), (x1, fx)):
            for ty, weight_y in ((y0, 16 - fy), (y1, fy)):
                total += weight_x * weight_y * sample.window[ty - wy][tx - wx]
        height = rne(total, 8, "bilinear", coverage)
        assert 0 <= height < 1 << 16
        sample.heights.append(height)

        scaled = rne(height * attributes.height_scale, 16, "height", coverage)
        displacement = scaled + attributes.height_bias
        assert -(1 << 20) <= displacement < 1 << 20
        sample.displacements.append(displacement)

        corner = []
        saturated = 0
        for c in range(3):
            offset = rne(sample.normals[k][c] * displacement, 11, "normal", coverage)
            moved = sample.positions[k][c] + offset
            if moved > (1 << 19) - 1:
                moved = (1 << 19) - 1
                saturated = 1
                if coverage is not None:
                    coverage.add("saturate", c, "+")
            elif moved < -(1 << 19):
                moved = -(1 << 19)
                saturated = 1
                if coverage is not None:
                    coverage.add("saturate", c, "-")
            corner.append(moved)
        sample.outputs.append(corner)
        sample.saturated.append(saturated)
    sample.result = pack_result(sample.outputs, sample.hit.ray_id, sample.mip, sample.saturated)
    return sample


# port words

def pack_result(corners, ray_id, mip, saturated):
    word = 0
    for k in range(3):
        for c in range(3):
            word |= (corners[k][c] & mask(20)) << (60 * k + 20 * c)
    word |= ray_id << 180
    word |= mip << 209
    for k in range(3):
        word |= saturated[k] << (213 + k)
    return word


def unpack_result(word):
    corners = [[to_signed(bits(word, 60 * k + 20 * c, 20), 20) for c in range(3)] for k in range(3)]
    return corners, bits(word, 180, 29), bits(word, 209, 4), [bits(word, 213 + k, 1) for k in range(3)]


def pack_request(hit_word, tag, lw, ox, oy):
    assert tag % BLOCK_BYTES == 0 and 0 <= ox <= 13 and 0 <= oy <= 13
    return hit_word | ((tag >> 5) << 48) | (lw << 83) | (ox << 87) | (oy << 91)


def unpack_request(word):
    return bits(word, 0, 48), bits(word, 48, 35) << 5, bits(word, 83, 4), bits(word, 87, 4), bits(word, 91, 4)
