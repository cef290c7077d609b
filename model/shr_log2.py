"""Log2 of luma."""

import math
import sys

# Mantissa correction in units of 2^-12, entry k is
# round((log2(1 + (k + 0.5) / 16) - (k + 0.5) / 16) * 4096)
CORRECTION = (54, 146, 218, 273, 313, 338, 351, 352,
              342, 322, 294, 256, 212, 159, 100, 35)


def log2_luma(y, L):
    """Return log2 of a 12-bit luma sample as unsigned 4.(L - 4) fixed point."""
    if y == 0:
        return 0
    fraction_bits = L - 4

    # Split into exponent and 11-bit mantissa
    exponent = y.bit_length() - 1
    mantissa = (y << (11 - exponent)) & 0x7FF

    # Add the table correction of the top four mantissa bits
    correction = CORRECTION[mantissa >> 7] >> (12 - fraction_bits)
    return (exponent << fraction_bits) + (mantissa >> (11 - fraction_bits)) + correction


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
