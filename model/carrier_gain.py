# =============================================================================
# carrier_gain.py   Complex carrier gain of the host side
# =============================================================================

from fixed import sat, wrap

UNITY = 0x4000


def apply_gain(sample, gain_re, gain_im, clamps=None):
    i, q = sample
    gr = wrap(gain_re, 16)
    gi = wrap(gain_im, 16)
    real = i * gr - q * gi
    imag = i * gi + q * gr
    scaled = [(real + (1 << 13)) >> 14, (imag + (1 << 13)) >> 14]
    result = tuple(sat(value, 12) for value in scaled)
    if clamps is not None and list(result) != scaled:
        clamps.append("carrier_gain")
    return result
