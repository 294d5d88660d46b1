import argparse
import functools
import math
import pathlib

from . import cases
from .cases import FIGURE_OVERFLOWS, Program, image, region
from .ddic_model import (
    COLUMNS, LINK_PERIOD_NS, bad_crc, blanking_packet, burst_bytes, column_set, dcs_long, dcs_short,
    end_of_transmission, flip_bits, null_packet, page_set, write_continue, write_start,
)

WATCHDOG_US = 2500
# Cases that show lines down to 31 wait about 1.7 ms for the panel.
LONG_WATCHDOG_US = 4000
# One case shows lines down to 73 and waits about 4.1 ms.
LONGER_WATCHDOG_US = 7000
# DI bit 1 and data0 bit 1 give a syndrome that no single-bit error gives.
DAMAGED_BITS = (1, 9)
HOST_WAIT_NS = 6600.0
LOWER_CUT = 250
PASS_NS = 460.0
BLOCK_RATE_MPX = 21.6

# WINDOW LINES
# Every write ends long before the panel reaches these lines in the first frame.
FIRST_LINE = 4
SECOND_LINE = 8
THIRD_LINE = 12

KINDS = ("eotp", "dcs_short", "continue", "columns", "pages", "null", "blanking", "start")


def damage(packet):
    return flip_bits(packet, *DAMAGED_BITS)


def full_width(first_line, last_line):
    return [column_set(0, COLUMNS - 1), page_set(first_line, last_line)]


def host_packets(kind, pixels, sent, second):
    """The packet that arrives damaged and the next burst, as the host sends them.

    The flag tells whether the host takes the packet for a sequence end, after which it waits
    before it sends pixels again. After a damaged 0x2A or 0x2B the host sends only the other window
    command, so the chip drops the 0x2C after it and the second window is lost.
    """
    rest = [write_continue(pixels[sent:])]
    new_window = full_width(SECOND_LINE, SECOND_LINE + 1) + [write_start(second)]
    if kind == "eotp":
        return end_of_transmission(), False, rest
    if kind == "null":
        return null_packet(8), False, rest
    if kind == "blanking":
        return blanking_packet(8), False, rest
    if kind == "continue":
        return write_continue(pixels[sent:sent + COLUMNS]), False, [write_continue(pixels[sent + COLUMNS:])]
    if kind == "dcs_short":
        return dcs_short(0x00), True, new_window
    if kind == "columns":
        return column_set(0, COLUMNS - 1), True, new_window[1:]
    if kind == "pages":
        half = COLUMNS // 2
        return (page_set(SECOND_LINE, SECOND_LINE + 1), True,
                [column_set(0, half - 1), write_start(second[:half] + second[COLUMNS:COLUMNS + half])])
    if kind == "start":
        return write_start([]), True, [write_continue(second)]
    raise ValueError(kind)


def finish_case(program, first_version, last_line, watchdog_us=WATCHDOG_US):
    last_version = program.version_count()
    program.wait_line(program.active_line(last_line + 1))
    program.shown(first_version, last_version, f"the writes up to line {last_line}")
    program.emit(FIGURE_OVERFLOWS, 0, "overflow figure")
    program.finish()
    if program.now > 0.6 * watchdog_us * 1000.0:
        raise RuntimeError(f"{program.name}: {program.now / 1000.0:.0f} us leaves too little watchdog margin")
    return program


def new_window(program, seed):
    program.note("new window at the link peak")
    program.burst(full_width(THIRD_LINE, THIRD_LINE + 1) +
                  [write_start(region(seed, 0, COLUMNS - 1, THIRD_LINE, THIRD_LINE + 1))],
                  comment=f"lines {THIRD_LINE} and {THIRD_LINE + 1}")
    program.link_idle(16)


# CASES

