#!/usr/bin/env python3
# =============================================================================
# test_model.py   Self-checks of the reference model
# =============================================================================

import math
import os
import random
import re
import sys
import traceback
from fractions import Fraction

import numpy as np

import carrier_gain
import cic
import coefficients
import crc16
import deframer
import fixed
import gen_cases
import halfband
import host_stream
import lane
import nco_mix
import noise_shaper
import playout
import shift_add
import upmix

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(os.path.dirname(HERE), "rtl", "lane", "lane_coef_pkg.sv")


def test_crc_example():
    assert crc16.crc16([0xA500, 0x0001]) == 0xC2D2


def test_gain_rounding():
    assert carrier_gain.apply_gain((1000, -7), 0x4000, 0) == (1000, -7)
    assert carrier_gain.apply_gain((3, -3), 0x2000, 0) == (2, -1)
    assert carrier_gain.apply_gain((100, 200), 0x4000, 0x4000) == (-100, 300)
    assert carrier_gain.apply_gain((2047, -2048), 0x7FFF, 0) == (2047, -2048)
    assert carrier_gain.apply_gain((5, 0), 0xC000, 0) == (-5, 0)


def test_shift_add_code():
    assert shift_add.apply(0xD60, 1 << 15) == (1 << 15) - (1 << 10)
    assert shift_add.apply(0xD60, -(1 << 15)) == -(1 << 15) + (1 << 10)
    assert shift_add.apply(0x023, -5) == -1
    assert shift_add.apply(0x000, 12345) == 0


def full_response(even_phase):
    length = 2 * len(even_phase) - 1
    response = [0] * length
    response[0::2] = even_phase
    response[length // 2] = 1 << 15
    return response


def check_impulse(function, taps):
    amplitude = 2047
    samples = [(amplitude, -amplitude)] + [(0, 0)] * (len(taps) + 2)
    outputs = function(samples, taps)
    for n, tap in enumerate(full_response(taps)):
        value = (tap * amplitude + (1 << 14)) >> 15
        assert outputs[n][0] == value, (n, outputs[n], value)
    assert all(x == (0, 0) for x in outputs[len(full_response(taps)):])


def test_halfband_impulse():
    check_impulse(halfband.hb1, coefficients.H1)
    check_impulse(halfband.hb2, coefficients.H2)


def test_halfband_against_convolution():
    generator = random.Random(5)
    samples = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(64)]
    for function, taps in ((halfband.hb1, coefficients.H1), (halfband.hb2, coefficients.H2)):
        stuffed = np.zeros(2 * len(samples), dtype=np.int64)
        stuffed[0::2] = [x[0] for x in samples]
        filtered = np.convolve(stuffed, np.array(full_response(taps), dtype=np.int64))
        expected = [max(-2048, min(2047, (int(v) + (1 << 14)) >> 15)) for v in filtered[:len(stuffed)]]
        assert [x[0] for x in function(samples, taps)] == expected


def test_lane_frequency_plan():
    # a constant carrier moved by +1 MHz lands at fs/4 + 1 MHz
    registers = lane.reset_registers()
    registers[lane.CARRIER_EN] = 0x1
    registers[lane.NCO_FREQ] = round(1.0e6 / 7.68e6 * 65536)
    silent = [(0, 0)] * 64
    bits = lane.lane_bits([[(1500, 0)] * 64, silent, silent, silent], registers, 4096)
    spectrum = np.abs(np.fft.fft(np.array(bits[1024:], dtype=float) * 2 - 1))
    low = round((30.72e6 - 3.0e6) / 122.88e6 * len(spectrum))
    high = round((30.72e6 + 3.0e6) / 122.88e6 * len(spectrum))
    peak = low + int(np.argmax(spectrum[low:high]))
    expected = (30.72e6 + 1.0e6) / 122.88e6 * len(spectrum)
    assert abs(peak - expected) < 2, (peak, expected)


GRADES = (122.88, 153.6)
EXAMPLE_OFFSETS = (-2.1, -0.7, 0.7, 2.1)
COMPOSITE_EDGE = 3.0
LTE_OCCUPIED = 1.08

