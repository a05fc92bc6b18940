#!/usr/bin/env python3
# Tile model self-test

import filecmp
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdec_model as model
import make_cases

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def random_tile(rng, fragments=None):
    base = rng.getrandbits(32)
    amplitude = rng.choice([0, 1, 2, 7, 31, 127, 255])
    tile = []
    for _ in range(model.PIXELS):
        palette = []
        for _ in range(fragments or rng.randint(1, 4)):
            noise = sum((rng.randint(-amplitude, amplitude) & 0xFF) << (8 * c) for c in range(4))
            palette.append(model.add_channels(base, noise))
        tile.append([rng.choice(palette) for _ in range(model.SAMPLES)])
    return tile


def store(header, payload, address=0x100):
    header.address = address
    return {address + s: sector for s, sector in enumerate(model.payload_sectors(payload, header.length))}


def fits(residual, width):
    if width == 0:
        return residual == 0
    bits = residual & ((1 << width) - 1)
    if bits >> (width - 1):
        bits -= 1 << width
    return bits & 0xFF == residual


# Header fields

@test
def header_fields():
    header = model.Header(mode=1, clear_index=0xA, length=7, address=0x89ABCDEF,
                          width0=[1, 2, 3, 4], width1=[5, 6, 7, 9], reserved_low=0x21, reserved_high=0x5)
    word = model.pack_header(header)
    assert word & 3 == 1
    assert (word >> 2) & 15 == 0xA
    assert (word >> 6) & 15 == 6
    assert (word >> 10) & 0x3F == 0x21
    assert (word >> 16) & 0xFFFFFFFF == 0x89ABCDEF
    assert (word >> 48) & 0xFFFF == 0x4321
    assert (word >> 64) & 0xFFFF == 0x9765
    assert word >> 80 == 0x5
    assert model.unpack_header(word) == header


@test
def header_location():
    assert model.header_location(0, 0) == (0, 0)
    assert model.header_location(0, 7) == (1, 3)
    assert model.header_location(0x1000, 1023) == (0x1000 + 255, 3)
    assert model.header_location(0xFFFFFFFF, 4) == (0, 0)
    memory = {0x41: 0x1234 << 256}
    assert model.read_header(memory, 0x40, 6) == 0x1234


@test
def pixel_order():
    assert model.pixel_position(0) == (0, 0)
    assert model.pixel_position(3) == (1, 1)
    assert model.pixel_position(4) == (2, 0)
    assert model.pixel_position(14) == (6, 1)
    assert model.pixel_position(16) == (0, 2)
    assert model.pixel_position(63) == (7, 7)


@test
def median_predictor():
    plane = [[0] * 8 for _ in range(8)]
    plane[0][0] = 0x10FF0005
    plane[0][1] = 0x20000009
    plane[1][0] = 0x30800001
    assert model.median_prediction(plane, 0, 0) == 0
    assert model.median_prediction(plane, 1, 0) == 0x10FF0005
    assert model.median_prediction(plane, 0, 1) == 0x10FF0005
    assert model.median_prediction(plane, 1, 1) == 0x20800005


# Hand-made tile

def hand_tile():
    # Pixel 0 has R = 1, pixel 5 (x 3, y 0) has two fragments with G = 1 on samples 2 and 3
    tile = [[0] * 4 for _ in range(model.PIXELS)]
    tile[0] = [0x00000001] * 4
    tile[5] = [0, 0, 0x00000100, 0x00000100]
    return tile


@test
def hand_tile_bits():
    header, payload, bits = model.encode(hand_tile())
    header.address = 0x1234
    assert bits == 266
    assert model.pack_header(header) == 0x00000000000000200002000012340001
    assert payload == (0x11403D << 128) | 0x400
    beats = model.return_beats(model.decode(header, {0x1234: payload}, [0] * 16))
    assert beats[0] == 0x00000001000000010000000100000001
    assert beats[1] == 0x00000100000001000000000000000000 << 128
    assert all(beat == 0 for beat in beats[2:])


