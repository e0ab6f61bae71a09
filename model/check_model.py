#!/usr/bin/env python3
import filecmp
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import monviso_model as model  # noqa: E402

BLUR = [36, 24, 6, 24, 16, 4, 6, 4, 1]
SHARPEN = [704, -64, -16, -64, -32, 0, -16, 0, 0]
IDENTITY = [256, 0, 0, 0, 0, 0, 0, 0, 0]

# field bit ranges of the block format, written out rather than derived
FIELDS = [(3, 0), (15, 4), (21, 16), (27, 22), (31, 28), (35, 32), (39, 36), (42, 40), (45, 43),
          (48, 46), (51, 49), (53, 52), (55, 54), (57, 56), (59, 58), (61, 60), (63, 62)]

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def block(step_index, dc, ac_values):
    ac = [0] * 15
    for k, value in ac_values.items():
        ac[k - 1] = value
    return model.pack_block(step_index, dc, ac)


def stream_to_image(beats, width_tiles, height_tiles):
    # place every beat at its tile position and count visits per pixel
    width, height = model.frame_size(width_tiles, height_tiles)
    image = [[None] * width for _ in range(height)]
    visits = [[0] * width for _ in range(height)]
    index = 0
    for ty in range(height_tiles):
        row_first, row_last = model.tile_rows(ty, height_tiles, height)
        for tx in range(width_tiles):
            column_first, column_last = model.tile_columns(tx, width_tiles, width)
            for y in range(row_first, row_last + 1):
                for x in range(column_first, column_last + 1, 4):
                    data = beats[index][0]
                    expect(data & 0xF000F000F000F000 == 0, "beat %d has nonzero pad bits" % index)
                    for lane in range(4):
                        image[y][x + lane] = (data >> (16 * lane)) & 0xFFF
                        visits[y][x + lane] += 1
                    index += 1
    expect(index == len(beats), "stream has %d beats, tiles cover %d" % (len(beats), index))
    expect(all(count == 1 for row in visits for count in row), "stream does not cover every pixel once")
    return image


def direct_stencil(image, kernel):
    height = len(image)
    width = len(image[0])
    output = []
    for y in range(height):
        row = []
        for x in range(width):
            total = 0
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    yy = min(max(y + dy, 0), height - 1)
                    xx = min(max(x + dx, 0), width - 1)
                    total += kernel[3 * abs(dy) + abs(dx)] * image[yy][xx]
            row.append(min(max((total + 128) >> 8, 0), 4095))
        output.append(row)
    return output


# BLOCK FORMAT

@check
def unpack_known_word():
    # s = 5, DC = 0xABC, AC1 = -3, AC2 = 31, AC3 = -8, AC15 = -2
    step_index, dc, ac = model.unpack_block(0x8000000087FDABC5)
    expect((step_index, dc) == (5, 0xABC), "step %d DC %#x" % (step_index, dc))
    expect(ac == [-3, 31, -8] + [0] * 11 + [-2], "AC %s" % ac)


@check
def unpack_field_positions():
    for index, (high, low) in enumerate(FIELDS):
        word = ((1 << (high - low + 1)) - 1) << low
        step_index, dc, ac = model.unpack_block(word)
        values = [step_index, dc] + ac
        ones = [15, 4095] + [-1] * 15
        for other, value in enumerate(values):
            wanted = ones[other] if other == index else 0
            expect(value == wanted, "bits %d:%d set, field %d reads %d" % (high, low, other, value))


@check
def pack_round_trip():
    generator = random.Random(7)
    for _ in range(2000):
        word = generator.getrandbits(64)
        expect(model.pack_block(*model.unpack_block(word)) == word, "word %#018x" % word)


# TRANSFORM

@check
def inverse_1d_known_values():
    expect(model.inverse_1d(1, 2, 3, 4) == (8, -5, 1, 0), "(1,2,3,4)")
    # floor shift: -1 >>> 1 = -1
    expect(model.inverse_1d(0, -1, 0, -1) == (-2, 0, 0, 2), "(0,-1,0,-1)")


@check
def dc_only_block_is_flat():
    generator = random.Random(3)
    for dc in [0, 1, 2047, 2048, 4094, 4095] + [generator.randrange(4096) for _ in range(50)]:
        for step_index in range(16):
            pixels = model.decode_block(block(step_index, dc, {}))
            expect(all(pixel == dc for row in pixels for pixel in row), "DC %d step %d" % (dc, step_index))


