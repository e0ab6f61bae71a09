#!/usr/bin/env python3
import argparse
import os
import random
import sys

PIXEL_MAX = 4095
TILE_WIDTH = 64
TILE_HEIGHT = 32

STEP = (1, 2, 3, 4, 6, 8, 11, 16, 22, 32, 45, 64, 90, 128, 181, 256)

# zigzag position k -> (row u, column v)
ZIGZAG = (
    (0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2), (0, 3), (1, 2),
    (2, 1), (3, 0), (3, 1), (2, 2), (1, 3), (2, 3), (3, 2), (3, 3),
)

# AC field widths in zigzag order, packed upwards from bit 16
AC_WIDTHS = (6, 6, 4, 4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2)

GEOMETRY = 0x018
KERNEL_OFFSETS = (0x020, 0x024, 0x028, 0x02C, 0x030)


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def ac_ranges():
    return [(-(1 << (width - 1)), (1 << (width - 1)) - 1) for width in AC_WIDTHS]


# BLOCK FORMAT

def unpack_block(word):
    step_index = word & 0xF
    dc = (word >> 4) & 0xFFF
    ac = []
    position = 16
    for width in AC_WIDTHS:
        ac.append(to_signed((word >> position) & ((1 << width) - 1), width))
        position += width
    return step_index, dc, ac


def pack_block(step_index, dc, ac):
    word = (step_index & 0xF) | ((dc & 0xFFF) << 4)
    position = 16
    for value, width in zip(ac, AC_WIDTHS):
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


# DECODER

def dequantize(step_index, dc, ac):
    coefficients = [[0] * 4 for _ in range(4)]
    coefficients[0][0] = dc * 16
    for k in range(1, 16):
        u, v = ZIGZAG[k]
        coefficients[u][v] = ac[k - 1] * STEP[step_index]
    return coefficients


def inverse_1d(d0, d1, d2, d3):
    e0 = d0 + d2
    e1 = d0 - d2
    e2 = (d1 >> 1) - d3
    e3 = d1 + (d3 >> 1)
    return e0 + e3, e1 + e2, e1 - e2, e0 - e3


def inverse_transform(coefficients):
    # vertical pass, one column at a time
    vertical = [[0] * 4 for _ in range(4)]
    for v in range(4):
        column = inverse_1d(*(coefficients[u][v] for u in range(4)))
        for u in range(4):
            vertical[u][v] = column[u]

    # horizontal pass, one row at a time
    return [list(inverse_1d(*vertical[u])) for u in range(4)]


def clamp_pixels(residues):
    return [[clamp((value + 8) >> 4, 0, PIXEL_MAX) for value in row] for row in residues]


def decode_block(word):
    return clamp_pixels(inverse_transform(dequantize(*unpack_block(word))))


# BLOCK CODER

# twice the inverse basis, row = output sample, column = frequency
BASIS = (
    (2, 2, 2, 1),
    (2, 1, -2, -2),
    (2, -1, -2, 2),
    (2, -2, 2, -1),
)

# 4 * g(u) * g(v) with g = (1/4, 2/5, 1/4, 2/5), as numerator and denominator
GAIN = ((1, 4), (2, 5), (1, 4), (2, 5))


