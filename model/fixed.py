# Fixed-point arithmetic


def saturate_signed(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    # Round half up, the same for negative values, as an adder of half an LSB followed by an arithmetic shift does
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift
