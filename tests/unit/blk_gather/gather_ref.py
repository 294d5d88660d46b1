#!/usr/bin/env python3
import random
import sys
from pathlib import Path

KIND_PIX, KIND_END, KIND_COLS, KIND_ROWS = 0, 1, 2, 3

# A gap of at least this many link cycles before an entry lets the idle flush run first.
IDLE_GAP = 3000
SMALL_GAP_MAX = 20


def block_address(bx, by):
    return ((bx % 10) << 11) | (by * 12 + bx // 10)


def old_pixel(addr, index):
    """Frame content before the run, the same hash as the bench's memory stand-in."""
    v = (addr * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    v ^= v >> 15
    v = (v * 0x2C1B3C6D) & 0xFFFFFFFF
    v ^= v >> 12
    return v & 0xFFFFFF


class Gather:
    """Window, position and pending pixels as the emission rule defines them."""

    def __init__(self):
        self.sc, self.ec, self.sp, self.ep = 0, 479, 0, 319
        self.x, self.y = 0, 0
        self.pending = {}
        self.jobs = []

    def emit(self, bx, by):
        pixels = self.pending.pop((bx, by))
        mask = 0
        for index in pixels:
            mask |= 1 << index
        self.jobs.append((block_address(bx, by), mask, dict(pixels)))

    def flush(self):
        for bx, by in sorted(self.pending, key=lambda key: (key[1], key[0])):
            self.emit(bx, by)

    def write(self, pixel):
        x, y = self.x, self.y
        bx, by = x // 4, y // 2
        index = 4 * (y % 2) + x % 4
        self.pending.setdefault((bx, by), {})[index] = pixel
        if (y % 2 == 1 or y == self.ep) and (x % 4 == 3 or x == self.ec):
            self.emit(bx, by)
        x += 1
        if x > self.ec:
            x = self.sc
            y += 1
            if y > self.ep:
                y = self.sp
        self.x, self.y = x, y

    def entry(self, kind, start, pixels, first, last):
        if kind == KIND_PIX:
            if start:
                self.flush()
                self.x, self.y = self.sc, self.sp
            for pixel in pixels:
                self.write(pixel)
        elif kind == KIND_END:
            self.flush()
        elif kind == KIND_COLS:
            self.flush()
            self.sc, self.ec = first, last
            if not first <= self.x <= last:
                self.x = first
        else:
            self.flush()
            self.sp, self.ep = first, last
            if not first <= self.y <= last:
                self.y = first


class Case:
    def __init__(self, name, idle_time=8, strict=False, link_ns=20.0, seed=1, chaos=0):
        self.name = name
        self.idle_time = idle_time
        self.strict = strict
        self.link_ns = link_ns
        self.seed = seed
        self.chaos = chaos
        self.entries = []
        self.rng = random.Random(seed)

    def add(self, kind, start=0, pixels=(), first=0, last=0, gap=0):
        self.entries.append((gap, kind, start, list(pixels), first, last))

    def cols(self, sc, ec, gap=2):
        self.add(KIND_COLS, first=sc, last=ec, gap=gap)

    def rows(self, sp, ep, gap=2):
        self.add(KIND_ROWS, first=sp, last=ep, gap=gap)

    def end(self, gap=0):
        self.add(KIND_END, gap=gap)

    def pixels(self, count, start=False, pattern=(1, 1, 2), gap=0):
        """Pixel entries in the link's packing pattern; (1, 1, 2) is the peak of 4 bytes a cycle."""
        first = True
        step = 0
        while count > 0 or (first and start):
            size = min(pattern[step % len(pattern)], count)
            step += 1
            values = [self.rng.getrandbits(24) for _ in range(size)]
            self.add(KIND_PIX, start=1 if (first and start) else 0, pixels=values,
                     gap=gap if first else 0)
            first = False
            count -= size

    def write(self, out):
        model = Gather()
        idle_on = self.idle_time != 0
        stim = []
        required = 0
        for gap, kind, start, pixels, first, last in self.entries:
            if idle_on and gap >= IDLE_GAP and model.pending:
                model.flush()
                required = len(model.jobs)
            # The entry may be taken only after every block of the flushes before it has left the encoder.
            required_now = required
            if (kind != KIND_PIX or start) and model.pending:
                model.flush()
                required = len(model.jobs)
            model.entry(kind, start, pixels, first, last)
            data = 0
            if kind == KIND_PIX:
                for n, pixel in enumerate(pixels):
                    data |= pixel << (24 * n)
            elif kind in (KIND_COLS, KIND_ROWS):
                data = first | (last << 16)
            entry = (kind << 51) | (start << 50) | (len(pixels) << 48) | data
            stim.append((1 << 95) | (required_now << 71) | (gap << 53) | entry)
        if idle_on:
            model.flush()
        busy_at_end = 1 if model.pending else 0

        frame = {}
        jobs = []
        reads = []
        for addr, mask, new in model.jobs:
            old = frame.get(addr) or [old_pixel(addr, i) for i in range(8)]
            merged = [new[i] if mask >> i & 1 else old[i] for i in range(8)]
            frame[addr] = merged
            if mask != 0xFF:
                reads.append(addr)
            word = 0
            for i, pixel in enumerate(merged):
                word |= pixel << (24 * i)
            jobs.append((1 << 215) | (addr << 200) | (mask << 192) | word)

        folder = Path(out) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.hex").write_text("".join(f"{v:024x}\n" for v in stim))
        (folder / "jobs.hex").write_text("".join(f"{v:054x}\n" for v in jobs))
        (folder / "reads.hex").write_text("".join(f"{(1 << 15) | a:04x}\n" for a in reads))
        pixels = sum(len(e[3]) for e in self.entries)
        args = [
            f"+case={folder}",
            f"+idle_time={self.idle_time}",
            f"+strict={int(self.strict)}",
            f"+link_ns={self.link_ns}",
            f"+seed={self.seed}",
            f"+chaos={self.chaos}",
            f"+busy_at_end={busy_at_end}",
        ]
        (folder / "args").write_text(" ".join(args) + "\n")
        return f"{self.name}: {len(stim)} entries, {pixels} pixels, {len(jobs)} jobs, {len(reads)} merges"


# CASES

def full_window():
    case = Case("full_window", strict=True)
    case.cols(0, 479)
    case.rows(0, 319)
    case.pixels(480 * 320, start=True)
    return case


def full_rate():
    # The link side runs faster than the unit can take, so the figure is the unit's own rate.
    case = Case("full_rate", link_ns=5.0)
    case.cols(0, 479)
    case.rows(0, 15)
    case.pixels(480 * 16, start=True)
    return case


def merge_rate():
    # Every block of an odd single-line window merges; the fast link measures the unit's own rate.
    case = Case("merge_rate", link_ns=5.0)
    case.cols(0, 479)
    case.rows(1, 1)
    case.pixels(480 * 8, start=True)
    case.rows(0, 0)
    case.pixels(480 * 8, start=True)
    return case


def width_rate(width, sc, sp):
    case = Case(f"width_{width}_{sc}_{sp}", link_ns=5.0)
    case.cols(sc, sc + width - 1)
    case.rows(sp, sp + 159)
    case.pixels(width * 160, start=True)
    return case


def odd_start():
    case = Case("odd_start", strict=True)
    case.cols(100, 219)
    case.rows(101, 180)
    case.pixels(120 * 80, start=True)
    case.cols(0, 479)
    case.rows(201, 210)
    case.pixels(480 * 10, start=True)
    return case


def even_end():
    case = Case("even_end", strict=True)
    case.cols(0, 479)
    case.rows(10, 16)
    case.pixels(480 * 7, start=True)
    case.cols(100, 219)
    case.rows(100, 178)
    case.pixels(120 * 79, start=True)
    return case


def unaligned():
    case = Case("unaligned", strict=True)
    case.cols(3, 470)
    case.rows(5, 12)
    case.pixels(468 * 8, start=True)
    case.cols(17, 18)
    case.rows(40, 47)
    case.pixels(2 * 8, start=True)
    case.cols(6, 9)
    case.rows(60, 61)
    case.pixels(4 * 2, start=True)
    return case


def narrow():
    case = Case("narrow")
    case.cols(37, 37)
    case.rows(10, 29)
    case.pixels(20, start=True)
    case.cols(0, 0)
    case.rows(0, 7)
    case.pixels(8, start=True)
    case.cols(479, 479)
    case.rows(311, 319)
    case.pixels(9, start=True)
    return case


def repeated_2x2():
    case = Case("repeated_2x2")
    case.cols(4, 5)
    case.rows(2, 3)
    case.pixels(4 * 25, start=True)
    return case


def end_mid_upper():
    case = Case("end_mid_upper")
    case.cols(0, 479)
    case.rows(20, 23)
    case.pixels(480 + 480 + 200, start=True)
    case.end()
    case.cols(40, 99)
    case.rows(40, 45)
    case.pixels(60 * 6, start=True)
    return case


def flush_full_line():
    # A whole upper line is flushed at the END; the bench reports how long the FIFO waited.
    case = Case("flush_full_line")
    case.cols(0, 479)
    case.rows(100, 101)
    case.pixels(480, start=True)
    case.end()
    case.rows(200, 201)
    case.pixels(960, start=True)
    return case


def continue_after_end():
    case = Case("continue_after_end")
    case.cols(8, 71)
    case.rows(30, 33)
    case.pixels(64 + 30, start=True)
    case.end()
    case.pixels(64 + 10)
    case.end()
    case.pixels(100)
    return case


def idle_flush():
    case = Case("idle_flush")
    case.cols(0, 479)
    case.rows(50, 59)
    case.pixels(480 + 123, start=True)
    return case


def idle_flush_default():
    case = Case("idle_flush_default", idle_time=256)
    case.cols(0, 479)
    case.rows(50, 59)
    case.pixels(480 + 123, start=True)
    return case


def idle_between():
    case = Case("idle_between")
    case.cols(16, 95)
    case.rows(70, 75)
    case.pixels(80 + 37, start=True)
    case.pixels(80, gap=IDLE_GAP)
    case.pixels(45, gap=IDLE_GAP)
    return case


def idle_off():
    case = Case("idle_off", idle_time=0)
    case.cols(0, 479)
    case.rows(50, 59)
    case.pixels(480 + 123, start=True)
    return case


def touching_windows():
    case = Case("touching_windows")
    case.cols(4, 9)
    case.rows(2, 3)
    case.pixels(12, start=True)
    case.cols(8, 13)
    case.rows(2, 3)
    case.pixels(12, start=True)
    case.cols(9, 10)
    case.rows(3, 4)
    case.pixels(4, start=True)
    case.cols(8, 11)
    case.rows(2, 2)
    case.pixels(4, start=True)
    return case


def random_case(seed, chaos=1):
    case = Case(f"random_{seed}", seed=seed, chaos=chaos)
    rng = random.Random(seed * 7919)
    for _ in range(60):
        choice = rng.random()
        if choice < 0.25:
            sc = rng.randrange(0, 480)
            ec = rng.randrange(sc, min(480, sc + rng.choice((3, 9, 40, 480))))
            case.cols(sc, ec)
        elif choice < 0.45:
            sp = rng.randrange(0, 320)
            ep = rng.randrange(sp, min(320, sp + rng.choice((1, 2, 5, 12))))
            case.rows(sp, ep)
        elif choice < 0.55:
            case.end(gap=rng.randrange(0, SMALL_GAP_MAX))
        else:
            gap = IDLE_GAP if rng.random() < 0.08 else rng.randrange(0, SMALL_GAP_MAX)
            pattern = rng.choice(((1, 1, 2), (2,), (1,), (2, 0, 1)))
            case.pixels(rng.randrange(0, 700), start=rng.random() < 0.4, pattern=pattern, gap=gap)
    return case


def cases():
    found = [full_window(), full_rate(), odd_start(), even_end(), unaligned(), narrow(),
             repeated_2x2(), end_mid_upper(), flush_full_line(), continue_after_end(), idle_flush(), idle_flush_default(), idle_between(),
             idle_off(), touching_windows()]
    found += [merge_rate()]
    found += [width_rate(width, sc, sp) for width in (1, 2, 4, 8, 16) for sc in (100, 103) for sp in (10, 11)]
    found += [random_case(seed) for seed in range(1, 9)]
    return found


def main():
    out = sys.argv[1]
    wanted = set(sys.argv[2:])
    known = cases()
    for case in known:
        if not wanted or case.name in wanted:
            print(case.write(out))
    # Further random seeds can be asked for by name, e.g. random_40.
    for name in sorted(wanted - {case.name for case in known}):
        if name.startswith("random_") and name[7:].isdigit():
            print(random_case(int(name[7:])).write(out))


if __name__ == "__main__":
    main()
