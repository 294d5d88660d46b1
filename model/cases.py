import argparse
import pathlib
import random

from . import blockcode
from .ddic_model import (
    ADDRESS, BIST_BUSY, BIST_DONE, BIST_PASS, CORE_PERIOD_NS, COLUMNS, CTRL_CORE_RST, CTRL_DISP_ON,
    CTRL_LINK_RST, Chip, DCS_WRITE_CONTINUE, DCS_WRITE_START, DT_DCS_LONG, DT_GENERIC_LONG,
    LINK_PERIOD_NS, MEMCMD_CLEAR, MEMCMD_COUNTERS, NEVER, REGISTERS, RING_IGNORED, RING_PERIOD_NS,
    RING_WRITE, STATUS_CLEAR_BUSY, STATUS_CORE_RESET, STATUS_LINK_RESET, STATUS_OVERFLOW, Timing,
    bad_crc, blanking_packet, block_index, burst_bytes, column_set, dcs_long, dcs_short,
    end_of_transmission, flip_bits, long_packet, null_packet, page_set, words_of, write_continue,
    write_start,
)

COMMAND = "make cases"

# BENCH OPCODES
LINK_WORD = 0x00
LINK_IDLE = 0x01
LINK_CLOCK = 0x02
RING_WRITE_OP = 0x03
RING_READ_OP = 0x04
POLL = 0x05
RING_RAW = 0x06
RING_RESET_FRAME = 0x07
WAIT_NS = 0x08
WAIT_LINE = 0x09
RST_N = 0x0A
CHECK = 0x0B
LINK_MARK_BEGIN = 0x0C
LINK_MARK_END = 0x0D
FIGURE_OVERFLOWS = 0x0E
FIGURE_LATENCY = 0x0F
NOTE = 0x10
END = 0x11
WATCHDOG = 0x12
SHOWN = 0x13

NEVER_INDEX = 0xFFFFF
LINE_NS = 540 * 8 * CORE_PERIOD_NS
RING_FRAME_NS = 26 * RING_PERIOD_NS
FLUSH_WAIT_NS = 8000.0
HOST_WAIT_NS = 6500.0
FAST_TIMING = Timing(hsw=10, hbp=30, hfp=20, vsw=1, vbp=1, vfp=5)
# The paced burst starts this long after the panel line, so that the first block is written
# about 24 core cycles after its refresh read and the writes then gain on the reads.
CHASE_DELAY_NS = 3380.0
# The BIST and clear commands go out on the ring this many link words before a full line of
# pixels ends, so that BIST starts about 2 us into the flush of that line.
FLUSH_LEAD_WORDS = 17