# words of the interface specification, section 1.2
SPECIFIED_WORDS = {
    122.88: {-3.0: 0x9C00, -2.1: 0xBA00, -0.7: 0xE8AB, 0.7: 0x1755, 2.1: 0x4600, 3.0: 0x6400},
    153.6: {-3.0: 0xB000, -2.1: 0xC800, -0.7: 0xED55, 0.7: 0x12AB, 2.1: 0x3800, 3.0: 0x5000},
}
SPECIFIED_LTE_LIMIT = {122.88: 20992, 153.6: 16793}


def measured_offset(word, clock):
    # one carrier of constant samples through the halfbands and the mixer,
    # its frequency in MHz from the mean phase step of the settled phasors
    registers = lane.reset_registers()
    registers[lane.CARRIER_EN] = 0x1
    lane.write_register(registers, lane.NCO_FREQ, word)
    silent = [(0, 0)] * 1024
    mixed = lane.carrier_composite([[(1500, 0)] * 1024, silent, silent, silent], registers)
    phasors = np.array([complex(i, q) for i, q in mixed[64:]])
    angles = np.unwrap(np.angle(phasors))
    step = (angles[-1] - angles[0]) / (len(angles) - 1)
    return step / (2 * math.pi) * nco_mix.step_rate(clock), len(angles)


def offset_tolerance(clock, count):
    # half a word step for rounding, and two table steps over the run for
    # the phase that the 10-bit table address drops at each end
    resolution = nco_mix.step_rate(clock) / (1 << nco_mix.PHASE_BITS)
    return resolution / 2 + 2 * nco_mix.step_rate(clock) / (nco_mix.TABLE_SIZE * (count - 1))


def test_nco_word_places_carrier():
    for clock in GRADES:
        for offset in EXAMPLE_OFFSETS + (-COMPOSITE_EDGE, COMPOSITE_EDGE):
            word = nco_mix.frequency_word(offset, clock)
            measured, count = measured_offset(word, clock)
            assert abs(measured - offset) <= offset_tolerance(clock, count), (clock, offset, hex(word), measured)
        for offset in EXAMPLE_OFFSETS:
            measured, _ = measured_offset(nco_mix.frequency_word(offset, clock), clock)
            assert abs(measured) + LTE_OCCUPIED / 2 <= COMPOSITE_EDGE, (clock, offset, measured)


def test_nco_word_of_other_grade():
    # a word of the 122.88 MHz grade lands 1.25 times as far out at 153.6 MHz
    placed = {}
    for offset in EXAMPLE_OFFSETS + (2.6,):
        word = nco_mix.frequency_word(offset, 122.88)
        measured, count = measured_offset(word, 153.6)
        assert abs(measured - 1.25 * offset) <= 1.25 * offset_tolerance(122.88, count), (offset, measured)
        placed[offset] = measured
    assert placed[2.6] > COMPOSITE_EDGE
    assert placed[2.1] + LTE_OCCUPIED / 2 > COMPOSITE_EDGE


def test_nco_word_table():
    for clock, words in SPECIFIED_WORDS.items():
        for offset, word in words.items():
            assert nco_mix.frequency_word(offset, clock) == word, (clock, offset)
    for offset in EXAMPLE_OFFSETS:
        slow = fixed.wrap(nco_mix.frequency_word(offset, 122.88), 16)
        fast = fixed.wrap(nco_mix.frequency_word(offset, 153.6), 16)
        assert abs(fast - 0.8 * slow) <= 1, (offset, slow, fast)

    # largest word that keeps a whole LTE 1.4 MHz carrier inside the composite
    limit = Fraction(str(COMPOSITE_EDGE)) - Fraction(str(LTE_OCCUPIED)) / 2
    for clock, word in SPECIFIED_LTE_LIMIT.items():
        steps = limit * nco_mix.CYCLES_PER_STEP * (1 << nco_mix.PHASE_BITS) / Fraction(str(clock))
        assert math.floor(steps) == word, (clock, steps)


def test_halfband_taps():
    for taps in (coefficients.H1, coefficients.H2):
        assert sum(taps) == 1 << 15
        assert taps == taps[::-1]
        assert all(-(1 << 15) <= tap < (1 << 15) for tap in taps)


def test_halfband_dc():
    samples = [(1000, -1000)] * 40
    outputs = halfband.hb2(halfband.hb1(samples, coefficients.H1), coefficients.H2)
    assert all(x == (1000, -1000) for x in outputs[60:])


