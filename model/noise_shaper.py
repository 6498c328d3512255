# =============================================================================
# noise_shaper.py   Eighth-order bandpass noise shaper loop
# =============================================================================

import shift_add
from fixed import sat

FULL_SCALE = 1 << 15
STATE_BITS = 20
STATE_MAX = (1 << (STATE_BITS - 1)) - 1
COUNT_MAX = 255


class LoopRecord:
    def __init__(self):
        self.peaks = [0, 0, 0, 0]
        self.saturation_cycles = 0
        self.overload_resets = 0
        self.reset_cycles = []


def run(samples, coefficients, overload_limit=0x20, record=None):
    b_code = coefficients["NS_B"]
    a_codes = [coefficients[f"NS_A{i}"] for i in range(1, 5)]
    c_codes = [coefficients[f"NS_C{i}"] for i in range(1, 4)]

    # feedback terms for v = +1 and v = -1
    feedback = {
        sign: [shift_add.apply(code, sign * FULL_SCALE) for code in a_codes]
        for sign in (1, -1)
    }

    s0 = [0, 0, 0, 0]
    s1 = [0, 0, 0, 0]
    count = 0
    bits = []

    for n, r in enumerate(samples):
        v = 1 if s1[3] >= 0 else -1
        bits.append(1 if v > 0 else 0)

        # resonator inputs from the present states
        drive = [shift_add.apply(b_code, r) - feedback[v][0]]
        for i in range(1, 4):
            drive.append(shift_add.apply(c_codes[i - 1], s1[i - 1]) - feedback[v][i])

        # state update with clamps
        saturated = False
        next_s0 = []
        for i in range(4):
            total = -s1[i] - drive[i]
            clamped = sat(total, STATE_BITS)
            if clamped != total:
                saturated = True
            next_s0.append(clamped)

        # overload counter
        # A saturation cycle counts two and a clean one takes one away, so a
        # tone at fs/4 that clamps in alternate cycles still reaches the limit.
        count = min(count + 2, COUNT_MAX) if saturated else max(count - 1, 0)
        if overload_limit != 0 and count >= overload_limit:
            s0 = [0, 0, 0, 0]
            s1 = [0, 0, 0, 0]
            count = 0
            if record is not None:
                record.overload_resets += 1
                record.reset_cycles.append(n)
        else:
            s1 = s0
            s0 = next_s0

        if record is not None:
            if saturated:
                record.saturation_cycles += 1
            for i in range(4):
                record.peaks[i] = max(record.peaks[i], abs(s0[i]))

    return bits
