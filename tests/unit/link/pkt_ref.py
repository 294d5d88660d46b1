import argparse
import os
import random

ECC_COLUMN = [0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C, 0x23, 0x25,
              0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B]

KIND_PIX, KIND_END, KIND_COLS, KIND_ROWS = 0, 1, 2, 3


# PACKET CODES

def ecc(data24):
    parity = 0
    for i in range(24):
        if data24 >> i & 1:
            parity ^= ECC_COLUMN[i]
    return parity


def crc16(payload):
    crc = 0xFFFF
    for byte in payload:
        for i in range(8):
            if (crc ^ (byte >> i)) & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc


def is_long(data_type):
    return data_type & 0x08 and (data_type & 0x07) not in (0, 7)


def header(data_type, word, vc=0):
    data = (vc << 6 | data_type) | word << 8
    return [data & 0xFF, data >> 8 & 0xFF, data >> 16 & 0xFF, ecc(data)]


def long_packet(data_type, payload):
    crc = crc16(payload)
    return header(data_type, len(payload)) + list(payload) + [crc & 0xFF, crc >> 8]


# REFERENCE DECODER
# Byte by byte, one burst at a time. Pixels are grouped into entries by the link word in
# which they complete, which is how the hardware writes them.

PATHS = ("damage_open", "damage_closed", "damage_again", "damage_again_windows",
         "window_applied", "window_bad_crc", "window_reversed", "window_short",
         "start_no_window", "start_columns_only", "start_pages_only", "start_stale_window",
         "continue_discarded", "continue_both_windows", "trunc_discarded", "resume_start",
         "window_lost_crc", "window_lost_cut", "other_lost_crc", "other_lost_cut")

BOTH_WINDOWS = {0x2A, 0x2B}