def damaged_header(kind, pending, seed):
    """A 4-line window at the link peak with the upper line pending, or the lower line cut inside a block."""
    program = Program(f"{kind}_{pending}", WATCHDOG_US)
    program.setup()
    first_version = program.version_count()
    pixels = region(seed, 0, COLUMNS - 1, FIRST_LINE, FIRST_LINE + 3)
    second = region(seed + 1, 0, COLUMNS - 1, SECOND_LINE, SECOND_LINE + 1)
    sent = COLUMNS if pending == "upper_pending" else COLUMNS + LOWER_CUT
    packet, sequence_end, follow = host_packets(kind, pixels, sent, second)

    program.note(f"{sent} pixels of lines {FIRST_LINE} to {FIRST_LINE + 3}, then a damaged {kind} header")
    program.burst(full_width(FIRST_LINE, FIRST_LINE + 3) + [write_start(pixels[:sent]), damage(packet)],
                  comment=f"damaged {kind} after {sent} pixels")
    if sequence_end:
        program.wait_ns(HOST_WAIT_NS)
    else:
        program.link_idle(16)
    program.burst(follow, comment="next burst as the host planned it")
    program.link_idle(16)
    new_window(program, seed + 2)
    return finish_case(program, first_version, THIRD_LINE + 1)


def damaged_eotp(name, first_column, last_column, lines, sent, seed):
    """A window cut by a damaged EoTp after the given pixel count; the rest follows at the link peak."""
    program = Program(name, WATCHDOG_US)
    program.setup()
    first_version = program.version_count()
    last_line = FIRST_LINE + lines - 1
    pixels = region(seed, first_column, last_column, FIRST_LINE, last_line)

    program.note(f"columns {first_column} to {last_column}, lines {FIRST_LINE} to {last_line}, "
                 f"damaged EoTp after {sent} pixels")
    program.burst([column_set(first_column, last_column), page_set(FIRST_LINE, last_line),
                   write_start(pixels[:sent]), damage(end_of_transmission())])
    program.link_idle(16)
    program.burst([write_continue(pixels[sent:])], comment="the rest of the window")
    program.link_idle(16)
    new_window(program, seed + 2)
    return finish_case(program, first_version, THIRD_LINE + 1)


def pages_then_continue(seed):
    """An accepted 0x2B is applied while discarding and the 0x3C after it is dropped, so lines 5 to 7 keep
    the clear colour."""
    program = Program("eotp_then_pages_continue", WATCHDOG_US)
    program.setup()
    first_version = program.version_count()
    pixels = region(seed, 0, COLUMNS - 1, FIRST_LINE, FIRST_LINE + 3)

    program.note("upper line, damaged EoTp, then the same lines again and a 0x3C")
    program.burst(full_width(FIRST_LINE, FIRST_LINE + 3) +
                  [write_start(pixels[:COLUMNS]), damage(end_of_transmission())])
    program.link_idle(16)
    program.burst([page_set(FIRST_LINE, FIRST_LINE + 3)])
    program.wait_ns(HOST_WAIT_NS)
    program.burst([write_continue(pixels[COLUMNS:])], comment=f"lines {FIRST_LINE + 1} to {FIRST_LINE + 3}")
    program.link_idle(16)
    new_window(program, seed + 2)
    return finish_case(program, first_version, THIRD_LINE + 1)


def discard_counters(seed):
    """Packets passed over while discarding: one with a corrected header, CRC errors, rejected window
    commands, pixels and a 0x3C cut by the end of its burst."""
    program = Program("discard_counters", WATCHDOG_US)
    program.setup()
    first_version = program.version_count()
    pixels = region(seed, 0, COLUMNS - 1, FIRST_LINE, FIRST_LINE + 3)

    program.note("upper line, damaged EoTp")
    program.burst(full_width(FIRST_LINE, FIRST_LINE + 3) +
                  [write_start(pixels[:COLUMNS]), damage(end_of_transmission())])
    program.link_idle(16)

    program.note("packets that the link side discards and counts")
    program.burst([flip_bits(write_continue(pixels[COLUMNS:2 * COLUMNS]), 5)], comment="single-bit header error")
    program.link_idle(16)
    program.burst([bad_crc(null_packet(4)), column_set(9, 8), bad_crc(page_set(FIRST_LINE + 2, FIRST_LINE + 3)),
                   dcs_long(0x2B, [0, FIRST_LINE + 2, 0]), write_continue(pixels[2 * COLUMNS:3 * COLUMNS]),
                   write_continue(pixels[3 * COLUMNS:])[:40]], comment="rejected window commands, cut 0x3C")
    program.wait_ns(HOST_WAIT_NS)
    new_window(program, seed + 2)
    return finish_case(program, first_version, THIRD_LINE + 1)


