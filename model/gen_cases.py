#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: writes the testbench case files from the model
# ----------------------------------------------------------------------------
"""Generator of the testbench case files in tests/cases: tile_*.hex and wide_row_*.hex."""

import argparse
import collections
import os
import random
import sys

import fbc_model as model

# ----------------------------------------------------------------------------
# Case set
# ----------------------------------------------------------------------------

SEED           = 1024
TILE_COUNT     = 512
DIRECTED_COUNT = 16
PASS_COUNTS    = range(1, 7)
CLIMB_STEPS    = 40000
CLIMB_STARTS   = 8
HIGH_VALUE     = 253

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

Case = collections.namedtuple("Case", "tile result")

# ----------------------------------------------------------------------------
# Tile sources
# ----------------------------------------------------------------------------


def clamp(value):
    return min(255, max(0, value))


def gradient_tile(rng, amplitudes, slope=12, opaque=None):
    """Smooth gradient in every channel with uniform noise of a given amplitude per row."""
    if isinstance(amplitudes, int):
        amplitudes = [amplitudes] * model.ROWS
    if opaque is None:
        opaque = rng.random() < 0.5
    base = [rng.randint(0, 255) for _ in range(model.CHANNELS)]
    across = [rng.randint(-slope, slope) for _ in range(model.CHANNELS)]
    down = [rng.randint(-slope, slope) for _ in range(model.CHANNELS)]

    tile = []
    for row in range(model.ROWS):
        noise = amplitudes[row]
        pixels = []
        for column in range(model.COLUMNS):
            pixel = []
            for k in range(model.CHANNELS):
                if k == 3 and opaque:
                    pixel.append(255)
                    continue
                smooth = base[k] + across[k] * column + down[k] * row
                pixel.append(clamp(smooth + rng.randint(-noise, noise)))
            pixels.append(pixel)
        tile.append(pixels)
    return tile