def test_sine_table():
    assert nco_mix.SINE[0] == 0 and nco_mix.SINE[256] == 2047 and nco_mix.SINE[768] == -2047
    mixed = nco_mix.mix([(1000, 0)] * 4, 0x4000)
    assert mixed == [(1000, 0), (0, 1000), (-1000, 0), (0, -1000)]


def test_cic_dc_gain():
    for value in ((1000, -500), (-2896, 11584)):
        outputs = cic.interpolate([value] * 8, 128)
        assert all(x == value for x in outputs[48:])


def test_upmix_sequence():
    assert upmix.upmix([(1, 2)] * 8) == [1, -2, -1, 2, 1, -2, -1, 2]


def test_deframer_round_trip():
    samples = [((37 * c) % 4096 - 2048, (91 * c + 5) % 4096 - 2048) for c in range(16)]
    packets = [(5, 0x00, 0x000F), (2, 0x08, 0x1234)]
    words = host_stream.frame_words(7, samples, packets) + host_stream.frame_words(8, samples)
    events = deframer.parse(words)
    assert [frame[1] for frame in events.frames] == [samples, samples]
    assert [packet[1:] for packet in events.packets] == packets
    assert not events.framing_errors and not events.dropped_packets


def test_deframer_bad_crc():
    words = host_stream.frame_words(0, [(0, 0)] * 16, [(4, 0x02, 0x1000)])
    sof, valid, check = words[27]
    words[27] = (sof, valid, check ^ 0x0001)
    events = deframer.parse(words)
    assert events.packets == [] and len(events.dropped_packets) == 1


def test_overload_reset():
    # after a reset the loop continues exactly as a fresh start on the rest
    step = 2 * math.pi / 120
    tone = [(round(30000 * math.cos(step * n)), round(30000 * math.sin(step * n))) for n in range(2000)]
    samples = upmix.upmix(tone)
    codes = coefficients.NOISE_SHAPER_RESET
    record = noise_shaper.LoopRecord()
    bits = noise_shaper.run(samples, codes, 0x20, record)
    assert record.overload_resets >= 2
    first, second = record.reset_cycles[:2]
    restart = noise_shaper.run(samples[first + 1:second + 1], codes, 0x20)
    assert bits[first + 1:second + 1] == restart
    assert noise_shaper.run(samples, codes, 0) != bits


def test_noise_shaper_workload():
    events = deframer.parse(gen_cases.host_words(gen_cases.CASES["workload"])[0])
    _, _, figures = gen_cases.expected_streams(events, gen_cases.CASES["workload"])
    for record in figures.values():
        assert record.saturation_cycles == 0 and record.overload_resets == 0
        assert max(record.peaks) < noise_shaper.STATE_MAX // 2


def test_package_matches_model():
    with open(PACKAGE) as handle:
        text = handle.read()
    taps = {}
    for name in ("H1", "H2"):
        block = re.search(name + r" \[\d+\] = '\{(.*?)\};", text, re.S).group(1)
        taps[name] = [int(sign + value) for sign, value in re.findall(r"(-?)16'sd(\d+)", block)]
    assert taps["H1"] == coefficients.H1 and taps["H2"] == coefficients.H2
    codes = [int(value, 16) for value in re.findall(r"12'h([0-9A-F]{3})", text)]
    names = ["NS_B", "NS_A1", "NS_A2", "NS_A3", "NS_A4", "NS_C1", "NS_C2", "NS_C3"]
    assert codes == [coefficients.NOISE_SHAPER_RESET[name] for name in names]
    assert lane.reset_registers()[lane.NS_B] == coefficients.NOISE_SHAPER_RESET["NS_B"]


def test_invert_register():
    registers = lane.reset_registers()
    assert registers[lane.TX_CTRL] == 0
    lane.write_register(registers, lane.TX_CTRL, 0xFFFF)
    assert registers[lane.TX_CTRL] == 1
    lane.write_register(registers, lane.CTRL, 0x0001)
    lane.write_register(registers, lane.CTRL, 0x0000)
    assert registers[lane.TX_CTRL] == 1 and registers[lane.CTRL] == 0
    lane.write_register(registers, lane.TX_CTRL, 0x0002)
    assert registers[lane.TX_CTRL] == 0
    assert lane.reset_registers()[lane.TX_CTRL] == 0


