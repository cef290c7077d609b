"""Grid builder reference model."""

CELL = 128
L2_SPAN = 4


def square_shift(L):
    return max(0, 3 * L - 36)


def rs_bits(L):
    return 39 - 2 * L


def isqrt(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) // 2 * 2)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def finalize_cell(s, q, h, L):
    """Level-1 word of a cell with sums s and q over 128 * h pixels."""
    f = L - 4
    r = rs_bits(L)
    qd = square_shift(L)
    assert 0 <= s < 1 << (L + 14)
    assert 0 <= q < 1 << (50 - L)

    count = CELL * h
    mean = s // count
    e2 = (q // count) << qd
    var = max(0, e2 - mean * mean)
    spread = isqrt(var)
    rs = min((1 << r) - 1, (1 << (r - 4 + f)) // max(spread, 1 << (f - 4)))
    assert mean < 1 << L and spread < 1 << L
    return mean, spread, (rs << (2 * L)) | (spread << L) | mean


def build_grid(logs, cfg, L):
    """Level-1 and level-2 words that the builder writes for one frame."""
    width_cells = cfg["width_cells"]
    height = cfg["height"]
    qd = square_shift(L)
    rows = (height + CELL - 1) // CELL

    # Level-1 sums and words
    l1 = {}
    fields = {}
    for j in range(rows):
        h = min(CELL, height - CELL * j)
        for i in range(width_cells):
            s = 0
            q = 0
            for line in logs[CELL * j:CELL * j + h]:
                for value in line[CELL * i:CELL * (i + 1)]:
                    s += value
                    q += (value * value) >> qd
            mean, spread, word = finalize_cell(s, q, h, L)
            l1[j * 60 + i] = word
            fields[(i, j)] = (mean, spread, h)

    # Level-2 words, weighted by the true line count of each level-1 cell
    l2 = {}
    for j2 in range((rows + L2_SPAN - 1) // L2_SPAN):
        for i2 in range((width_cells + L2_SPAN - 1) // L2_SPAN):
            mean_sum = 0
            spread_sum = 0
            weight = 0
            for j in range(L2_SPAN * j2, min(L2_SPAN * (j2 + 1), rows)):
                for i in range(L2_SPAN * i2, min(L2_SPAN * (i2 + 1), width_cells)):
                    mean, spread, h = fields[(i, j)]
                    mean_sum += mean * h
                    spread_sum += spread * h
                    weight += h
            assert mean_sum < 1 << (L + 11) and spread_sum < 1 << (L + 11)
            l2[j2 * 16 + i2] = ((spread_sum // weight) << L) | (mean_sum // weight)
    return l1, l2


def log_full_scale(L):
    """Log luma of Y = 4095, rounded down, as a 4.F value."""
    m = (4095 << 63) >> 11
    result = 11
    for _ in range(L - 4):
        m = (m * m) >> 63
        result <<= 1
        if m >= 1 << 64:
            m >>= 1
            result |= 1
    return result


def check_ranges():
    """Run flat and alternating frames at every L and check every field range."""
    cfg = {"width_cells": 4, "height": 512}
    for L in range(10, 14):
        top = (1 << L) - 1
        for name, low, high in (("flat maximum", top, top),
                                ("flat full scale", log_full_scale(L), log_full_scale(L)),
                                ("alternating", 0, top)):
            logs = [[high if (x + y) % 2 else low for x in range(512)] for y in range(512)]
            l1, l2 = build_grid(logs, cfg, L)
            word = l1[0]
            mean = word & top
            spread = (word >> L) & top
            print(f"L={L} {name}: mean {mean} spread {spread} rs {word >> (2 * L)} level-2 {l2[0]:#x}")
            assert word < 1 << 39 and l2[0] < 1 << 34
            if low == high:
                assert mean == low and spread == 0
            else:
                assert mean == top // 2 and abs(spread - (top + 1) // 2) <= 1


if __name__ == "__main__":
    check_ranges()
