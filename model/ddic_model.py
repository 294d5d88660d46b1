from dataclasses import dataclass, field

from . import blockcode

# PANEL AND MEMORY SIZES
COLUMNS = 480
LINES = 320
BLOCK_COLUMNS = COLUMNS // 4
BLOCK_ROWS = LINES // 2
BLOCKS = BLOCK_COLUMNS * BLOCK_ROWS
BANKS = 10
CORE_PERIOD_NS = 11.574
LINK_PERIOD_NS = 20.0
RING_PERIOD_NS = 100.0

# DSI DATA TYPES
DT_EOTP = 0x08
DT_NULL = 0x09
DT_BLANKING = 0x19
DT_DCS_SHORT = 0x05
DT_DCS_SHORT_PARAM = 0x15
DT_GENERIC_LONG = 0x29
DT_DCS_LONG = 0x39
LONG_TYPES = {0x09, 0x19, 0x29, 0x39, 0x0A, 0x0B, 0x0C, 0x1C, 0x2C,
              0x0D, 0x1D, 0x3D, 0x0E, 0x1E, 0x2E, 0x3E}
IGNORED_TYPES = {DT_EOTP, DT_NULL, DT_BLANKING}

# DCS COMMANDS
DCS_COLUMNS = 0x2A
DCS_PAGES = 0x2B
DCS_WRITE_START = 0x2C
DCS_WRITE_CONTINUE = 0x3C

# FIFO ENTRY KINDS
KIND_PIX = 0
KIND_END = 1
KIND_COLS = 2
KIND_ROWS = 3
KIND_RESET = 4

# RING REGISTERS
REGISTERS = {
    0x00: ("ID", "RO", 0xFFFF, 0xD51C),
    0x01: ("CTRL", "RW", 0x0007, 0),
    0x02: ("HSW", "RW", 0x00FF, 10),
    0x03: ("HBP", "RW", 0x00FF, 30),
    0x04: ("HFP", "RW", 0x00FF, 20),
    0x05: ("VSW", "RW", 0x00FF, 2),
    0x06: ("VBP", "RW", 0x00FF, 6),
    0x07: ("VFP", "RW", 0x00FF, 5),
    0x08: ("IDLE", "RW", 0xFFFF, 256),
    0x09: ("FILL_RG", "RW", 0xFFFF, 0),
    0x0A: ("FILL_B", "RW", 0x00FF, 0),
    0x0B: ("MEMCMD", "W", 0x0000, 0),
    0x10: ("BIST_SEL", "RW", 0x0FFF, 0x0FFF),
    0x11: ("BIST_LO", "RW", 0x07FF, 0),
    0x12: ("BIST_HI", "RW", 0x07FF, 2047),
    0x13: ("BIST_CMD", "W", 0x0000, 0),
    0x14: ("BIST_STAT", "RO", 0xFFF7, 0),
    0x18: ("STATUS", "RO", 0x000F, 0),
    0x19: ("ECC1", "RO", 0x00FF, 0),
    0x1A: ("ECC2", "RO", 0x00FF, 0),
    0x1B: ("CRC", "RO", 0x00FF, 0),
    0x1C: ("TRUNC", "RO", 0x00FF, 0),
    0x1D: ("OVF", "RO", 0x00FF, 0),
}
ADDRESS = {name: addr for addr, (name, _, _, _) in REGISTERS.items()}

CTRL_DISP_ON = 0x1
CTRL_LINK_RST = 0x2
CTRL_CORE_RST = 0x4
MEMCMD_CLEAR = 0x1
MEMCMD_COUNTERS = 0x2
STATUS_OVERFLOW = 0x1
STATUS_CLEAR_BUSY = 0x2
STATUS_LINK_RESET = 0x4
STATUS_CORE_RESET = 0x8
BIST_BUSY = 0x1
BIST_DONE = 0x2
BIST_PASS = 0x4

RING_READ = 0
RING_WRITE = 1
RING_RESET = 2
RING_IGNORED = 3


# HEADER ECC

