# =============================================================================
# upmix.py   Quarter-rate upmix to a real signal
# =============================================================================


def upmix(samples):
    outputs = []
    for n, (w_i, w_q) in enumerate(samples):
        outputs.append((w_i, -w_q, -w_i, w_q)[n % 4])
    return outputs
