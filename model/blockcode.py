MODE_RANGE = 0
MODE_LUMA = 1


def q6(value):
    return value >> 2


def x8(endpoint):
    return (endpoint << 2) | (endpoint >> 4)


def split(pixel):
    if isinstance(pixel, int):
        return ((pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF)
    red, green, blue = pixel
    return (red, green, blue)


def join(pixel):
    red, green, blue = pixel
    return (red << 16) | (green << 8) | blue


def block_bits(pixels):
    bits = 0
    for i, pixel in enumerate(pixels):
        bits |= join(split(pixel)) << (24 * i)
    return bits


def block_pixels(bits):
    return [split((bits >> (24 * i)) & 0xFFFFFF) for i in range(8)]


def luma(pixel):
    red, green, blue = pixel
    return 77 * red + 150 * green + 29 * blue


def palette(first, last):
    channels = []
    for a6, b6 in zip(first, last):
        a = x8(a6)
        b = x8(b6)
        channels.append([(a * (7 - k) + b * k + 3) // 7 for k in range(8)])
    return [tuple(channel[k] for channel in channels) for k in range(8)]


def nearest(pixel, colours):
    best_index = 0
    best_error = None
    for k, colour in enumerate(colours):
        error = sum((p - c) ** 2 for p, c in zip(pixel, colour))
        if best_error is None or error < best_error:
            best_index = k
            best_error = error
    return best_index, best_error


def endpoints(pixels, mode):
    if mode == MODE_RANGE:
        low = tuple(q6(min(p[c] for p in pixels)) for c in range(3))
        high = tuple(q6(max(p[c] for p in pixels)) for c in range(3))
        return low, high

    # Strict comparisons keep the lowest pixel index on a luma tie
    darkest = pixels[0]
    brightest = pixels[0]
    for pixel in pixels[1:]:
        if luma(pixel) < luma(darkest):
            darkest = pixel
        if luma(pixel) > luma(brightest):
            brightest = pixel
    return tuple(q6(c) for c in darkest), tuple(q6(c) for c in brightest)


def fit(pixels, mode):
    first, last = endpoints(pixels, mode)
    colours = palette(first, last)
    indices = []
    total = 0
    for pixel in pixels:
        index, error = nearest(pixel, colours)
        indices.append(index)
        total += error
    return total, first, last, indices


def pack(mode, first, last, indices):
    word = mode << 60
    word |= ((first[0] << 12) | (first[1] << 6) | first[2]) << 42
    word |= ((last[0] << 12) | (last[1] << 6) | last[2]) << 24
    for i, index in enumerate(indices):
        word |= index << (3 * i)
    return word


def unpack(word):
    mode = (word >> 60) & 0xF
    e0 = (word >> 42) & 0x3FFFF
    e1 = (word >> 24) & 0x3FFFF
    first = ((e0 >> 12) & 0x3F, (e0 >> 6) & 0x3F, e0 & 0x3F)
    last = ((e1 >> 12) & 0x3F, (e1 >> 6) & 0x3F, e1 & 0x3F)
    indices = [(word >> (3 * i)) & 0x7 for i in range(8)]
    return mode, first, last, indices


def encode_detail(pixels):
    pixels = [split(p) for p in pixels]
    if len(pixels) != 8:
        raise ValueError("a block has 8 pixels")
    range_fit = fit(pixels, MODE_RANGE)
    luma_fit = fit(pixels, MODE_LUMA)
    if luma_fit[0] < range_fit[0]:
        mode, chosen = MODE_LUMA, luma_fit
    else:
        mode, chosen = MODE_RANGE, range_fit
    error, first, last, indices = chosen
    return pack(mode, first, last, indices), mode, error


def encode(pixels):
    return encode_detail(pixels)[0]


def decode(word):
    _, first, last, indices = unpack(word)
    colours = palette(first, last)
    return [colours[k] for k in indices]


def clear_word(red, green, blue):
    colour = (q6(red), q6(green), q6(blue))
    return pack(MODE_RANGE, colour, colour, [0] * 8)