def test_invert_stream():
    registers = lane.reset_registers()
    registers[lane.CARRIER_EN] = 0x1
    samples = [[(700, -300)] * 64] + [[(0, 0)] * 64] * 3
    plain = lane.lane_bits(samples, registers, 1024)
    lane.write_register(registers, lane.TX_CTRL, 1)
    assert lane.lane_bits(samples, registers, 1024) == [1 - bit for bit in plain]


def test_invert_boundary():
    bits = [int(n % 3 == 0) for n in range(600)]
    assert lane.first_inverted_bit(2) == 23
    sent = lane.invert_bits(bits, [(2, 1), (5, 0), (6, 1)])
    changed = [n for n in range(len(bits)) if sent[n] != bits[n]]
    assert changed == list(range(23, 215)) + list(range(279, 600))
    assert all(lane.first_inverted_bit(k) % 64 == 23 for k in range(1, 8))

    # a change at the start's own boundary covers the whole stream
    assert lane.invert_bits(bits, [(0, 1)]) == [1 - bit for bit in bits]
    assert lane.invert_bits(bits, [(3, 1)], invert=1) == [1 - bit for bit in bits]


def test_idle_register():
    registers = lane.reset_registers()
    assert registers[lane.TX_IDLE] == 0 and lane.TX_IDLE == 0x04
    lane.write_register(registers, lane.TX_CTRL, 0xFFFF)
    assert registers[lane.TX_IDLE] == 0 and registers[lane.TX_CTRL] == 1
    lane.write_register(registers, lane.TX_IDLE, 0xFFFF)
    assert registers[lane.TX_IDLE] == 1
    others = [address for address in registers if address != lane.TX_IDLE]
    for address in others:
        lane.write_register(registers, address, 0xFFFE)
    assert registers[lane.TX_IDLE] == 1
    lane.write_register(registers, lane.TX_IDLE, 0x0002)
    assert registers[lane.TX_IDLE] == 0
    assert lane.reset_registers()[lane.TX_IDLE] == 0


def test_idle_keeps_stream():
    registers = lane.reset_registers()
    registers[lane.CARRIER_EN] = 0x1
    samples = [[(700, -300)] * 64] + [[(0, 0)] * 64] * 3
    plain = lane.lane_bits(samples, registers, 1024)
    lane.write_register(registers, lane.TX_IDLE, 1)
    assert lane.lane_bits(samples, registers, 1024) == plain


def test_idle_pattern():
    assert [lane.pattern_bit(n) for n in range(-3, 3)] == [1, 0, 1, 0, 1, 0]
    assert [lane.pattern_bit(n, 1) for n in range(0, 4)] == [1, 0, 1, 0]
    bits = [int(n % 3 == 0) for n in range(600)]

    # IDLE 0: forced bits are 0, or 1 with INVERT
    padded, forced = lane.stream_forced(bits, lane.INVERT_OFFSET, stop=5, after=40)
    assert lane.sent_bits(padded, forced, -lane.INVERT_OFFSET) == padded
    assert lane.sent_bits(padded, forced, -lane.INVERT_OFFSET, invert=1) == [1 - bit for bit in padded]

    # IDLE 1 at a RUN start and stop: pattern up to b[-1], the stream from
    # b[0] to b[64k - 105], the pattern from b[64k - 104]
    first = -lane.INVERT_OFFSET
    sent = lane.sent_bits(padded, forced, first, idle=1)
    last = lane.last_stream_bit(5)
    assert last == 215
    for i, bit in enumerate(sent):
        n = first + i
        expected = lane.pattern_bit(n) if n < 0 or n > last else bits[n]
        assert bit == expected
    assert lane.sent_bits(padded, forced, first, idle=1, invert=1) == [1 - bit for bit in sent]
    assert lane.sent_bits(padded, forced, first, first_pin=1, idle=1)[:4] == [0, 1, 0, 1]