def zero_tile():
    return [[[0] * model.CHANNELS for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]


def random_tile(rng):
    return [[[rng.randint(0, 255) for _ in range(model.CHANNELS)]
             for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]


def library_amplitude(rng):
    return int(2 ** rng.uniform(0.0, 8.0)) - 1


def pass_count(tile):
    return model.encode_tile(tile).step + 1


# ----------------------------------------------------------------------------
# Row size search
# ----------------------------------------------------------------------------


class Climber:
    """Tile under search, keeping planes and row sizes of the tracked steps current."""

    def __init__(self, tile, steps):
        self.tile = tile
        self.steps = steps
        self.planes = {q: model.transform(tile, q) for q in steps}
        self.sizes = {q: [model.row_size(self.planes[q], r) for r in range(model.ROWS)] for q in steps}

    def set(self, row, column, channel, value):
        self.tile[row][column][channel] = value
        for q in self.steps:
            planes = self.planes[q]
            red, green, blue, alpha = (model.quantize(v, q) for v in self.tile[row][column])
            y, co, cg = model.ycocg_r(red, green, blue)
            for k, plane_value in enumerate((y, co, cg, alpha)):
                planes[k][row][column] = plane_value

            # a pixel is a predictor input of its own row and the next
            for r in range(row, min(row + 2, model.ROWS)):
                self.sizes[q][r] = model.row_size(planes, r)


def climb(climber, cost, rng, rows, limit=CLIMB_STEPS):
    """Random single-channel changes in the given rows, kept when the cost does not rise."""
    best = cost(climber.sizes)
    for _ in range(limit):
        if best == 0:
            break
        row = rng.choice(rows)
        column = rng.randrange(model.COLUMNS)
        channel = rng.randrange(model.CHANNELS)
        old = climber.tile[row][column][channel]
        reach = rng.choice((1, 2, 8, 32, 255))
        climber.set(row, column, channel, clamp(old + rng.randint(-reach, reach)))

        trial = cost(climber.sizes)
        if trial <= best:
            best = trial
        else:
            climber.set(row, column, channel, old)
    return best


def search(seed, start, cost, steps=(0,), rows=range(model.ROWS)):
    """Climb from fresh start tiles until the cost reaches zero."""
    for attempt in range(CLIMB_STARTS):
        rng = random.Random(seed * 100 + attempt)
        climber = Climber(start(rng), steps)
        best = climb(climber, cost, rng, rows)
        if best == 0:
            return climber.tile
    raise RuntimeError(f"no tile found for seed {seed}, last cost {best}")


def first_tile(seed, source, accept, tries=20000):
    rng = random.Random(seed)
    for _ in range(tries):
        tile = source(rng)
        if accept(tile):
            return tile
    raise RuntimeError(f"no tile accepted for seed {seed}")


# ----------------------------------------------------------------------------
# Directed tiles
# ----------------------------------------------------------------------------


# Below an all-zero row, every pixel is predicted from its left neighbor, and this
# row then swings Co and Cg by 510 and Y and A by at least 128 in every group (336 bits).
WORST_ROW = [[0, 0, 255, 0], [255, 255, 0, 255], [255, 0, 255, 0], [0, 255, 0, 255]] * 2


def split_cost(head_target, last_target):
    """Cost of rows 0-6 against one total and row 7 against its own size."""
    def cost(sizes):
        rows = sizes[0]
        return abs(sum(rows[:7]) - head_target) + abs(rows[7] - last_target)
    return cost


def worst_row_start(rng):
    tile = zero_tile()
    tile[7] = [list(pixel) for pixel in WORST_ROW]
    return tile


# row 6 stays zero below the worst row
def directed_0():
    return search(SEED + 0, worst_row_start, split_cost(432, 336), rows=range(6))


def directed_1():
    return search(SEED + 1, worst_row_start, split_cost(1016, 336), rows=range(6))


def directed_2():
    def cost(sizes):
        return abs(sum(sizes[0]) - 1100) + abs(sum(sizes[1]) - 700)
    start = lambda rng: gradient_tile(rng, 1, slope=2)
    return search(SEED + 2, start, cost, steps=(0, 1))


def directed_3():
    targets = [200] * 4 + [52] * 4

    def cost(sizes):
        return sum(abs(s - t) for s, t in zip(sizes[0], targets))

    # a row equal to the row above codes to 32 bits
    def start(rng):
        tile = gradient_tile(rng, 16, slope=2, opaque=True)
        for row in range(4, model.ROWS):
            tile[row] = [list(pixel) for pixel in tile[3]]
        return tile
    return search(SEED + 3, start, cost)


def directed_4():
    return search(SEED + 4, worst_row_start, split_cost(500, 300), rows=[0, 1, 2, 3, 4, 5, 7])


def directed_5():
    return zero_tile()


def high_count(tile):
    return sum(v >= HIGH_VALUE for row in tile for pixel in row for v in pixel)


def directed_6():
    def source(rng):
        tile = gradient_tile(rng, 16, opaque=False)
        for row in tile:
            for pixel in row:
                for k in (0, 1, 3):
                    pixel[k] = rng.randint(HIGH_VALUE, 255)
        return tile

    # at q = 2 both 254 and 255 saturate
    return first_tile(SEED + 6, source, lambda tile: model.encode_tile(tile).step == 2)


def directed_7():
    return first_tile(SEED + 7, random_tile, lambda tile: pass_count(tile) == 6)


def directed_8():
    start = lambda rng: gradient_tile(rng, 4)
    return search(SEED + 8, start, lambda sizes: abs(sum(sizes[0]) - 1024))


def directed_9():
    start = lambda rng: gradient_tile(rng, 4)
    return search(SEED + 9, start, lambda sizes: abs(sum(sizes[0]) - 1028))


def directed_final(step):
    source = lambda rng: gradient_tile(rng, library_amplitude(rng))
    return first_tile(SEED + 10 + step, source, lambda tile: model.encode_tile(tile).step == step)


DIRECTED = [
    ("rows 0-6 at 432 bits, row 7 at 336",             directed_0),
    ("q = 0 pass ends at 1,352 bits",                  directed_1),
    ("1,100 bits at q = 0, about 700 at q = 1",        directed_2),
    ("rows 200, 200, 200, 200, 52, 52, 52, 52",        directed_3),
    ("rows 0-6 at 500 bits, row 7 at 300",             directed_4),
    ("all zero",                                       directed_5),
    ("R, G and A at 253..255, saturation at q = 2",  directed_6),
    ("uniform random noise",                           directed_7),
    ("exactly 1,024 bits at q = 0",                    directed_8),
    ("1,028 bits at q = 0",                            directed_9),
] + [(f"final q = {q}", lambda q=q: directed_final(q)) for q in range(model.RAW_STEP + 1)]


# ----------------------------------------------------------------------------
# Wide-row tiles
# ----------------------------------------------------------------------------


def diagonal_tile(channel, value):
    tile = zero_tile()
    for row in range(model.ROWS):
        tile[row][row][channel] = value
    return tile


# Indices 512 and 513, after the library, so that library indices and the bench's draws stay put.
# They are written to files of their own because the other benches size their case arrays to
# exactly TILE_COUNT tiles and Verilator stops on a $readmemh file longer than its array.
WIDE_ROWS = [
    ("A = 255 on the diagonal, 616 bits at q = 0", lambda: diagonal_tile(3, 255)),
    ("R = 100 on the diagonal, 976 bits at q = 1", lambda: diagonal_tile(0, 100)),
]


# ----------------------------------------------------------------------------
# Library tiles
# ----------------------------------------------------------------------------


def library_tiles():
    """Gradient tiles with noise of random strength, filled to an even share of every pass count."""
    count = TILE_COUNT - DIRECTED_COUNT
    share, extra = divmod(count, len(PASS_COUNTS))
    quota = {p: share + (1 if i < extra else 0) for i, p in enumerate(PASS_COUNTS)}

    rng = random.Random(SEED + 100)
    tiles = []
    while len(tiles) < count:
        tile = gradient_tile(rng, library_amplitude(rng))
        passes = pass_count(tile)
        if quota[passes] > 0:
            quota[passes] -= 1
            tiles.append(tile)

    rng.shuffle(tiles)
    return tiles


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def build_cases():
    """Every case in bench order: directed, library, then wide-row tiles."""
    tiles = [build() for _, build in DIRECTED] + library_tiles() + [build() for _, build in WIDE_ROWS]
    return [Case(tile, model.encode_tile(tile)) for tile in tiles]


def file_texts(cases):
    texts = case_texts(cases[:TILE_COUNT], "tile", "tile i")
    texts.update(case_texts(cases[TILE_COUNT:], "wide_row", f"tile {TILE_COUNT} + i"))
    return texts


def case_texts(cases, prefix, tile):
    banner = "// {}: generated by model/gen_cases.py, do not edit\n"
    pixels = [banner.format(f"{prefix}_pixels.hex"),
              f"// line 8*i + r: row r of {tile}, pixel c at bits [32c+31:32c], RGBA from bit 0\n"]
    payload = [banner.format(f"{prefix}_payload.hex"),
               f"// line 4*i + k: stored payload word k of {tile}, zero past the length\n"]
    result = [banner.format(f"{prefix}_result.hex"),
              f"// line i: header word of {tile} with a zero address, {{18'b0, q[2:0], length[10:0]}}\n"]

    for case in cases:
        for row in case.tile:
            pixels.append(f"{model.pack_pixels(row):064x}\n")
        for word in case.result.words:
            payload.append(f"{word:064x}\n")
        result.append(f"{case.result.header:08x}\n")

    return {
        f"{prefix}_pixels.hex":  "".join(pixels),
        f"{prefix}_payload.hex": "".join(payload),
        f"{prefix}_result.hex":  "".join(result),
    }


def check_directed(cases):
    """Properties of the directed tiles, which a search change must never lose."""
    def rows(index, step=0):
        return cases[index].result.passes[step].row_sizes

    def lengths(index):
        return [p.length for p in cases[index].result.passes]

    def widths(index, row):
        planes = model.transform(cases[index].tile, 0)
        return [model.group_width(codes) for codes in model.row_groups(planes, row)]

    checks = [
        (0,  sum(rows(0)[:7]) == 432 and rows(0)[7] == 336 and cases[0].result.step == 0),
        (1,  lengths(1)[0] == 1352 and rows(1)[7] == 336),
        (2,  abs(lengths(2)[0] - 1100) <= 24 and abs(lengths(2)[1] - 700) <= 40 and cases[2].result.step == 1),
        (3,  all(abs(s - t) <= 8 for s, t in zip(rows(3), [200] * 4 + [52] * 4)) and cases[3].result.step == 0),
        (4,  abs(sum(rows(4)[:7]) - 500) <= 8 and abs(rows(4)[7] - 300) <= 8 and 768 < lengths(4)[0] <= 1024),
        (5,  cases[5].result.length == 256 and cases[5].result.step == 0),
        (6,  cases[6].result.step == 2 and high_count(cases[6].tile) >= 128),
        (7,  cases[7].result.step == model.RAW_STEP),
        (8,  cases[8].result.length == 1024),
        (9,  lengths(9)[0] == 1028),
    ] + [(10 + q, cases[10 + q].result.step == q) for q in range(model.RAW_STEP + 1)]

    # every row of the alpha tile holds a group of width 9
    alpha, red = TILE_COUNT, TILE_COUNT + 1
    checks += [
        (alpha, lengths(alpha) == [616] and all(9 in widths(alpha, row) for row in range(model.ROWS))),
        (red,   lengths(red) == [1096, 976]),
    ]

    failed = [index for index, good in checks if not good]
    if failed:
        raise RuntimeError(f"directed tiles lost their properties: {failed}")


def library_counts(cases):
    counts = collections.Counter(c.result.step + 1 for c in cases[DIRECTED_COUNT:TILE_COUNT])
    return {p: counts[p] for p in PASS_COUNTS}


def print_tiles(title, cases, first, names):
    print(title)
    print()
    print(f"{'index':>5s}  q  {'length':>6s}  {'pass lengths':29s}  {'q = 0 row sizes':31s}  case")
    for index, (name, _) in enumerate(names, first):
        result = cases[index].result
        lengths = " ".join(str(p.length) for p in result.passes)
        sizes = " ".join(f"{s:3d}" for s in result.passes[0].row_sizes)
        print(f"{index:5d}  {result.step}  {result.length:6d}  {lengths:29s}  {sizes}  {name}")


def print_summary(cases):
    print_tiles("Directed tiles", cases, 0, DIRECTED)
    print()
    print_tiles("Wide-row tiles", cases, TILE_COUNT, WIDE_ROWS)

    print()
    print(f"Library tiles ({DIRECTED_COUNT}..{TILE_COUNT - 1}) per pass count")
    print()
    print("passes  tiles")
    for passes, count in library_counts(cases).items():
        print(f"{passes:6d}  {count:5d}")


def main():
    parser = argparse.ArgumentParser(description="Write the case files of the testbench.")
    parser.add_argument("--summary", action="store_true", help="print what the tiles achieve, write nothing")
    parser.add_argument("--check", action="store_true", help="compare with the files in place, write nothing")
    parser.add_argument("--out", default=CASE_FOLDER, help="folder of the case files")
    arguments = parser.parse_args()

    cases = build_cases()
    check_directed(cases)
    texts = file_texts(cases)

    if arguments.summary:
        print_summary(cases)
        return

    if arguments.check:
        stale = []
        for name, text in texts.items():
            path = os.path.join(arguments.out, name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
        if stale:
            sys.exit("case files differ from the generator: " + " ".join(stale))
        print("case files match the generator")
        return

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in texts.items():
        with open(os.path.join(arguments.out, name), "w") as stream:
            stream.write(text)
    print(f"wrote {len(cases)} tiles to {os.path.normpath(arguments.out)}")


if __name__ == "__main__":
    main()
