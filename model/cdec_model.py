# Tile format reference model

from dataclasses import dataclass, field

MODE_CLEAR = 0
MODE_COMPRESSED = 1
MODE_RAW = 2
MODE_RESERVED = 3

PIXELS = 64
QUADS = 16
SAMPLES = 4
CHANNELS = 4
SECTOR_BITS = 512
MAX_SECTORS = 16
MAX_PAYLOAD_BITS = MAX_SECTORS * SECTOR_BITS
COUNT_SECTION_BITS = 128
RAW_FIELD_BITS = 128
MAP_BITS = 8
MAX_WIDTH = 8

SECTOR_MASK = (1 << SECTOR_BITS) - 1
WORD_MASK = 0xFFFFFFFF


@dataclass
class Header:
    mode: int = MODE_CLEAR
    clear_index: int = 0
    length: int = 1
    address: int = 0
    width0: list = field(default_factory=lambda: [0] * CHANNELS)
    width1: list = field(default_factory=lambda: [0] * CHANNELS)
    reserved_low: int = 0
    reserved_high: int = 0


@dataclass
class Pixel:
    count: int
    sample_map: int
    values: list


# Header packing

def pack_header(header):
    assert 1 <= header.length <= MAX_SECTORS
    word = header.mode & 3
    word |= (header.clear_index & 15) << 2
    word |= (header.length - 1) << 6
    word |= (header.reserved_low & 0x3F) << 10
    word |= (header.address & WORD_MASK) << 16
    for c in range(CHANNELS):
        word |= (header.width0[c] & 15) << (48 + 4 * c)
        word |= (header.width1[c] & 15) << (64 + 4 * c)
    word |= (header.reserved_high & ((1 << 48) - 1)) << 80
    return word


def unpack_header(word):
    return Header(
        mode=word & 3,
        clear_index=(word >> 2) & 15,
        length=((word >> 6) & 15) + 1,
        address=(word >> 16) & WORD_MASK,
        width0=[(word >> (48 + 4 * c)) & 15 for c in range(CHANNELS)],
        width1=[(word >> (64 + 4 * c)) & 15 for c in range(CHANNELS)],
        reserved_low=(word >> 10) & 0x3F,
        reserved_high=word >> 80,
    )


def header_location(header_base, tile_index):
    sector = (header_base + (tile_index >> 2)) & WORD_MASK
    return sector, tile_index & 3


def read_header(memory, header_base, tile_index):
    sector, slot = header_location(header_base, tile_index)
    return (memory.get(sector, 0) >> (128 * slot)) & ((1 << 128) - 1)


# Pixel order and channels

def pixel_position(index):
    quad, position = index >> 2, index & 3
    x = 2 * (quad & 3) + (position & 1)
    y = 2 * (quad >> 2) + (position >> 1)
    return x, y


def channel(value, c):
    return (value >> (8 * c)) & 0xFF


def add_channels(a, b):
    return sum(((channel(a, c) + channel(b, c)) & 0xFF) << (8 * c) for c in range(CHANNELS))


def subtract_channels(a, b):
    return sum(((channel(a, c) - channel(b, c)) & 0xFF) << (8 * c) for c in range(CHANNELS))


# Median predictor

def median_prediction(plane, x, y):
    if x == 0 and y == 0:
        return 0
    if y == 0:
        return plane[y][x - 1]
    if x == 0:
        return plane[y - 1][x]
    left = plane[y][x - 1]
    top = plane[y - 1][x]
    corner = plane[y - 1][x - 1]
    prediction = 0
    for c in range(CHANNELS):
        middle = sorted((channel(left, c), channel(top, c), channel(corner, c)))[1]
        prediction |= middle << (8 * c)
    return prediction


# Residual widths

def signed_width(residual):
    if residual == 0:
        return 0
    signed = residual - 256 if residual & 0x80 else residual
    width = 1
    while not -(1 << (width - 1)) <= signed < (1 << (width - 1)):
        width += 1
    return width


def sign_extend(bits, width):
    if width == 0:
        return 0
    if (bits >> (width - 1)) & 1:
        bits -= 1 << width
    return bits & 0xFF


def effective_widths(fields):
    return [min(width, MAX_WIDTH) for width in fields]


def field_width(count, widths0, widths1):
    map_bits = MAP_BITS if count in (2, 3) else 0
    return map_bits + sum(widths0) + (count - 1) * sum(widths1)


# Fragments and sample maps

def split_fragments(samples):
    values = []
    for sample in samples:
        if sample not in values:
            values.append(sample)
    sample_map = 0
    if len(values) in (2, 3):
        for s, sample in enumerate(samples):
            sample_map |= values.index(sample) << (2 * s)
    return Pixel(len(values), sample_map, values)


def resolve_samples(pixel):
    if pixel.count == 1:
        return [pixel.values[0]] * SAMPLES
    if pixel.count == 4:
        return list(pixel.values)
    samples = []
    for s in range(SAMPLES):
        fragment = (pixel.sample_map >> (2 * s)) & 3
        samples.append(pixel.values[fragment] if fragment < pixel.count else pixel.values[0])
    return samples


# Encoder

class BitWriter:
    def __init__(self):
        self.value = 0
        self.position = 0

    def put(self, bits, width):
        self.value |= (bits & ((1 << width) - 1)) << self.position
        self.position += width


def fragment_residuals(pixels):
    plane = [[0] * 8 for _ in range(8)]
    residuals = []
    for index, pixel in enumerate(pixels):
        x, y = pixel_position(index)
        prediction = median_prediction(plane, x, y)
        plane[y][x] = pixel.values[0]
        residuals.append(subtract_channels(pixel.values[0], prediction))
    deltas = [[subtract_channels(value, pixel.values[0]) for value in pixel.values[1:]] for pixel in pixels]
    return residuals, deltas


