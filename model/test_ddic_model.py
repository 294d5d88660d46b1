import itertools
import unittest

from . import blockcode
from . import cases
from . import ddic_model as m


def run(chip, packets, first=0):
    return chip.burst(m.burst_bytes(packets), first)


def solid(colour, count):
    return [colour] * count


class HeaderTest(unittest.TestCase):
    def test_hand_worked_ecc(self):
        # Header 39 05 00: bits D0 D3 D4 D5 D8 D10 give P1 P2 P4 P5.
        self.assertEqual(m.ecc(bytes([0x39, 0x05, 0x00])), 0x36)
        self.assertEqual(m.column_set(0, 479)[:4], bytes([0x39, 0x05, 0x00, 0x36]))

    def test_every_single_bit_error_is_corrected(self):
        for header in (bytes([0x39, 0x05, 0x00]), bytes([0x08, 0x0F, 0x0F]), bytes([0x05, 0x29, 0x00])):
            packet = header + bytes([m.ecc(header)])
            for bit in range(30):
                status, fixed = m.check_header(m.flip_bits(packet, bit))
                self.assertEqual(status, "corrected")
                self.assertEqual(fixed, header)

    def test_every_double_error_is_flagged(self):
        packet = m.short_packet(0x05, 0x29, 0)
        for first, second in itertools.combinations(range(30), 2):
            status, _ = m.check_header(m.flip_bits(packet, first, second))
            self.assertEqual(status, "uncorrectable", (first, second))


class CrcTest(unittest.TestCase):
    def test_hand_worked_byte(self):
        # FFFF ^ 01 = FFFE, then eight right shifts with 8408 fed back on a one: 1E0E.
        self.assertEqual(m.crc16([0x01]), 0x1E0E)

    def test_check_value(self):
        self.assertEqual(m.crc16(b"123456789"), 0x6F91)

    def test_crc_sent_low_byte_first(self):
        packet = m.column_set(0, 479)
        crc = m.crc16(packet[4:-2])
        self.assertEqual(packet[-2:], bytes([crc & 0xFF, crc >> 8]))


