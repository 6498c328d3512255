# =============================================================================
# nco_mix.py   Carrier oscillators, complex mixer and composite sum
# =============================================================================

import math

from fixed import round_shift, wrap

PHASE_BITS = 16
TABLE_SIZE = 1024
TABLE_AMPLITUDE = 2047
SINE = [math.floor(TABLE_AMPLITUDE * math.sin(2 * math.pi * n / TABLE_SIZE) + 0.5)
        for n in range(TABLE_SIZE)]


def mix(samples, frequency_word):
    phase = 0
    outputs = []
    for z_i, z_q in samples:
        address = phase >> 6
        s = SINE[address]
        co = SINE[(address + TABLE_SIZE // 4) % TABLE_SIZE]
        m_i = round_shift(z_i * co - z_q * s, 11)
        m_q = round_shift(z_i * s + z_q * co, 11)
        outputs.append((m_i, m_q))
        phase = (phase + frequency_word) & 0xFFFF
    return outputs


# Each carrier's phase steps once per hb2 output, four times in each
# 64-cycle sample period, so a word's offset follows the grade's clk_dsm.
CYCLES_PER_STEP = 16


def step_rate(clock):
    return clock / CYCLES_PER_STEP


def frequency_word(offset, clock):
    # NCO_FREQ for a carrier offset in MHz with clk_dsm at clock MHz
    steps = offset * CYCLES_PER_STEP * (1 << PHASE_BITS) / clock
    word = math.floor(steps + 0.5)
    if not -(1 << (PHASE_BITS - 1)) <= word < (1 << (PHASE_BITS - 1)):
        raise ValueError(f"{offset} MHz does not fit a frequency word at {clock} MHz")
    return word & ((1 << PHASE_BITS) - 1)


def carrier_offset(word, clock):
    # offset in MHz that NCO_FREQ word places a carrier at
    return wrap(word, PHASE_BITS) * step_rate(clock) / (1 << PHASE_BITS)


def composite(mixed_carriers):
    length = min(len(carrier) for carrier in mixed_carriers)
    return [(sum(carrier[j][0] for carrier in mixed_carriers),
             sum(carrier[j][1] for carrier in mixed_carriers))
            for j in range(length)]
