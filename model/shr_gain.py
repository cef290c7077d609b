"""Korat-SHR gain, gain limiter and apply model."""

VALUE_MIN = -32768
VALUE_MAX = 32767

# Mantissa table of 2 ** x on 64 segments, in 1.14
EXP2_SEGMENTS = 64
EXP2_ONE = 16384


def _signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def _clamp(value, low, high):
    return max(low, min(high, value))


def _exp2_point(i):
    # Return round(2 ** (14 + i / 64)) with integers only. The result x is the
    # largest integer with (2x - 1) ** 64 <= 2 ** (64 * 15 + i).
    target = 1 << (64 * 15 + i)
    low = 1
    high = 1 << 16
    while high - low > 1:
        mid = (low + high) // 2
        if (2 * mid - 1) ** 64 <= target:
            low = mid
        else:
            high = mid
    return low


EXP2_POINTS = [_exp2_point(i) for i in range(EXP2_SEGMENTS + 1)]
EXP2_BASE = [EXP2_POINTS[i] - EXP2_ONE for i in range(EXP2_SEGMENTS)]
EXP2_DELTA = [EXP2_POINTS[i + 1] - EXP2_POINTS[i] for i in range(EXP2_SEGMENTS)]


def _mask(distance, slope):
    return _clamp((distance * slope) >> 6, 0, 255)


def _curve(entry, frac, frac_bits):
    value = _signed16(entry)
    slope = _signed16(entry >> 16)
    return value + ((slope * frac) >> frac_bits)


def log_gain(b, shadow, highlight, cfg, L):
    """Log gain t (signed Q4.12) of base log luma b (unsigned, L - 4 fraction bits).

    The caller forces t = 0 while the grid is not valid.
    """
    frac_bits = L - 8
    index = b >> frac_bits
    frac = b & ((1 << frac_bits) - 1)
    b_q48 = (b << 4) >> (L - 8)

    mask_shadow = _mask(cfg["shadow_knee"] - b_q48, cfg["shadow_slope"])
    mask_highlight = _mask(b_q48 - cfg["highlight_knee"], cfg["highlight_slope"])

    curve_shadow = _curve(shadow[index], frac, frac_bits)
    curve_highlight = _curve(highlight[index], frac, frac_bits)

    total = (mask_shadow * curve_shadow + mask_highlight * curve_highlight) >> 8
    return _clamp(total, VALUE_MIN, VALUE_MAX)


def limit_pair(g_prev, t0, t1, step, first):
    """Gains (g0, g1) of one pair, each within step of the gain to its left."""
    if first:
        g_prev = t0
    g0 = _clamp(t0, g_prev - step, g_prev + step)
    g1 = _clamp(t1, g0 - step, g0 + step)
    return g0, g1


def exp2_mantissa(frac):
    """2 ** (frac / 4096) in 1.14 for a 12-bit frac."""
    segment = frac >> 6
    offset = frac & 63
    return EXP2_ONE + EXP2_BASE[segment] + ((EXP2_DELTA[segment] * offset) >> 6)


def apply_pixel(y, cb, cr, g, l, L):
    """Pixel scaled by 2 ** (g / 4096), with log luma l (unsigned, L - 4 fraction bits)."""
    # Keep log2 of the output luma below 12. The ceiling never drops below 0,
    # so g = 0 always returns the input pixel.
    ceiling = max(0, 49151 - (l << (16 - L)))
    gain = min(g, ceiling)

    mantissa = exp2_mantissa(gain & 4095)
    shift = 14 - (gain >> 12)

    def scale(sample):
        return (sample * mantissa + (1 << (shift - 1))) >> shift

    y_out = _clamp(scale(y), 0, 4095)
    cb_out = _clamp(2048 + scale(cb - 2048), 0, 4095)
    cr_out = _clamp(2048 + scale(cr - 2048), 0, 4095)
    return y_out, cb_out, cr_out
