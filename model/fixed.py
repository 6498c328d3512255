# =============================================================================
# fixed.py   Integer helpers of the datapath notation
# =============================================================================


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)