def _ecc_columns():
    parity_bits = [
        [0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23],
        [0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23],
        [0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22],
        [1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23],
        [4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23],
        [10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23],
    ]
    columns = [0] * 24
    for parity, bits in enumerate(parity_bits):
        for bit in bits:
            columns[bit] |= 1 << parity
    return columns


ECC_COLUMNS = _ecc_columns()


def header_value(header):
    return header[0] | (header[1] << 8) | (header[2] << 16)


def ecc(header):
    value = header_value(header)
    parity = 0
    for bit in range(24):
        if (value >> bit) & 1:
            parity ^= ECC_COLUMNS[bit]
    return parity


def check_header(header):
    """Returns (status, three corrected header bytes); status is ok, corrected or uncorrectable."""
    value = header_value(header)
    syndrome = (header[3] & 0x3F) ^ ecc(header)
    if syndrome == 0:
        return "ok", bytes(header[:3])
    if bin(syndrome).count("1") == 1:
        return "corrected", bytes(header[:3])
    if syndrome in ECC_COLUMNS:
        value ^= 1 << ECC_COLUMNS.index(syndrome)
        return "corrected", bytes([value & 0xFF, (value >> 8) & 0xFF, value >> 16])
    return "uncorrectable", bytes(header[:3])


# PAYLOAD CRC

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc


# PACKET BUILDERS

def short_packet(data_type, data0=0, data1=0, channel=0):
    header = bytes([(channel << 6) | data_type, data0, data1])
    return header + bytes([ecc(header)])


def long_packet(data_type, payload, channel=0, crc=None):
    payload = bytes(payload)
    count = len(payload)
    header = bytes([(channel << 6) | data_type, count & 0xFF, count >> 8])
    if crc is None:
        crc = crc16(payload)
    return header + bytes([ecc(header)]) + payload + bytes([crc & 0xFF, crc >> 8])