class LinkTest(unittest.TestCase):
    def test_pins(self):
        self.assertEqual(m.link_pins(0x44332211), (0x4321, 0x4321))
        self.assertEqual(m.link_pins(0x000000AB), (0x000B, 0x000A))

    def test_window_and_pixels(self):
        chip = m.Chip()
        pixels = [(i, 2 * i, 3 * i) for i in range(8)]
        entries = run(chip, [m.column_set(4, 7), m.page_set(2, 3), m.write_start(pixels),
                             m.end_of_transmission()])
        kinds = [e.kind for e in entries]
        self.assertEqual(kinds[:2], [m.KIND_COLS, m.KIND_ROWS])
        self.assertEqual(sum(len(e.pixels) for e in entries), 8)
        self.assertTrue(all(len(e.pixels) <= 2 for e in entries))
        self.assertTrue(entries[2].start)
        word = chip.frame.words[m.block_index(1, 1)]
        self.assertEqual(word, blockcode.encode(pixels))

    def test_clipping_and_discards(self):
        chip = m.Chip()
        run(chip, [m.column_set(470, 0x3FF), m.page_set(0, 0xFFFF)])
        self.assertEqual((chip.gather.first_column, chip.gather.last_column), (470, 479))
        self.assertEqual((chip.gather.first_line, chip.gather.last_line), (0, 319))
        run(chip, [m.column_set(9, 8), m.dcs_long(0x2B, [0, 1, 0]), m.bad_crc(m.column_set(1, 2))])
        self.assertEqual((chip.gather.first_column, chip.gather.last_column), (470, 479))
        self.assertEqual(chip.link.counters["crc"], 1)

    def test_discard_after_reset_until_window_command(self):
        chip = m.Chip()
        entries = run(chip, [m.write_continue(solid((1, 2, 3), 4)), m.column_set(0, 3)])
        self.assertEqual([e.kind for e in entries], [m.KIND_COLS])

    def test_errors(self):
        chip = m.Chip()
        run(chip, [m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((9, 9, 9), 8))])
        run(chip, [m.flip_bits(m.write_continue(solid((1, 1, 1), 4)), 2),
                   m.flip_bits(m.write_continue(solid((2, 2, 2), 4)), 0, 9),
                   m.write_continue(solid((3, 3, 3), 4))])
        self.assertEqual(chip.link.counters["ecc1"], 1)
        self.assertEqual(chip.link.counters["ecc2"], 1)
        self.assertEqual((chip.gather.x, chip.gather.y), (4, 1))
        run(chip, [m.write_continue(solid((4, 4, 4), 12))[:20]])
        self.assertEqual(chip.link.counters["trunc"], 1)
        self.assertEqual(chip.gather.x, 4)
        run(chip, [m.column_set(0, 7), m.write_continue(solid((4, 4, 4), 12))[:20]])
        self.assertEqual(chip.link.counters["trunc"], 2)
        self.assertEqual((chip.gather.first_column, chip.gather.x, chip.gather.y), (0, 4, 1))
        # Each cut starts the discarding again, so a 0x2B alone does not end it.
        run(chip, [m.page_set(0, 1), m.write_start(solid((5, 5, 5), 12))[:20]])
        self.assertEqual(chip.link.counters["trunc"], 3)
        self.assertEqual((chip.gather.x, chip.gather.y), (4, 1))
        run(chip, [m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((5, 5, 5), 12))[:20]])
        self.assertEqual(chip.link.counters["trunc"], 4)
        self.assertEqual((chip.gather.x, chip.gather.y), (5, 0))

    def test_uncorrectable_header_ends_the_sequence(self):
        chip = m.Chip()
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 3), m.write_start(solid((1, 1, 1), 8)),
                             m.flip_bits(m.end_of_transmission(), 1, 9), m.write_continue(solid((2, 2, 2), 8))])
        self.assertEqual(sum(len(e.pixels) for e in entries), 8)
        self.assertEqual((entries[-1].kind, entries[-1].damaged), (m.KIND_END, True))
        self.assertEqual(m.pack_entry(entries[-1]), m.KIND_END << 51)
        self.assertEqual(run(chip, [m.flip_bits(m.end_of_transmission(), 1, 9)]), [])
        self.assertEqual(chip.link.counters["ecc2"], 2)

    def test_discard_with_no_sequence_open(self):
        chip = m.Chip()
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 3), m.flip_bits(m.dcs_short(0x29), 1, 9)])
        self.assertEqual([e.kind for e in entries], [m.KIND_COLS, m.KIND_ROWS])
        self.assertEqual(run(chip, [m.write_continue(solid((2, 2, 2), 4)), m.dcs_short(0x29)]), [])
        self.assertEqual(run(chip, [m.write_start(solid((3, 3, 3), 2))]), [])
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 3), m.write_start(solid((3, 3, 3), 2))])
        self.assertEqual([e.kind for e in entries[:3]], [m.KIND_COLS, m.KIND_ROWS, m.KIND_PIX])
        self.assertTrue(entries[2].start)
        self.assertEqual(sum(len(e.pixels) for e in entries), 2)

    def test_discard_after_uncorrectable_header(self):
        chip = m.Chip()
        run(chip, [m.column_set(0, 7), m.page_set(0, 3), m.write_start(solid((1, 1, 1), 8)),
                   m.flip_bits(m.dcs_short(0x29), 1, 9)])
        entries = run(chip, [m.write_continue(solid((2, 2, 2), 4)), m.column_set(9, 8),
                             m.bad_crc(m.page_set(0, 1)), m.dcs_short(0x29),
                             m.write_continue(solid((2, 2, 2), 4))[:12]])
        self.assertEqual(entries, [])
        self.assertEqual((chip.link.counters["crc"], chip.link.counters["trunc"]), (1, 1))
        entries = run(chip, [m.page_set(4, 7), m.write_continue(solid((3, 3, 3), 2))])
        self.assertEqual([e.kind for e in entries], [m.KIND_ROWS])
        self.assertTrue(chip.link.discarding)
        self.assertEqual((chip.gather.x, chip.gather.y), (0, 4))

    def test_rejected_window_command_keeps_discarding(self):
        # The 0x2B with a CRC error turns the discarding after reset into that of a lost window.
        chip = m.Chip()
        entries = run(chip, [m.column_set(9, 8), m.bad_crc(m.page_set(0, 1)), m.dcs_long(0x2B, [0, 1, 0]),
                             m.write_continue(solid((1, 2, 3), 4)), m.write_start(solid((4, 5, 6), 2))])
        self.assertEqual(entries, [])
        self.assertTrue(chip.link.discarding)
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((4, 5, 6), 2))])
        self.assertEqual([e.kind for e in entries[:2]], [m.KIND_COLS, m.KIND_ROWS])
        self.assertEqual({e.kind for e in entries[2:]}, {m.KIND_PIX})
        self.assertTrue(entries[2].start)
        self.assertEqual(sum(len(e.pixels) for e in entries), 2)

    def test_window_command_lost_to_crc(self):
        chip = m.Chip()
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 3), m.write_start(solid((1, 1, 1), 8)),
                             m.bad_crc(m.column_set(4, 7)), m.page_set(2, 3)])
        self.assertEqual([e.kind for e in entries[-2:]], [m.KIND_END, m.KIND_ROWS])
        self.assertEqual(chip.link.counters["crc"], 1)
        self.assertEqual(run(chip, [m.write_start(solid((2, 2, 2), 4))]), [])
        entries = run(chip, [m.column_set(4, 7), m.write_start(solid((2, 2, 2), 4))])
        self.assertEqual(entries[0].kind, m.KIND_COLS)
        self.assertEqual({e.kind for e in entries[1:]}, {m.KIND_PIX})
        self.assertEqual(sum(len(e.pixels) for e in entries), 4)

    def test_window_command_cut_short(self):
        chip = m.Chip()
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((1, 1, 1), 8)),
                             m.page_set(2, 3)[:8]])
        self.assertEqual(entries[-1].kind, m.KIND_END)
        self.assertEqual(chip.link.counters["trunc"], 0)
        self.assertEqual(run(chip, [m.write_start(solid((2, 2, 2), 4))]), [])
        self.assertTrue(chip.link.discarding)

    def test_damaged_command_byte_starts_discarding(self):
        chip = m.Chip()
        run(chip, [m.column_set(0, 7), m.page_set(0, 3), m.write_start(solid((1, 1, 1), 8))])
        damaged = bytearray(m.column_set(0, 3))
        damaged[4] ^= 0x10
        entries = run(chip, [bytes(damaged), m.page_set(2, 3)])
        self.assertEqual([e.kind for e in entries], [m.KIND_END, m.KIND_ROWS])
        self.assertEqual(chip.link.counters["crc"], 1)
        self.assertTrue(chip.link.discarding)
        self.assertEqual(run(chip, [m.write_start(solid((2, 2, 2), 4))]), [])

    def test_cut_inside_any_packet_starts_discarding(self):
        for lost in (m.null_packet(12)[:8], m.write_start(solid((3, 3, 3), 8))[:12]):
            chip = m.Chip()
            run(chip, [m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((1, 1, 1), 4))])
            entries = run(chip, [lost])
            self.assertEqual(entries[-1].kind, m.KIND_END)
            self.assertTrue(chip.link.discarding)
            self.assertEqual(run(chip, [m.write_continue(solid((2, 2, 2), 4))]), [])
            self.assertEqual(run(chip, [m.page_set(0, 1), m.write_start(solid((2, 2, 2), 4))])[-1].kind,
                             m.KIND_ROWS)

    def test_ignored_packets_keep_the_sequence(self):
        chip = m.Chip()
        entries = run(chip, [m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((5, 5, 5), 8)),
                             m.null_packet(4), m.blanking_packet(2), m.end_of_transmission(),
                             m.write_continue(solid((6, 6, 6), 8))])
        self.assertNotIn(m.KIND_END, [e.kind for e in entries])
        entries = run(chip, [m.write_continue(solid((6, 6, 6), 2)), m.dcs_short(0x29)])
        self.assertEqual(entries[-1].kind, m.KIND_END)

    def test_filler_bytes(self):
        data = m.burst_bytes([m.end_of_transmission(), m.column_set(0, 1)])
        self.assertEqual(len(data) % 4, 0)
        chip = m.Chip()
        chip.burst(data, 0)
        self.assertEqual(chip.link.counters, {"ecc1": 0, "ecc2": 0, "crc": 0, "trunc": 0})



