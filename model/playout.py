# =============================================================================
# playout.py   Channel-buffer read side: playout starts and slips
# =============================================================================

SAMPLE_CYCLES = 64
CARRIER_CYCLES = 16
PLAYOUT_DISTANCE = 32
DISTANCE_LOW = 8
DISTANCE_HIGH = 56

WAIT = "WAIT"
FILL = "FILL"
PLAY = "PLAY"


class Request:
    def __init__(self, cycle, carrier, frame, first):
        self.cycle = cycle
        self.carrier = carrier
        self.frame = frame    # buffer frame read, None for a zero sample
        self.first = first    # first sample of a playout


class Slip:
    def __init__(self, cycle, frame, distance, reload):
        self.cycle = cycle
        self.frame = frame        # read pointer in the slip cycle
        self.distance = distance
        self.reload = reload      # first frame of the next playout


def read_side(visible_cycles, cycles):
    # visible_cycles: the clk_dsm cycles, counted from lane ready, in which
    # the synchronised write pointer steps by one frame; stream-valid stays up
    requests = []
    slips = []
    state = WAIT
    read_pointer = 0
    synced = 0
    first_pending = False
    pending = sorted(visible_cycles)
    for cycle in range(cycles):
        while synced < len(pending) and pending[synced] <= cycle:
            synced += 1
        phase = cycle % SAMPLE_CYCLES
        distance = synced - read_pointer

        # a request in the slip cycle is still read from the buffer
        if phase % CARRIER_CYCLES == 0:
            frame = read_pointer if state == PLAY else None
            requests.append(Request(cycle, phase // CARRIER_CYCLES, frame, first_pending))
            first_pending = False

        boundary = phase == SAMPLE_CYCLES - 1
        if state == WAIT:
            state = FILL
            read_pointer = synced
        elif state == FILL:
            if boundary and distance >= PLAYOUT_DISTANCE:
                state = PLAY
                first_pending = True
        elif distance < DISTANCE_LOW or distance > DISTANCE_HIGH:
            slips.append(Slip(cycle, read_pointer, distance, synced))
            state = FILL
            read_pointer = synced
        elif boundary:
            read_pointer += 1
    return requests, slips


def playouts(requests):
    # (first frame, frames played whole, frame cut by the slip or None) for
    # each playout, from its first request to the next playout's
    starts = [index for index, request in enumerate(requests) if request.first]
    result = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(requests)
        frames = [request.frame for request in requests[start:end] if request.frame is not None]
        counts = {}
        for frame in frames:
            counts[frame] = counts.get(frame, 0) + 1
        whole = [frame for frame in sorted(counts) if counts[frame] == 4]
        cut = [frame for frame in sorted(counts) if counts[frame] != 4]
        result.append((frames[0], whole, cut[0] if cut else None))
    return result
