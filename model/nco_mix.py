# =============================================================================
# nco_mix.py   Carrier oscillators, complex mixer and composite sum
# =============================================================================

import math

from fixed import round_shift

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


def composite(mixed_carriers):
    length = min(len(carrier) for carrier in mixed_carriers)
    return [(sum(carrier[j][0] for carrier in mixed_carriers),
             sum(carrier[j][1] for carrier in mixed_carriers))
            for j in range(length)]