def kinds_of(entries):
    """Entry kinds, with the pixel entries of one packet counted once."""
    kinds = []
    for entry in entries:
        if not (entry.kind == m.KIND_PIX and kinds and kinds[-1] == m.KIND_PIX and not entry.start):
            kinds.append(entry.kind)
    return kinds


class DamagedDiscardTest(unittest.TestCase):
    def setUp(self):
        self.chip = m.Chip()
        self.chip.frame.words = [blockcode.clear_word(100, 100, 100)] * m.BLOCKS
        run(self.chip, [m.column_set(0, 7), m.page_set(0, 3), m.write_start(solid((1, 1, 1), 8))])

    def damage(self):
        return run(self.chip, [m.flip_bits(m.end_of_transmission(), 1, 9)])

    def kinds(self, packets):
        return kinds_of(run(self.chip, packets))

    def window(self):
        gather = self.chip.gather
        return (gather.first_column, gather.last_column, gather.first_line, gather.last_line)

    def test_window_commands_applied_while_discarding(self):
        self.damage()
        self.assertEqual(self.kinds([m.column_set(100, 0x3FF), m.write_continue(solid((2, 2, 2), 4)),
                                     m.page_set(10, 13)]), [m.KIND_COLS, m.KIND_ROWS])
        self.assertEqual(self.window(), (100, 479, 10, 13))
        self.assertEqual((self.chip.gather.x, self.chip.gather.y), (100, 10))
        self.assertTrue(self.chip.link.discarding)
        self.assertFalse(self.chip.pending())

    def test_start_after_columns_alone_stays_discarded(self):
        self.damage()
        self.assertEqual(self.kinds([m.column_set(8, 15), m.write_start(solid((2, 2, 2), 8))]), [m.KIND_COLS])
        self.assertEqual(self.kinds([m.write_start(solid((2, 2, 2), 8)), m.column_set(16, 23),
                                     m.write_start(solid((2, 2, 2), 8))]), [m.KIND_COLS])
        self.assertTrue(self.chip.link.discarding)
        self.assertFalse(self.chip.pending())

    def test_start_after_pages_alone_stays_discarded(self):
        self.damage()
        self.assertEqual(self.kinds([m.page_set(8, 11), m.write_start(solid((2, 2, 2), 8)),
                                     m.page_set(12, 15), m.write_start(solid((2, 2, 2), 8))]),
                         [m.KIND_ROWS, m.KIND_ROWS])
        self.assertTrue(self.chip.link.discarding)
        self.assertEqual((self.chip.gather.x, self.chip.gather.y), (0, 12))
        self.assertFalse(self.chip.pending())

    def test_start_after_both_ends_the_discarding(self):
        self.damage()
        flushed = len(self.chip.frame.versions)
        pixels = [(i, 0, 0) for i in range(6)]
        kinds = self.kinds([m.page_set(8, 9), m.write_continue(solid((2, 2, 2), 4)), m.column_set(4, 6),
                            m.write_continue(solid((2, 2, 2), 4)), m.write_start(pixels)])
        self.assertEqual(kinds[:2], [m.KIND_ROWS, m.KIND_COLS])
        self.assertEqual(kinds[2:], [m.KIND_PIX])
        self.assertFalse(self.chip.link.discarding)
        block = m.block_index(1, 4)
        self.assertEqual([v.block for v in self.chip.frame.versions[flushed:]], [block])
        old = (100, 100, 100)
        self.assertEqual(self.chip.frame.words[block], blockcode.encode(pixels[:3] + [old] + pixels[3:] + [old]))
        entries = run(self.chip, [m.write_continue(solid((3, 3, 3), 2))])
        self.assertEqual(sum(len(e.pixels) for e in entries), 2)

    def test_continue_after_both_stays_discarded(self):
        self.damage()
        self.assertEqual(self.kinds([m.column_set(0, 7), m.page_set(0, 3), m.write_continue(solid((2, 2, 2), 8))]),
                         [m.KIND_COLS, m.KIND_ROWS])
        self.assertTrue(self.chip.link.discarding)

    def test_window_commands_before_the_damage_do_not_count(self):
        self.assertEqual(self.kinds([m.column_set(0, 7), m.page_set(4, 5)]),
                         [m.KIND_END, m.KIND_COLS, m.KIND_ROWS])
        self.damage()
        self.assertEqual(self.kinds([m.write_start(solid((2, 2, 2), 8))]), [])
        self.assertEqual(run(self.chip, [m.column_set(0, 7), m.page_set(4, 5),
                                         m.flip_bits(m.dcs_short(0x29), 1, 9)])[-1].kind, m.KIND_ROWS)
        self.assertEqual(self.kinds([m.write_start(solid((2, 2, 2), 8))]), [])
        self.assertTrue(self.chip.link.discarding)

    def test_second_damaged_header_starts_the_count_again(self):
        self.damage()
        self.assertEqual(self.kinds([m.column_set(0, 7)]), [m.KIND_COLS])
        self.damage()
        self.assertEqual(self.kinds([m.page_set(4, 5), m.write_start(solid((2, 2, 2), 8))]), [m.KIND_ROWS])
        self.assertTrue(self.chip.link.discarding)
        self.assertEqual(self.kinds([m.column_set(0, 7), m.write_start(solid((2, 2, 2), 8))]),
                         [m.KIND_COLS, m.KIND_PIX])
        self.assertEqual(self.chip.link.counters["ecc2"], 2)

    def test_rejected_window_commands_do_not_count(self):
        self.damage()
        rejected = [m.column_set(9, 8), m.dcs_long(0x2A, [0, 1, 0]), m.bad_crc(m.column_set(0, 7)),
                    m.flip_bits(m.column_set(0, 7), 1, 9)]
        for packet in rejected:
            self.assertEqual(self.kinds([m.page_set(4, 5), packet, m.write_start(solid((2, 2, 2), 8))]),
                             [m.KIND_ROWS])
            self.assertTrue(self.chip.link.discarding)
        self.assertEqual(self.window(), (0, 7, 4, 5))
        self.assertEqual((self.chip.link.counters["crc"], self.chip.link.counters["ecc2"]), (1, 2))
        self.assertEqual(self.kinds([m.column_set(0, 7), m.write_start(solid((2, 2, 2), 8))]), [m.KIND_COLS])
        self.assertEqual(self.kinds([m.page_set(4, 5), m.write_start(solid((2, 2, 2), 8))]),
                         [m.KIND_ROWS, m.KIND_PIX])

    def test_cut_start_while_discarding_counts_as_truncated(self):
        self.damage()
        self.assertEqual(self.kinds([m.column_set(0, 7), m.write_start(solid((2, 2, 2), 8))[:20]]), [m.KIND_COLS])
        self.assertEqual(self.chip.link.counters["trunc"], 1)
        self.assertEqual(self.kinds([m.write_continue(solid((2, 2, 2), 8))[:20]]), [])
        self.assertEqual(self.chip.link.counters["trunc"], 2)
        self.assertTrue(self.chip.link.discarding)

    def test_reset_discarding_ends_at_a_start(self):
        chip = m.Chip()
        self.assertEqual(run(chip, [m.write_continue(solid((1, 2, 3), 4))]), [])
        entries = run(chip, [m.write_start(solid((4, 5, 6), 2))])
        self.assertEqual(kinds_of(entries), [m.KIND_PIX])
        self.assertTrue(entries[0].start)

    def test_reset_discarding_ends_at_one_window_command(self):
        for packet, kind in ((m.column_set(0, 7), m.KIND_COLS), (m.page_set(0, 1), m.KIND_ROWS)):
            chip = m.Chip()
            entries = run(chip, [m.write_continue(solid((1, 2, 3), 4)), packet,
                                 m.write_continue(solid((4, 5, 6), 2))])
            self.assertEqual(kinds_of(entries), [kind, m.KIND_PIX])
            self.assertFalse(entries[1].start)

    def test_link_reset_after_damage_discards_as_after_a_reset(self):
        self.damage()
        data = m.burst_bytes([m.column_set(0, 7), m.write_continue(solid((3, 3, 3), 40))])
        self.chip.burst(data, 0, uncertain_from=20, reset_at=40, reset_kind="link")
        self.assertTrue(self.chip.link.discarding)
        self.assertEqual(self.kinds([m.write_start(solid((4, 5, 6), 2))]), [m.KIND_PIX])
        self.assertFalse(self.chip.link.discarding)

