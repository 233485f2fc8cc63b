#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fbc_model.py: bit-exact reference model of the tile encoder
# ----------------------------------------------------------------------------
"""Bit-exact reference model of the Balalaika-FBC tile encoder and decoder."""

import argparse
import collections
import os
import sys

# ----------------------------------------------------------------------------
# Format constants
# ----------------------------------------------------------------------------

ROWS          = 8
COLUMNS       = 8
CHANNELS      = 4
GROUP_PIXELS  = 4
WIDTH_BITS    = 4
RAW_BITS      = 4
LAST_STEP     = 4
RAW_STEP      = 5
SLOT_BITS     = 1024
WORD_BITS     = 256
SLOT_WORDS    = 4
LENGTH_BITS   = 11
STEP_BITS     = 3
ADDRESS_BITS  = 18

PassResult = collections.namedtuple("PassResult", "step length row_sizes stream")
TileResult = collections.namedtuple("TileResult", "step length passes words header")

# ----------------------------------------------------------------------------
# Encode steps
# ----------------------------------------------------------------------------


def quantize(value, step):
    if step == 0:
        return value
    limit = (1 << (8 - step)) - 1
    return min((value + (1 << (step - 1))) >> step, limit)


def ycocg_r(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def inverse_ycocg_r(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def transform(tile, step):
    """Quantized planes Y, Co, Cg, A of a tile, each indexed [row][column]."""
    planes = [[[0] * COLUMNS for _ in range(ROWS)] for _ in range(CHANNELS)]
    for row in range(ROWS):
        for column in range(COLUMNS):
            red, green, blue, alpha = (quantize(v, step) for v in tile[row][column])
            y, co, cg = ycocg_r(red, green, blue)
            planes[0][row][column] = y
            planes[1][row][column] = co
            planes[2][row][column] = cg
            planes[3][row][column] = alpha
    return planes


def predict(plane, row, column):
    if row == 0:
        return 0 if column == 0 else plane[0][column - 1]
    if column == 0:
        return plane[row - 1][0]

    left = plane[row][column - 1]
    above = plane[row - 1][column]
    corner = plane[row - 1][column - 1]
    if corner >= max(left, above):
        return min(left, above)
    if corner <= min(left, above):
        return max(left, above)
    return left + above - corner


def map_residual(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unmap_residual(code):
    return code >> 1 if code % 2 == 0 else -((code + 1) >> 1)


def row_groups(planes, row):
    """Mapped residuals of one row as eight groups of four, in stream order."""
    groups = []
    for plane in planes:
        codes = [map_residual(plane[row][c] - predict(plane, row, c)) for c in range(COLUMNS)]
        groups.append(codes[:GROUP_PIXELS])
        groups.append(codes[GROUP_PIXELS:])
    return groups


def group_width(codes):
    return max(codes).bit_length()


def row_size(planes, row):
    return sum(WIDTH_BITS + GROUP_PIXELS * group_width(g) for g in row_groups(planes, row))


# ----------------------------------------------------------------------------
# Bit stream
# ----------------------------------------------------------------------------


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, width):
        assert 0 <= field < (1 << width)
        self.value |= field << self.length
        self.length += width


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def get(self, width):
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


def pack_row(writer, groups):
    for codes in groups:
        width = group_width(codes)
        writer.put(width, WIDTH_BITS)
        for code in codes:
            writer.put(code, width)


# ----------------------------------------------------------------------------
# Passes and tiles
# ----------------------------------------------------------------------------


def encode_pass(tile, step):
    planes = transform(tile, step)
    writer = BitWriter()
    row_sizes = []
    for row in range(ROWS):
        start = writer.length
        pack_row(writer, row_groups(planes, row))
        row_sizes.append(writer.length - start)
    return PassResult(step, writer.length, row_sizes, writer.value)


def encode_raw(tile):
    writer = BitWriter()
    for row in range(ROWS):
        for column in range(COLUMNS):
            for value in tile[row][column]:
                writer.put(value >> (8 - RAW_BITS), RAW_BITS)
    return PassResult(RAW_STEP, writer.length, [writer.length // ROWS] * ROWS, writer.value)


def stored_words(length):
    return (length + WORD_BITS - 1) // WORD_BITS


def payload_words(stream, length):
    """The four slot words of a stored tile, zero past its length."""
    assert length <= SLOT_BITS
    stream &= (1 << length) - 1
    mask = (1 << WORD_BITS) - 1
    return [(stream >> (WORD_BITS * k)) & mask for k in range(SLOT_WORDS)]


def header_word(step, length, address=0):
    assert 0 <= address < (1 << ADDRESS_BITS)
    return (address << (LENGTH_BITS + STEP_BITS)) | (step << LENGTH_BITS) | length


def encode_tile(tile, address=0):
    passes = []
    for step in range(LAST_STEP + 1):
        passes.append(encode_pass(tile, step))
        if passes[-1].length <= SLOT_BITS:
            break
    else:
        passes.append(encode_raw(tile))

    final = passes[-1]
    words = payload_words(final.stream, final.length)
    header = header_word(final.step, final.length, address)
    return TileResult(final.step, final.length, passes, words, header)


# ----------------------------------------------------------------------------
# Decode and reconstruction
# ----------------------------------------------------------------------------


def decode_tile(step, length, words):
    """Channel values of a stored tile in its own domain (quantized, or 4-bit raw)."""
    stream = 0
    for k, word in enumerate(words):
        stream |= word << (WORD_BITS * k)
    reader = BitReader(stream)
    tile = [[[0] * CHANNELS for _ in range(COLUMNS)] for _ in range(ROWS)]

    # raw code
    if step == RAW_STEP:
        for row in range(ROWS):
            for column in range(COLUMNS):
                for k in range(CHANNELS):
                    tile[row][column][k] = reader.get(RAW_BITS)
        assert reader.position == length
        return tile

    # prediction planes in stream order
    planes = [[[0] * COLUMNS for _ in range(ROWS)] for _ in range(CHANNELS)]
    for row in range(ROWS):
        for plane in planes:
            for first in range(0, COLUMNS, GROUP_PIXELS):
                width = reader.get(WIDTH_BITS)
                codes = [reader.get(width) for _ in range(GROUP_PIXELS)]
                for offset, code in enumerate(codes):
                    column = first + offset
                    plane[row][column] = predict(plane, row, column) + unmap_residual(code)
    assert reader.position == length

    # inverse transform
    for row in range(ROWS):
        for column in range(COLUMNS):
            y, co, cg, alpha = (planes[k][row][column] for k in range(CHANNELS))
            tile[row][column] = [*inverse_ycocg_r(y, co, cg), alpha]
    return tile


def reconstruct_tile(step, length, words):
    """8-bit channel values that a reader of the stored tile recovers."""
    tile = decode_tile(step, length, words)
    if step == RAW_STEP:
        shift = 8 - RAW_BITS
        half = 1 << (shift - 1)
        return [[[(v << shift) | half for v in pixel] for pixel in row] for row in tile]
    return [[[v << step for v in pixel] for pixel in row] for row in tile]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def pack_pixels(pixels):
    """One 256-bit row beat from eight RGBA pixels."""
    beat = 0
    for column, (red, green, blue, alpha) in enumerate(pixels):
        beat |= (red | green << 8 | blue << 16 | alpha << 24) << (32 * column)
    return beat


def unpack_pixels(beat):
    pixels = []
    for column in range(COLUMNS):
        value = beat >> (32 * column)
        pixels.append([(value >> (8 * k)) & 0xFF for k in range(CHANNELS)])
    return pixels


def read_hex(path):
    """Words of a $readmemh file without its comment lines."""
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_tiles(path):
    beats = read_hex(path)
    return [[unpack_pixels(b) for b in beats[i:i + ROWS]] for i in range(0, len(beats), ROWS)]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    default_cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="Encode one tile of the case files and print its passes.")
    parser.add_argument("--tile-index", type=int, required=True, help="line group of tile_pixels.hex")
    parser.add_argument("--cases", default=default_cases, help="folder of the case files")
    arguments = parser.parse_args()

    tiles = read_tiles(os.path.join(arguments.cases, "tile_pixels.hex"))
    if not 0 <= arguments.tile_index < len(tiles):
        sys.exit(f"tile index out of range 0..{len(tiles) - 1}")
    tile = tiles[arguments.tile_index]
    result = encode_tile(tile)

    print(f"tile {arguments.tile_index}")
    for row in range(ROWS):
        print(f"row {row}   {pack_pixels(tile[row]):064x}")
    print()
    print("q  length  row sizes")
    for coded in result.passes:
        sizes = " ".join(f"{s:3d}" for s in coded.row_sizes)
        print(f"{coded.step}  {coded.length:6d}  {sizes}")
    print()
    print(f"q       {result.step}")
    print(f"length  {result.length}")
    print(f"words   {stored_words(result.length)}")
    print(f"header  {result.header:08x}")
    for k, word in enumerate(result.words):
        print(f"word {k}  {word:064x}")


if __name__ == "__main__":
    main()
