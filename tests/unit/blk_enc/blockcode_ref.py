def q6(value):
    return value >> 2


def x8(code):
    return (code << 2) | (code >> 4)


def channels(pixel):
    return ((pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF)


def palette(endpoint0, endpoint1):
    entries = []
    for k in range(8):
        colour = []
        for a, b in zip(endpoint0, endpoint1):
            colour.append((x8(a) * (7 - k) + x8(b) * k + 3) // 7)
        entries.append(tuple(colour))
    return entries


def nearest(pixel, entries):
    best_index = 0
    best_error = None
    for k, entry in enumerate(entries):
        error = sum((p - c) ** 2 for p, c in zip(pixel, entry))
        if best_error is None or error < best_error:
            best_index = k
            best_error = error
    return best_index, best_error


def luma(pixel):
    r, g, b = pixel
    return 77 * r + 150 * g + 29 * b


def mode_endpoints(pixels, mode):
    if mode == 0:
        low = tuple(q6(min(p[c] for p in pixels)) for c in range(3))
        high = tuple(q6(max(p[c] for p in pixels)) for c in range(3))
        return low, high
    values = [luma(p) for p in pixels]
    darkest = values.index(min(values))
    brightest = values.index(max(values))
    low = tuple(q6(v) for v in pixels[darkest])
    high = tuple(q6(v) for v in pixels[brightest])
    return low, high


def pack(mode, endpoint0, endpoint1, indices):
    word = mode << 60
    for shift, endpoint in ((42, endpoint0), (24, endpoint1)):
        r, g, b = endpoint
        word |= ((r << 12) | (g << 6) | b) << shift
    for i, index in enumerate(indices):
        word |= index << (3 * i)
    return word


def encode_modes(block):
    pixels = [channels(p) for p in block]
    results = []
    for mode in (0, 1):
        low, high = mode_endpoints(pixels, mode)
        entries = palette(low, high)
        indices = []
        total = 0
        for pixel in pixels:
            index, error = nearest(pixel, entries)
            indices.append(index)
            total += error
        results.append((total, pack(mode, low, high, indices)))
    return results


def encode(block):
    (error0, word0), (error1, word1) = encode_modes(block)
    return word1 if error1 < error0 else word0


def unpack_endpoint(field):
    return ((field >> 12) & 63, (field >> 6) & 63, field & 63)


def decode(word):
    entries = palette(unpack_endpoint((word >> 42) & 0x3FFFF), unpack_endpoint((word >> 24) & 0x3FFFF))
    block = []
    for i in range(8):
        r, g, b = entries[(word >> (3 * i)) & 7]
        block.append((r << 16) | (g << 8) | b)
    return block