def flip_bits(packet, *bits):
    """Flips header bits; bits 0..23 are data, 24..29 the parity bits."""
    packet = bytearray(packet)
    for bit in bits:
        packet[bit // 8] ^= 1 << (bit % 8)
    return bytes(packet)


def bad_crc(packet):
    packet = bytearray(packet)
    packet[-1] ^= 0x5A
    return bytes(packet)


def pixel_bytes(pixels):
    data = bytearray()
    for pixel in pixels:
        data.extend(blockcode.split(pixel))
    return bytes(data)


def window_limits(command, payload):
    """First and last of a 0x2A or 0x2B payload after clipping, or None when it is discarded."""
    if len(payload) < 5:
        return None
    top = COLUMNS - 1 if command == DCS_COLUMNS else LINES - 1
    first = min((payload[1] << 8) | payload[2], top)
    last = min((payload[3] << 8) | payload[4], top)
    return (first, last) if first <= last else None


def dcs_long(command, parameters=b""):
    return long_packet(DT_DCS_LONG, bytes([command]) + bytes(parameters))


def column_set(first, last):
    return dcs_long(DCS_COLUMNS, [first >> 8, first & 0xFF, last >> 8, last & 0xFF])


def page_set(first, last):
    return dcs_long(DCS_PAGES, [first >> 8, first & 0xFF, last >> 8, last & 0xFF])


def write_start(pixels):
    return dcs_long(DCS_WRITE_START, pixel_bytes(pixels))


def write_continue(pixels):
    return dcs_long(DCS_WRITE_CONTINUE, pixel_bytes(pixels))


def end_of_transmission():
    return short_packet(DT_EOTP, 0x0F, 0x0F)


def null_packet(length):
    return long_packet(DT_NULL, bytes(length))


def blanking_packet(length):
    return long_packet(DT_BLANKING, bytes(length))


def dcs_short(command, parameter=None):
    if parameter is None:
        return short_packet(DT_DCS_SHORT, command, 0)
    return short_packet(DT_DCS_SHORT_PARAM, command, parameter)


def burst_bytes(packets):
    data = b"".join(packets)
    return data + bytes(-len(data) % 4)


def words_of(data):
    if len(data) % 4:
        raise ValueError("a burst is a whole number of link words")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def link_pins(word):
    """Pin values of one link word: (after the rising edge, after the falling edge)."""
    low = 0
    high = 0
    for lane in range(4):
        byte = (word >> (8 * lane)) & 0xFF
        low |= (byte & 0xF) << (4 * lane)
        high |= (byte >> 4) << (4 * lane)
    return low, high


# FIFO ENTRIES

@dataclass
class Entry:
    kind: int
    start: bool = False
    pixels: list = field(default_factory=list)
    first: int = 0
    last: int = 0
    avail: int = 0
    due: int = 0
    header: int = None
    uncertain: str = ""
    damaged: bool = False  # END for an uncorrectable header


def pack_entry(entry):
    data = 0
    if entry.kind == KIND_PIX:
        for i, pixel in enumerate(entry.pixels):
            data |= blockcode.join(blockcode.split(pixel)) << (24 * i)
        return (KIND_PIX << 51) | (int(entry.start) << 50) | (len(entry.pixels) << 48) | data
    if entry.kind in (KIND_COLS, KIND_ROWS):
        data = entry.first | (entry.last << 16)
    return (entry.kind << 51) | data


# PACKET UNIT

class PacketUnit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.counters = {"ecc1": 0, "ecc2": 0, "crc": 0, "trunc": 0}
        self.in_sequence = False
        self.discarding = True
        self.damaged = False
        self.new_windows = set()

    def clear_counters(self):
        for name in self.counters:
            self.counters[name] = 0

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 255)

    def burst(self, data, commands, uncertain_from=None, reset_at=None, reset_kind=""):
        """Parses one burst into FIFO entries; commands gives the bench command of each link word.

        Entries whose last byte lies at or past uncertain_from are marked with reset_kind, because a
        reset lands somewhere between uncertain_from and reset_at. A link reset loses every byte from
        reset_at on. A core reset puts a RESET marker in the list and the link side then discards
        until the next 0x2C or accepted window command. The kind "overflow" only marks the entries,
        since the FIFO may drop any of them.
        """
        entries = []
        limit = len(data)
        if reset_kind == "link":
            limit = min(reset_at, len(data))
        reset_done = False

        if isinstance(commands, int):
            commands = range(commands, commands + len(data) // 4)

        def command(offset):
            return commands[offset // 4]

        def mark(offset):
            if uncertain_from is not None and offset >= uncertain_from:
                return reset_kind
            return ""

        def dropped(offset):
            nonlocal reset_done
            if reset_kind != "core" or offset < reset_at:
                return False
            if not reset_done:
                reset_done = True
                entries.append(Entry(KIND_RESET))
                self.discarding = True
                self.in_sequence = False
            return True

        def add(entry, offset):
            if dropped(offset):
                return
            entry.uncertain = mark(offset)
            entries.append(entry)

        def end_sequence(avail, due, offset):
            if self.in_sequence:
                add(Entry(KIND_END, avail=avail, due=due), offset)
                self.in_sequence = False

        offset = 0
        while limit - offset >= 4:
            dropped(offset)
            header = data[offset:offset + 4]
            status, fixed = check_header(header)
            header_command = command(offset + 3)
            # An open sequence ends and is flushed as by any END, and the link side then discards,
            # whether or not a sequence was open, until a 0x2A and a 0x2B have both been accepted
            # and a 0x2C follows.
            if status == "uncorrectable":
                self.count("ecc2")
                if self.in_sequence:
                    add(Entry(KIND_END, avail=header_command, due=header_command, damaged=True), offset + 3)
                    self.in_sequence = False
                self.discarding = True
                self.damaged = True
                self.new_windows = set()
                break
            if status == "corrected":
                self.count("ecc1")
            data_type = fixed[0] & 0x3F
            if data_type not in LONG_TYPES:
                if data_type not in IGNORED_TYPES and not self.discarding:
                    end_sequence(header_command, header_command, offset + 3)
                offset += 4
                continue

            length = fixed[1] | (fixed[2] << 8)
            payload_start = offset + 4
            payload_end = payload_start + length
            packet_end = payload_end + 2
            whole = packet_end <= limit
            payload = data[payload_start:min(payload_end, limit)]
            dcs = payload[0] if data_type == DT_DCS_LONG and payload else None
            crc_good = whole and crc16(payload) == (data[payload_end] | (data[payload_end + 1] << 8))
            packet_last = command(min(packet_end, limit) - 1)
            limits = None
            if dcs in (DCS_COLUMNS, DCS_PAGES) and whole and crc_good:
                limits = window_limits(dcs, payload)
            # A window command that fails its CRC leaves the old window in place. The CRC covers the
            # command byte too, so a DCS long write of any other command that fails it may have been
            # one. A burst cut inside any packet body loses the rest of the burst, which may have
            # held window commands. Each makes the link side discard as after an uncorrectable
            # header.
            lost = reset_kind != "link" and (
                not whole or (not crc_good and dcs is not None
                              and dcs not in (DCS_WRITE_START, DCS_WRITE_CONTINUE)))

            # The counters go on while discarding. After a reset a 0x2C or an accepted window
            # command ends the discarding; after an uncorrectable header window commands are
            # applied and only a 0x2C after an accepted 0x2A and 0x2B ends it.
            if self.discarding:
                if self.damaged:
                    if limits is not None:
                        self.new_windows.add(dcs)
                        kind = KIND_COLS if dcs == DCS_COLUMNS else KIND_ROWS
                        add(Entry(kind, first=limits[0], last=limits[1], avail=packet_last, due=packet_last,
                                  header=header_command), packet_end - 1)
                        offset = packet_end
                        continue
                    ends = dcs == DCS_WRITE_START and self.new_windows == {DCS_COLUMNS, DCS_PAGES}
                else:
                    ends = dcs == DCS_WRITE_START or limits is not None
                if ends:
                    self.discarding = False
                    self.damaged = False
                else:
                    if whole and not crc_good:
                        self.count("crc")
                    if (dcs in (DCS_WRITE_START, DCS_WRITE_CONTINUE) and packet_end > len(data)
                            and reset_kind != "link"):
                        self.count("trunc")
                    if lost:
                        self.damaged = True
                        self.new_windows = set()
                    offset = packet_end
                    continue

            if whole and not crc_good:
                self.count("crc")
            if data_type in IGNORED_TYPES:
                pass
            elif dcs in (DCS_WRITE_START, DCS_WRITE_CONTINUE):
                if dcs == DCS_WRITE_START:
                    end_sequence(header_command, header_command, offset + 3)
                self.in_sequence = True
                start = dcs == DCS_WRITE_START
                chunk = []
                chunk_command = None
                chunk_offset = payload_start
                position = payload_start + 1
                while position + 3 <= payload_start + len(payload):
                    pixel = tuple(data[position:position + 3])
                    done = position + 2
                    if chunk_command is not None and command(done) != chunk_command:
                        add(Entry(KIND_PIX, start=start, pixels=chunk, avail=chunk_command,
                                  due=chunk_command, header=header_command), chunk_offset)
                        start = False
                        chunk = []
                    chunk.append(pixel)
                    chunk_command = command(done)
                    chunk_offset = done
                    position += 3
                if chunk or start:
                    last_command = chunk_command if chunk else header_command
                    add(Entry(KIND_PIX, start=start, pixels=chunk, avail=last_command,
                              due=last_command, header=header_command), chunk_offset)
                if packet_end > len(data) and reset_kind != "link":
                    self.count("trunc")
                    end_sequence(packet_last, packet_last, len(data) - 1)
            elif dcs in (DCS_COLUMNS, DCS_PAGES):
                end_sequence(header_command, packet_last, packet_end - 1)
                if limits is not None:
                    kind = KIND_COLS if dcs == DCS_COLUMNS else KIND_ROWS
                    add(Entry(kind, first=limits[0], last=limits[1], avail=packet_last, due=packet_last,
                              header=header_command), packet_end - 1)
            else:
                end_sequence(header_command, packet_last, packet_end - 1)
            if lost:
                end_sequence(packet_last, packet_last, min(packet_end, len(data)) - 1)
                self.discarding = True
                self.damaged = True
                self.new_windows = set()
            offset = packet_end

        if reset_kind == "link":
            self.reset()
        return entries


# FRAME MEMORY AND VERSIONS

NEVER = None


@dataclass
class Version:
    block: int
    pixels: list
    avail: int
    due: object
    word: object = None
    all_blocks: bool = False


def block_index(column, row):
    return row * BLOCK_COLUMNS + column


def block_address(column, row):
    bank = column % BANKS
    word = row * (BLOCK_COLUMNS // BANKS) + column // BANKS
    return (bank << 11) | word


class Frame:
    def __init__(self):
        self.words = [None] * BLOCKS
        self.versions = []

    def clear(self, colour, avail, due):
        word = blockcode.clear_word(*colour)
        self.words = [word] * BLOCKS
        self.versions.append(Version(-1, blockcode.decode(word), avail, due, word, all_blocks=True))

    def lose(self):
        self.words = [None] * BLOCKS

    def emit(self, block, new, avail, due, wild=False, optional=False):
        """Writes one block from its new pixels (index -> pixel) and the old word."""
        old = self.words[block]
        if wild or (len(new) < 8 and old is None):
            self.words[block] = None
            self.versions.append(Version(block, None, avail, NEVER))
            return None
        pixels = blockcode.decode(old) if len(new) < 8 else [None] * 8
        for index, pixel in new.items():
            pixels[index] = pixel
        word = blockcode.encode(pixels)
        self.words[block] = None if optional else word
        self.versions.append(Version(block, blockcode.decode(word), avail, NEVER if optional else due, word))
        return word

    def line(self, y):
        row = y // 2
        lower = y % 2
        pixels = []
        for column in range(BLOCK_COLUMNS):
            word = self.words[block_index(column, row)]
            decoded = blockcode.decode(word) if word is not None else [None] * 8
            pixels.extend(decoded[4 * lower:4 * lower + 4])
        return pixels


# BLOCK GATHER

class Gather:
    def __init__(self, frame):
        self.frame = frame
        self.reset()

    def reset(self):
        self.first_column = 0
        self.last_column = COLUMNS - 1
        self.first_line = 0
        self.last_line = LINES - 1
        self.x = 0
        self.y = 0
        self.pending = {}
        self.latest = 0
        self.flushed = 0
        self.pixels_after_flush = 0

    def take(self, entry):
        # A flush may start as soon as the packet header is known, so its versions may show from there.
        early = entry.avail if entry.header is None else entry.header
        if entry.kind == KIND_END:
            self.flush(early, entry.due, counted=not entry.damaged)
        elif entry.kind == KIND_COLS:
            self.flush(early, entry.due)
            self.first_column, self.last_column = entry.first, entry.last
            if not self.first_column <= self.x <= self.last_column:
                self.x = self.first_column
        elif entry.kind == KIND_ROWS:
            self.flush(early, entry.due)
            self.first_line, self.last_line = entry.first, entry.last
            if not self.first_line <= self.y <= self.last_line:
                self.y = self.first_line
        else:
            if entry.start:
                self.flush(early, entry.due)
                self.x, self.y = self.first_column, self.first_line
            for pixel in entry.pixels:
                self.write(pixel, entry)

    def write(self, pixel, entry):
        column, row = self.x // 4, self.y // 2
        index = 4 * (self.y % 2) + self.x % 4
        block = block_index(column, row)
        self.pixels_after_flush += 1
        self.pending.setdefault(block, {})[index] = (pixel, entry.uncertain)
        self.latest = max(self.latest, entry.due)
        last_of_block = self.x % 4 == 3 or self.x == self.last_column
        if last_of_block and (self.y % 2 == 1 or self.y == self.last_line):
            self.emit(block, entry.avail, entry.due)

        self.x += 1
        if self.x > self.last_column:
            self.x = self.first_column
            self.y += 1
            if self.y > self.last_line:
                self.y = self.first_line

    def emit(self, block, avail, due):
        new = self.pending.pop(block)
        marks = {mark for _, mark in new.values()}
        pixels = {index: pixel for index, (pixel, _) in new.items()}
        self.frame.emit(block, pixels, avail, due, wild=bool(marks & {"link", "overflow"}),
                        optional="core" in marks)

    def flush(self, avail, due, counted=True):
        # The host cannot see a damaged header, so the flush of its END is left out of the counts
        # that decide the host wait.
        if self.pending and counted:
            self.pixels_after_flush = 0
        for block in sorted(self.pending):
            self.flushed += int(counted)
            self.emit(block, avail, due)

    def flush_idle(self, due):
        """The idle time ran out: avail is the last pixel, due the wait that covered the idle time."""
        self.flush(self.latest, due)


# CHIP

@dataclass
class Timing:
    hsw: int = 10
    hbp: int = 30
    hfp: int = 20
    vsw: int = 2
    vbp: int = 6
    vfp: int = 5

    @property
    def line_length(self):
        return self.hsw + self.hbp + COLUMNS + self.hfp

    @property
    def frame_lines(self):
        return self.vsw + self.vbp + LINES + self.vfp

    @property
    def first_active_line(self):
        return self.vsw + self.vbp

    def outputs(self, h, v):
        """Panel signals (hs, vs, de) for pixel h of line v counted from frame start."""
        hs = 0 if h < self.hsw else 1
        vs = 0 if v < self.vsw else 1
        active_h = self.hsw + self.hbp <= h < self.hsw + self.hbp + COLUMNS
        active_v = self.vsw + self.vbp <= v < self.vsw + self.vbp + LINES
        return hs, vs, int(active_h and active_v)

    def te(self, v):
        return int(not (self.vsw + self.vbp <= v < self.vsw + self.vbp + LINES))

    def line_start_cycles(self):
        return 8 * (self.hsw + self.hbp)


class Chip:
    def __init__(self):
        self.frame = Frame()
        self.gather = Gather(self.frame)
        self.link = PacketUnit()
        self.registers = {addr: reset for addr, (_, _, _, reset) in REGISTERS.items()}

    @property
    def idle_cycles(self):
        return 16 * self.registers[ADDRESS["IDLE"]]

    @property
    def fill(self):
        red_green = self.registers[ADDRESS["FILL_RG"]]
        return (red_green >> 8, red_green & 0xFF, self.registers[ADDRESS["FILL_B"]])

    @property
    def timing(self):
        r = self.registers
        return Timing(r[2], r[3], r[4], r[5], r[6], r[7])

    def ring_write(self, addr, data):
        if addr not in REGISTERS:
            return
        name, access, mask, _ = REGISTERS[addr]
        if access == "RW":
            self.registers[addr] = data & mask
        if name == "MEMCMD" and data & MEMCMD_COUNTERS:
            self.link.clear_counters()

    def ring_reset(self):
        for addr, (_, access, _, reset) in REGISTERS.items():
            if access == "RW":
                self.registers[addr] = reset

    def burst(self, data, commands, uncertain_from=None, reset_at=None, reset_kind=""):
        entries = self.link.burst(data, commands, uncertain_from, reset_at, reset_kind)
        for entry in entries:
            if entry.kind == KIND_RESET:
                self.gather.reset()
            else:
                self.gather.take(entry)
        return entries

    def power_on_reset(self):
        self.gather.reset()
        self.link.reset()
        self.registers = {addr: reset for addr, (_, _, _, reset) in REGISTERS.items()}

    def idle_flush(self, due):
        self.gather.flush_idle(due)

    def pending(self):
        return bool(self.gather.pending)

    def clear(self, avail, due):
        self.frame.clear(self.fill, avail, due)

    def bist(self):
        self.frame.lose()
