import argparse
import importlib.util
import pathlib
import random
import sys

import blockcode_ref as ref


def clip(value):
    return max(0, min(255, value))


def rgb(r, g, b):
    return (clip(r) << 16) | (clip(g) << 8) | clip(b)


def random_colour(rng):
    return rng.randrange(1 << 24)


def solid(rng):
    colour = rng.choice([0x000000, 0xFFFFFF, 0x808080, random_colour(rng)])
    return [colour] * 8


def two_colour(rng):
    first, second = random_colour(rng), random_colour(rng)
    return [second if rng.random() < 0.5 else first for _ in range(8)]


def gradient(rng):
    base = [rng.randrange(256) for _ in range(3)]
    steps = [rng.randint(-40, 40) for _ in range(3)]
    shape = rng.choice(["row", "column", "diagonal", "index"])
    block = []
    for i in range(8):
        x, y = i % 4, i // 4
        position = {"row": x, "column": y, "diagonal": x + y, "index": i}[shape]
        block.append(rgb(*(base[c] + steps[c] * position for c in range(3))))
    return block


def grey(rng):
    low = rng.randrange(256)
    high = rng.randrange(low, 256)
    return [rgb(v, v, v) for v in (rng.randint(low, high) for _ in range(8))]


def narrow(rng):
    base = [rng.randrange(256) for _ in range(3)]
    spread = rng.choice([1, 2, 3, 5, 8])
    return [rgb(*(base[c] + rng.randint(-spread, spread) for c in range(3))) for _ in range(8)]


LUMA_KERNEL = [(29, 0, -77), (150, -77, 0), (0, 29, -150), (-29, 0, 77), (-150, 77, 0), (0, -29, 150)]


def equal_luma(rng):
    block = []
    base = [rng.randint(60, 195) for _ in range(3)]
    for _ in range(8):
        pixel = list(base)
        for _ in range(rng.randint(0, 2)):
            step = rng.choice(LUMA_KERNEL)
            candidate = [pixel[c] + step[c] for c in range(3)]
            if all(0 <= v <= 255 for v in candidate):
                pixel = candidate
        block.append(rgb(*pixel))
    if rng.random() < 0.5:
        block[rng.randrange(8)] = rgb(*(v + rng.choice([-1, 1]) for v in base))
    return block


def repeated_extremes(rng):
    block = [random_colour(rng) for _ in range(8)]
    dark, bright = rng.randrange(1 << 24), rng.randrange(1 << 24)
    if ref.luma(ref.channels(dark)) > ref.luma(ref.channels(bright)):
        dark, bright = bright, dark
    for position in rng.sample(range(8), 3):
        block[position] = dark
    for position in rng.sample(range(8), 2):
        block[position] = bright
    return block


def extremes(rng):
    values = [0, 1, 3, 4, 128, 251, 252, 254, 255]
    return [rgb(*(rng.choice(values) for _ in range(3))) for _ in range(8)]


def full_random(rng):
    return [random_colour(rng) for _ in range(8)]


KINDS = [solid, two_colour, gradient, grey, narrow, equal_luma, repeated_extremes, extremes, full_random]


def make_blocks(rng, count):
    blocks = [[0] * 8, [0xFFFFFF] * 8, [0x000000, 0xFFFFFF] * 4, [0x0000FF, 0x00FF00, 0xFF0000, 0xFFFFFF] * 2]
    while len(blocks) < count:
        blocks.append(rng.choice(KINDS)(rng))
    return blocks


def palette_words():
    words = []
    for first in range(64):
        for second in range(64):
            endpoint0 = (first, second, (first + 21) % 64)
            endpoint1 = (second, first, (second + 43) % 64)
            words.append(ref.pack((first + second) & 15, endpoint0, endpoint1, range(8)))
    return words


def extreme_luma_tie(block):
    pixels = [ref.channels(p) for p in block]
    values = [ref.luma(p) for p in pixels]
    for extreme in (min(values), max(values)):
        if len({p for p, v in zip(pixels, values) if v == extreme}) > 1:
            return True
    return False


def entry_tie(block):
    pixels = [ref.channels(p) for p in block]
    for mode in (0, 1):
        entries = ref.palette(*ref.mode_endpoints(pixels, mode))
        for pixel in pixels:
            errors = sorted(sum((p - c) ** 2 for p, c in zip(pixel, entry)) for entry in set(entries))
            if len(errors) > 1 and errors[0] == errors[1]:
                return True
    return False


def block_hex(block):
    value = 0
    for i, pixel in enumerate(block):
        value |= pixel << (24 * i)
    return f"{value:048x}"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def load_model(root):
    path = root / "model" / "blockcode.py"
    if not path.exists():
        return None
    spec = importlib.util.spec_from_file_location("blockcode", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def compare_with_model(model, blocks, words):
    differences = 0
    for block in blocks:
        if model.encode(list(block)) != ref.encode(block):
            differences += 1
            if differences <= 5:
                print(f"encode differs for block {block_hex(block)}")
    for word in words:
        pixels = [p if isinstance(p, int) else (p[0] << 16) | (p[1] << 8) | p[2] for p in model.decode(word)]
        if pixels != ref.decode(word):
            differences += 1
            if differences <= 5:
                print(f"decode differs for word {word:016x}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--blocks", type=int, default=12000)
    parser.add_argument("--random-words", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", action="store_true", help="compare against model/blockcode.py")
    args = parser.parse_args()

    for offset in range(4, 515):
        assert (offset * 293) >> 11 == offset // 7

    rng = random.Random(args.seed)
    blocks = make_blocks(rng, args.blocks)
    words = [ref.encode(block) for block in blocks]
    decoder_words = palette_words() + [rng.getrandbits(64) for _ in range(args.random_words)]

    if args.model:
        root = pathlib.Path(__file__).resolve().parents[3]
        model = load_model(root)
        if model is None:
            print("model/blockcode.py not present")
            return 1
        differences = compare_with_model(model, blocks, words + decoder_words)
        print(f"model/blockcode.py: {differences} differences over {len(blocks)} blocks and {len(words) + len(decoder_words)} words")
        return 1 if differences else 0

    mode1 = sum(1 for word in words if word >> 60)
    mode_ties = sum(1 for block in blocks if len({error for error, _ in ref.encode_modes(block)}) == 1)
    luma_ties = sum(1 for block in blocks if extreme_luma_tie(block))
    entry_ties = sum(1 for block in blocks if entry_tie(block))
    print(f"{len(blocks)} blocks: {mode1} mode 1, {mode_ties} equal mode errors, "
          f"{luma_ties} luma ties between different colours, {entry_ties} with a pixel between two entries; "
          f"{len(decoder_words)} decoder words")

    args.out.mkdir(parents=True, exist_ok=True)
    write_lines(args.out / "enc_pix.hex", [block_hex(block) for block in blocks])
    write_lines(args.out / "enc_word.hex", [f"{word:016x}" for word in words])
    write_lines(args.out / "enc_round.hex", [block_hex(ref.decode(word)) for word in words])
    write_lines(args.out / "dec_word.hex", [f"{word:016x}" for word in decoder_words])
    write_lines(args.out / "dec_pix.hex", [block_hex(ref.decode(word)) for word in decoder_words])
    (args.out / "counts.txt").write_text(f"+blocks={len(blocks)} +words={len(decoder_words)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
