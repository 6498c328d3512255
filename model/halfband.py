# =============================================================================
# halfband.py   Halfband interpolators hb1 and hb2
# =============================================================================

from fixed import sat, round_shift


def interpolate(samples, taps, delay, clamps=None, name="halfband"):
    # Each input gives the filtered even output, then the delayed input as the
    # odd output (the centre tap). Samples before index 0 read as zero.
    outputs = []
    for m in range(len(samples)):
        even = []
        for part in range(2):
            total = 0
            for i, tap in enumerate(taps):
                if m - i >= 0:
                    total += tap * samples[m - i][part]
            value = round_shift(total, 15)
            even.append(sat(value, 12))
            if clamps is not None and even[-1] != value:
                clamps.append(name)
        outputs.append(tuple(even))
        outputs.append(samples[m - delay] if m - delay >= 0 else (0, 0))
    return outputs


def hb1(samples, taps, clamps=None):
    return interpolate(samples, taps, 6, clamps, "hb1")


def hb2(samples, taps, clamps=None):
    return interpolate(samples, taps, 2, clamps, "hb2")
