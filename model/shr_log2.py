"""Log2 of luma."""

import math
import sys

# Correction log2(1 + x) - x at each sixteenth of the mantissa in units of 2^-12, entry k is
# round((log2(1 + k / 16) - k / 16) * 4096), so entries 0 and 16 are 0
CORRECTION = (0, 102, 184, 248, 295, 327, 346, 353, 348,
              333, 309, 276, 235, 186, 131, 68, 0)


def log2_luma(y, L):
    """Return log2 of a 12-bit luma sample as unsigned 4.(L - 4) fixed point.

    The top four mantissa bits select a sixteenth, the next L - 8 bits interpolate the
    correction linearly between its two ends, and the correction is rounded to the L - 4
    fraction bits before it is added to the truncated mantissa. The result never falls as
    y rises at any L from 10 to 13.
    """
    if y == 0:
        return 0
    fraction_bits = L - 4
    step_bits = fraction_bits - 4
    shift = 12 - fraction_bits

    # Split into exponent and 11-bit mantissa
    exponent = y.bit_length() - 1
    mantissa = (y << (11 - exponent)) & 0x7FF
    fraction = mantissa >> (11 - fraction_bits)

    # Interpolate the correction within the sixteenth, flooring the product
    segment = mantissa >> 7
    position = fraction & ((1 << step_bits) - 1)
    start = CORRECTION[segment]
    step = CORRECTION[segment + 1] - start
    correction = start + ((step * position) >> step_bits)

    # Round the correction to the fraction bits and add it
    correction = (correction + (1 << (shift - 1))) >> shift
    return (exponent << fraction_bits) + fraction + correction


def check(L):
    """Check range and order over every input, and return the failures."""
    values = [log2_luma(y, L) for y in range(4096)]
    failures = []

    # Check the range
    if max(values) >= 1 << L:
        failures.append(f"maximum {max(values)} does not fit {L} bits")

    # Check the order
    drops = [y for y in range(1, 4096) if values[y] < values[y - 1]]
    if drops:
        failures.append(f"{len(drops)} decreasing steps, first at y = {drops[0]} "
                        f"({values[drops[0] - 1]} to {values[drops[0]]})")

    # Report the worst error
    scale = 1 << (L - 4)
    worst = max(range(1, 4096), key=lambda y: abs(values[y] / scale - math.log2(y)))
    error = values[worst] / scale - math.log2(worst)
    print(f"L = {L}: maximum {max(values)}, worst error {error:+.5f} at y = {worst}")
    return failures


if __name__ == "__main__":
    failed = False
    for L in range(10, 14):
        for failure in check(L):
            print(f"L = {L}: FAIL {failure}")
            failed = True
    sys.exit(1 if failed else 0)
