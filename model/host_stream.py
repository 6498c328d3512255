# =============================================================================
# host_stream.py   Host link words: frames, samples and packets
# =============================================================================

from crc16 import crc16
from fixed import to_unsigned

FRAME_SLOTS = 32
SAMPLE_SLOTS = 24
GAP_FIRST = 25
CARRIERS = 16
PACKET_MARKER = 0xA
PACKETS_PER_GAP = 2

TARGET_HOST = 4
TARGET_SPINE = 5


def pack_samples(samples):
    # carriers 2k and 2k+1 as one 48-bit field, most significant word first
    words = []
    for k in range(CARRIERS // 2):
        field = 0
        for i, q in (samples[2 * k], samples[2 * k + 1]):
            field = (field << 24) | (to_unsigned(i, 12) << 12) | to_unsigned(q, 12)
        words += [(field >> 32) & 0xFFFF, (field >> 16) & 0xFFFF, field & 0xFFFF]
    return words


def packet_words(target, address, data):
    header = (PACKET_MARKER << 12) | (target << 8) | address
    return [header, data, crc16([header, data])]


def frame_words(header, samples, packets=()):
    # (sof, valid, data) for each of the 32 slots
    if len(packets) > PACKETS_PER_GAP:
        raise ValueError("at most two packets per gap")
    words = [(1, 1, header & 0xFFFF)]
    words += [(0, 1, word) for word in pack_samples(samples)]
    for packet in packets:
        words += [(0, 1, word) for word in packet_words(*packet)]
    words += [(0, 0, 0)] * (FRAME_SLOTS - len(words))
    return words


def idle_words(cycles):
    return [(0, 0, 0)] * cycles


def hex_line(word):
    sof, valid, data = word
    return f"{(sof << 17) | (valid << 16) | data:05X}"
