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

class Decoder:
    def __init__(self):
        self.entries = []
        self.in_sequence = False
        self.counts = {"ecc1": 0, "ecc2": 0, "crc": 0, "trunc": 0}

    def bump(self, name):
        self.counts[name] = min(self.counts[name] + 1, 255)

    def emit(self, kind, start=0, pixels=(), data=None):
        if data is None:
            data = 0
            for i, pixel in enumerate(pixels):
                data |= pixel << (24 * i)
        self.entries.append(kind << 51 | start << 50 | len(pixels) << 48 | data)
        if kind == KIND_PIX:
            self.in_sequence = True
        else:
            self.in_sequence = False

    def end_sequence(self):
        if self.in_sequence:
            self.emit(KIND_END)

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
                    self.end_sequence()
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
                if command in (0x2A, 0x2B, 0x2C, 0x3C):
                    self.end_sequence()
                return
            received = stream[body + count] | stream[body + count + 1] << 8
            crc_ok = received == crc16(payload)
            if not crc_ok:
                self.bump("crc")
            if command in (0x2A, 0x2B):
                last = 479 if command == 0x2A else 319
                if crc_ok and count >= 5:
                    first = min(payload[1] << 8 | payload[2], last)
                    final = min(payload[3] << 8 | payload[4], last)
                    if first <= final:
                        kind = KIND_COLS if command == 0x2A else KIND_ROWS
                        self.emit(kind, data=final << 16 | first)
                    else:
                        self.end_sequence()
                else:
                    self.end_sequence()
            position = body + count + 2

    def pixels(self, command, payload, body):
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


# STIMULUS

def random_packet(rng):
    choice = rng.random()
    if choice < 0.30:
        count = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 30, 60, 100, 1440])
        pixels = [rng.randrange(256) for _ in range(count)]
        return long_packet(0x39, [0x2C] + pixels)
    if choice < 0.55:
        count = rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 11, 20, 45])
        pixels = [rng.randrange(256) for _ in range(count)]
        return long_packet(0x39, [0x3C] + pixels)
    if choice < 0.70:
        command = rng.choice([0x2A, 0x2B])
        last = 479 if command == 0x2A else 319
        values = [rng.choice([rng.randrange(last + 1), rng.randrange(65536), last, 0])
                  for _ in range(2)]
        params = [values[0] >> 8, values[0] & 0xFF, values[1] >> 8, values[1] & 0xFF]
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


def damage(rng, packet):
    choice = rng.random()
    if choice < 0.06:
        bit = rng.randrange(30)
        position = bit // 8 if bit < 24 else 3
        packet[position] ^= 1 << (bit % 8 if bit < 24 else bit - 24)
    elif choice < 0.09:
        first, second = rng.sample(range(30), 2)
        for bit in (first, second):
            position = bit // 8 if bit < 24 else 3
            packet[position] ^= 1 << (bit % 8 if bit < 24 else bit - 24)
    elif choice < 0.13 and len(packet) > 4:
        position = rng.randrange(len(packet) - 2, len(packet))
        packet[position] ^= 1 << rng.randrange(8)
    elif choice < 0.16:
        packet[3] |= rng.randrange(1, 4) << 6
    return packet


def random_burst(rng):
    stream = []
    for _ in range(rng.randrange(1, 9)):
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
# A four-line window gets its upper line in a 0x2C, and a header with DI bit 1 and data0 bit 1
# flipped ends that burst. The next burst continues the sequence with a 0x3C. Pixel n of case
# k is (k, n >> 8, n & 0xFF), and pixels of a damaged packet have red 0xEE.

def case_pixels(red, first, count):
    data = []
    for number in range(first, first + count):
        data += [red, number >> 8 & 0xFF, number & 0xFF]
    return data


def flip_header(packet):
    packet[0] ^= 0x02
    packet[1] ^= 0x02
    return packet


def damaged_header_case(case, line, damaged, count):
    window = (long_packet(0x39, [0x2A, 0, 0, 479 >> 8, 479 & 0xFF])
              + long_packet(0x39, [0x2B, line >> 8, line & 0xFF, (line + 3) >> 8, (line + 3) & 0xFF]))
    first = window + long_packet(0x39, [0x2C] + case_pixels(case, 0, 480)) + flip_header(damaged)
    second = long_packet(0x39, [0x3C] + case_pixels(case, 480, count))
    return [padded(first), padded(second)]


def damaged_header_cases():
    return [damaged_header_case(1, 100, header(0x08, 0x0F0F), 1440),
            damaged_header_case(2, 36, long_packet(0x39, [0x3C] + case_pixels(0xEE, 480, 480)), 960)]


def words(stream):
    return [stream[i] | stream[i + 1] << 8 | stream[i + 2] << 16 | stream[i + 3] << 24
            for i in range(0, len(stream), 4)]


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
        stream = random_burst(rng)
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
        stream = random_burst(rng)
        second.burst(stream)
        cycles += [(1, w) for w in words(stream)] + [(0, 0)] * rng.choice([1, 2, 4])
    cycles += [(0, 0)] * 16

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


if __name__ == "__main__":
    main()