class Program:
    def __init__(self, name, watchdog_us):
        self.name = name
        self.chip = Chip()
        self.commands = []
        self.now = 0.0
        self.last_link = 0.0
        self.display_start = None
        self.line_ns = LINE_NS
        self.steps = 0
        self.offered = 0
        self.flush_done = 0.0
        self.emit(WATCHDOG, watchdog_us, f"watchdog {watchdog_us} us")

    # COMMAND LIST

    def emit(self, opcode, argument=0, comment=""):
        self.commands.append(((opcode << 56) | argument, comment))
        return len(self.commands) - 1

    def advance(self, duration, idle_wait=False):
        self.now += duration
        if not self.chip.pending() or idle_wait:
            return
        idle = self.chip.idle_cycles * CORE_PERIOD_NS
        if idle and self.now - self.last_link > 0.7 * idle - 1000.0:
            raise RuntimeError(f"{self.name}: pixels pending near the idle time at {self.now:.0f} ns")

    def note(self, text):
        self.steps += 1
        self.emit(NOTE, self.steps, text)

    # RING

    def ring_write(self, name, data):
        addr = ADDRESS[name] if isinstance(name, str) else name
        index = self.emit(RING_WRITE_OP, (addr << 16) | data,
                          f"write {REGISTERS.get(addr, ('unlisted',))[0]} {data:#06x}")
        self.chip.ring_write(addr, data)
        if addr == ADDRESS["CTRL"]:
            if data & CTRL_DISP_ON and not data & CTRL_CORE_RST:
                if self.display_start is None:
                    self.display_start = self.now + RING_FRAME_NS
            else:
                self.display_start = None
        self.advance(RING_FRAME_NS)
        return index

    def ring_read(self, name, expected, mask=0xFFFF):
        addr = ADDRESS[name] if isinstance(name, str) else name
        label = REGISTERS.get(addr, ("unlisted",))[0]
        index = self.emit(RING_READ_OP, (mask << 32) | (addr << 16) | (expected & 0xFFFF),
                          f"read {label} expect {expected:#06x} mask {mask:#06x}")
        self.advance(2 * RING_FRAME_NS)
        return index

    def poll(self, name, mask, value, timeout_us, estimate_us, busy_bit=None):
        """Repeats a read until it matches; with busy_bit the display must stay black while busy."""
        addr = ADDRESS[name]
        black = 0 if busy_bit is None else busy_bit + 1
        argument = (mask << 40) | (value << 24) | (addr << 16) | (black << 12) | timeout_us
        index = self.emit(POLL, argument, f"poll {name} & {mask:#06x} == {value:#06x}")
        self.advance(estimate_us * 1000.0)
        return index

    def ring_raw(self, bits, length, comment):
        self.emit(RING_RAW, (length << 48) | bits, comment)
        self.advance((length + 2) * RING_PERIOD_NS)

    def ring_reset_frame(self):
        self.emit(RING_RESET_FRAME, 0, "ring reset frame")
        self.chip.ring_reset()
        self.display_start = None
        self.advance(RING_FRAME_NS)

    # WAITS AND RESETS

    def wait_ns(self, duration, idle_wait=False):
        index = self.emit(WAIT_NS, int(duration), f"wait {duration / 1000.0:.1f} us")
        self.advance(duration, idle_wait)
        return index

    def wait_line(self, line):
        index = self.emit(WAIT_LINE, line, f"wait for panel line {line}")
        target = self.display_start + 1000.0 + line * self.line_ns
        self.advance(max(0.0, target - self.now))
        return index

    def idle_wait(self):
        """Waits out the idle time, so that pending pixels are flushed."""
        duration = self.chip.idle_cycles * CORE_PERIOD_NS + 3000.0
        index = self.wait_ns(duration, idle_wait=True)
        self.chip.idle_flush(index)
        self.flush_done = self.now + FLUSH_WAIT_NS - 3000.0
        return index

    def reset_pin(self, level):
        self.emit(RST_N, level, f"rst_n {level}")
        self.advance(2 * RING_PERIOD_NS)
        if not level:
            self.display_start = None

    def check(self, enabled):
        self.emit(CHECK, int(enabled), "pixel check " + ("on" if enabled else "off"))

    def version_count(self):
        return len(self.chip.frame.versions)

    def shown(self, first, last, text):
        """The final block versions in first..last-1 must have reached the panel after their due time."""
        self.emit(SHOWN, (first << 20) | last, f"panel showed {text}")

    # LINK

    def link_idle(self, cycles):
        self.emit(LINK_IDLE, cycles, f"link idle {cycles}")
        self.advance(cycles * LINK_PERIOD_NS)

    def link_clock(self, run):
        self.emit(LINK_CLOCK, int(run), "link clock " + ("start" if run else "stop"))

    def burst(self, packets, reset_word=None, reset_kind="", background=(), comment="",
              host_wait=FLUSH_WAIT_NS):
        """Sends one burst; a reset lands 75 to 200 words after reset_word.

        Background ring writes (word offset, register, data) start between the link words without
        a gap in link_valid. After a burst that flushed, pixels wait host_wait from its end.
        """
        # The host waits after a flush before it writes again at full rate.
        if self.now < self.flush_done:
            self.wait_ns(self.flush_done - self.now)
        data = burst_bytes(packets)
        words = words_of(data)
        starts = {}
        for offset, name, value in background:
            starts.setdefault(offset, []).append((name, value))
        commands = []
        for i, word in enumerate(words):
            for name, value in starts.get(i, []):
                self.emit(RING_WRITE_OP, (1 << 40) | (ADDRESS[name] << 16) | value,
                          f"background write {name} {value:#06x}")
            last = int(i == len(words) - 1)
            commands.append(self.emit(LINK_WORD, (last << 32) | word, comment if i == 0 else ""))
        uncertain_from = reset_at = None
        if reset_word is not None:
            uncertain_from = 4 * (reset_word + 75)
            reset_at = 4 * (reset_word + 200)
        if reset_kind == "overflow":
            uncertain_from = 0
        flushed = self.chip.gather.flushed
        self.chip.burst(data, commands, uncertain_from, reset_at, reset_kind)
        self.advance(len(words) * LINK_PERIOD_NS, idle_wait=True)
        self.last_link = self.now
        if self.chip.gather.flushed > flushed:
            if self.chip.gather.pixels_after_flush and reset_kind != "link":
                raise RuntimeError(f"{self.name}: pixels follow a flush inside one burst")
            self.flush_done = self.now + host_wait
        for packet in packets:
            if len(packet) > 4 and packet[0] & 0x3F == DT_DCS_LONG and packet[4] in (DCS_WRITE_START, DCS_WRITE_CONTINUE):
                self.offered += (len(packet) - 7) // 3
        return commands[0]

    # COMMON STEPS

    def program_timing(self, timing):
        for name in ("HSW", "HBP", "HFP", "VSW", "VBP", "VFP"):
            self.ring_write(name, getattr(timing, name.lower()))
        self.line_ns = timing.line_length * 8 * CORE_PERIOD_NS

    def clear_memory(self, colour):
        self.ring_write("FILL_RG", (colour[0] << 8) | colour[1])
        self.ring_write("FILL_B", colour[2])
        start = self.ring_write("MEMCMD", MEMCMD_CLEAR)
        self.poll("STATUS", STATUS_CLEAR_BUSY, STATUS_CLEAR_BUSY, 40, 3)
        done = self.poll("STATUS", STATUS_CLEAR_BUSY, 0, 500, 230)
        self.chip.clear(start, done)
        return done

    def setup(self, timing=FAST_TIMING, idle=None, colour=(0x20, 0x40, 0x60), display=True):
        self.note("setup")
        self.program_timing(timing)
        if idle is not None:
            self.ring_write("IDLE", idle)
        self.clear_memory(colour)
        if display:
            self.display_on()

    def display_on(self):
        self.ring_write("CTRL", CTRL_DISP_ON)

    def active_line(self, line):
        return self.chip.timing.first_active_line + line

    def finish(self, end=True):
        self.note("final checks")
        counters = self.chip.link.counters
        for name, key in (("ECC1", "ecc1"), ("ECC2", "ecc2"), ("CRC", "crc"), ("TRUNC", "trunc")):
            self.poll(name, 0xFF, counters[key], 20, 3)
        self.ring_read("OVF", 0, 0xFF)
        self.ring_read("STATUS", 0, 0x01)
        if end:
            self.emit(END, 0, "end")

    # OUTPUT

    def write(self, folder):
        folder = pathlib.Path(folder)
        made = f"// made by {COMMAND} (python3 -m model.cases)\n"
        with open(folder / f"{self.name}.stim.hex", "w") as stimulus:
            stimulus.write(made)
            for value, comment in self.commands:
                text = f"{value:x}"
                stimulus.write(f"{text}  // {comment}\n" if comment else text + "\n")
        with open(folder / f"{self.name}.versions.hex", "w") as versions:
            versions.write(made)
            for version in self.chip.frame.versions:
                flags = (int(version.pixels is None)) | (int(version.all_blocks) << 1)
                block = 0 if version.all_blocks else version.block
                due = NEVER_INDEX if version.due is NEVER else version.due
                pixels = blockcode.block_bits(version.pixels) if version.pixels else 0
                header = (flags << 56) | (block << 40) | (version.avail << 20) | due
                versions.write(f"{header:016x}{pixels:048x}\n")
            versions.write(f"{0xFF << 56:016x}{0:048x}\n")


