# =============================================================================
# lane.py   Lane registers and the datapath from samples to bits
# =============================================================================

import cic
import coefficients
import halfband
import nco_mix
import noise_shaper
import upmix

LANE_CARRIERS = 4
SAMPLE_CYCLES = 64

# register addresses
CTRL = 0x00
CARRIER_EN = 0x01
OVL_LIMIT = 0x02
TX_CTRL = 0x03
TX_IDLE = 0x04
NCO_FREQ = 0x08
NS_B = 0x10
NS_A1 = 0x11
NS_C1 = 0x15

NOISE_SHAPER_ADDRESSES = {
    "NS_B": NS_B,
    "NS_A1": NS_A1, "NS_A2": NS_A1 + 1, "NS_A3": NS_A1 + 2, "NS_A4": NS_A1 + 3,
    "NS_C1": NS_C1, "NS_C2": NS_C1 + 1, "NS_C3": NS_C1 + 2,
}

FIELD_MASKS = {CTRL: 0x1, CARRIER_EN: 0xF, OVL_LIMIT: 0xFF, TX_CTRL: 0x1, TX_IDLE: 0x1}

# INVERT loaded at boundary k reaches bits from 64k - INVERT_OFFSET on
INVERT_OFFSET = 105 - 16 * (4 - LANE_CARRIERS)

# IDLE loaded at boundary k reaches bits from 64k - INVERT_OFFSET on, as
# INVERT does. A RUN stop loaded at boundary k keeps b[64k - INVERT_OFFSET]
# as the last stream bit, and a playout start that cuts a running stream
# forces b[-PLAYOUT_GAP] to b[-1] to zero.
PLAYOUT_GAP = INVERT_OFFSET - 2


def reset_registers():
    registers = {CTRL: 0, CARRIER_EN: 0xF, OVL_LIMIT: 0x20, TX_CTRL: 0, TX_IDLE: 0}
    for c in range(LANE_CARRIERS):
        registers[NCO_FREQ + c] = 0
    for name, address in NOISE_SHAPER_ADDRESSES.items():
        registers[address] = coefficients.NOISE_SHAPER_RESET[name]
    return registers


def write_register(registers, address, value):
    if address in FIELD_MASKS:
        registers[address] = value & FIELD_MASKS[address]
    elif NCO_FREQ <= address < NCO_FREQ + LANE_CARRIERS:
        registers[address] = value & 0xFFFF
    elif address in NOISE_SHAPER_ADDRESSES.values():
        registers[address] = value & 0xFFF


def noise_shaper_codes(registers):
    return {name: registers[address] for name, address in NOISE_SHAPER_ADDRESSES.items()}


def carrier_composite(carrier_samples, registers, clamps=None):
    # carrier_samples[c][m] is the (I, Q) sample m of local carrier c
    mixed = []
    for c in range(LANE_CARRIERS):
        if not (registers[CARRIER_EN] >> c) & 1:
            continue
        y = halfband.hb1(carrier_samples[c], coefficients.H1, clamps)
        z = halfband.hb2(y, coefficients.H2, clamps)
        mixed.append(nco_mix.mix(z, registers[NCO_FREQ + c]))
    if not mixed:
        length = 4 * min(len(samples) for samples in carrier_samples)
        return [(0, 0)] * length
    return nco_mix.composite(mixed)


def lane_bits(carrier_samples, registers, count, clamps=None, record=None):
    # bits b[n] from the playout start, registers as active from it on
    composite = carrier_composite(carrier_samples, registers, clamps)
    w = cic.interpolate(composite, count)
    r = upmix.upmix(w)
    bits = noise_shaper.run(r, noise_shaper_codes(registers), registers[OVL_LIMIT], record)
    return invert_bits(bits, [], registers[TX_CTRL])


def first_inverted_bit(boundary):
    # boundary k counts from the stream start's own boundary, k = 0
    return SAMPLE_CYCLES * boundary - INVERT_OFFSET


def invert_bits(bits, changes, invert=0):
    # changes: (boundary, INVERT) in boundary order; invert holds before them
    sent = []
    pending = list(changes)
    for n, bit in enumerate(bits):
        while pending and first_inverted_bit(pending[0][0]) <= n:
            invert = pending.pop(0)[1] & 1
        sent.append(bit ^ invert)
    return sent


def last_stream_bit(boundary):
    # last decided bit of a stream whose RUN stop is loaded at boundary k
    return SAMPLE_CYCLES * boundary - INVERT_OFFSET


def pattern_bit(n, first_pin=0):
    # the idle pattern puts 0 on txN_data[0] and 1 on txN_data[1];
    # first_pin is the pin that carries b[0]
    return (n + first_pin) & 1


def sent_bits(bits, forced, first=0, first_pin=0, idle_changes=(), invert_changes=(), idle=0, invert=0):
    # Pin bits for b[first] onward. bits[i] is b[first + i] and forced[i] is
    # true where the noise shaper forces that bit to zero. changes:
    # (boundary, value) in boundary order, applied as INVERT's are.
    sent = []
    idle_pending = list(idle_changes)
    invert_pending = list(invert_changes)
    for i, bit in enumerate(bits):
        n = first + i
        while idle_pending and first_inverted_bit(idle_pending[0][0]) <= n:
            idle = idle_pending.pop(0)[1] & 1
        while invert_pending and first_inverted_bit(invert_pending[0][0]) <= n:
            invert = invert_pending.pop(0)[1] & 1
        if forced[i]:
            bit = pattern_bit(n, first_pin) if idle else 0
        sent.append(bit ^ invert)
    return sent


def stream_forced(bits, before, stop=None, after=0):
    # before forced zeros ahead of b[0], the stream up to the last bit of a
    # RUN stop loaded at boundary stop (or whole), then after forced zeros;
    # returns the bits and the forced flags from b[-before] on
    if stop is not None:
        bits = bits[:last_stream_bit(stop) + 1]
    padded = [0] * before + list(bits) + [0] * after
    forced = [True] * before + [False] * len(bits) + [True] * after
    return padded, forced
