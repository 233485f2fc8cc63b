# ----------------------------------------------------------------------------
# test_fbc_model.py: unit tests of the model and the case files
# ----------------------------------------------------------------------------
"""Unit tests of fbc_model and of the case files written by gen_cases."""

import os
import unittest

import fbc_model as model
import gen_cases

CASE_FOLDER = gen_cases.CASE_FOLDER

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def zero_tile():
    return [[[0] * model.CHANNELS for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]


def every_value_tiles():
    """Four tiles that together hold every 8-bit value in every channel."""
    tiles = []
    for shift in range(4):
        tile = zero_tile()
        for row in range(model.ROWS):
            for column in range(model.COLUMNS):
                pixel = row * model.COLUMNS + column
                for k in range(model.CHANNELS):
                    tile[row][column][k] = 4 * pixel + (k + shift) % 4
        tiles.append(tile)
    return tiles


def quantized(tile, step):
    return [[[model.quantize(v, step) for v in pixel] for pixel in row] for row in tile]


def stream_words(stream, length):
    """Words of a pass of any length, for decoding passes that do not fit."""
    mask = (1 << model.WORD_BITS) - 1
    return [(stream >> (model.WORD_BITS * k)) & mask for k in range(model.stored_words(length))]


def decode_pass(result):
    return model.decode_tile(result.step, result.length, stream_words(result.stream, result.length))


def worst_tile():
    """Every row at 336 bits, each row the 336-bit row rotated by one more pixel."""
    row = gen_cases.WORST_ROW
    return [[list(p) for p in row[r % 4:] + row[:r % 4]] for r in range(model.ROWS)]


# ----------------------------------------------------------------------------
# Encode steps
# ----------------------------------------------------------------------------


class StepTest(unittest.TestCase):

    def test_quantize_range_and_saturation(self):
        for step in range(model.LAST_STEP + 1):
            limit = (1 << (8 - step)) - 1
            values = [model.quantize(v, step) for v in range(256)]
            self.assertEqual(sorted(values), values)
            self.assertEqual(set(values), set(range(limit + 1)))
            if step > 0:
                self.assertEqual(model.quantize(255, step), limit)
                self.assertEqual(model.quantize(256 - (1 << (step - 1)) - 1, step), limit)

    def test_ycocg_round_trip(self):
        # Y = floor((G + t) / 2) with t = floor((R + B) / 2), so the transform is two lifting
        # steps, (R, B) to (Co, t) and (G, t) to (Cg, Y). Checking both over their whole
        # domains covers every (R, G, B) triple, which is too slow to loop over at q = 0.
        for step in range(model.LAST_STEP + 1):
            top = (1 << (8 - step)) - 1
            span = range(top + 1)

            for red in span:
                for blue in span:
                    y, co, cg = model.ycocg_r(red, 0, blue)
                    self.assertEqual(model.inverse_ycocg_r(y, co, cg), (red, 0, blue))
                    self.assertTrue(-top <= co <= top)
                    self.assertEqual(y - (cg >> 1), (red + blue) >> 1)

            for green in span:
                for t in span:
                    y, co, cg = model.ycocg_r(t, green, t)
                    self.assertEqual(co, 0)
                    self.assertEqual(model.inverse_ycocg_r(y, co, cg), (t, green, t))
                    self.assertTrue(0 <= y <= top)
                    self.assertTrue(-top <= cg <= top)

    def test_ycocg_every_triple_from_q1(self):
        for step in range(1, model.LAST_STEP + 1):
            span = range(1 << (8 - step))
            inverse = model.inverse_ycocg_r
            forward = model.ycocg_r
            failures = [(r, g, b) for r in span for g in span for b in span
                        if inverse(*forward(r, g, b)) != (r, g, b)]
            self.assertEqual(failures, [])

    def test_residual_mapping(self):
        codes = [model.map_residual(e) for e in range(-510, 511)]
        self.assertEqual(sorted(codes), list(range(1021)))
        for residual, code in zip(range(-510, 511), codes):
            self.assertEqual(model.unmap_residual(code), residual)
        self.assertEqual(model.map_residual(255), 510)
        self.assertEqual(model.map_residual(-255), 509)

    def test_predictor_edges(self):
        plane = [[10 * r + c for c in range(model.COLUMNS)] for r in range(model.ROWS)]
        self.assertEqual(model.predict(plane, 0, 0), 0)
        self.assertEqual(model.predict(plane, 0, 5), 4)
        self.assertEqual(model.predict(plane, 3, 0), 20)
        self.assertEqual(model.predict(plane, 3, 5), 34)

        # median cases: corner above both, below both, between
        plane = [[9, 7], [3, 0]]
        self.assertEqual(model.predict(plane, 1, 1), 3)
        plane = [[1, 7], [3, 0]]
        self.assertEqual(model.predict(plane, 1, 1), 7)
        plane = [[5, 7], [3, 0]]
        self.assertEqual(model.predict(plane, 1, 1), 5)


# ----------------------------------------------------------------------------
# Bit stream layout
# ----------------------------------------------------------------------------


class StreamTest(unittest.TestCase):

    def test_single_alpha_pixel(self):
        # row 0: A group 0 at bit 24 with width 2, codes 2 and 1
        # row 1: A group 0 at bit 40 + 24 with width 1, code 1
        tile = zero_tile()
        tile[0][0][3] = 1
        result = model.encode_pass(tile, 0)
        self.assertEqual(result.row_sizes, [40, 36] + [32] * 6)
        self.assertEqual(result.length, 268)
        expected = 1 << 25 | 1 << 29 | 1 << 30 | 1 << 64 | 1 << 68
        self.assertEqual(result.stream, expected)
        self.assertEqual(model.encode_tile(tile).words, [expected, 0, 0, 0])

    def test_raw_bit_position(self):
        tile = zero_tile()
        tile[1][2][2] = 0xF7
        result = model.encode_raw(tile)
        self.assertEqual(result.length, model.SLOT_BITS)
        self.assertEqual(result.stream, 0xF << (128 * 1 + 16 * 2 + 4 * 2))

    def test_header_fields(self):
        self.assertEqual(model.header_word(5, 1024, 0x3FFFF), 0xFFFFEC00)
        self.assertEqual(model.header_word(3, 896, 0x12345), 0x12345 << 14 | 3 << 11 | 896)

    def test_payload_zero_past_length(self):
        for length in (256, 257, 700, 1024):
            words = model.payload_words((1 << 1100) - 1, length)
            self.assertEqual(len(words), model.SLOT_WORDS)
            stream = sum(w << (256 * k) for k, w in enumerate(words))
            self.assertEqual(stream, (1 << length) - 1)


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------


class TileTest(unittest.TestCase):

    def test_every_value_each_pass(self):
        for tile in every_value_tiles():
            for step in range(model.LAST_STEP + 1):
                result = model.encode_pass(tile, step)
                self.assertEqual(decode_pass(result), quantized(tile, step))

    def test_every_value_raw(self):
        worst = 0
        for tile in every_value_tiles():
            result = model.encode_raw(tile)
            words = model.payload_words(result.stream, result.length)
            decoded = model.decode_tile(model.RAW_STEP, result.length, words)
            rebuilt = model.reconstruct_tile(model.RAW_STEP, result.length, words)
            for row in range(model.ROWS):
                for column in range(model.COLUMNS):
                    for k in range(model.CHANNELS):
                        value = tile[row][column][k]
                        self.assertEqual(decoded[row][column][k], value >> 4)
                        worst = max(worst, abs(rebuilt[row][column][k] - value))
        self.assertLessEqual(worst, 8)

    def test_reconstruction_error_each_pass(self):
        # rounding keeps a pass within half a step, and saturation at the top costs up to a full step
        for tile in every_value_tiles():
            for step in range(1, model.LAST_STEP + 1):
                result = model.encode_pass(tile, step)
                words = stream_words(result.stream, result.length)
                rebuilt = model.reconstruct_tile(step, result.length, words)
                for row_in, row_out in zip(tile, rebuilt):
                    for pixel_in, pixel_out in zip(row_in, row_out):
                        for value, back in zip(pixel_in, pixel_out):
                            bound = (1 << step) - 1 if value >= 256 - (1 << (step - 1)) else 1 << (step - 1)
                            self.assertLessEqual(abs(value - back), bound)

    def test_size_limits(self):
        smallest = model.encode_pass(zero_tile(), 0)
        self.assertEqual(smallest.row_sizes, [32] * 8)
        self.assertEqual(smallest.length, 256)
        self.assertEqual(smallest.stream, 0)

        largest = model.encode_pass(worst_tile(), 0)
        self.assertEqual(largest.row_sizes, [336] * 8)
        self.assertEqual(largest.length, 2688)
        self.assertEqual(decode_pass(largest), worst_tile())

    def test_raw_after_q4(self):
        result = model.encode_tile(worst_tile())
        self.assertEqual(result.step, model.RAW_STEP)
        self.assertEqual([p.step for p in result.passes], [0, 1, 2, 3, 4, 5])
        self.assertTrue(all(p.length > 1024 for p in result.passes[:-1]))
        self.assertEqual(result.header, 5 << 11 | 1024)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


class CaseFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        paths = {name: os.path.join(CASE_FOLDER, name)
                 for name in ("tile_pixels.hex", "tile_payload.hex", "tile_result.hex")}
        missing = [name for name, path in paths.items() if not os.path.exists(path)]
        if missing:
            raise FileNotFoundError("case files missing: " + " ".join(missing))
        cls.tiles = model.read_tiles(paths["tile_pixels.hex"])
        cls.payload = model.read_hex(paths["tile_payload.hex"])
        cls.headers = model.read_hex(paths["tile_result.hex"])
        cls.results = [model.encode_tile(tile) for tile in cls.tiles]

    def test_file_sizes(self):
        self.assertEqual(len(self.tiles), gen_cases.TILE_COUNT)
        self.assertEqual(len(self.payload), 4 * gen_cases.TILE_COUNT)
        self.assertEqual(len(self.headers), gen_cases.TILE_COUNT)

    def test_files_agree_with_model(self):
        for index, result in enumerate(self.results):
            self.assertEqual(self.payload[4 * index:4 * index + 4], result.words, f"tile {index}")
            self.assertEqual(self.headers[index], result.header, f"tile {index}")

    def test_decode_of_every_case(self):
        for index, (tile, result) in enumerate(zip(self.tiles, self.results)):
            decoded = model.decode_tile(result.step, result.length, result.words)
            if result.step == model.RAW_STEP:
                expected = [[[v >> 4 for v in pixel] for pixel in row] for row in tile]
            else:
                expected = quantized(tile, result.step)
            self.assertEqual(decoded, expected, f"tile {index}")
            for k in range(model.stored_words(result.length), model.SLOT_WORDS):
                self.assertEqual(result.words[k], 0)

    def test_row_sizes_of_every_pass(self):
        for result in self.results:
            for coded in result.passes:
                self.assertEqual(sum(coded.row_sizes), coded.length)
                for size in coded.row_sizes:
                    self.assertTrue(32 <= size <= 336 and size % 4 == 0)

    def test_directed_tiles(self):
        # stated tolerances: exact for 0, 1, 5, 8 and 9, 24 bits for 2 at q = 0 and 40 at q = 1,
        # 8 bits per row for 3, 8 bits on each of the two totals of 4
        print()
        for index in range(5):
            result = self.results[index]
            sizes = " ".join(f"{s:3d}" for s in result.passes[0].row_sizes)
            lengths = " ".join(str(p.length) for p in result.passes)
            print(f"tile {index}  q = 0 rows {sizes}  passes {lengths}")

        def rows(index):
            return self.results[index].passes[0].row_sizes

        def lengths(index):
            return [p.length for p in self.results[index].passes]

        self.assertEqual(sum(rows(0)[:7]), 432)
        self.assertEqual(rows(0)[7], 336)
        self.assertEqual(self.results[0].step, 0)

        self.assertEqual(lengths(1)[0], 1352)
        self.assertEqual(sum(rows(1)[:7]), 1016)
        self.assertEqual(rows(1)[7], 336)

        self.assertLessEqual(abs(lengths(2)[0] - 1100), 24)
        self.assertLessEqual(abs(lengths(2)[1] - 700), 40)
        self.assertLessEqual(lengths(2)[1], 768)
        self.assertEqual(self.results[2].step, 1)

        for size, target in zip(rows(3), [200] * 4 + [52] * 4):
            self.assertLessEqual(abs(size - target), 8)
        self.assertEqual(self.results[3].step, 0)

        head = sum(rows(4)[:7])
        self.assertLessEqual(abs(head - 500), 8)
        self.assertLessEqual(abs(rows(4)[7] - 300), 8)
        self.assertTrue(256 < head < 512 and 768 < lengths(4)[0] <= 1024)
        self.assertEqual(self.results[4].step, 0)

        self.assertEqual(self.results[5].length, 256)
        self.assertEqual(self.tiles[5], zero_tile())

        self.assertEqual(self.results[6].step, 2)
        high = sum(v >= 253 for row in self.tiles[6] for pixel in row for v in pixel)
        self.assertGreaterEqual(high, 128)

        self.assertEqual(self.results[7].step, model.RAW_STEP)
        self.assertEqual(self.results[8].length, 1024)
        self.assertEqual(lengths(9)[0], 1028)
        self.assertEqual([self.results[i].step for i in range(10, 16)], [0, 1, 2, 3, 4, 5])

    def test_library_pass_counts(self):
        counts = [r.step + 1 for r in self.results[gen_cases.DIRECTED_COUNT:]]
        for passes in range(1, 7):
            self.assertGreaterEqual(counts.count(passes), 64, f"{passes} passes")

        # mixed order: pass counts change between most neighbors
        changes = sum(a != b for a, b in zip(counts, counts[1:]))
        self.assertGreater(changes, len(counts) // 2)

    def test_files_match_generator(self):
        texts = gen_cases.file_texts(gen_cases.build_cases())
        for name, text in texts.items():
            with open(os.path.join(CASE_FOLDER, name)) as stream:
                self.assertEqual(stream.read(), text, f"{name} is stale, run model/gen_cases.py")


if __name__ == "__main__":
    unittest.main()
