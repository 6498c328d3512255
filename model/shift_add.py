# =============================================================================
# shift_add.py   Two-term shift-add coefficient code
# =============================================================================

TERM_ENABLE = 0x20
TERM_NEGATIVE = 0x10
SHIFT_MASK = 0x0F


def term_code(negative, shift):
    return TERM_ENABLE | (TERM_NEGATIVE if negative else 0) | shift


def make_code(terms):
    # terms: up to two (negative, shift) pairs, term 0 first
    code = 0
    for index, (negative, shift) in enumerate(terms):
        code |= term_code(negative, shift) << (6 * index)
    return code


def split_code(code):
    terms = []
    for index in range(2):
        field = (code >> (6 * index)) & 0x3F
        if field & TERM_ENABLE:
            terms.append((bool(field & TERM_NEGATIVE), field & SHIFT_MASK))
    return terms


def apply(code, x):
    total = 0
    for negative, shift in split_code(code):
        part = x >> shift
        total += -part if negative else part
    return total


def value(code):
    return sum((-1.0 if negative else 1.0) * 2.0 ** -shift
               for negative, shift in split_code(code))


def describe(code):
    text = ""
    for negative, shift in split_code(code):
        sign = "-" if negative else "+"
        power = "1" if shift == 0 else f"2^-{shift}"
        text += f" {sign} {power}"
    text = text.strip()
    if text.startswith("+ "):
        text = text[2:]
    return text if text else "0"


def all_codes():
    # one code per value, preferring a single term
    table = {0.0: 0}
    for negative in (False, True):
        for shift in range(16):
            code = make_code([(negative, shift)])
            table.setdefault(value(code), code)
    for first in range(16):
        for second in range(16):
            for negative_first in (False, True):
                for negative_second in (False, True):
                    code = make_code([(negative_first, first),
                                      (negative_second, second)])
                    table.setdefault(value(code), code)
    return table