@test
def hand_tile_decode():
    header = model.unpack_header(0x00000000000000200002000012340001)
    memory = {0x1234: (0x11403D << 128) | 0x400}
    assert model.decode(header, memory, [0] * 16) == hand_tile()


@test
def hand_four_fragments():
    # Pixel 0 has four fragments, the last equal to fragment 0, so the deltas are R +1, G -1 and zero
    pixels = [model.Pixel(1, 0, [0]) for _ in range(model.PIXELS)]
    pixels[0] = model.Pixel(4, 0, [0x00000201, 0x00000202, 0x00000101, 0x00000201])
    header, payload, bits = model.encode_fragments(pixels)
    assert bits == 457
    assert model.pack_header(header) == 0x00000000000000120032000000000001
    assert payload == (0xDEC429 << 128) | 0x3
    decoded = model.decode(header, {0: payload}, [0] * 16)
    assert decoded[0] == [0x00000201, 0x00000202, 0x00000101, 0x00000201]
    assert all(samples == [0] * 4 for samples in decoded[1:])


# Round trips

@test
def round_trip_random():
    rng = random.Random(11)
    modes = {1: 0, 2: 0}
    for trial in range(400):
        if trial % 8 == 0:
            tile = [[rng.getrandbits(32) for _ in range(4)] for _ in range(model.PIXELS)]
        else:
            tile = random_tile(rng)
        header, payload, bits = model.encode(tile)
        assert bits <= model.MAX_PAYLOAD_BITS
        assert header.length == max(1, -(-bits // model.SECTOR_BITS))
        memory = store(header, payload)
        assert model.decode(model.pack_header(header), memory, [0] * 16) == tile, trial
        modes[header.mode] += 1
    print(f"    {modes[1]} compressed, {modes[2]} raw")
    assert modes[1] > 100 and modes[2] > 10


@test
def smallest_widths():
    rng = random.Random(12)
    for _ in range(200):
        pixels = [model.split_fragments(samples) for samples in random_tile(rng)]
        header, payload, bits = model.encode_fragments(pixels)
        if header.mode != model.MODE_COMPRESSED:
            continue
        residuals, deltas = model.fragment_residuals(pixels)
        flat_deltas = [d for row in deltas for d in row]
        for c in range(4):
            for width, values in ((header.width0[c], residuals), (header.width1[c], flat_deltas)):
                assert all(fits(model.channel(v, c), width) for v in values)
                if width:
                    assert not all(fits(model.channel(v, c), width - 1) for v in values)


@test
def sample_maps():
    tile = [[0x01020304] * 4 for _ in range(model.PIXELS)]
    tile[9] = [7, 8, 7, 8]
    tile[10] = [7, 8, 9, 7]
    tile[11] = [7, 8, 9, 10]
    pixels = [model.split_fragments(samples) for samples in tile]
    assert (pixels[9].count, pixels[9].sample_map) == (2, 0b01000100)
    assert (pixels[10].count, pixels[10].sample_map) == (3, 0b00100100)
    assert pixels[11].count == 4
    header, payload, bits = model.encode(tile)
    assert model.decode(header, store(header, payload), [0] * 16) == tile


@test
def missing_fragment():
    # Map entries 2 and 3 name fragments that a two-fragment pixel lacks
    pixels = [model.Pixel(1, 0, [0x11223344]) for _ in range(model.PIXELS)]
    pixels[6] = model.Pixel(2, 0b11100100, [0x11223344, 0x55667788])
    header, payload, bits = model.encode_fragments(pixels)
    decoded = model.decode(header, store(header, payload), [0] * 16)
    assert decoded[6] == [0x11223344, 0x55667788, 0x11223344, 0x11223344]
    assert decoded[7] == [0x11223344] * 4


# Raw tiles and the 16-sector limit

@test
def raw_fallback():
    rng = random.Random(13)
    tile = [[rng.getrandbits(32) for _ in range(4)] for _ in range(model.PIXELS)]
    header, payload, bits = model.encode(tile)
    assert header.mode == model.MODE_RAW and header.length == 16 and bits == 8192
    for index in (0, 17, 63):
        for s in range(4):
            assert (payload >> (128 * index + 32 * s)) & 0xFFFFFFFF == tile[index][s]
    header.width0 = [15, 0, 3, 9]
    assert model.decode(header, store(header, payload), [0] * 16) == tile


def full_width_pixels(rng, counts):
    pixels = []
    for count in counts:
        values = [rng.getrandbits(32) for _ in range(count)]
        pixels.append(model.Pixel(count, rng.getrandbits(8), values))

    # Force 8-bit widths on every channel
    pixels[0].values[0] = 0x80808080
    four = next(p for p in pixels if p.count == 4)
    four.values[1] = model.add_channels(four.values[0], 0x80808080)
    return pixels


@test
def sixteen_sector_limit():
    rng = random.Random(14)

    # Fill exactly 8192 bits: 60 pixels of 4 fragments, 1 of 2, 3 of 3
    counts = [4] * 60 + [2] + [3] * 3
    header, payload, bits = model.encode_fragments(full_width_pixels(rng, counts))
    assert header.mode == model.MODE_COMPRESSED and header.length == 16 and bits == 8192
    assert header.width0 == [8] * 4 and header.width1 == [8] * 4

    # Go past it by one more pixel of 4 fragments
    counts = [4] * 61 + [3] * 3
    pixels = full_width_pixels(rng, counts)
    header, payload, bits = model.encode_fragments(pixels)
    assert header.mode == model.MODE_RAW and header.length == 16
    decoded = model.decode(header, store(header, payload), [0] * 16)
    assert decoded == [model.resolve_samples(p) for p in pixels]


# Decoder rules

@test
def clear_and_reserved_modes():
    colors = [0x1000 + i for i in range(16)]
    for mode in (model.MODE_CLEAR, model.MODE_RESERVED):
        header = model.Header(mode=mode, clear_index=9, length=16, address=0x40,
                              width0=[8] * 4, reserved_low=0x3F, reserved_high=1)
        decoded = model.decode(header, {0x40: (1 << 512) - 1}, colors)
        assert decoded == [[0x1009] * 4 for _ in range(model.PIXELS)]


@test
def width_fields_above_eight():
    rng = random.Random(15)
    pixels = full_width_pixels(rng, [1] * 40 + [2] * 12 + [4] * 12)
    header, payload, bits = model.encode_fragments(pixels)
    memory = store(header, payload)
    reference = model.decode(header, memory, [0] * 16)
    header.width0 = [9, 15, 8, 12]
    header.width1 = [10, 8, 14, 11]
    assert model.decode(header, memory, [0] * 16) == reference


@test
def short_length():
    rng = random.Random(16)
    tile = random_tile(rng, fragments=1)
    header, payload, bits = model.encode(tile)
    assert header.mode == model.MODE_COMPRESSED and header.length >= 3
    memory = store(header, payload)

    # Cut the length to one sector, and compare with zeroed sectors at the full length
    short = model.Header(**vars(header))
    short.length = 1
    zeroed = {address: (value if address == header.address else 0) for address, value in memory.items()}
    assert model.decode(short, memory, [0] * 16) == model.decode(header, zeroed, [0] * 16)
    assert model.decode(short, memory, [0] * 16) != tile


@test
def long_length():
    rng = random.Random(17)
    tile = random_tile(rng, fragments=2)
    header, payload, bits = model.encode(tile)
    memory = store(header, payload)
    header.length = 16
    for s in range(16):
        memory.setdefault(header.address + s, rng.getrandbits(512))
    assert model.decode(header, memory, [0] * 16) == tile


@test
def return_beat_layout():
    pixels = [[0] * 4 for _ in range(model.PIXELS)]
    pixels[4 * 7 + 2][3] = 0xCAFEF00D
    beats = model.return_beats(pixels)
    assert beats[7] == 0xCAFEF00D << (128 * 2 + 32 * 3)
    assert all(beat == 0 for q, beat in enumerate(beats) if q != 7)


# Bad inputs

@test
def flipped_payload_bit():
    # Use tiles without sample maps, since a map entry can be flipped to a missing fragment unseen
    rng = random.Random(18)
    for trial in range(60):
        if trial % 3 == 0:
            tile = [[rng.getrandbits(32) for _ in range(4)] for _ in range(model.PIXELS)]
        else:
            tile = random_tile(rng, fragments=1)
        header, payload, bits = model.encode(tile)
        memory = store(header, payload)
        first = 0 if header.mode == model.MODE_RAW else model.COUNT_SECTION_BITS
        bit = rng.randrange(first, bits)
        memory[header.address + bit // 512] ^= 1 << (bit % 512)
        assert model.decode(header, memory, [0] * 16) != tile, trial


@test
def flipped_header_bit():
    rng = random.Random(19)
    tile = random_tile(rng, fragments=3)
    header, payload, bits = model.encode(tile)
    memory = store(header, payload)
    word = model.pack_header(header)
    narrow = [c for c in range(4) if header.width0[c] < 8]
    assert narrow
    for bit in (0, 1, 16, 48 + 4 * narrow[0]):
        assert model.decode(word ^ (1 << bit), memory, list(range(1, 17))) != tile, bit


# Test pool

POOL = make_cases.POOL


@test
def pool_matches_model():
    assert os.path.isdir(POOL), "tests/cases/pool is missing; run model/make_cases.py"
    faults = make_cases.check_pool(POOL)
    assert not faults, f"{len(faults)} faults"


@test
def pool_is_current():
    with tempfile.TemporaryDirectory() as directory:
        make_cases.write_pool(directory, *make_cases.generate(make_cases.Random64(make_cases.SEED)))
        for name in ("mem.hex", "clear.hex", "expected.hex", "tiles.hex"):
            assert filecmp.cmp(os.path.join(directory, name), os.path.join(POOL, name), shallow=False), name


def corrupt(path, address, digit):
    with open(path) as handle:
        lines = handle.readlines()
    current = 0
    for number, line in enumerate(lines):
        token = line.split("//")[0].strip()
        if not token:
            continue
        if token.startswith("@"):
            current = int(token[1:], 16)
            continue
        if current == address:
            position = len(token) - 1 - digit
            value = "0" if token[position] != "0" else "1"
            lines[number] = token[:position] + value + token[position + 1:] + "\n"
            break
        current += 1
    else:
        raise AssertionError(f"{path} has no word at {address}")
    with open(path, "w") as handle:
        handle.writelines(lines)


@test
def pool_check_fails_on_bad_input():
    memory = make_cases.read_hex(os.path.join(POOL, "mem.hex"), 128)
    tile = make_cases.TRACKED_SET
    header = model.unpack_header(model.read_header(memory, make_cases.HEADER_BASE, tile))

    # Flip a fragment count, a header mode bit, a beat and a tile word in turn
    cases = [("mem.hex", header.address, 0), ("mem.hex", tile >> 2, 32 * (tile & 3)),
             ("expected.hex", 16 * tile + 3, 40), ("tiles.hex", tile, 2)]
    with tempfile.TemporaryDirectory() as directory:
        for name, address, digit in cases:
            for file_name in ("mem.hex", "clear.hex", "expected.hex", "tiles.hex"):
                shutil.copy(os.path.join(POOL, file_name), directory)
            corrupt(os.path.join(directory, name), address, digit)
            print(f"    corrupted {name} word {address}, expecting faults")
            assert make_cases.check_pool(directory), name


def main():
    passed = failed = 0
    for function in TESTS:
        print(f"{function.__name__} ...")
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"  FAIL {function.__name__}: {error}")
        else:
            passed += 1
            print("  ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
