import random
import unittest

from . import blockcode


def random_block(rng):
    return [tuple(rng.randrange(256) for _ in range(3)) for _ in range(8)]


class BlockCodeTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)

    def test_endpoint_expansion(self):
        self.assertEqual([blockcode.x8(e) for e in (0, 1, 16, 63)], [0, 4, 65, 255])
        for value in range(256):
            self.assertLessEqual(abs(blockcode.x8(blockcode.q6(value)) - value), 3)

    def test_palette_ends_are_the_endpoints(self):
        for _ in range(200):
            first = tuple(self.rng.randrange(64) for _ in range(3))
            last = tuple(self.rng.randrange(64) for _ in range(3))
            colours = blockcode.palette(first, last)
            self.assertEqual(colours[0], tuple(blockcode.x8(c) for c in first))
            self.assertEqual(colours[7], tuple(blockcode.x8(c) for c in last))

    def test_palette_rounding(self):
        self.assertEqual([c[0] for c in blockcode.palette((0, 0, 0), (63, 0, 0))],
                         [0, 36, 73, 109, 146, 182, 219, 255])

    def test_word_layout(self):
        word = blockcode.pack(1, (1, 2, 3), (4, 5, 6), [0, 1, 2, 3, 4, 5, 6, 7])
        self.assertEqual(word >> 60, 1)
        self.assertEqual((word >> 54) & 0x3F, 1)
        self.assertEqual((word >> 48) & 0x3F, 2)
        self.assertEqual((word >> 42) & 0x3F, 3)
        self.assertEqual((word >> 36) & 0x3F, 4)
        self.assertEqual((word >> 24) & 0x3F, 6)
        self.assertEqual(word & 0xFFFFFF, 0o76543210)

    def test_solid_block_is_exact_at_six_bits(self):
        for _ in range(200):
            colour = tuple(blockcode.x8(self.rng.randrange(64)) for _ in range(3))
            self.assertEqual(blockcode.decode(blockcode.encode([colour] * 8)), [colour] * 8)

    def test_round_trip_is_stable(self):
        # A range-mode block that uses both ends of its palette codes back to itself.
        checked = 0
        for _ in range(2000):
            word = blockcode.encode(random_block(self.rng))
            mode, _, _, indices = blockcode.unpack(word)
            if mode != blockcode.MODE_RANGE or 0 not in indices or 7 not in indices:
                continue
            decoded = blockcode.decode(word)
            self.assertEqual(blockcode.decode(blockcode.encode(decoded)), decoded)
            checked += 1
        self.assertGreater(checked, 10)

    def test_two_colour_block(self):
        dark = (blockcode.x8(3), blockcode.x8(10), blockcode.x8(20))
        light = (blockcode.x8(60), blockcode.x8(40), blockcode.x8(33))
        pixels = [dark, light] * 4
        self.assertEqual(blockcode.decode(blockcode.encode(pixels)), pixels)

    def test_mode_choice_and_error(self):
        for _ in range(300):
            pixels = random_block(self.rng)
            word, mode, error = blockcode.encode_detail(pixels)
            range_error = blockcode.fit(pixels, blockcode.MODE_RANGE)[0]
            luma_error = blockcode.fit(pixels, blockcode.MODE_LUMA)[0]
            self.assertEqual(error, min(range_error, luma_error))
            self.assertEqual(mode, blockcode.MODE_LUMA if luma_error < range_error else blockcode.MODE_RANGE)
            self.assertEqual(word >> 60, mode)
            decoded = blockcode.decode(word)
            self.assertEqual(error, sum((a - b) ** 2 for p, q in zip(pixels, decoded) for a, b in zip(p, q)))

    def test_luma_tie_takes_lowest_index(self):
        pixels = [(10, 10, 10), (200, 0, 0), (10, 10, 10), (0, 0, 0)] + [(0, 0, 0)] * 4
        first, last = blockcode.endpoints([blockcode.split(p) for p in pixels], blockcode.MODE_LUMA)
        self.assertEqual(first, (0, 0, 0))
        self.assertEqual(last, (50, 0, 0))

    def test_index_tie_takes_smallest(self):
        colours = [(0, 0, 0), (10, 0, 0)] + [(255, 255, 255)] * 6
        self.assertEqual(blockcode.nearest((5, 0, 0), colours)[0], 0)

    def test_decode_ignores_mode(self):
        word = blockcode.encode(random_block(self.rng))
        other = word ^ (0xE << 60)
        self.assertEqual(blockcode.decode(word), blockcode.decode(other))

    def test_clear_word(self):
        word = blockcode.clear_word(0x40, 0x81, 0xFF)
        self.assertEqual(word >> 60, 0)
        self.assertEqual(word & 0xFFFFFF, 0)
        self.assertEqual(blockcode.decode(word), [(65, 130, 255)] * 8)

    def test_block_bits(self):
        pixels = random_block(self.rng)
        self.assertEqual(blockcode.block_pixels(blockcode.block_bits(pixels)), pixels)
        self.assertEqual(blockcode.block_bits([0x123456] + [0] * 7), 0x123456)


if __name__ == "__main__":
    unittest.main()