@check
def decode_known_blocks():
    cases = [
        # horizontal frequency changes along a row
        (block(15, 0x800, {1: 31}), [[2544, 2296, 1800, 1552]] * 4),
        # vertical frequency changes down a column
        (block(15, 0x800, {2: 31}), [[value] * 4 for value in (2544, 2296, 1800, 1552)]),
        (block(15, 0x800, {6: -1}), [[2040, 2064, 2032, 2056]] * 4),
        (block(0, 0x800, {1: 16}), [[2049, 2049, 2048, 2047]] * 4),
        # clamp at both ends
        (block(15, 4095, {1: 31}), [[4095, 4095, 3847, 3599]] * 4),
        (block(15, 0, {1: -32}), [[0, 0, 256, 512]] * 4),
    ]
    for word, wanted in cases:
        pixels = model.decode_block(word)
        expect(pixels == wanted, "block %#018x gives %s" % (word, pixels))


@check
def transform_within_stated_widths():
    generator = random.Random(11)
    words = [generator.getrandbits(64) for _ in range(1000)]
    for step_index in range(16):
        for dc in (0, 4095):
            for extreme in (-1, 1):
                ac = [(-(1 << (width - 1)) if extreme < 0 else (1 << (width - 1)) - 1) for width in model.AC_WIDTHS]
                words.append(model.pack_block(step_index, dc, ac))
    largest_vertical = 0
    largest_horizontal = 0
    for word in words:
        coefficients = model.dequantize(*model.unpack_block(word))
        for v in range(4):
            column = model.inverse_1d(*(coefficients[u][v] for u in range(4)))
            largest_vertical = max(largest_vertical, max(abs(value) for value in column))
        for row in model.inverse_transform(coefficients):
            largest_horizontal = max(largest_horizontal, max(abs(value) for value in row))
    expect(largest_vertical < 1 << 17, "vertical pass reaches %d" % largest_vertical)
    expect(largest_horizontal < 1 << 18, "horizontal pass reaches %d" % largest_horizontal)


# CODER

@check
def coder_round_trip_smooth():
    image = model.gradient_image(2, 1, random.Random(5))
    decoded = model.decode_frame(model.encode_frame(image), 2, 1)
    errors = [abs(a - b) for row_a, row_b in zip(image, decoded) for a, b in zip(row_a, row_b)]
    mean = sum(errors) / len(errors)
    expect(max(errors) <= 4 and mean <= 1.0, "max error %d, mean %.2f" % (max(errors), mean))


@check
def coder_round_trip_ramps():
    generator = random.Random(9)
    for _ in range(150):
        base = generator.randrange(200, 3800)
        slope_x = generator.randrange(-40, 41)
        slope_y = generator.randrange(-40, 41)
        pixels = [[min(max(base + slope_x * x + slope_y * y, 0), 4095) for x in range(4)] for y in range(4)]
        decoded = model.decode_block(model.encode_block(pixels))
        error = max(abs(decoded[y][x] - pixels[y][x]) for y in range(4) for x in range(4))
        expect(error <= 8, "ramp %d,%d,%d error %d" % (base, slope_x, slope_y, error))


# MEMORY AND REGISTERS

@check
def memory_layout():
    lines = model.memory_lines([0x1122334455667788, 0x99AABBCCDDEEFF00, 0x0102030405060708, 0])
    expect(lines == ["99aabbccddeeff001122334455667788", "00000000000000000102030405060708"], "lines %s" % lines)
    expect(model.frame_bytes([0x1122334455667788])[0] == 0x88, "byte 0 is not block bits 7:0")


@check
def register_settings():
    writes = model.register_writes(3, 2, SHARPEN)
    wanted = [(0x018, 0x00010002), (0x020, 0x0FC002C0), (0x024, 0x0FC00FF0),
              (0x028, 0x00000FE0), (0x02C, 0x00000FF0), (0x030, 0x00000000)]
    expect(writes == wanted, "writes %s" % ["%03x %08x" % write for write in writes])
    expect(model.register_writes(32, 128, IDENTITY)[0] == (0x018, 0x007F001F), "largest geometry")


# STENCIL

@check
def stencil_matches_direct_sum():
    generator = random.Random(13)
    decoded = model.decode_frame(model.random_frame(1, 1, generator), 1, 1)
    for kernel in (SHARPEN, [generator.randrange(-2048, 2048) for _ in range(9)]):
        expect(model.stencil_frame(decoded, kernel) == direct_stencil(decoded, kernel), "kernel %s" % kernel)


@check
def stencil_rounding_and_clamping():
    cases = [
        (1, [128] + [0] * 8, 1),      # 0.5 rounds up
        (1, [127] + [0] * 8, 0),
        (1, [-128] + [0] * 8, 0),     # -0.5 rounds up to 0
        (3, [-384] + [0] * 8, 0),     # -4.5 clamps at 0
        (4095, [512] + [0] * 8, 4095),
        (4095, [2047] + [-1] * 8, 4095),
        (2000, [-2048] * 9, 0),
        (1000, BLUR, 1000),
    ]
    for value, kernel, wanted in cases:
        output = model.stencil_frame([[value] * 64 for _ in range(32)], kernel)
        pixels = set(pixel for row in output for pixel in row)
        expect(pixels == {wanted}, "pixel %d kernel %s gives %s" % (value, kernel, sorted(pixels)[:4]))