class Decoder:
    def __init__(self):
        self.entries = []
        self.in_sequence = False
        self.discarding = False
        self.windows_since_damage = set()
        self.windows_accepted = set()
        self.counts = {"ecc1": 0, "ecc2": 0, "crc": 0, "trunc": 0}
        self.paths = dict.fromkeys(PATHS, 0)

    def bump(self, name):
        self.counts[name] = min(self.counts[name] + 1, 255)

    def emit(self, kind, start=0, pixels=(), data=None):
        if data is None:
            data = 0
            for i, pixel in enumerate(pixels):
                data |= pixel << (24 * i)
        self.entries.append(kind << 51 | start << 50 | len(pixels) << 48 | data)
        self.in_sequence = kind == KIND_PIX

    def end_sequence(self):
        if self.in_sequence:
            self.emit(KIND_END)

    # The open sequence ends with a plain END. Pixels are then dropped until a 0x2C that
    # follows an accepted 0x2A and 0x2B, both from after the last damaged header.
    def damaged(self):
        if self.discarding:
            self.paths["damage_again"] += 1
            if self.windows_since_damage:
                self.paths["damage_again_windows"] += 1
        elif self.in_sequence:
            self.paths["damage_open"] += 1
            self.emit(KIND_END)
        else:
            self.paths["damage_closed"] += 1
        self.discarding = True
        self.windows_since_damage = set()

    # A window command that fails its CRC, a DCS long write of any other command (not 0x2C or
    # 0x3C) that fails it, and a burst cut inside any packet body start the same discarding.
    def window_lost(self, path):
        self.paths[path] += 1
        self.discarding = True
        self.windows_since_damage = set()

    def burst(self, stream):
        position = 0
        while position + 4 <= len(stream):
            raw = stream[position] | stream[position + 1] << 8 | stream[position + 2] << 16
            syndrome = (stream[position + 3] & 0x3F) ^ ecc(raw)
            if syndrome:
                if syndrome in ECC_COLUMN:
                    raw ^= 1 << ECC_COLUMN.index(syndrome)
                    self.bump("ecc1")
                elif bin(syndrome).count("1") == 1:
                    self.bump("ecc1")
                else:
                    self.bump("ecc2")
                    self.damaged()
                    return
            data_type = raw & 0x3F
            count = raw >> 8
            body = position + 4
            if not is_long(data_type):
                if data_type != 0x08:
                    self.end_sequence()
                position = body
                continue
            dcs = data_type == 0x39 and count > 0
            if not dcs and data_type not in (0x09, 0x19):
                self.end_sequence()
            available = min(len(stream) - body, count)
            payload = stream[body:body + available]
            complete = len(stream) >= body + count + 2
            command = payload[0] if dcs and payload else None
            if command in (0x2C, 0x3C):
                self.pixels(command, payload, body)
            elif command is not None and command not in (0x2A, 0x2B):
                self.end_sequence()
            if not complete:
                if command in (0x2C, 0x3C):
                    self.bump("trunc")
                    if self.discarding:
                        self.paths["trunc_discarded"] += 1
                self.end_sequence()
                self.window_lost("window_lost_cut" if command in (0x2A, 0x2B) else "other_lost_cut")
                return
            received = stream[body + count] | stream[body + count + 1] << 8
            crc_ok = received == crc16(payload)
            if not crc_ok:
                self.bump("crc")
            if command in (0x2A, 0x2B):
                self.window(command, payload, crc_ok)
            elif command is not None and command not in (0x2C, 0x3C) and not crc_ok:
                self.window_lost("other_lost_crc")
            position = body + count + 2

    # Accepted window commands are applied while discarding as at any other time.
    def window(self, command, payload, crc_ok):
        last = 479 if command == 0x2A else 319
        if not crc_ok:
            reason = "window_bad_crc"
        elif len(payload) < 5:
            reason = "window_short"
        else:
            first = min(payload[1] << 8 | payload[2], last)
            final = min(payload[3] << 8 | payload[4], last)
            reason = "window_reversed" if first > final else None
        if reason is None:
            if self.discarding:
                self.paths["window_applied"] += 1
                self.windows_since_damage.add(command)
            self.windows_accepted.add(command)
            self.emit(KIND_COLS if command == 0x2A else KIND_ROWS, data=final << 16 | first)
        else:
            if self.discarding:
                self.paths[reason] += 1
            self.end_sequence()
            if not crc_ok:
                self.window_lost("window_lost_crc")

    def pixels(self, command, payload, body):
        if self.discarding:
            if command == 0x2C and self.windows_since_damage == BOTH_WINDOWS:
                self.paths["resume_start"] += 1
                self.discarding = False
            else:
                self.dropped(command)
                return

        groups = {}
        for index in range(3, len(payload), 3):
            red, green, blue = payload[index - 2], payload[index - 1], payload[index]
            word = (body + index) // 4
            groups.setdefault(word, []).append(red << 16 | green << 8 | blue)
        command_word = body // 4
        if command == 0x2C:
            self.emit(KIND_PIX, start=1, pixels=groups.pop(command_word, []))
        for word in sorted(groups):
            self.emit(KIND_PIX, pixels=groups[word])

    def dropped(self, command):
        since = self.windows_since_damage
        if command == 0x3C:
            self.paths["continue_discarded"] += 1
            if since == BOTH_WINDOWS:
                self.paths["continue_both_windows"] += 1
            return
        if not since:
            self.paths["start_no_window"] += 1
        elif since == {0x2A}:
            self.paths["start_columns_only"] += 1
        else:
            self.paths["start_pages_only"] += 1
        if self.windows_accepted == BOTH_WINDOWS:
            self.paths["start_stale_window"] += 1


# STIMULUS

def be16(value):
    return [value >> 8 & 0xFF, value & 0xFF]


def flip_bits(packet, bits):
    for bit in bits:
        position = bit // 8 if bit < 24 else 3
        packet[position] ^= 1 << (bit % 8 if bit < 24 else bit - 24)
    return packet