def divide_rounded(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def forward_transform(pixels):
    # exact coefficients X = T * numerator / denominator, T = BASIS' P BASIS
    columns = [[sum(BASIS[y][u] * pixels[y][x] for y in range(4)) for x in range(4)] for u in range(4)]
    scaled = []
    for u in range(4):
        row = []
        for v in range(4):
            total = sum(columns[u][x] * BASIS[x][v] for x in range(4))
            row.append((total * 4 * GAIN[u][0] * GAIN[v][0], GAIN[u][1] * GAIN[v][1]))
        scaled.append(row)
    return scaled


def ac_value(scaled, k, step_index):
    numerator, denominator = scaled[ZIGZAG[k][0]][ZIGZAG[k][1]]
    return divide_rounded(numerator, denominator * STEP[step_index])


def smallest_step(scaled):
    ranges = ac_ranges()
    for step_index in range(16):
        if all(low <= ac_value(scaled, k, step_index) <= high for k, (low, high) in zip(range(1, 16), ranges)):
            return step_index
    return 15


def quantize(scaled, step_index):
    numerator, denominator = scaled[0][0]
    dc = clamp(divide_rounded(numerator, denominator * 16), 0, PIXEL_MAX)
    ac = [clamp(ac_value(scaled, k, step_index), low, high) for k, (low, high) in zip(range(1, 16), ac_ranges())]
    return pack_block(step_index, dc, ac)


def block_error(pixels, word):
    decoded = decode_block(word)
    return sum((decoded[y][x] - pixels[y][x]) ** 2 for y in range(4) for x in range(4))


def encode_block(pixels):
    # smallest step without AC overflow, then keep the best of its neighbours
    scaled = forward_transform(pixels)
    first_fit = smallest_step(scaled)
    words = [quantize(scaled, step_index) for step_index in range(max(0, first_fit - 1), min(16, first_fit + 3))]
    return min((block_error(pixels, word), word) for word in words)[1]


def random_block(generator):
    return generator.getrandbits(64)


# FRAMES

def frame_size(width_tiles, height_tiles):
    return width_tiles * TILE_WIDTH, height_tiles * TILE_HEIGHT


def encode_frame(image):
    height = len(image)
    width = len(image[0])
    blocks = []
    for block_row in range(height // 4):
        for block_column in range(width // 4):
            pixels = [image[4 * block_row + y][4 * block_column:4 * block_column + 4] for y in range(4)]
            blocks.append(encode_block(pixels))
    return blocks


def random_frame(width_tiles, height_tiles, generator):
    width, height = frame_size(width_tiles, height_tiles)
    return [random_block(generator) for _ in range((width // 4) * (height // 4))]


def gradient_image(width_tiles, height_tiles, generator):
    # two ramps plus a bowl centred at a seeded point, all integer
    width, height = frame_size(width_tiles, height_tiles)
    centre_x = generator.randrange(width)
    centre_y = generator.randrange(height)
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 300 + (2400 * x) // width + (800 * y) // height
            value += ((x - centre_x) ** 2 + (y - centre_y) ** 2) // 64
            row.append(clamp(value, 0, PIXEL_MAX))
        image.append(row)
    return image


def decode_frame(blocks, width_tiles, height_tiles):
    width, height = frame_size(width_tiles, height_tiles)
    blocks_per_row = width // 4
    image = [[0] * width for _ in range(height)]
    for index, word in enumerate(blocks):
        block_row, block_column = divmod(index, blocks_per_row)
        pixels = decode_block(word)
        for u in range(4):
            for v in range(4):
                image[4 * block_row + u][4 * block_column + v] = pixels[u][v]
    return image


def frame_bytes(blocks):
    return b"".join(word.to_bytes(8, "little") for word in blocks)


def memory_lines(blocks):
    data = frame_bytes(blocks)
    return ["%032x" % int.from_bytes(data[offset:offset + 16], "little") for offset in range(0, len(data), 16)]


# STENCIL

def parse_kernel(text):
    kernel = [int(item, 0) for item in text.split(",")]
    if len(kernel) != 9:
        raise ValueError("kernel needs 9 coefficients")
    for coefficient in kernel:
        if not -2048 <= coefficient <= 2047:
            raise ValueError("coefficient %d outside 12-bit signed range" % coefficient)
    return kernel


def kernel_weight(kernel, dy, dx):
    return kernel[3 * abs(dy) + abs(dx)]


def replicate_edges(image):
    padded = [[row[0]] * 2 + row + [row[-1]] * 2 for row in image]
    return [padded[0]] * 2 + padded + [padded[-1]] * 2


def stencil_frame(image, kernel):
    height = len(image)
    width = len(image[0])
    padded = replicate_edges(image)
    output = []
    for y in range(height):
        totals = [0] * width
        for dy in range(-2, 3):
            row = padded[y + 2 + dy]
            for dx in range(-2, 3):
                weight = kernel_weight(kernel, dy, dx)
                totals = [total + weight * pixel for total, pixel in zip(totals, row[2 + dx:2 + dx + width])]
        output.append([clamp((total + 128) >> 8, 0, PIXEL_MAX) for total in totals])
    return output


# OUTPUT STREAM

def tile_rows(ty, height_tiles, height):
    first = max(0, 32 * ty - 2)
    last = height - 1 if ty == height_tiles - 1 else 32 * ty + 29
    return first, last


def tile_columns(tx, width_tiles, width):
    first = max(0, 64 * tx - 4)
    last = width - 1 if tx == width_tiles - 1 else 64 * tx + 59
    return first, last


def beat_data(pixels):
    data = 0
    for index, pixel in enumerate(pixels):
        data |= (pixel & 0xFFF) << (16 * index)
    return data


def output_beats(output, width_tiles, height_tiles):
    height = len(output)
    width = len(output[0])
    beats = []
    for ty in range(height_tiles):
        row_first, row_last = tile_rows(ty, height_tiles, height)
        for tx in range(width_tiles):
            column_first, column_last = tile_columns(tx, width_tiles, width)
            tile_beats = []
            for y in range(row_first, row_last + 1):
                for x in range(column_first, column_last + 1, 4):
                    tile_beats.append([beat_data(output[y][x:x + 4]), 0, 0])
            tile_beats[-1][1] = 1
            beats.extend(tile_beats)
    beats[0][2] = 1
    return [tuple(beat) for beat in beats]


# REGISTER SETTINGS

def register_writes(width_tiles, height_tiles, kernel):
    writes = [(GEOMETRY, ((height_tiles - 1) << 16) | (width_tiles - 1))]
    fields = [coefficient & 0xFFF for coefficient in kernel] + [0]
    for index, offset in enumerate(KERNEL_OFFSETS):
        writes.append((offset, fields[2 * index] | (fields[2 * index + 1] << 16)))
    return writes


# TEST CASE

def build_case(width_tiles, height_tiles, seed, kernel, content):
    generator = random.Random(seed)
    if content == "gradient":
        blocks = encode_frame(gradient_image(width_tiles, height_tiles, generator))
    else:
        blocks = random_frame(width_tiles, height_tiles, generator)
    decoded = decode_frame(blocks, width_tiles, height_tiles)
    output = stencil_frame(decoded, kernel)
    beats = output_beats(output, width_tiles, height_tiles)
    return blocks, decoded, output, beats


def write_case(path, blocks, beats, writes):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path + ".mem", "w") as handle:
        handle.write("\n".join(memory_lines(blocks)) + "\n")
    with open(path + ".out", "w") as handle:
        handle.writelines("%016x %d %d\n" % beat for beat in beats)
    with open(path + ".cfg", "w") as handle:
        handle.writelines("%03x %08x\n" % write for write in writes)


def run_case(arguments):
    for name, value, high in (("width", arguments.width_tiles, 32), ("height", arguments.height_tiles, 128)):
        if not 1 <= value <= high:
            raise SystemExit("%s tiles must be 1..%d" % (name, high))
    kernel = parse_kernel(arguments.kernel)
    blocks, decoded, output, beats = build_case(
        arguments.width_tiles, arguments.height_tiles, arguments.seed, kernel, arguments.content)
    write_case(arguments.out, blocks, beats, register_writes(arguments.width_tiles, arguments.height_tiles, kernel))

    pixels = [pixel for row in output for pixel in row]
    print("%s: %dx%d pixels, %d blocks, %d beats, %d tiles, output pixels at 0: %d, at 4095: %d" % (
        arguments.out, len(output[0]), len(output), len(blocks), len(beats),
        sum(beat[1] for beat in beats), pixels.count(0), pixels.count(PIXEL_MAX)))


def main():
    parser = argparse.ArgumentParser(description="Reference model of the stencil engine")
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case", help="write a coded frame, register settings and expected stream")
    case.add_argument("--width-tiles", type=int, required=True)
    case.add_argument("--height-tiles", type=int, required=True)
    case.add_argument("--seed", type=int, default=1)
    case.add_argument("--kernel", required=True,
                      help="c(0,0),c(0,1),c(0,2),c(1,0),...,c(2,2); use --kernel=-N,... when c(0,0) is negative")
    case.add_argument("--content", choices=("gradient", "random"), default="random",
                      help="gradient: coded smooth image, random: random block words")
    case.add_argument("--out", required=True, help="path without extension")
    arguments = parser.parse_args()
    if arguments.command == "case":
        run_case(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