def test_idle_changes():
    bits = [int(n % 3 == 0) for n in range(300)]
    first = -lane.INVERT_OFFSET
    padded, forced = lane.stream_forced(bits, lane.INVERT_OFFSET, stop=3, after=200)
    stop = lane.last_stream_bit(3) + 1

    # a change loaded while streaming shows only in forced bits after the stop
    sent = lane.sent_bits(padded, forced, first, idle_changes=[(2, 1)])
    assert sent[:stop - first] == padded[:stop - first]
    assert sent[stop - first:] == [lane.pattern_bit(n) for n in range(stop, stop + 200)]

    # while idle, a change takes effect at b[64k - 105], as INVERT's does
    sent = lane.sent_bits(padded, forced, first, idle_changes=[(4, 1), (6, 0)], idle=0)
    changed = [first + i for i in range(len(sent)) if sent[i] != padded[i]]
    assert all(lane.first_inverted_bit(4) <= n < lane.first_inverted_bit(6) for n in changed)
    assert changed[0] == lane.first_inverted_bit(4) and changed[-1] == lane.first_inverted_bit(6) - 2

    # a playout start that cuts a stream forces b[-103] to b[-1]
    assert lane.PLAYOUT_GAP == 103
    old = [1] * 50
    new = [1] * 50
    playout = old + [0] * lane.PLAYOUT_GAP + new
    flags = [False] * 50 + [True] * lane.PLAYOUT_GAP + [False] * 50
    sent = lane.sent_bits(playout, flags, -50 - lane.PLAYOUT_GAP, idle=1)
    assert sent[50:50 + lane.PLAYOUT_GAP] == [lane.pattern_bit(n) for n in range(-lane.PLAYOUT_GAP, 0)]
    assert sent[:50] == old and sent[-50:] == new


def commit_times(period, frames, offset=10):
    return [offset + math.floor(period * n) for n in range(frames)]


def check_playout_order(requests):
    # frames in order from each start, carriers in order, none twice
    seen = set()
    previous = None
    for request in requests:
        if request.first:
            previous = None
        if request.frame is None:
            continue
        key = (request.frame, request.carrier)
        assert key not in seen
        seen.add(key)
        if previous is not None:
            expected = previous[0] + 1 if previous[1] == 3 else previous[0]
            assert (request.frame, request.carrier) == (expected, (previous[1] + 1) % 4)
        previous = key


def test_playout_start_at_distance():
    for period in (64, 64 / 1.5, 64 / 0.5):
        visible = commit_times(period, 80)
        requests, slips = playout.read_side(visible, 80 * 128)
        first = next(request for request in requests if request.first)
        boundary = first.cycle - 1
        assert first.frame == 0 and first.carrier == 0
        assert visible[first.frame + 31] <= boundary < visible[first.frame + 31] + playout.SAMPLE_CYCLES
        if period >= 64:
            assert sum(1 for cycle in visible if cycle <= boundary) == 32
        assert not slips or slips[0].cycle > boundary
        check_playout_order(requests)


def test_slip_above():
    visible = commit_times(64 / 1.5, 600)
    requests, slips = playout.read_side(visible, 600 * 42)
    assert len(slips) >= 3
    check_playout_order(requests)
    starts = [request for request in requests if request.first]
    for slip in slips:
        assert slip.distance == 57
        assert slip.reload == slip.frame + 57
        following = [request for request in requests if request.cycle > slip.cycle]
        restart = next(index for index, request in enumerate(following) if request.first)
        assert all(request.frame is None for request in following[:restart])
        assert following[restart].frame == slip.reload
    for first, whole, cut in playout.playouts(requests)[:-1]:
        assert whole == list(range(first, first + len(whole)))
        assert cut is None or cut == first + len(whole)
    assert len(starts) == len(slips) + 1 or len(starts) == len(slips)


def test_slip_below():
    visible = commit_times(64 / 0.5, 400)
    requests, slips = playout.read_side(visible, 400 * 128)
    assert len(slips) >= 2
    check_playout_order(requests)
    for slip in slips:
        assert slip.distance == 7
        assert slip.cycle % playout.SAMPLE_CYCLES == 0
        assert slip.reload == slip.frame + 7
        sent = [request for request in requests if request.cycle >= slip.cycle][:4]
        assert (sent[0].frame, sent[0].carrier) == (slip.frame, 0)
        assert all(request.frame is None for request in sent[1:])


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
