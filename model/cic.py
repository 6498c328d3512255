# =============================================================================
# cic.py   Three-stage CIC interpolator by 16
# =============================================================================

from fixed import wrap

RATE = 16
WIDTH = 24
GAIN_SHIFT = 8


def combs(values):
    outputs = []
    previous = [0, 0, 0]
    for x in values:
        stage = x
        for k in range(3):
            difference = wrap(stage - previous[k], WIDTH)
            previous[k] = stage
            stage = difference
        outputs.append(stage)
    return outputs


def integrators(comb_outputs, count):
    outputs = []
    i1 = i2 = i3 = 0
    for n in range(count):
        e = comb_outputs[n // RATE] if n % RATE == 0 else 0
        i1 = wrap(i1 + e, WIDTH)
        i2 = wrap(i2 + i1, WIDTH)
        i3 = wrap(i3 + i2, WIDTH)
        outputs.append(i3 >> GAIN_SHIFT)
    return outputs


def interpolate(composite, count):
    in_phase = integrators(combs([x[0] for x in composite]), count)
    quadrature = integrators(combs([x[1] for x in composite]), count)
    return list(zip(in_phase, quadrature))