# PIXEL CONTENT

def tie_blocks(count=8):
    """Blocks whose two modes have the same error but decode differently, so the tie rule shows."""
    rng = random.Random(11)
    levels = [0, 4, 8, 50, 64, 100, 128, 192, 252, 255]
    found = []
    while len(found) < count:
        colours = [tuple(rng.choice(levels) for _ in range(3)) for _ in range(rng.choice([2, 3]))]
        pixels = [rng.choice(colours) for _ in range(8)]
        range_fit = blockcode.fit(pixels, blockcode.MODE_RANGE)
        luma_fit = blockcode.fit(pixels, blockcode.MODE_LUMA)
        if range_fit[0] != luma_fit[0]:
            continue
        if blockcode.decode(blockcode.pack(0, *range_fit[1:])) != blockcode.decode(blockcode.pack(1, *luma_fit[1:])):
            found.append(pixels)
    return found


TIES = tie_blocks()


def image(seed, columns, lines):
    """Block-wise mix of flat, gradient, two-colour, noisy and mode-tie areas."""
    rng = random.Random(seed)
    rows = []
    styles = {}
    for y in range(lines):
        row = []
        for x in range(columns):
            key = (x // 4, y // 2)
            if key not in styles:
                styles[key] = (rng.randrange(5), [rng.randrange(256) for _ in range(6)])
            style, base = styles[key]
            if style == 0:
                pixel = tuple(base[:3])
            elif style == 1:
                pixel = tuple((base[c] + 9 * (x % 4) + 23 * (y % 2)) & 0xFF for c in range(3))
            elif style == 2:
                pixel = tuple(base[:3]) if (x + y) % 3 else tuple(base[3:])
            elif style == 3:
                pixel = TIES[base[0] % len(TIES)][4 * (y % 2) + x % 4]
            else:
                pixel = tuple(rng.randrange(256) for _ in range(3))
            row.append(pixel)
        rows.append(row)
    return rows


def region(seed, first_column, last_column, first_line, last_line):
    picture = image(seed, last_column - first_column + 1, last_line - first_line + 1)
    return [pixel for row in picture for pixel in row]


# RUNS

def full_load():
    program = Program("full_load", 2000)
    program.setup()
    program.note("full-width lines at the link peak, 16 lines per burst")
    program.emit(LINK_MARK_BEGIN, 0, "link time starts")
    for number in range(4):
        picture = image(100 + number, COLUMNS, 16)
        packets = []
        if number == 0:
            packets += [column_set(0, COLUMNS - 1), page_set(0, 15)]
        packets.append(write_start(picture[0]))
        packets += [write_continue(row) for row in picture[1:]]
        packets.append(end_of_transmission())
        program.burst(packets, comment=f"pass {number}")
        program.link_idle(16)
    program.emit(LINK_MARK_END, program.offered, f"{program.offered} pixels offered")

    # The 16-cycle gap before each burst keeps this part near 63 Mpx/s, so it stays out of the
    # rate figure. EoTp, null and blanking packets split every upper line from its lower line. A
    # sequence ended there would flush the upper line in the foreground and overflow the FIFO.
    program.note("one line per burst, each closed by an EoTp")
    for number in range(4, 8):
        picture = image(100 + number, COLUMNS, 16)
        for line, row in enumerate(picture):
            packet = write_start(row) if number == 4 and line == 0 else write_continue(row)
            if line % 2 == 0:
                packets = [packet, null_packet(line), end_of_transmission()]
            else:
                packets = [blanking_packet(line), packet, end_of_transmission()]
            program.burst(packets, comment=f"pass {number} line {line}")
            program.link_idle(16)
    program.wait_line(program.active_line(16))
    program.emit(FIGURE_LATENCY, 0, "refresh latency figure")
    program.emit(FIGURE_OVERFLOWS, 0, "overflow figure")
    program.finish()
    return program


def chase(program, row, slip, delay_ns=CHASE_DELAY_NS):
    """Writes the lower line of a block row while the refresh reads that row, block for block.

    The refresh reads one block every 32 core cycles. The lower pixels of each block go in their
    own 0x3C packet, padded with a null packet, and gain slip bytes per block on the reads, so the
    write of some block is queued in the very cycle in which the refresh reads it. The row first
    gets a picture of its own, so that the word of a neighbouring block never passes for an old one.
    """
    program.note(f"lower line of block row {row} written in step with its refresh reads")
    upper, lower = 2 * row, 2 * row + 1
    before = region(900 + row, 0, COLUMNS - 1, upper, lower)
    pixels = region(950 + row, 0, COLUMNS - 1, upper, lower)

    # The upper line waits in buffer A until the panel reaches the row, so the idle time is off.
    idle_time = program.chip.registers[ADDRESS["IDLE"]]
    program.ring_write("IDLE", 0)
    program.burst([column_set(0, COLUMNS - 1), page_set(upper, lower), write_start(before + pixels[:COLUMNS]),
                   end_of_transmission()])
    program.link_idle(16)
    program.wait_line(program.active_line(upper))
    program.wait_ns(delay_ns)

    block_bytes = 32 * CORE_PERIOD_NS / LINK_PERIOD_NS * 4 - slip
    packets = []
    sent = 0
    for column in range(COLUMNS // 4):
        packets.append(write_continue(pixels[COLUMNS + 4 * column:COLUMNS + 4 * column + 4]))
        filler = round((column + 1) * block_bytes) - sent - len(packets[-1]) - len(null_packet(0))
        packets.append(null_packet(filler))
        sent += len(packets[-2]) + len(packets[-1])
    program.burst(packets, comment="paced lower line")
    program.link_idle(16)
    program.ring_write("IDLE", idle_time)
    program.wait_line(program.active_line(lower + 1))


def partial_load():
    program = Program("partial_load", 2000)
    program.setup()
    program.note("120x80 window at column 100, line 11; one row every four panel lines")
    first_line = 11
    program.burst([column_set(100, 219), page_set(first_line, first_line + 79), end_of_transmission()])
    program.link_idle(16)
    for number in range(4):
        program.wait_line(program.active_line(4 * number))
        row = region(200 + number, 100, 219, 0, 0)
        packet = write_start(row) if number == 0 else write_continue(row)
        program.burst([packet, end_of_transmission()], comment=f"window row {number}")
        program.link_idle(16)
        if program.chip.pending():
            program.idle_wait()
    program.wait_line(program.active_line(16))

    chase(program, 9, slip=1.0)
    chase(program, 11, slip=0.7)
    program.finish()
    return program


def idle():
    program = Program("idle", 2000)
    program.setup(idle=32, display=False)
    program.note("picture on the top 16 lines, then the link clock stops")
    picture = image(300, COLUMNS, 16)
    packets = [column_set(0, COLUMNS - 1), page_set(0, 15), write_start(picture[0])]
    packets += [write_continue(row) for row in picture[1:]]
    program.burst(packets + [end_of_transmission()])
    program.link_idle(16)
    program.link_clock(False)
    program.wait_ns(5000)
    program.display_on()

    # Nothing follows the 0x2C, and the clock stops after the 8 cycles that the bridge must give,
    # so only the idle time can bring line 4 out of buffer A.
    program.note("upper line 4 alone, flushed by the idle time with the link clock stopped")
    program.link_clock(True)
    program.link_idle(16)
    first = program.version_count()
    program.burst([column_set(0, COLUMNS - 1), page_set(4, 11), write_start(region(310, 0, COLUMNS - 1, 4, 4))],
                  comment="window lines 4 to 11, line 4 alone")
    program.link_clock(False)
    program.idle_wait()
    last = program.version_count()

    program.note("refresh alone")
    program.wait_line(program.active_line(16))
    program.shown(first, last, "line 4 after the idle time")
    program.finish()
    return program


def bist():
    program = Program("bist", 2000)
    program.setup(colour=(0x50, 0x90, 0xD0))
    program.note("picture on the top lines before the test")
    program.burst([column_set(0, 239), page_set(0, 7), write_start(region(400, 0, 239, 0, 7)),
                   end_of_transmission()])
    program.link_idle(16)
    program.wait_line(program.active_line(1))

    program.note("BIST over addresses 0 to 63 of every SRAM with refresh running")
    program.ring_write("BIST_SEL", 0xFFF)
    program.ring_write("BIST_LO", 0)
    program.ring_write("BIST_HI", 63)
    program.check(False)
    program.ring_write("BIST_CMD", 1)
    program.poll("BIST_STAT", BIST_BUSY, BIST_BUSY, 40, 3, busy_bit=0)
    program.poll("BIST_STAT", BIST_DONE, BIST_DONE, 1500, 100, busy_bit=0)
    program.ring_read("BIST_STAT", BIST_DONE | BIST_PASS, 0xFFF7)
    program.chip.bist()

    program.note("second BIST on banks 0 and 1 reads busy and not done while it runs")
    program.ring_write("BIST_SEL", 0x003)
    program.ring_write("BIST_CMD", 1)
    program.poll("BIST_STAT", BIST_BUSY | BIST_DONE | BIST_PASS, BIST_BUSY, 40, 3, busy_bit=0)
    program.poll("BIST_STAT", BIST_DONE, BIST_DONE, 1500, 15, busy_bit=0)
    program.ring_read("BIST_STAT", BIST_DONE | BIST_PASS, 0xFFF7)
    program.ring_write("BIST_SEL", 0xFFF)
    program.chip.bist()

    program.note("clear to a new colour with the display on")
    colour = (0xE0, 0x30, 0x10)
    program.ring_write("FILL_RG", (colour[0] << 8) | colour[1])
    program.ring_write("FILL_B", colour[2])
    start = program.ring_write("MEMCMD", MEMCMD_CLEAR)
    program.poll("STATUS", STATUS_CLEAR_BUSY, STATUS_CLEAR_BUSY, 40, 3, busy_bit=1)
    done = program.poll("STATUS", STATUS_CLEAR_BUSY, 0, 500, 230, busy_bit=1)
    program.chip.clear(start, done)

    # The block row in which the clear ended stays black, so checking resumes a row later.
    program.wait_ns(2 * program.line_ns)
    program.check(True)

    program.note("window after the test")
    program.burst([column_set(100, 339), page_set(12, 15), write_start(region(401, 100, 339, 12, 15)),
                   end_of_transmission()])
    program.link_idle(16)
    program.wait_line(program.active_line(16))

    # Line 20 alone is ended by a DCS short write, so its blocks are flushed in the foreground.
    # BIST of the unused words of banks 8 and 9 arrives during the flush and keeps the blocks that
    # reached the write queue there, and the clear arrives while BIST still runs. Row 10 may end
    # with any mix of new pixels and fill colour, and every other block with the fill colour.
    program.note("BIST and a memory clear started during the flush of line 20")
    colour = (0x18, 0xA8, 0x48)
    program.check(False)
    program.ring_write("FILL_RG", (colour[0] << 8) | colour[1])
    program.ring_write("FILL_B", colour[2])
    program.ring_write("BIST_SEL", 0x300)
    program.ring_write("BIST_LO", 1920)
    program.ring_write("BIST_HI", 2047)
    program.burst([column_set(0, COLUMNS - 1), page_set(20, 21), end_of_transmission()])
    program.link_idle(16)
    line = write_start(region(402, 0, COLUMNS - 1, 20, 20))
    lead = len(line) // 4 - FLUSH_LEAD_WORDS
    first = program.burst([line, dcs_short(0x29), end_of_transmission()],
                          background=[(lead, "BIST_CMD", 1), (lead, "MEMCMD", MEMCMD_CLEAR)])
    start = next(index for index in range(first, len(program.commands))
                 if program.commands[index][1].startswith("background write MEMCMD"))
    program.link_idle(16)
    program.poll("STATUS", STATUS_CLEAR_BUSY, STATUS_CLEAR_BUSY, 40, 6, busy_bit=1)
    done = program.poll("STATUS", STATUS_CLEAR_BUSY, 0, 500, 250, busy_bit=1)
    program.ring_read("BIST_STAT", BIST_DONE | BIST_PASS, 0xFFF7)
    program.chip.clear(start, done)
    for column in range(COLUMNS // 4):
        program.chip.frame.emit(block_index(column, 10), {}, start, NEVER, wild=True)

    # A new frame brings block row 0 to the panel at once.
    program.ring_write("CTRL", 0)
    program.display_on()
    program.check(True)
    program.wait_line(program.active_line(2))
    program.finish()
    return program


def windows():
    program = Program("windows", 2000)
    program.setup(idle=64, display=False)
    chip = program.chip

    # The 0x2A ends the sequence with all of line 2 waiting in buffer A. After the host wait the
    # merge reads of line 3 start at block 60, and they must find the flushed words of line 2.
    program.note("flush of line 2 ahead of the merge reads of line 3")
    first = program.version_count()
    program.burst([column_set(0, COLUMNS - 1), page_set(2, 3), write_start(region(520, 0, COLUMNS - 1, 2, 2)),
                   end_of_transmission()], comment="line 2 alone")
    program.link_idle(16)
    program.burst([column_set(240, COLUMNS - 1), page_set(3, 3), end_of_transmission()], host_wait=HOST_WAIT_NS,
                  comment="window commands during the host wait")
    program.link_idle(16)
    program.burst([write_start(region(521, 240, COLUMNS - 1, 3, 3)), end_of_transmission()],
                  comment="line 3 from column 240 at the link peak")
    program.link_idle(16)
    merged = (first, program.version_count())
    program.display_on()

    program.note("clipped window, then discarded window commands")
    program.burst([column_set(440, 0x3FF), page_set(0, 0xFFFF), write_start(region(500, 440, 479, 0, 1)),
                   end_of_transmission()], comment="columns 440..1023, lines 0..65535")
    program.link_idle(16)
    short_columns = dcs_long(0x2A, [0, 1, 0])
    program.burst([column_set(100, 50), page_set(319, 318), short_columns, bad_crc(column_set(470, 479)),
                   write_start(region(501, 440, 459, 0, 0)), end_of_transmission()],
                  comment="start after end for columns and for the last lines, three parameters, CRC error")
    program.link_idle(16)
    program.idle_wait()

    program.note("odd first line, even last line, unaligned columns")
    program.burst([column_set(6, 121), page_set(1, 6), write_start(region(502, 6, 121, 1, 6)),
                   end_of_transmission()])
    program.link_idle(16)

    program.note("one pixel wide")
    program.burst([column_set(150, 150), page_set(2, 7), write_start(region(503, 150, 150, 2, 7)),
                   end_of_transmission()])
    program.link_idle(16)

    program.note("back-to-back windows sharing block 50 of row 2")
    program.burst([column_set(200, 201), page_set(4, 5), write_start(region(504, 200, 201, 4, 5)),
                   column_set(202, 206), page_set(4, 4), write_start(region(505, 202, 206, 4, 4)),
                   end_of_transmission()])
    program.link_idle(16)

    # A full block needs no merge read, so the gather keeps up with the link here.
    program.note("one block rewritten 32 times at the link peak")
    program.burst([column_set(400, 403), page_set(2, 3), write_start(region(510, 400, 403, 0, 63)),
                   end_of_transmission()])
    program.link_idle(16)

    # On a short one-pixel column every block merges and waits for its own previous write, so
    # the job slots are full when the sequence ends with an upper pixel still waiting.
    program.note("short one-pixel columns ended on an upper line with the job slots full")
    for number, (column, lines, count) in enumerate([(300, 6, 25), (304, 6, 31), (308, 4, 25), (312, 8, 33)]):
        program.burst([column_set(column, column), page_set(0, lines - 1),
                       write_start(region(511 + number, column, column, 0, count - 1)),
                       dcs_short(0x29), end_of_transmission()])
        program.link_idle(16)

    program.note("sequence stopped mid line, flushed by the idle time, then continued")
    pixels = region(507, 240, 479, 12, 15)
    program.burst([column_set(240, 479), page_set(12, 15), write_start(pixels[:580]),
                   end_of_transmission()])
    program.link_idle(16)
    program.link_clock(False)
    program.idle_wait()
    program.link_clock(True)
    program.link_idle(16)
    program.burst([write_continue(pixels[580:]), end_of_transmission()])
    program.link_idle(16)

    program.note("interrupted sequence, then a new window after the wait")
    program.burst([column_set(0, 239), page_set(12, 15), write_start(region(508, 0, 239, 12, 12)),
                   dcs_short(0x29), end_of_transmission()])
    program.link_idle(16)
    program.wait_ns(8000)
    program.burst([column_set(0, 239), page_set(13, 15), write_start(region(509, 0, 239, 13, 15)),
                   end_of_transmission()])
    program.link_idle(16)

    # With the idle time at its maximum only rule 2 can bring the last line to the panel.
    program.note("480x3 window as the last traffic, then the link clock stops")
    program.ring_write("IDLE", 0xFFFF)
    program.burst([column_set(0, 479), page_set(8, 10), write_start(region(506, 0, 479, 8, 10)),
                   end_of_transmission()])
    program.link_idle(16)
    program.link_clock(False)
    if chip.pending():
        raise RuntimeError("windows: pixels left pending")

    program.wait_line(program.active_line(16))
    program.shown(*merged, "lines 2 and 3 of the merge after the flush")
    program.finish()
    return program


def errors():
    program = Program("errors", 2000)
    program.setup(idle=64)
    pixels = {line: region(600 + line, 0, 59, line, line) for line in range(12)}

    program.note("single-bit header errors in data and parity bits")
    program.burst([flip_bits(column_set(0, 59), 9), flip_bits(page_set(0, 11), 26),
                   flip_bits(write_start(pixels[0]), 3), write_continue(pixels[1]),
                   end_of_transmission()])
    program.link_idle(16)

    program.note("two-bit header error drops the rest of the burst")
    program.burst([write_continue(pixels[2]), write_continue(pixels[3]),
                   flip_bits(write_continue(pixels[4]), 1, 17), write_continue(pixels[5]),
                   end_of_transmission()])
    program.link_idle(16)
    program.burst([column_set(0, 59), page_set(4, 11), write_start([]), end_of_transmission()],
                  comment="new window at line 4")
    program.link_idle(16)

    program.note("CRC error keeps the pixels and the sequence")
    program.burst([bad_crc(write_continue(pixels[4])), write_continue(pixels[5]), end_of_transmission()])
    program.link_idle(16)

    program.note("packet cut short by the end of the burst")
    cut = write_continue(pixels[6])[:96]
    program.burst([cut], comment="30 pixels and one byte of the next")
    program.link_idle(16)
    program.burst([column_set(30, 59), page_set(6, 6), write_start(pixels[6][30:]), end_of_transmission()],
                  comment="the rest of line 6 after both window commands")
    program.link_idle(16)
    program.burst([column_set(0, 59), page_set(7, 11), write_start(pixels[7]), end_of_transmission()],
                  comment="line 7 after both window commands")
    program.link_idle(16)

    program.note("window command with a CRC error, ignored packets inside a sequence")
    program.burst([bad_crc(column_set(100, 200)), end_of_transmission()])
    program.link_idle(16)
    program.burst([column_set(0, 59), page_set(8, 11), write_start(pixels[8]),
                   null_packet(10), write_continue(pixels[9]), blanking_packet(6), end_of_transmission(),
                   write_continue(pixels[10]), long_packet(DT_GENERIC_LONG, [1, 2, 3]),
                   end_of_transmission()], comment="generic long write ends the sequence at line 10")
    program.link_idle(16)
    program.burst([write_continue(pixels[11]), end_of_transmission()], comment="continues at line 11")
    program.link_idle(16)

    program.note("counters saturate at 255")
    program.burst([flip_bits(end_of_transmission(), i % 30) for i in range(260)] +
                  [bad_crc(null_packet(0)) for _ in range(260)])
    program.link_idle(16)

    program.note("clean window after the errors")
    program.burst([column_set(64, 127), page_set(12, 15), write_start(region(612, 64, 127, 12, 15)),
                   end_of_transmission()])
    program.link_idle(16)

    # Every lower pixel of a one-pixel column merges the block that the pixel before it wrote,
    # so the drain is far below the link rate and the FIFO must drop entries.
    program.note("FIFO overflow on a one-pixel window at the link peak, then the block rewritten")
    column = [(i * 37 % 256, i * 91 % 256, i * 13 % 256) for i in range(1000)]
    program.burst([column_set(400, 400), page_set(14, 15), write_start(column), end_of_transmission()],
                  reset_kind="overflow")
    program.link_idle(16)
    program.wait_ns(20000)
    program.burst([column_set(400, 403), page_set(14, 15), write_start(region(613, 400, 403, 14, 15)),
                   end_of_transmission()])
    program.link_idle(16)

    program.wait_line(program.active_line(16))
    program.note("final checks")
    counters = program.chip.link.counters
    for name, key in (("ECC1", "ecc1"), ("ECC2", "ecc2"), ("CRC", "crc"), ("TRUNC", "trunc")):
        program.poll(name, 0xFF, counters[key], 20, 3)
    program.poll("STATUS", STATUS_OVERFLOW, STATUS_OVERFLOW, 20, 3)
    program.note("counters clear")
    program.ring_write("MEMCMD", MEMCMD_COUNTERS)
    for name in ("ECC1", "ECC2", "CRC", "TRUNC", "OVF"):
        program.poll(name, 0xFF, 0, 20, 3)

    # The header errors arrive before the next ring frame, so a clear that is sent late removes them.
    program.note("header errors counted right after a counter clear")
    program.ring_write("MEMCMD", MEMCMD_COUNTERS)
    program.wait_ns(2000)
    program.burst([flip_bits(end_of_transmission(), 4), flip_bits(end_of_transmission(), 27)])
    program.link_idle(16)
    counters = program.chip.link.counters
    for name, key in (("ECC1", "ecc1"), ("ECC2", "ecc2"), ("CRC", "crc"), ("TRUNC", "trunc")):
        program.poll(name, 0xFF, counters[key], 20, 3)
    program.emit(END, 0, "end")
    return program


def resets():
    program = Program("resets", 3000)
    chip = program.chip
    program.note("rst_n with every clock running, ring write in the first cycle after the release")
    program.reset_pin(0)
    program.wait_ns(1000)
    program.reset_pin(1)
    program.ring_write("HSW", 8)
    program.ring_read("HSW", 8)

    timing = Timing(hsw=8, hbp=24, hfp=28, vsw=1, vbp=1, vfp=3)
    program.setup(timing=timing, colour=(0x30, 0x50, 0x70))

    program.note("link reset alone in the middle of a 0x2C packet")
    program.burst([column_set(0, 479), page_set(0, 3), write_start(region(700, 0, 479, 0, 3)),
                   end_of_transmission()], reset_word=400, reset_kind="link",
                  background=[(400, "CTRL", CTRL_DISP_ON | CTRL_LINK_RST)])
    program.link_idle(16)
    program.ring_write("CTRL", CTRL_DISP_ON)
    program.poll("STATUS", STATUS_LINK_RESET, 0, 40, 3)
    program.link_idle(16)
    program.burst([column_set(0, 479), page_set(0, 3), end_of_transmission()],
                  comment="first burst after the link reset")
    program.link_idle(16)
    program.burst([write_start(region(701, 0, 479, 0, 3)), end_of_transmission()])
    program.link_idle(16)
    program.wait_line(program.active_line(4))

    program.note("core reset alone in mid traffic, released while the packet runs on")
    program.burst([column_set(0, 479), page_set(2, 5), write_start(region(702, 0, 479, 2, 5)),
                   end_of_transmission()], reset_word=400, reset_kind="core",
                  background=[(400, "CTRL", CTRL_DISP_ON | CTRL_CORE_RST), (400, "CTRL", CTRL_DISP_ON),
                              (400, "HFP", 36)])
    chip.ring_write(ADDRESS["HFP"], 36)
    program.line_ns = chip.timing.line_length * 8 * CORE_PERIOD_NS
    program.display_start = program.now
    program.link_idle(16)
    program.poll("STATUS", STATUS_CORE_RESET, 0, 40, 3)
    program.link_idle(16)
    program.burst([column_set(0, 479), page_set(2, 3), write_start(region(703, 0, 479, 2, 3)),
                   end_of_transmission()], comment="first window after the core reset")
    program.link_idle(16)
    program.wait_line(program.active_line(6))

    program.note("rst_n with the link clock held, ring frame ignored while in reset")
    program.link_clock(False)
    program.reset_pin(0)
    chip.registers = {addr: reset for addr, (_, _, _, reset) in REGISTERS.items()}
    chip.gather.reset()
    chip.link.discarding = True
    chip.link.in_sequence = False
    program.emit(RING_WRITE_OP, (ADDRESS["HSW"] << 16) | 77, "write HSW during reset")
    program.advance(RING_FRAME_NS)
    program.wait_ns(1000)
    program.reset_pin(1)
    program.ring_write("HSW", 9)
    program.ring_read("HSW", 9)
    program.wait_ns(2000)
    program.link_clock(True)
    program.link_idle(16)
    program.program_timing(Timing(hsw=9, hbp=24, hfp=28, vsw=1, vbp=1, vfp=3))
    program.display_on()
    program.burst([column_set(0, 479), page_set(4, 5), write_start(region(704, 0, 479, 4, 5)),
                   end_of_transmission()], comment="first window after rst_n")
    program.link_idle(16)
    program.wait_line(program.active_line(6))

    # The FIFO reset handshake of the core reset can finish only once the byte clock runs again.
    program.note("core reset alone with the link clock stopped, then a new window")
    program.link_clock(False)
    program.ring_write("CTRL", CTRL_DISP_ON | CTRL_CORE_RST)
    program.poll("STATUS", STATUS_CORE_RESET, STATUS_CORE_RESET, 40, 3)
    chip.gather.reset()
    chip.link.discarding = True
    chip.link.in_sequence = False
    program.ring_write("CTRL", CTRL_DISP_ON)
    program.poll("STATUS", STATUS_CORE_RESET, 0, 40, 3)
    program.wait_ns(5000)
    program.link_clock(True)
    program.link_idle(16)
    first = program.version_count()
    program.burst([column_set(130, 345), page_set(8, 11), write_start(region(705, 130, 345, 8, 11)),
                   end_of_transmission()], comment="first window after the core reset")
    program.link_idle(16)
    last = program.version_count()
    program.wait_line(program.active_line(12))
    program.shown(first, last, "lines 8 to 11")

    program.note("ring reset frame returns every register to its default")
    program.ring_write("HSW", 0x33)
    program.ring_reset_frame()
    program.ring_read("HSW", 10)
    program.ring_read("CTRL", 0)
    program.wait_ns(10000)
    program.display_on()
    program.line_ns = chip.timing.line_length * 8 * CORE_PERIOD_NS
    program.wait_line(4)

    program.note("counters clear")
    program.ring_write("MEMCMD", MEMCMD_COUNTERS)
    chip.link.clear_counters()
    program.finish()
    return program


def ring():
    program = Program("ring", 1500)
    program.note("reset values")
    for addr, (name, access, mask, reset) in sorted(REGISTERS.items()):
        if name == "STATUS":
            program.poll(name, 0xFFFF, 0, 20, 3)
        elif access == "W":
            program.ring_read(addr, 0)
        else:
            program.ring_read(addr, reset)
    for addr in (0x0C, 0x0D, 0x0E, 0x0F, 0x15, 0x16, 0x17, 0x1E, 0x1F, 0x20, 0x2A, 0x3F):
        program.ring_read(addr, 0)

    program.note("read and write behaviour")
    for addr, (name, access, mask, reset) in sorted(REGISTERS.items()):
        if access != "RW" or name == "CTRL":
            continue
        for value in (0xFFFF, 0x5AA5, 0x0000, 0xA55A):
            program.ring_write(addr, value)
            program.ring_read(addr, value & mask)
        program.ring_write(addr, reset)
    program.note("every register read back after writes to all the others")
    written = {}
    for number, (addr, (name, access, mask, reset)) in enumerate(sorted(REGISTERS.items())):
        if access == "RW" and name != "CTRL":
            written[addr] = (0x2D69 + 0x1357 * number) & mask
            program.ring_write(addr, written[addr])
    for addr, value in written.items():
        program.ring_read(addr, value)
    for addr in written:
        program.ring_write(addr, REGISTERS[addr][3])
    for value in (0xFFF8, 0x0001, 0x0000):
        program.ring_write("CTRL", value)
        program.ring_read("CTRL", value & 0x7)
    program.ring_write("CTRL", CTRL_LINK_RST | CTRL_CORE_RST)
    program.poll("STATUS", STATUS_LINK_RESET | STATUS_CORE_RESET, STATUS_LINK_RESET | STATUS_CORE_RESET, 40, 3)
    program.ring_write("CTRL", 0)
    program.poll("STATUS", STATUS_LINK_RESET | STATUS_CORE_RESET, 0, 40, 3)
    for addr, (name, access, mask, reset) in sorted(REGISTERS.items()):
        if access == "RO":
            program.ring_write(addr, 0x1234)
            program.ring_read(addr, 0 if name != "ID" else reset, 0xFFFF if name != "BIST_STAT" else 0xFFF7)
    for addr in (0x0C, 0x15, 0x1E, 0x3F):
        program.ring_write(addr, 0xFFFF)
        program.ring_read(addr, 0)

    program.note("frames of the wrong length and the ignored op")
    hsw = ADDRESS["HSW"]
    frame = (RING_WRITE << 22) | (hsw << 16) | 0x55
    program.ring_write("HSW", 0x21)
    program.ring_raw(frame >> 1, 23, "23 bits")
    program.ring_raw((frame << 1) | 1, 25, "25 bits")
    program.ring_raw(1, 1, "1 bit")
    program.ring_raw((frame << 24) | frame, 48, "48 bits")
    program.ring_raw((RING_IGNORED << 22) | (hsw << 16) | 0x55, 24, "op 11")
    program.ring_read("HSW", 0x21)
    program.ring_read("ID", 0xD51C)
    program.ring_write("VFP", 0x44)
    program.ring_reset_frame()
    program.ring_read("HSW", 10)
    program.ring_read("VFP", 5)

    program.setup(timing=Timing(hsw=3, hbp=7, hfp=9, vsw=1, vbp=1, vfp=2), colour=(0x11, 0x22, 0x33))
    program.wait_line(program.active_line(2))
    program.finish()
    return program


RUNS = {
    "full_load": full_load,
    "partial_load": partial_load,
    "idle": idle,
    "bist": bist,
    "windows": windows,
    "errors": errors,
    "resets": resets,
    "ring": ring,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        program = RUNS[name]()
        program.write(arguments.out)
        print(f"{name}: {len(program.commands)} commands, {len(program.chip.frame.versions)} versions, "
              f"about {program.now / 1000.0:.0f} us")


if __name__ == "__main__":
    main()
