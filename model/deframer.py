# =============================================================================
# deframer.py   Host link deframer and configuration packet checker
# =============================================================================

from crc16 import crc16
from fixed import wrap
from host_stream import CARRIERS, FRAME_SLOTS, PACKET_MARKER, SAMPLE_SLOTS


class LinkEvents:
    def __init__(self):
        self.frames = []          # (cycle of slot 0, samples of 16 carriers)
        self.packets = []         # (cycle of the CRC word, target, address, data)
        self.framing_errors = []  # cycles
        self.dropped_packets = []  # cycles


def unpack_samples(words):
    samples = []
    for k in range(CARRIERS // 2):
        field = (words[3 * k] << 32) | (words[3 * k + 1] << 16) | words[3 * k + 2]
        for shift in (24, 0):
            part = field >> shift
            samples.append((wrap(part >> 12, 12), wrap(part, 12)))
    return samples


def parse(stream):
    events = LinkEvents()
    slot = None
    words = []
    whole = False
    packet = []

    for cycle, (sof, valid, data) in enumerate(stream):
        expected = None if slot is None else (slot + 1) % FRAME_SLOTS

        # frame alignment
        if valid and sof:
            if expected not in (None, 0):
                events.framing_errors.append(cycle)
            slot = 0
        elif expected == 0:
            events.framing_errors.append(cycle)
            slot = None
        else:
            slot = expected
        if slot is None:
            continue

        # header and samples
        if slot == 0:
            words = []
            whole = True
            packet = []
            frame_cycle = cycle
        elif slot <= SAMPLE_SLOTS:
            if valid:
                words.append(data)
            else:
                whole = False
            if slot == SAMPLE_SLOTS and whole:
                events.frames.append((frame_cycle, unpack_samples(words)))

        # packets in the gap
        else:
            if valid and (packet or data >> 12 == PACKET_MARKER):
                packet.append(data)
            if len(packet) == 3:
                header, value, check = packet
                if crc16([header, value]) == check:
                    events.packets.append((cycle, (header >> 8) & 0xF, header & 0xFF, value))
                else:
                    events.dropped_packets.append(cycle)
                packet = []
            if slot == FRAME_SLOTS - 1 and packet:
                events.dropped_packets.append(cycle)
                packet = []

    return events