def window_command(rng, command, reversed_order=False):
    last = 479 if command == 0x2A else 319
    first, final = sorted(rng.randrange(last + 1) for _ in range(2))
    if reversed_order:
        final = rng.randrange(last)
        first = rng.randrange(final + 1, last + 1)
    return [command] + be16(first) + be16(final)


def random_packet(rng):
    choice = rng.random()
    if choice < 0.30:
        count = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 30, 60, 100, 1440])
        pixels = [rng.randrange(256) for _ in range(count)]
        return long_packet(0x39, [0x2C] + pixels)
    if choice < 0.55:
        return continue_packet(rng)
    if choice < 0.70:
        command = rng.choice([0x2A, 0x2B])
        last = 479 if command == 0x2A else 319
        values = [rng.choice([rng.randrange(last + 1), rng.randrange(65536), last, 0])
                  for _ in range(2)]
        params = be16(values[0]) + be16(values[1])
        params = params[:rng.choice([4, 4, 4, 4, 3, 2, 0])]
        if rng.random() < 0.2:
            params += [rng.randrange(256) for _ in range(rng.randrange(1, 4))]
        return long_packet(0x39, [command] + params)
    if choice < 0.75:
        command = rng.choice([0x29, 0x36, 0x51, 0x00, 0xB0])
        return long_packet(0x39, [command] + [rng.randrange(256) for _ in range(rng.randrange(4))])
    if choice < 0.77:
        return long_packet(0x39, [])
    if choice < 0.87:
        data_type = rng.choice([0x05, 0x15, 0x08, 0x08, 0x01, 0x21, 0x37, 0x03])
        return header(data_type, rng.randrange(65536))
    data_type = rng.choice([0x09, 0x19, 0x29])
    return long_packet(data_type, [rng.randrange(256) for _ in range(rng.randrange(12))])


def continue_packet(rng):
    count = rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 11, 20, 45])
    return long_packet(0x39, [0x3C] + [rng.randrange(256) for _ in range(count)])


def damage(rng, packet):
    choice = rng.random()
    if choice < 0.06:
        flip_bits(packet, [rng.randrange(30)])
    elif choice < 0.09:
        flip_bits(packet, rng.sample(range(30), 2))
    elif choice < 0.13 and len(packet) > 4:
        position = rng.randrange(len(packet) - 2, len(packet))
        packet[position] ^= 1 << rng.randrange(8)
    elif choice < 0.16:
        packet[3] |= rng.randrange(1, 4) << 6
    elif choice < 0.19 and len(packet) > 6:
        packet[4] ^= 1 << rng.randrange(8)
    return packet


# Packets that probe the discarding after an uncorrectable header
def recovery_packet(rng):
    choice = rng.random()
    if choice < 0.20:
        return continue_packet(rng)
    command = rng.choice([0x2A, 0x2B])
    if choice < 0.30:
        packet = long_packet(0x39, window_command(rng, command))
        packet[-rng.randrange(1, 3)] ^= 1 << rng.randrange(8)
        return packet
    if choice < 0.37:
        return long_packet(0x39, window_command(rng, command, reversed_order=True))
    if choice < 0.42:
        return long_packet(0x39, window_command(rng, command)[:rng.randrange(1, 5)])
    if choice < 0.68:
        return long_packet(0x39, window_command(rng, command))
    if choice < 0.78:
        commands = rng.sample([0x2A, 0x2B], 2)
        return (long_packet(0x39, window_command(rng, commands[0]))
                + long_packet(0x39, window_command(rng, commands[1])))
    if choice < 0.94:
        count = rng.choice([0, 3, 6, 30])
        return long_packet(0x39, [0x2C] + [rng.randrange(256) for _ in range(count)])
    return flip_bits(random_packet(rng), rng.sample(range(30), 2))