class EmissionTest(unittest.TestCase):
    def setUp(self):
        self.chip = m.Chip()
        self.old = (100, 100, 100)
        self.chip.frame.words = [blockcode.clear_word(*self.old)] * m.BLOCKS

    def write(self, first_column, last_column, first_line, last_line, pixels, tail=()):
        packets = [m.column_set(first_column, last_column), m.page_set(first_line, last_line),
                   m.write_start(pixels)] + list(tail)
        return run(self.chip, packets)

    def emitted(self):
        return [(v.block, v.pixels) for v in self.chip.frame.versions]

    def test_rule_1_full_blocks(self):
        pixels = [(i, i, i) for i in range(16)]
        self.write(0, 7, 0, 1, pixels)
        blocks = [block for block, _ in self.emitted()]
        self.assertEqual(blocks, [0, 1])
        first = [pixels[0], pixels[1], pixels[2], pixels[3], pixels[8], pixels[9], pixels[10], pixels[11]]
        self.assertEqual(self.chip.frame.words[0], blockcode.encode(first))

    def test_rule_1_lower_line_only_merges(self):
        self.write(2, 5, 1, 1, solid((0, 0, 255), 4))
        self.assertEqual([block for block, _ in self.emitted()], [0, 1])
        expected = [self.old] * 6 + [(0, 0, 255)] * 2
        self.assertEqual(self.chip.frame.words[0], blockcode.encode(expected))

    def test_rule_2_last_line_even(self):
        self.write(0, 5, 2, 2, solid((255, 0, 0), 6))
        self.assertEqual([block for block, _ in self.emitted()], [120, 121])
        expected = [(255, 0, 0)] * 2 + [self.old] * 2 + [self.old] * 4
        self.assertEqual(self.chip.frame.words[121], blockcode.encode(expected))
        self.assertFalse(self.chip.pending())

    def test_upper_line_waits(self):
        self.write(0, 7, 0, 3, solid((1, 2, 3), 8))
        self.assertEqual(self.emitted(), [])
        self.assertTrue(self.chip.pending())

    def test_rule_3_end_flushes_in_column_order(self):
        self.write(0, 11, 0, 3, solid((1, 2, 3), 14), [m.dcs_short(0x11)])
        self.assertEqual([block for block, _ in self.emitted()], [0, 1, 2])
        self.assertEqual(self.chip.frame.versions[0].due, self.chip.frame.versions[0].avail)

    def test_continue_after_end(self):
        self.write(0, 7, 0, 1, solid((9, 9, 9), 4), [m.dcs_short(0x11)])
        self.assertEqual((self.chip.gather.x, self.chip.gather.y), (4, 0))
        run(self.chip, [m.write_continue(solid((7, 7, 7), 12))])
        blocks = [block for block, _ in self.emitted()]
        self.assertEqual(blocks, [0, 0, 1])

    def test_idle_flush(self):
        self.write(0, 7, 0, 3, solid((1, 2, 3), 3))
        self.chip.idle_flush(99)
        version = self.chip.frame.versions[-1]
        self.assertEqual((version.block, version.due), (0, 99))

    def test_wrap_to_first_line(self):
        self.write(0, 3, 0, 1, solid((1, 1, 1), 8) + solid((2, 2, 2), 8))
        self.assertEqual([block for block, _ in self.emitted()], [0, 0])
        self.assertEqual(self.chip.frame.words[0], blockcode.encode(solid((2, 2, 2), 8)))

    def test_one_pixel_column(self):
        self.write(5, 5, 2, 5, [(i, 0, 0) for i in range(4)])
        self.assertEqual([block for block, _ in self.emitted()], [121, 241])

    def test_back_to_back_windows_share_a_block(self):
        run(self.chip, [m.column_set(0, 1), m.page_set(0, 1), m.write_start(solid((50, 0, 0), 4)),
                        m.column_set(2, 3), m.page_set(0, 0), m.write_start(solid((0, 50, 0), 2))])
        self.assertEqual([block for block, _ in self.emitted()], [0, 0])
        self.assertEqual(self.chip.frame.versions[1].pixels[:4],
                         blockcode.decode(blockcode.encode(
                             [(50, 0, 0)] * 2 + [(0, 50, 0)] * 2 + self.chip.frame.versions[0].pixels[4:]))[:4])

    def damage(self):
        return run(self.chip, [m.flip_bits(m.end_of_transmission(), 1, 9)])

    def test_damaged_header_flushes_the_pending_upper_line(self):
        upper = [(10 * i, 0, 0) for i in range(8)]
        self.write(0, 7, 0, 3, upper)
        self.damage()
        self.assertEqual([block for block, _ in self.emitted()], [0, 1])
        self.assertEqual(self.chip.frame.words[0], blockcode.encode(upper[:4] + [self.old] * 4))
        self.assertEqual(self.chip.frame.words[1], blockcode.encode(upper[4:] + [self.old] * 4))
        self.assertFalse(self.chip.pending())
        self.assertEqual((self.chip.gather.x, self.chip.gather.y), (0, 1))
        run(self.chip, [m.write_continue(solid((1, 2, 3), 8))])
        self.assertEqual(len(self.emitted()), 2)
        self.assertFalse(self.chip.pending())

    def test_damaged_header_flushes_the_block_being_filled(self):
        upper = [(10 * i, 0, 0) for i in range(8)]
        lower = [(0, 10 * i, 0) for i in range(6)]
        self.write(0, 7, 0, 3, upper + lower)
        self.damage()
        self.assertEqual([block for block, _ in self.emitted()], [0, 1])
        expected = upper[4:] + lower[4:6] + [self.old] * 2
        self.assertEqual(self.chip.frame.words[1], blockcode.encode(expected))
        self.assertEqual((self.chip.gather.x, self.chip.gather.y), (6, 1))

    def test_damaged_header_on_an_even_last_line(self):
        self.write(0, 7, 2, 2, solid((255, 0, 0), 6))
        self.damage()
        self.assertEqual([block for block, _ in self.emitted()], [120, 121])
        expected = [(255, 0, 0)] * 2 + [self.old] * 6
        self.assertEqual(self.chip.frame.words[121], blockcode.encode(expected))

    def program(self):
        program = cases.Program("damaged", 100)
        program.chip.frame.words = list(self.chip.frame.words)
        return program

    # The host sees a plain sequence end and waits, but it cannot see a damaged header.
    def test_damaged_flush_sets_no_host_wait(self):
        line = [m.column_set(0, 479), m.page_set(0, 3), m.write_start(solid((1, 2, 3), 480))]
        program = self.program()
        program.burst(line + [m.flip_bits(m.end_of_transmission(), 1, 9)])
        self.assertFalse(program.chip.pending())
        self.assertEqual(len(program.chip.frame.versions), 120)
        self.assertEqual((program.chip.gather.flushed, program.flush_done), (0, 0.0))
        program = self.program()
        program.burst(line + [m.dcs_short(0x29)])
        self.assertEqual(program.chip.gather.flushed, 120)
        self.assertGreater(program.flush_done, 0.0)

    def test_damaged_flush_keeps_the_check_of_pixels_after_a_flush(self):
        program = self.program()
        with self.assertRaisesRegex(RuntimeError, "pixels follow a flush"):
            program.burst([m.column_set(0, 479), m.page_set(0, 3), m.write_start(solid((1, 2, 3), 480)),
                           m.column_set(0, 479), m.write_continue(solid((4, 5, 6), 2)),
                           m.flip_bits(m.end_of_transmission(), 1, 9)])

    def test_link_reset_makes_partial_blocks_wild(self):
        data = m.burst_bytes([m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((3, 3, 3), 16))])
        self.chip.burst(data, 0, uncertain_from=30, reset_at=40, reset_kind="link")
        run(self.chip, [m.column_set(0, 7)])
        self.assertTrue(any(v.pixels is None for v in self.chip.frame.versions))
        self.assertTrue(self.chip.link.discarding is False)

    def test_core_reset_drops_the_rest(self):
        data = m.burst_bytes([m.column_set(0, 7), m.page_set(0, 1), m.write_start(solid((3, 3, 3), 16))])
        self.chip.burst(data, 0, uncertain_from=40, reset_at=60, reset_kind="core")
        self.assertEqual(self.chip.frame.versions, [])
        self.assertEqual((self.chip.gather.first_column, self.chip.gather.last_column), (0, 479))