@check
def identity_kernel_reproduces_frame():
    for width_tiles, height_tiles in ((3, 3), (1, 1), (1, 2)):
        blocks = model.random_frame(width_tiles, height_tiles, random.Random(width_tiles * 10 + height_tiles))
        decoded = model.decode_frame(blocks, width_tiles, height_tiles)
        beats = model.output_beats(model.stencil_frame(decoded, IDENTITY), width_tiles, height_tiles)
        expect(stream_to_image(beats, width_tiles, height_tiles) == decoded, "%dx%d tiles" % (width_tiles, height_tiles))


@check
def sharpening_clamps_random_frame():
    decoded = model.decode_frame(model.random_frame(1, 1, random.Random(17)), 1, 1)
    pixels = [pixel for row in model.stencil_frame(decoded, SHARPEN) for pixel in row]
    expect(pixels.count(0) > 0 and pixels.count(4095) > 0, "no clamped output pixels")


# OUTPUT STREAM

def frame_beats(width_tiles, height_tiles):
    width, height = model.frame_size(width_tiles, height_tiles)
    return model.output_beats([[5] * width for _ in range(height)], width_tiles, height_tiles)


def tile_beat_counts(beats):
    counts = []
    count = 0
    for _, last, _ in beats:
        count += 1
        if last:
            counts.append(count)
            count = 0
    expect(count == 0, "%d beats after the last tlast" % count)
    return counts


@check
def beat_count():
    for width_tiles, height_tiles in ((1, 1), (1, 3), (3, 1), (2, 2), (3, 3), (4, 2)):
        beats = frame_beats(width_tiles, height_tiles)
        width, height = model.frame_size(width_tiles, height_tiles)
        expect(len(beats) == width * height // 4, "%dx%d tiles gives %d beats" % (width_tiles, height_tiles, len(beats)))


@check
def tlast_and_tuser():
    for width_tiles, height_tiles in ((1, 1), (3, 3), (2, 4)):
        beats = frame_beats(width_tiles, height_tiles)
        expect(sum(beat[1] for beat in beats) == width_tiles * height_tiles, "tlast count")
        expect(beats[-1][1] == 1, "last beat without tlast")
        expect([beat[2] for beat in beats] == [1] + [0] * (len(beats) - 1), "tuser not only on the first beat")


@check
def edge_tile_sizes():
    # rows and columns per output tile, by position
    rows = {"single": 32, "first": 30, "middle": 32, "last": 34}
    columns = {"single": 64, "first": 60, "middle": 64, "last": 68}

    def position(index, count):
        if count == 1:
            return "single"
        return "first" if index == 0 else "last" if index == count - 1 else "middle"

    for width_tiles, height_tiles in ((1, 1), (1, 3), (3, 1), (3, 3), (2, 2)):
        counts = tile_beat_counts(frame_beats(width_tiles, height_tiles))
        wanted = [rows[position(ty, height_tiles)] * columns[position(tx, width_tiles)] // 4
                  for ty in range(height_tiles) for tx in range(width_tiles)]
        expect(counts == wanted, "%dx%d tiles: %s, wanted %s" % (width_tiles, height_tiles, counts, wanted))

    width, height = model.frame_size(3, 3)
    expect([model.tile_columns(tx, 3, width) for tx in range(3)] == [(0, 59), (60, 123), (124, 191)], "columns")
    expect([model.tile_rows(ty, 3, height) for ty in range(3)] == [(0, 29), (30, 61), (62, 95)], "rows")


@check
def beat_packing():
    expect(model.beat_data([1, 2, 3, 0xFFF]) == 0x0FFF000300020001, "pixel 0 not in bits 11:0")


# COMMITTED CASES

@check
def committed_cases_match_model():
    readme = os.path.join(ROOT, "tests", "cases", "README.rst")
    commands = re.findall(r"python3 model/monviso_model\.py (case .*)", open(readme).read())
    expect(len(commands) >= 2, "%d generator commands in %s" % (len(commands), readme))
    with tempfile.TemporaryDirectory() as scratch:
        for command in commands:
            arguments = shlex.split(command)
            out = arguments.index("--out") + 1
            name = os.path.basename(arguments[out])
            committed = os.path.join(ROOT, arguments[out])
            arguments[out] = os.path.join(scratch, name)
            subprocess.run([sys.executable, os.path.join(HERE, "monviso_model.py")] + arguments,
                           check=True, stdout=subprocess.DEVNULL, timeout=60)
            for extension in (".mem", ".out", ".cfg"):
                expect(filecmp.cmp(arguments[out] + extension, committed + extension, shallow=False),
                       "%s%s differs from the model" % (name, extension))


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            detail = str(error) if isinstance(error, AssertionError) else "%s: %s" % (type(error).__name__, error)
            print("FAIL %s: %s" % (function.__name__, detail))
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