def encode_raw(tile_pixels):
    payload = 0
    for index, samples in enumerate(tile_pixels):
        for s, sample in enumerate(samples):
            payload |= (sample & WORD_MASK) << (RAW_FIELD_BITS * index + 32 * s)
    header = Header(mode=MODE_RAW, length=MAX_SECTORS)
    return header, payload, MAX_PAYLOAD_BITS


def encode_fragments(pixels):
    assert len(pixels) == PIXELS
    for pixel in pixels:
        assert 1 <= pixel.count <= 4 and len(pixel.values) == pixel.count

    # Pick the smallest widths
    residuals, deltas = fragment_residuals(pixels)
    widths0 = [max(signed_width(channel(r, c)) for r in residuals) for c in range(CHANNELS)]
    widths1 = [max([signed_width(channel(d, c)) for row in deltas for d in row], default=0)
               for c in range(CHANNELS)]

    # Fall back to raw above 16 sectors
    bits = COUNT_SECTION_BITS + sum(field_width(p.count, widths0, widths1) for p in pixels)
    if bits > MAX_PAYLOAD_BITS:
        return encode_raw([resolve_samples(p) for p in pixels])

    # Write counts, then pixel fields
    writer = BitWriter()
    for pixel in pixels:
        writer.put(pixel.count - 1, 2)
    for index, pixel in enumerate(pixels):
        if pixel.count in (2, 3):
            writer.put(pixel.sample_map, MAP_BITS)
        for c in range(CHANNELS):
            writer.put(channel(residuals[index], c), widths0[c])
        for delta in deltas[index]:
            for c in range(CHANNELS):
                writer.put(channel(delta, c), widths1[c])
    assert writer.position == bits

    length = (bits + SECTOR_BITS - 1) // SECTOR_BITS
    header = Header(mode=MODE_COMPRESSED, length=length, width0=widths0, width1=widths1)
    return header, writer.value, bits


def encode(tile_pixels, clear_colors=()):
    assert len(tile_pixels) == PIXELS and all(len(s) == SAMPLES for s in tile_pixels)
    first = tile_pixels[0][0]
    if first in clear_colors and all(sample == first for samples in tile_pixels for sample in samples):
        return Header(mode=MODE_CLEAR, clear_index=list(clear_colors).index(first)), 0, 0
    return encode_fragments([split_fragments(samples) for samples in tile_pixels])


def payload_sectors(payload, length):
    return [(payload >> (SECTOR_BITS * s)) & SECTOR_MASK for s in range(length)]


# Decoder

def read_stream(header, memory):
    stream = 0
    for s in range(header.length):
        sector = memory.get((header.address + s) & WORD_MASK, 0)
        stream |= sector << (SECTOR_BITS * s)
    return stream


def fragment_counts(header, memory):
    if isinstance(header, int):
        header = unpack_header(header)
    if header.mode in (MODE_CLEAR, MODE_RESERVED):
        return [1] * PIXELS
    if header.mode == MODE_RAW:
        return [4] * PIXELS
    stream = read_stream(header, memory)
    return [((stream >> (2 * i)) & 3) + 1 for i in range(PIXELS)]


def decode(header, memory, clear_colors):
    if isinstance(header, int):
        header = unpack_header(header)

    # Clear and reserved modes
    if header.mode in (MODE_CLEAR, MODE_RESERVED):
        color = clear_colors[header.clear_index] & WORD_MASK
        return [[color] * SAMPLES for _ in range(PIXELS)]

    stream = read_stream(header, memory)

    # Raw tile
    if header.mode == MODE_RAW:
        return [[(stream >> (RAW_FIELD_BITS * i + 32 * s)) & WORD_MASK for s in range(SAMPLES)]
                for i in range(PIXELS)]

    return [resolve_samples(pixel) for pixel in decode_fragments(header, memory, stream)]


def decode_fragments(header, memory, stream=None):
    if isinstance(header, int):
        header = unpack_header(header)
    assert header.mode == MODE_COMPRESSED
    if stream is None:
        stream = read_stream(header, memory)
    widths0 = effective_widths(header.width0)
    widths1 = effective_widths(header.width1)
    position = COUNT_SECTION_BITS

    def take(width):
        nonlocal position
        bits = (stream >> position) & ((1 << width) - 1)
        position += width
        return bits

    def take_channels(widths):
        return sum(sign_extend(take(widths[c]), widths[c]) << (8 * c) for c in range(CHANNELS))

    plane = [[0] * 8 for _ in range(8)]
    pixels = []
    for index in range(PIXELS):
        count = ((stream >> (2 * index)) & 3) + 1
        sample_map = take(MAP_BITS) if count in (2, 3) else 0
        x, y = pixel_position(index)
        value0 = add_channels(median_prediction(plane, x, y), take_channels(widths0))
        plane[y][x] = value0
        values = [value0]
        for _ in range(count - 1):
            values.append(add_channels(value0, take_channels(widths1)))
        pixels.append(Pixel(count, sample_map, values))
    return pixels


def decode_tile(memory, header_base, tile_index, clear_colors):
    return decode(read_header(memory, header_base, tile_index), memory, clear_colors)


# Return beats

def return_beats(pixels):
    beats = []
    for quad in range(QUADS):
        beat = 0
        for position in range(4):
            for s, sample in enumerate(pixels[4 * quad + position]):
                beat |= (sample & WORD_MASK) << (128 * position + 32 * s)
        beats.append(beat)
    return beats