def random_burst(rng, discarding):
    stream = []
    if discarding and rng.random() < 0.75:
        for _ in range(rng.randrange(1, 4)):
            stream += recovery_packet(rng)
        packets = rng.randrange(5)
    else:
        packets = rng.randrange(1, 9)
    for _ in range(packets):
        stream += damage(rng, random_packet(rng))
    if rng.random() < 0.3:
        stream += header(0x08, 0)
    if rng.random() < 0.2 and len(stream) > 8:
        stream = stream[:rng.randrange(4, len(stream))]
        stream = stream[:len(stream) // 4 * 4]
    stream += [0] * (-len(stream) % 4)
    return stream


def padded(stream):
    return stream + [0] * (-len(stream) % 4)


# DAMAGED HEADER CASES
# A header with DI bit 1 and data0 bit 1 flipped ends a burst. Pixel n of case k is
# (k, n >> 8, n & 0xFF), and pixels that must never be written have red 0xEE. Every case
# opens with both window commands and a 0x2C and ends with a DCS short write, so it starts
# with no sequence open and no discarding, whatever came before.

def case_pixels(red, first, count):
    data = []
    for number in range(first, first + count):
        data += [red, number >> 8 & 0xFF, number & 0xFF]
    return data


def flip_header(packet):
    packet = list(packet)
    packet[0] ^= 0x02
    packet[1] ^= 0x02
    return packet


def dcs(*payload):
    data = []
    for part in payload:
        data += part if isinstance(part, list) else [part]
    return long_packet(0x39, data)


def columns(first, last):
    return dcs(0x2A, be16(first), be16(last))


def pages(first, last):
    return dcs(0x2B, be16(first), be16(last))


def window(first_line, last_line):
    return columns(0, 479) + pages(first_line, last_line)


def bad_crc(packet):
    packet[-1] ^= 0x40
    return packet


# Line pacing as the host does it: a group of pixels, then a null packet as filler
def paced(red, first, count, group=4, filler=20):
    stream = dcs(0x2C, case_pixels(red, first, group))
    for number in range(first + group, first + count, group):
        stream += long_packet(0x09, [0] * filler)
        stream += dcs(0x3C, case_pixels(red, number, min(group, first + count - number)))
    return stream


def cut(stream, length):
    assert length % 4 == 0 and length < len(stream)
    return stream[:length]


SHORT_WRITE = header(0x05, 0x0036)
EOTP = header(0x08, 0)


def damaged_header_cases():
    cases = []

    # 1: EoTp header lost after an upper line, the host goes on with a 0x3C and then a 0x2C alone
    cases.append([window(100, 103) + dcs(0x2C, case_pixels(1, 0, 480)) + flip_header(header(0x08, 0x0F0F)),
                  dcs(0x3C, case_pixels(0xEE, 480, 1440)),
                  dcs(0x2C, case_pixels(0xEE, 480, 480)) + SHORT_WRITE,
                  window(104, 107) + dcs(0x2C, case_pixels(1, 480, 480)) + SHORT_WRITE])

    # 2: 0x3C header lost, the write start that ends the discarding carries no pixels
    cases.append([window(36, 39) + dcs(0x2C, case_pixels(2, 0, 480))
                  + flip_header(dcs(0x3C, case_pixels(0xEE, 480, 480))),
                  dcs(0x3C, case_pixels(0xEE, 480, 960)),
                  window(38, 39) + dcs(0x2C) + dcs(0x3C, case_pixels(2, 480, 960)) + SHORT_WRITE])

    # 3: a 0x2A with a bad CRC and an accepted 0x2B, then a 0x2A that completes the pair
    cases.append([window(200, 203) + dcs(0x2C, case_pixels(3, 0, 480)) + dcs(0x3C, case_pixels(3, 480, 240))
                  + flip_header(dcs(0x3C, case_pixels(0xEE, 720, 240))),
                  dcs(0x3C, case_pixels(0xEE, 720, 480)),
                  bad_crc(columns(0, 239)) + dcs(0x3C, case_pixels(0xEE, 720, 240)),
                  pages(210, 213),
                  dcs(0x3C, case_pixels(0xEE, 720, 480)),
                  columns(0, 239) + dcs(0x2C, case_pixels(3, 720, 480)) + SHORT_WRITE])

    # 4: no sequence open, two damaged headers in a row, window commands that are not accepted
    cases.append([window(300, 301) + flip_header(header(0x05, 0x0036)),
                  flip_header(dcs(0x3C, case_pixels(0xEE, 0, 240))),
                  pages(310, 305) + dcs(0x2A, be16(0), 1) + dcs(0x3C, case_pixels(0xEE, 0, 240)),
                  dcs(0x2C, case_pixels(0xEE, 0, 480)) + SHORT_WRITE,
                  window(300, 301) + dcs(0x2C, case_pixels(4, 0, 480)) + SHORT_WRITE])

    # 5: window commands applied while discarding, in separate bursts
    cases.append([window(10, 13) + dcs(0x2C, case_pixels(5, 0, 480))
                  + flip_header(dcs(0x3C, case_pixels(0xEE, 480, 480))),
                  columns(100, 219) + dcs(0x3C, case_pixels(0xEE, 0, 120)),
                  pages(20, 23) + dcs(0x3C, case_pixels(0xEE, 0, 120)),
                  dcs(0x2C, case_pixels(5, 480, 480)) + SHORT_WRITE])

    # 6: a 0x2C after only a 0x2A, twice, and then a 0x2B
    cases.append([window(40, 41) + dcs(0x2C, case_pixels(6, 0, 960)) + flip_header(EOTP),
                  columns(0, 239) + dcs(0x2C, case_pixels(0xEE, 0, 480)) + dcs(0x3C, case_pixels(0xEE, 0, 240)),
                  columns(240, 479) + dcs(0x2C, case_pixels(0xEE, 0, 480)),
                  pages(42, 43) + dcs(0x2C, case_pixels(6, 960, 480)) + SHORT_WRITE])

    # 7: a 0x2C after only a 0x2B, twice, and then the whole window
    cases.append([window(50, 51) + dcs(0x2C, case_pixels(7, 0, 960)) + flip_header(header(0x05, 0x0036)),
                  pages(52, 53) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  pages(54, 55) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  window(56, 57) + dcs(0x2C, case_pixels(7, 960, 960)) + SHORT_WRITE])

    # 8: window commands accepted in the burst of the damaged header, before it
    cases.append([window(60, 61) + dcs(0x2C, case_pixels(8, 0, 960)) + SHORT_WRITE,
                  window(62, 63) + flip_header(header(0x05, 0x0036)),
                  dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  pages(62, 63) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  columns(0, 479) + dcs(0x2C, case_pixels(8, 960, 960)) + SHORT_WRITE])

    # 9: a second and a third damaged header start the count again
    cases.append([window(70, 71) + dcs(0x2C, case_pixels(9, 0, 960)) + flip_header(EOTP),
                  window(72, 73) + flip_header(dcs(0x2C, case_pixels(0xEE, 0, 960))),
                  dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  columns(0, 479) + flip_header(EOTP),
                  pages(72, 73) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  columns(0, 479) + dcs(0x2C, case_pixels(9, 960, 960)) + SHORT_WRITE])

    # 10: rejected window commands do not count, a clipped one does
    cases.append([window(80, 81) + dcs(0x2C, case_pixels(10, 0, 960)) + flip_header(EOTP),
                  bad_crc(columns(0, 479)) + pages(82, 83) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  columns(500, 400) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  dcs(0x2A, be16(0), 1) + dcs(0x2C, case_pixels(0xEE, 0, 960)),
                  columns(500, 600) + dcs(0x2C, case_pixels(10, 960, 2)) + SHORT_WRITE])

    # 11: a 0x2C and a 0x3C cut by the burst end while discarding, then a taken 0x2C cut one
    # byte into pixel 200 (22 bytes of window commands, 5 of header and command, 601 of pixels)
    cases.append([window(90, 91) + dcs(0x2C, case_pixels(11, 0, 960)) + flip_header(EOTP),
                  cut(dcs(0x2C, case_pixels(0xEE, 0, 480)), 100),
                  cut(pages(90, 91) + dcs(0x3C, case_pixels(0xEE, 0, 480)), 200),
                  cut(window(92, 93) + dcs(0x2C, case_pixels(11, 960, 480)), 628),
                  SHORT_WRITE])

    # 12: a narrow old window, the damaged 0x2A takes the 0x2B of window B with it
    cases.append([columns(349, 356) + pages(6, 7) + paced(12, 0, 16),
                  flip_header(columns(0, 479)) + pages(18, 21),
                  dcs(0x2C, case_pixels(0xEE, 0, 1920)),
                  columns(0, 479) + pages(26, 29) + dcs(0x2C, case_pixels(12, 16, 1920)),
                  SHORT_WRITE])

    # 13: an upper line of window A left pending by the damaged 0x2A of window B
    cases.append([window(4, 7) + dcs(0x2C, case_pixels(13, 0, 480)) + flip_header(columns(312, 319))
                  + pages(16, 19),
                  paced(0xEE, 0, 32),
                  columns(387, 398) + pages(28, 31) + paced(13, 480, 48),
                  SHORT_WRITE])

    # 14: as 12, with a 0x2B alone for the next window and the whole window after it
    cases.append([columns(349, 356) + pages(6, 7) + paced(14, 0, 16),
                  flip_header(columns(0, 479)) + pages(18, 21),
                  pages(22, 25) + dcs(0x2C, case_pixels(0xEE, 0, 1920)),
                  columns(0, 479) + pages(26, 29) + dcs(0x2C, case_pixels(14, 16, 1920)),
                  SHORT_WRITE])

    # 15: an upper line of window A left pending by a 0x2A with a CRC error
    cases.append([window(0, 3) + dcs(0x2C, case_pixels(15, 0, 480)) + bad_crc(columns(183, 190))
                  + pages(20, 23),
                  paced(0xEE, 0, 32),
                  columns(347, 358) + pages(28, 31) + paced(15, 480, 48),
                  SHORT_WRITE])

    # 16 to 18: a narrow old window, then B's 0x2A with a CRC error, B's 0x2B with a CRC error,
    # or B's window commands cut 8 bytes into the 0x2A
    for number, lost in ((16, [bad_crc(columns(0, 479)) + pages(18, 21)]),
                         (17, [columns(0, 479) + bad_crc(pages(18, 21))]),
                         (18, [cut(window(18, 21), 8)])):
        cases.append([columns(41, 43) + pages(2, 2) + paced(number, 0, 3, group=3)] + lost +
                     [dcs(0x2C, case_pixels(0xEE, 0, 1920)),
                      window(28, 31) + dcs(0x2C, case_pixels(number, 3, 1920)),
                      SHORT_WRITE])

    # 19: a narrow old window, then B's 0x2A with its command byte damaged to 0x3A
    damaged = columns(0, 479)
    damaged[4] ^= 0x10
    cases.append([columns(41, 43) + pages(2, 2) + paced(19, 0, 3, group=3),
                  damaged + pages(18, 21),
                  dcs(0x2C, case_pixels(0xEE, 0, 1920)),
                  window(28, 31) + dcs(0x2C, case_pixels(19, 3, 1920)),
                  SHORT_WRITE])

    # 20: a narrow old window, then B's window commands behind a null packet, cut inside it
    cases.append([columns(41, 43) + pages(2, 2) + paced(20, 0, 3, group=3),
                  cut(long_packet(0x09, [0] * 8) + window(18, 21), 8),
                  dcs(0x2C, case_pixels(0xEE, 0, 1920)),
                  window(28, 31) + dcs(0x2C, case_pixels(20, 3, 1920)),
                  SHORT_WRITE])

    # 21: window A cut after 309 pixels of its upper line (22 bytes of window commands, 5 of
    # header and command, 929 of pixels), then the host's 0x3C of the next two lines
    cases.append([cut(window(4, 7) + dcs(0x2C, case_pixels(21, 0, 960)), 956),
                  dcs(0x3C, case_pixels(0xEE, 960, 960)),
                  window(24, 27) + dcs(0x2C, case_pixels(21, 309, 1920)),
                  SHORT_WRITE])

    return [[padded(stream) for stream in bursts] for bursts in cases]


def words(stream):
    return [stream[i] | stream[i + 1] << 8 | stream[i + 2] << 16 | stream[i + 3] << 24
            for i in range(0, len(stream), 4)]


# Paths below this count in the random bursts of one seed fail the run
LEAST_HITS = 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cycles = [(0, 0)] * 4
    first = Decoder()
    for _ in range(args.bursts):
        stream = random_burst(rng, first.discarding)
        first.burst(stream)
        cycles += [(1, w) for w in words(stream)] + [(0, 0)] * rng.choice([1, 1, 2, 3, 5, 16])

    # A reset arrives inside a burst that opens with a long null packet, so nothing of it is
    # written before the reset and the rest of it must be dropped.
    cycles += [(0, 0)] * 16
    reset_at = len(cycles) + 3
    reset_burst = long_packet(0x09, [0x55] * 40) + long_packet(0x39, [0x2C] + [7] * 30)
    reset_burst += [0] * (-len(reset_burst) % 4)
    cycles += [(1, w) for w in words(reset_burst)] + [(0, 0)] * 16

    second = Decoder()
    for _ in range(args.bursts // 4):
        stream = random_burst(rng, second.discarding)
        second.burst(stream)
        cycles += [(1, w) for w in words(stream)] + [(0, 0)] * rng.choice([1, 2, 4])
    cycles += [(0, 0)] * 16
    hits = {name: first.paths[name] + second.paths[name] for name in PATHS}

    # The short write closes a sequence left open by the random bursts.
    separator = padded(SHORT_WRITE)
    second.burst(separator)
    cycles += [(1, w) for w in words(separator)]
    case_starts = []
    for bursts in damaged_header_cases():
        cycles += [(0, 0)] * 16
        case_starts.append(len(cycles))
        for stream in bursts:
            second.burst(stream)
            cycles += [(1, w) for w in words(stream)] + [(0, 0)] * 16
    case_starts.append(len(cycles))

    with open(os.path.join(args.out, "pkt_stimulus.hex"), "w") as handle:
        for valid, word in cycles:
            handle.write("%09x\n" % (valid << 32 | word))
    with open(os.path.join(args.out, "pkt_expect.hex"), "w") as handle:
        for entry in first.entries + second.entries:
            handle.write("%014x\n" % entry)
    with open(os.path.join(args.out, "pkt_counts.hex"), "w") as handle:
        for decoder in (first, second):
            for name in ("ecc1", "ecc2", "crc", "trunc"):
                handle.write("%x\n" % decoder.counts[name])
    with open(os.path.join(args.out, "pkt_params.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n" % (len(cycles), len(first.entries + second.entries), reset_at))
        for start in case_starts:
            handle.write("%x\n" % start)
    print("cycles %d entries %d reset at %d, counts before reset %s, after %s"
          % (len(cycles), len(first.entries + second.entries), reset_at, first.counts, second.counts))
    print("random paths: " + ", ".join("%s %d" % (name, hits[name]) for name in PATHS))

    rare = [name for name in PATHS if hits[name] < LEAST_HITS]
    if rare:
        raise SystemExit("paths hit fewer than %d times: %s" % (LEAST_HITS, ", ".join(rare)))


if __name__ == "__main__":
    main()