def columns_then_continue(seed):
    """The block that a damaged 0x3C leaves open is merged, and the window sent again is dropped.

    The host takes the 8-column window for complete and sends it again with a 0x2A and a 0x3C
    after 16 link idle cycles. The 0x2A is applied and the 0x3C is dropped, so the merged blocks
    stay as the flush left them.
    """
    program = Program("narrow_cut_then_columns_continue", WATCHDOG_US)
    program.setup()
    first_version = program.version_count()
    pixels = region(seed, 0, 7, FIRST_LINE, FIRST_LINE + 1)

    program.note("8 columns, lower line cut after 6 pixels by a damaged 0x3C")
    program.burst([column_set(0, 7), page_set(FIRST_LINE, FIRST_LINE + 1), write_start(pixels[:14]),
                   damage(write_continue(pixels[14:]))])
    program.link_idle(16)
    program.burst([column_set(0, 7), write_continue(region(seed + 1, 0, 7, FIRST_LINE, FIRST_LINE + 1))],
                  comment="the window again at the link peak")
    program.link_idle(16)
    program.idle_wait()
    new_window(program, seed + 2)
    return finish_case(program, first_version, THIRD_LINE + 1)


def lower_line_damaged(name, first_column, last_column, seed):
    """A 2-line window whose lower line arrives on a damaged 0x3C; the host starts a new window at once."""
    program = Program(name, WATCHDOG_US)
    program.setup()
    first_version = program.version_count()
    width = last_column - first_column + 1
    pixels = region(seed, first_column, last_column, FIRST_LINE, FIRST_LINE + 1)

    program.note(f"columns {first_column} to {last_column}, lower line on a damaged 0x3C")
    program.burst([column_set(first_column, last_column), page_set(FIRST_LINE, FIRST_LINE + 1),
                   write_start(pixels[:width]), damage(write_continue(pixels[width:]))],
                  comment="upper line, then the damaged lower line")
    program.link_idle(16)
    program.burst(full_width(SECOND_LINE, SECOND_LINE + 1) +
                  [write_start(region(seed + 1, 0, COLUMNS - 1, SECOND_LINE, SECOND_LINE + 1))],
                  comment="new window at the link peak")
    program.link_idle(16)
    return finish_case(program, first_version, SECOND_LINE + 1)


# DAMAGED WINDOW COMMANDS

def block_columns(first_column, last_column):
    return last_column // 4 - first_column // 4 + 1


def paced(first_column, last_column, pixels, start=True):
    """Pixel packets that keep every window line to 21.6 x W / nb Mpx/s and a pass to 0.46 us or more.

    One packet at the link peak is used where it keeps to both. Otherwise each line gets its own
    packet and a null packet where the line packet alone is too short.
    """
    width = last_column - first_column + 1
    lines = len(pixels) // width
    line_ns = max(1000.0 * block_columns(first_column, last_column) / BLOCK_RATE_MPX, PASS_NS / lines)
    if 3 * width / 4 * LINK_PERIOD_NS >= line_ns:
        return [write_start(pixels) if start else write_continue(pixels)]
    line_bytes = 4 * math.ceil(line_ns / LINK_PERIOD_NS)
    packets = []
    for line in range(lines):
        row = pixels[line * width:(line + 1) * width]
        packets.append(write_start(row) if start and line == 0 else write_continue(row))
        filler = line_bytes - len(packets[-1])
        if filler > 0:
            packets.append(null_packet(max(filler - 6, 0)))
    return packets


def picture_setup(program, seed, display, lines=32):
    """Cleared memory and a picture on the first lines; returns the first version after the clear."""
    program.setup(display=display)
    first_version = program.version_count()
    program.note(f"picture on lines 0 to {lines - 1} at the link peak")
    for part, first_line in enumerate(range(0, lines, 16)):
        last_line = min(first_line + 15, lines - 1)
        rows = image(seed + part, COLUMNS, last_line - first_line + 1)
        if part == 0:
            packets = full_width(0, lines - 1) + [write_start(rows[0])]
        else:
            packets = [write_continue(rows[0])]
        packets += [write_continue(row) for row in rows[1:]] + [end_of_transmission()]
        program.burst(packets, comment=f"lines {first_line} to {last_line}")
        program.link_idle(16)
    return first_version