class FrameTest(unittest.TestCase):
    def test_bank_map(self):
        self.assertEqual(m.block_address(0, 0), 0)
        self.assertEqual(m.block_address(13, 0), (3 << 11) | 1)
        self.assertEqual(m.block_address(119, 159), (9 << 11) | (159 * 12 + 11))
        addresses = {m.block_address(x, y) for x in range(120) for y in range(160)}
        self.assertEqual(len(addresses), m.BLOCKS)

    def test_line_view(self):
        frame = m.Frame()
        frame.clear((8, 16, 24), 0, 0)
        self.assertEqual(frame.line(5)[:2], [(8, 16, 24)] * 2)

    def test_panel_timing(self):
        timing = m.Timing()
        self.assertEqual((timing.line_length, timing.frame_lines), (540, 333))
        self.assertEqual(timing.outputs(0, 0), (0, 0, 0))
        self.assertEqual(timing.outputs(40, 8), (1, 1, 1))
        self.assertEqual(timing.outputs(519, 327), (1, 1, 1))
        self.assertEqual(timing.outputs(520, 327), (1, 1, 0))
        self.assertEqual((timing.te(7), timing.te(8), timing.te(328)), (1, 0, 1))
        rate = 86.4e6 / 8 / (timing.line_length * timing.frame_lines)
        self.assertAlmostEqual(rate, 60.06, places=2)


if __name__ == "__main__":
    unittest.main()
