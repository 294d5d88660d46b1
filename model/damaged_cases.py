import argparse
import functools
import pathlib

from . import cases
from .cases import FIGURE_OVERFLOWS, Program, region
from .ddic_model import (
    COLUMNS, bad_crc, blanking_packet, column_set, dcs_long, dcs_short, end_of_transmission, flip_bits,
    null_packet, page_set, write_continue, write_start,
)

WATCHDOG_US = 2500
# DI bit 1 and data0 bit 1 give a syndrome that no single-bit error gives.
DAMAGED_BITS = (1, 9)
HOST_WAIT_NS = 6600.0
LOWER_CUT = 250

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
    before it sends pixels again. After the damaged 0x2B the host narrows the columns, so that the
    0x2C, which the chip places on the old lines, leaves half of them as they were.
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


def finish_case(program, first_version, last_line):
    last_version = program.version_count()
    program.wait_line(program.active_line(last_line + 1))
    program.shown(first_version, last_version, f"the writes up to line {last_line}")
    program.emit(FIGURE_OVERFLOWS, 0, "overflow figure")
    program.finish()
    if program.now > 0.6 * WATCHDOG_US * 1000.0:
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
    """An accepted 0x2B ends the discarding and keeps the position, so a 0x3C goes on from the lower line."""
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


def block_rewritten(seed):
    """The block that a damaged 0x3C leaves open is merged, and the next burst writes it again at once.

    The host takes the 8-column window for complete and sends it again after 16 link idle cycles.
    The accepted 0x2A keeps the position, so the chip goes on from the cut with a merge read that
    must wait for the merged block, and its last block waits for the idle time.
    """
    program = Program("narrow_cut_block_rewritten", WATCHDOG_US)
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
    runs["narrow_cut_block_rewritten"] = functools.partial(block_rewritten, 1270)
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