def show_all(program, display, first_version):
    if not display:
        program.display_on()
    return finish_case(program, first_version, 31, LONG_WATCHDOG_US)


def narrow_window(name, display, pages_alone, seed):
    """A damaged 0x2A right after a narrow window, with B at the link peak behind it.

    The damaged header takes the 0x2B of window B with the rest of its burst. Discarding until
    the 0x2C of C keeps B out of the 8-column window A, which cannot take it at the link peak.
    With pages_alone the host sends C with its 0x2B alone, so C is lost as well, and then a window
    D with both window commands.
    """
    program = Program(name, LONG_WATCHDOG_US)
    first_version = picture_setup(program, seed, display)

    program.note("window A, columns 349 to 356, lines 6 and 7, paced for 3 block columns")
    program.burst([column_set(349, 356), page_set(6, 7)] + paced(349, 356, region(seed + 2, 349, 356, 6, 7)))
    program.link_idle(30)

    program.note("window B: damaged 0x2A, 0x2B, then its 0x2C at the link peak")
    program.burst([damage(column_set(0, COLUMNS - 1)), page_set(18, 21)], comment="0x2A 0 to 479 damaged")
    program.link_idle(16)
    program.burst([write_start(region(seed + 3, 0, COLUMNS - 1, 18, 21))], comment="lines 18 to 21")
    program.link_idle(16)

    if pages_alone:
        program.note("window C with a 0x2B alone")
        program.burst([page_set(26, 29), write_start(region(seed + 4, 0, COLUMNS - 1, 26, 29))],
                      comment="lines 26 to 29")
        program.link_idle(16)
        program.note("window D with both window commands")
        program.burst(full_width(22, 25) + [write_start(region(seed + 5, 0, COLUMNS - 1, 22, 25))],
                      comment="lines 22 to 25")
    else:
        program.note("window C at the link peak")
        program.burst(full_width(26, 29) + [write_start(region(seed + 4, 0, COLUMNS - 1, 26, 29))],
                      comment="lines 26 to 29")
    program.link_idle(16)
    return show_all(program, display, first_version)


def pending_line(name, display, pages_alone, seed):
    """A damaged 0x2A that ends a window with its upper line pending, seen by the host as a plain end.

    The damaged header flushes line 4 and takes the 0x2B of window B with it. The 0x2C of B is
    dropped, so no upper line is left pending for the 0x2A of C to flush behind the host's back.
    With pages_alone the host sends C with its 0x2B alone and then a window D with both commands.
    """
    program = Program(name, LONG_WATCHDOG_US)
    first_version = picture_setup(program, seed, display)

    program.note("upper line 4 of window A, damaged 0x2A and the 0x2B of window B")
    program.burst(full_width(4, 7) + [write_start(region(seed + 2, 0, COLUMNS - 1, 4, 4)),
                                       damage(column_set(312, 319)), page_set(16, 19)],
                  comment="line 4, then 0x2A 312 to 319 damaged")
    program.wait_ns(HOST_WAIT_NS)

    program.note("window B, columns 312 to 319, lines 16 to 19")
    program.burst(paced(312, 319, region(seed + 3, 312, 319, 16, 19)))
    program.link_idle(16)

    if pages_alone:
        program.note("window C with a 0x2B alone, columns 312 to 319 to the host")
        program.burst([page_set(28, 31)] + paced(312, 319, region(seed + 4, 312, 319, 28, 31)))
        program.link_idle(16)
        program.note("window D, columns 387 to 398, lines 24 to 27, paced for 4 block columns")
        program.burst([column_set(387, 398), page_set(24, 27)] +
                      paced(387, 398, region(seed + 5, 387, 398, 24, 27)))
    else:
        program.note("window C, columns 387 to 398, lines 28 to 31, paced for 4 block columns")
        program.burst([column_set(387, 398), page_set(28, 31)] +
                      paced(387, 398, region(seed + 4, 387, 398, 28, 31)))
    program.link_idle(16)
    return show_all(program, display, first_version)

# WINDOW COMMANDS LOST ON THE LINK

def crc_columns_pending_line(seed):
    """A 0x2A with a CRC error ends window A with its upper line pending, unseen by the host.

    To the host the 0x2A and the 0x2B that follows it set window B, and its wait after the
    pending line is over before B's 0x2C. The chip must not take B's pixels into A, where they
    would form an upper line that C's 0x2A flushes while the host sends C.
    """
    name = "crc_columns_pending_line"
    program = Program(name, LONG_WATCHDOG_US)
    first_version = picture_setup(program, seed, True, lines=120)

    program.note("upper line 0 of window A, a 0x2A with a CRC error, the 0x2B of window B")
    program.burst(full_width(0, 3) + [write_start(region(seed + 8, 0, COLUMNS - 1, 0, 0)),
                                       bad_crc(column_set(183, 190)), page_set(20, 23)],
                  comment="line 0, then 0x2A 183 to 190 with a CRC error", host_wait=HOST_WAIT_NS)
    program.wait_ns(HOST_WAIT_NS)
    window_version = program.version_count()

    program.note("window B, columns 183 to 190, lines 20 to 23")
    program.burst(paced(183, 190, region(seed + 9, 183, 190, 20, 23)))
    program.link_idle(16)

    program.note("window C, columns 347 to 358, lines 28 to 31, paced for 4 block columns")
    program.burst([column_set(347, 358), page_set(28, 31)] + paced(347, 358, region(seed + 10, 347, 358, 28, 31)))
    program.link_idle(16)

    return finish_lost(program, first_version, first_version + COLUMNS // 4 * 16, window_version)


def finish_lost(program, first_version, picture_version, window_version, last_line=31,
                watchdog_us=LONG_WATCHDOG_US):
    """Checks the picture on lines 0 to 31 and the writes after window A on the panel.

    Window A lies on lines that the panel has passed when it is written, so its blocks are left
    to the comparison of every line shown. The panel is awaited down to last_line.
    """
    last_version = program.version_count()
    program.wait_line(program.active_line(max(last_line, 31) + 1))
    program.shown(first_version, picture_version, "the picture on lines 0 to 31")
    program.shown(window_version, last_version, "the writes after window A")
    program.emit(FIGURE_OVERFLOWS, 0, "overflow figure")
    program.finish()
    if program.now > 0.6 * watchdog_us * 1000.0:
        raise RuntimeError(f"{program.name}: {program.now / 1000.0:.0f} us leaves too little watchdog margin")
    return program


def lost_after_narrow_window(name, old_window, lost, second_pages, seed):
    """A window command lost on the link after a narrow window A, with B and C at the link peak.

    The burst after A carries the host's 0x2A and 0x2B of B, 0 to 479 on lines 18 to 21. Of
    them the 0x2A or the 0x2B fails its CRC, or the burst ends 8 bytes into the 0x2A. With
    second_pages B's burst begins with a 0x2B for lines 22 to 25. B's pixels must not go into
    A's window, which cannot take them at the link peak, so that C lands whole.
    """
    program = Program(name, LONG_WATCHDOG_US)
    first_version = picture_setup(program, seed, True)
    picture_version = program.version_count()
    first_column, last_column, first_line, last_line = old_window

    program.note(f"window A, columns {first_column} to {last_column}, lines {first_line} to {last_line}")
    program.burst([column_set(first_column, last_column), page_set(first_line, last_line)] +
                  paced(first_column, last_column,
                        region(seed + 2, first_column, last_column, first_line, last_line)))
    program.wait_ns(600.0)
    window_version = program.version_count()

    program.note(f"window commands of B, {lost}")
    columns, pages = column_set(0, COLUMNS - 1), page_set(18, 21)
    if lost == "columns":
        packets = [bad_crc(columns), pages]
    elif lost == "pages":
        packets = [columns, bad_crc(pages)]
    else:
        packets = [(columns + pages)[:8]]
    program.burst(packets)
    program.link_idle(16)

    program.note("window B, 1920 pixels at the link peak")
    b_lines = (22, 25) if second_pages else (18, 21)
    packets = [page_set(*b_lines)] if second_pages else []
    program.burst(packets + [write_start(region(seed + 3, 0, COLUMNS - 1, *b_lines))])
    program.link_idle(16)

    program.note("window C, lines 28 to 31 at the link peak")
    program.burst(full_width(28, 31) + [write_start(region(seed + 4, 0, COLUMNS - 1, 28, 31))])
    program.link_idle(16)
    return finish_lost(program, first_version, picture_version, window_version)


def damaged_command(packet, bit=4):
    """The packet with one bit of its DCS command byte flipped on the link, so that its CRC fails.

    Bit 4 turns a 0x2A into 0x3A.
    """
    packet = bytearray(packet)
    packet[4] ^= 1 << bit
    return bytes(packet)


def cut_burst(program, packets, length, comment=""):
    """Sends a burst that the link ends after length bytes, at a link cycle boundary.

    The host sent the whole burst, so the link stays idle for the link time of the lost bytes
    and then for the 16-cycle gap before the host's next burst.
    """
    data = burst_bytes(packets)
    if length % 4 or not 0 < length < len(data):
        raise ValueError(f"{program.name}: a cut at byte {length} of {len(data)}")
    program.burst([data[:length]], comment=comment)
    program.link_idle((len(data) - length) // 4 + 16)


def pixel_cut(packets, pixels):
    """The length of packets up to the end of the given pixel count of their last packet, a 0x2C or
    0x3C, rounded up to a link word."""
    head = len(b"".join(packets[:-1])) + 5 + 3 * pixels
    return head + (-head % 4)


def lost_at_peak(name, old_window, lost, seed, b_pages=None, c_lines=(28, 31)):
    """Window commands lost on the link after a narrow window A; the host sends B and C at the peak.

    lost is "command" for a 0x2A 0 to 479 whose command byte is damaged, followed by the 0x2B of
    B, lines 16 to 19, in the same burst; "null" for a burst of a null packet, the 0x2A and the
    0x2B of B, lines 18 to 21, that the link ends inside the null packet's payload; or "header"
    for a burst of the 0x2A and the 0x2B of B, lines 20 to 23, ended right after the 0x2A's
    header. With b_pages B's pixel burst begins with a 0x2B for those lines. B's pixels must not
    go into A's window, which cannot take them at the link peak, so that C lands whole.
    """
    program = Program(name, LONG_WATCHDOG_US)
    first_version = picture_setup(program, seed, True, lines=120)
    picture_version = first_version + COLUMNS // 4 * 16
    first_column, last_column, first_line, last_line = old_window

    program.note(f"window A, columns {first_column} to {last_column}, lines {first_line} to {last_line}")
    program.burst([column_set(first_column, last_column), page_set(first_line, last_line)] +
                  paced(first_column, last_column,
                        region(seed + 2, first_column, last_column, first_line, last_line)))
    program.wait_ns(600.0)
    window_version = program.version_count()

    if lost == "command":
        program.note("0x2A 0 to 479 with a damaged command byte, 0x2B of B, lines 16 to 19")
        program.burst([damaged_command(column_set(0, COLUMNS - 1)), page_set(16, 19)])
        program.link_idle(16)
        b_lines = (16, 19)
    elif lost == "null":
        program.note("null packet, 0x2A and 0x2B of B, lines 18 to 21, cut inside the null packet")
        cut_burst(program, [null_packet(8)] + full_width(18, 21), 8)
        b_lines = (18, 21)
    else:
        program.note("0x2A and 0x2B of B, lines 20 to 23, cut after the 0x2A's header")
        cut_burst(program, full_width(20, 23), 4)
        b_lines = (20, 23)

    program.note("window B, 1920 pixels at the link peak")
    if b_pages is not None:
        b_lines = b_pages
    packets = [page_set(*b_lines)] if b_pages is not None else []
    program.burst(packets + [write_start(region(seed + 3, 0, COLUMNS - 1, *b_lines))])
    program.link_idle(16)

    program.note(f"window C, lines {c_lines[0]} to {c_lines[1]} at the link peak")
    program.burst(full_width(*c_lines) + [write_start(region(seed + 4, 0, COLUMNS - 1, *c_lines))])
    program.link_idle(16)
    return finish_lost(program, first_version, picture_version, window_version, c_lines[1])


def lost_pending_line(name, lost, seed):
    """B's window commands lost on the link behind an upper line of window A left pending.

    lost is "command" for a damaged command byte of B's 0x2A 175 to 182 (then 0x2B 20 to 23; C
    is 310 to 321 on lines 28 to 31, A lines 8 to 11), or "cut" for the burst ended inside the
    0x2C of A's line 40 before B's 0x2A 366 to 373 and 0x2B 56 to 59 (C 387 to 398 on lines 70
    to 73). To the host the window ends with a pixel line pending, and it waits before B's
    paced pixels. B's pixels must not form an upper line in A that C's 0x2A flushes while the
    host sends C.
    """
    watchdog_us = LONG_WATCHDOG_US if lost == "command" else LONGER_WATCHDOG_US
    program = Program(name, watchdog_us)
    first_version = picture_setup(program, seed, True, lines=120)
    picture_version = first_version + COLUMNS // 4 * 16
    if lost == "command":
        a_line, (b_first, b_last), b_lines, (c_first, c_last), c_lines = 8, (175, 182), (20, 23), (310, 321), (28, 31)
    else:
        a_line, (b_first, b_last), b_lines, (c_first, c_last), c_lines = 40, (366, 373), (56, 59), (387, 398), (70, 73)

    packets = full_width(a_line, a_line + 3) + [write_start(region(seed + 8, 0, COLUMNS - 1, a_line, a_line))]
    b_window = [column_set(b_first, b_last), page_set(*b_lines)]
    if lost == "command":
        program.note(f"upper line {a_line} of window A, B's 0x2A with a damaged command byte and its 0x2B")
        program.burst(packets + [damaged_command(b_window[0]), b_window[1]], host_wait=HOST_WAIT_NS)
        program.wait_ns(HOST_WAIT_NS)
    else:
        program.note(f"upper line {a_line} of window A and B's window commands, cut inside the 0x2C")
        cut_burst(program, packets + b_window, pixel_cut(packets, 200))
        program.wait_ns(HOST_WAIT_NS)
    window_version = program.version_count()

    program.note(f"window B, columns {b_first} to {b_last}, lines {b_lines[0]} to {b_lines[1]}")
    program.burst(paced(b_first, b_last, region(seed + 9, b_first, b_last, *b_lines)))
    program.link_idle(16)

    program.note(f"window C, columns {c_first} to {c_last}, lines {c_lines[0]} to {c_lines[1]}")
    program.burst([column_set(c_first, c_last), page_set(*c_lines)] +
                  paced(c_first, c_last, region(seed + 10, c_first, c_last, *c_lines)))
    program.link_idle(16)
    return finish_lost(program, first_version, picture_version, window_version, c_lines[1], watchdog_us)


def cut_pending_line(name, pixels_kept, seed):
    """A burst of window A, 0 to 479 on lines 4 to 7, ended by the link after pixels_kept of its
    960 pixels; the host goes on with a 0x3C of lines 6 and 7 and then sends C at the peak.

    To the host A ends with nothing pending. The chip must not put the 0x3C's pixels where the
    host's rules do not hold, leaving an upper line that C's 0x2A flushes while C arrives.
    """
    program = Program(name, LONG_WATCHDOG_US)
    first_version = picture_setup(program, seed, True)
    picture_version = program.version_count()
    pixels = region(seed + 2, 0, COLUMNS - 1, 4, 7)

    program.note(f"window A, lines 4 and 5 at the link peak, cut after {pixels_kept} pixels")
    packets = full_width(4, 7) + [write_start(pixels[:2 * COLUMNS])]
    length = pixel_cut(packets, pixels_kept)
    if (length - len(b"".join(packets[:-1])) - 5) // 3 != pixels_kept:
        raise ValueError(f"{name}: {pixels_kept} pixels do not end at a link word")
    cut_burst(program, packets, length)
    window_version = program.version_count()

    program.note("0x3C with lines 6 and 7 at the link peak")
    program.burst([write_continue(pixels[2 * COLUMNS:])])
    program.link_idle(16)

    program.note("window C, lines 24 to 27 at the link peak")
    program.burst(full_width(24, 27) + [write_start(region(seed + 4, 0, COLUMNS - 1, 24, 27))])
    program.link_idle(16)
    return finish_lost(program, first_version, picture_version, window_version)


def all_cases():
    runs = {}
    for number, kind in enumerate(KINDS):
        for offset, pending in enumerate(("upper_pending", "lower_cut")):
            seed = 1000 + 10 * (2 * number + offset)
            runs[f"{kind}_{pending}"] = functools.partial(damaged_header, kind, pending, seed)
    for name, first_column, last_column, seed in (("lower_damaged_8_columns", 40, 47, 1200),
                                                   ("lower_damaged_12_columns", 202, 213, 1210),
                                                   ("lower_damaged_full_width", 0, COLUMNS - 1, 1220)):
        runs[name] = functools.partial(lower_line_damaged, name, first_column, last_column, seed)
    runs["eotp_even_last_line_cut"] = functools.partial(damaged_eotp, "eotp_even_last_line_cut",
                                                        0, COLUMNS - 1, 3, 2 * COLUMNS + LOWER_CUT, 1230)
    runs["eotp_narrow_lower_cut"] = functools.partial(damaged_eotp, "eotp_narrow_lower_cut", 202, 213, 2, 17, 1240)
    runs["eotp_then_pages_continue"] = functools.partial(pages_then_continue, 1250)
    runs["discard_counters"] = functools.partial(discard_counters, 1260)
    runs["narrow_cut_then_columns_continue"] = functools.partial(columns_then_continue, 1270)
    for name, display, pages_alone, seed in (("narrow_window_damaged_columns", True, False, 1300),
                                              ("narrow_window_damaged_columns_off", False, False, 1310),
                                              ("narrow_window_pages_alone", True, True, 1320)):
        runs[name] = functools.partial(narrow_window, name, display, pages_alone, seed)
    for name, display, pages_alone, seed in (("pending_line_damaged_columns", True, False, 1330),
                                              ("pending_line_damaged_columns_off", False, False, 1340),
                                              ("pending_line_pages_alone", True, True, 1350)):
        runs[name] = functools.partial(pending_line, name, display, pages_alone, seed)
    runs["crc_columns_pending_line"] = functools.partial(crc_columns_pending_line, 1400)
    for name, old_window, lost, second_pages, seed in (
            ("crc_columns_narrow_window", (41, 43, 2, 2), "columns", False, 1410),
            ("crc_columns_narrow_two_lines", (81, 84, 4, 5), "columns", True, 1420),
            ("crc_pages_narrow_window", (41, 43, 2, 2), "pages", False, 1430),
            ("cut_columns_narrow_window", (41, 43, 2, 2), "cut", False, 1440)):
        runs[name] = functools.partial(lost_after_narrow_window, name, old_window, lost, second_pages, seed)
    for name, old_window, lost, b_pages, c_lines, seed in (
            ("command_columns_narrow_window", (97, 98, 6, 7), "command", None, (32, 35), 1450),
            ("command_columns_second_pages", (295, 298, 8, 9), "command", (20, 23), (32, 35), 1460),
            ("cut_null_narrow_window", (85, 87, 10, 11), "null", None, (28, 31), 1470),
            ("cut_columns_header", (129, 129, 8, 8), "header", None, (28, 31), 1480)):
        runs[name] = functools.partial(lost_at_peak, name, old_window, lost, seed, b_pages, c_lines)
    for name, lost, seed in (("command_columns_pending_line", "command", 1490),
                             ("cut_pixels_pending_line", "cut", 1500)):
        runs[name] = functools.partial(lost_pending_line, name, lost, seed)
    for name, pixels_kept, seed in (("cut_upper_line_then_continue", 309, 1510),
                                    ("cut_lower_line_then_continue", 661, 1520)):
        runs[name] = functools.partial(cut_pending_line, name, pixels_kept, seed)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    cases.COMMAND = "make damaged-headers"
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    runs = all_cases()
    for name in arguments.runs or list(runs):
        program = runs[name]()
        program.write(folder)
        print(f"{name}: {len(program.commands)} commands, {len(program.chip.frame.versions)} versions, "
              f"about {program.now / 1000.0:.0f} us")


if __name__ == "__main__":
    main()
