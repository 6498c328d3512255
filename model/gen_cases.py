#!/usr/bin/env python3
# =============================================================================
# gen_cases.py   Testbench stimulus and expected bit streams
# =============================================================================

import argparse
import math
import os
import random
import sys

import carrier_gain
import deframer
import host_stream
import lane
import nco_mix
import noise_shaper

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

DSM_CLOCK = 122.88
CARRIER_RATE = 1.92e6
CANDIDATES = 4
BITS = 4096
PLAYOUT_DISTANCE = 32
MARGIN_FRAMES = 16
LEAD_CYCLES = 64


# -----------------------------------------------------------------------------
# Case settings
# -----------------------------------------------------------------------------

def workload_gain(carrier):
    magnitude = 0.6 + 0.05 * carrier
    angle = 2 * math.pi * carrier / 16
    return (round(16384 * magnitude * math.cos(angle)) & 0xFFFF,
            round(16384 * magnitude * math.sin(angle)) & 0xFFFF)


def workload_offsets(lane_index):
    base = [-2.25e6, -0.75e6, 0.75e6, 2.25e6]
    shift = (lane_index - 1.5) * 0.08e6
    order = [(c + lane_index) % 4 for c in range(4)]
    return [base[order[c]] + shift for c in range(4)]


CASES = {
    "workload": {
        "lanes": [0, 1, 2, 3],
        "gains": {c: workload_gain(c) for c in range(16)},
        "lane_registers": {
            n: [(lane.CARRIER_EN, 0xF)]
               + [(lane.NCO_FREQ + c, nco_mix.frequency_word(f / 1e6, DSM_CLOCK)) for c, f in enumerate(workload_offsets(n))]
            for n in range(4)
        },
        "tone_amplitude": 150,
        "tones": 6,
        "seed": 1,
        "clamp_free": True,
    },
    "overload": {
        "lanes": [2],
        "gains": {c: (0x7FFF, 0x0000) for c in range(8, 12)},
        "lane_registers": {
            2: [(lane.NS_B, 0x820), (lane.NS_A1, 0x023)],
        },
        "tone_amplitude": 1500,
        "tones": 1,
        "seed": 2,
        "clamp_free": False,
    },
    "idle": {
        "lanes": [],
        "gains": {},
        "lane_registers": {},
        "frames": 64,
        "tone_amplitude": 150,
        "tones": 6,
        "seed": 3,
        "clamp_free": True,
    },
}


# -----------------------------------------------------------------------------
# Samples and packet schedule
# -----------------------------------------------------------------------------

def carrier_samples(frames, amplitude, tones_per_carrier, generator):
    # sum of tones within +/-0.5 MHz, one list of (I, Q) per carrier
    carriers = []
    for _ in range(host_stream.CARRIERS):
        tones = [(generator.uniform(-0.5e6, 0.5e6), generator.uniform(0, 2 * math.pi))
                 for _ in range(tones_per_carrier)]
        samples = []
        for m in range(frames):
            i = q = 0.0
            for frequency, phase in tones:
                angle = 2 * math.pi * frequency / CARRIER_RATE * m + phase
                i += amplitude * math.cos(angle)
                q += amplitude * math.sin(angle)
            samples.append((math.floor(i + 0.5), math.floor(q + 0.5)))
        carriers.append(samples)
    return carriers


def packet_schedule(settings):
    # gains first, then LANE_EN alone in its gap, then the lane registers
    gaps = []
    gain_packets = []
    for carrier, (gain_re, gain_im) in sorted(settings["gains"].items()):
        gain_packets.append((host_stream.TARGET_HOST, 2 * carrier, gain_re))
        gain_packets.append((host_stream.TARGET_HOST, 2 * carrier + 1, gain_im))
    for index in range(0, len(gain_packets), host_stream.PACKETS_PER_GAP):
        gaps.append(gain_packets[index:index + host_stream.PACKETS_PER_GAP])

    if not settings["lanes"]:
        return gaps, None
    enable = sum(1 << n for n in settings["lanes"])
    lane_en_frame = len(gaps)
    gaps.append([(host_stream.TARGET_SPINE, 0x00, enable)])

    lane_packets = []
    for n in settings["lanes"]:
        for address, value in settings["lane_registers"].get(n, []):
            lane_packets.append((n, address, value))
        lane_packets.append((n, lane.CTRL, 1))
    for index in range(0, len(lane_packets), host_stream.PACKETS_PER_GAP):
        gaps.append(lane_packets[index:index + host_stream.PACKETS_PER_GAP])
    return gaps, lane_en_frame


def frame_count(settings, gaps, lane_en_frame):
    if lane_en_frame is None:
        return max(settings.get("frames", 64), len(gaps))
    played = BITS // lane.SAMPLE_CYCLES
    return lane_en_frame + 1 + (CANDIDATES - 1) + played + PLAYOUT_DISTANCE + MARGIN_FRAMES


# -----------------------------------------------------------------------------
# Reference run
# -----------------------------------------------------------------------------

def host_words(settings):
    gaps, lane_en_frame = packet_schedule(settings)
    frames = frame_count(settings, gaps, lane_en_frame)
    generator = random.Random(settings["seed"])
    samples = carrier_samples(frames, settings["tone_amplitude"], settings["tones"], generator)

    words = host_stream.idle_words(LEAD_CYCLES)
    for f in range(frames):
        packets = gaps[f] if f < len(gaps) else []
        frame_samples = [samples[c][f] for c in range(host_stream.CARRIERS)]
        words += host_stream.frame_words(f, frame_samples, packets)
    return words, lane_en_frame


def replay(events):
    # register state and committed samples as the chip sees them
    gains = {c: (carrier_gain.UNITY, 0) for c in range(host_stream.CARRIERS)}
    enabled = 0
    registers = {}
    enable_cycle = {}
    write_cycles = {}
    packets = list(events.packets)
    gained_frames = []

    for frame_cycle, frame_samples in events.frames:
        while packets and packets[0][0] < frame_cycle:
            cycle, target, address, value = packets.pop(0)
            if target == host_stream.TARGET_HOST and address < 2 * host_stream.CARRIERS:
                carrier, part = divmod(address, 2)
                pair = list(gains[carrier])
                pair[part] = value
                gains[carrier] = tuple(pair)
            elif target == host_stream.TARGET_SPINE and address == 0:
                for n in range(4):
                    if (value >> n) & 1 and not (enabled >> n) & 1:
                        registers[n] = lane.reset_registers()
                        enable_cycle[n] = cycle
                enabled = value & 0xF
            elif target < 4 and (enabled >> target) & 1:
                lane.write_register(registers[target], address, value)
                write_cycles.setdefault(target, []).append(cycle)
        clamps = []
        gained = [carrier_gain.apply_gain(frame_samples[c], *gains[c], clamps)
                  for c in range(host_stream.CARRIERS)]
        gained_frames.append((frame_cycle, gained, clamps))
    return gained_frames, registers, enable_cycle, write_cycles


def expected_streams(events, settings):
    gained_frames, registers, enable_cycle, write_cycles = replay(events)
    streams = {}
    first_frames = {}
    figures = {}
    for n in settings["lanes"]:
        first = next(f for f, (cycle, _, _) in enumerate(gained_frames) if cycle > enable_cycle[n])
        first_frames[n] = first

        # lane registers must be settled well before the earliest playout start
        deadline = gained_frames[first + PLAYOUT_DISTANCE // 2][0]
        assert max(write_cycles.get(n, [0])) < deadline, "lane write too late"

        for k in range(CANDIDATES):
            played = gained_frames[first + k:first + k + BITS // lane.SAMPLE_CYCLES]
            assert len(played) == BITS // lane.SAMPLE_CYCLES, "too few frames"
            local = [[frame[1][4 * n + c] for frame in played] for c in range(lane.LANE_CARRIERS)]
            clamps = [name for frame in played for name in frame[2]]
            record = noise_shaper.LoopRecord()
            bits = lane.lane_bits(local, registers[n], BITS, clamps, record)
            if settings["clamp_free"]:
                assert not clamps, f"lane {n} candidate {k}: clamp acts ({clamps[0]})"
            streams[(n, k)] = bits
            figures[(n, k)] = record
    return streams, first_frames, figures


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_case(name, settings, directory, verbose):
    words, lane_en_frame = host_words(settings)
    events = deframer.parse(words)
    assert not events.framing_errors and not events.dropped_packets, "host stream malformed"

    os.makedirs(directory, exist_ok=True)
    for entry in os.listdir(directory):
        if entry.endswith(".hex") or entry == "meta.txt":
            os.remove(os.path.join(directory, entry))

    with open(os.path.join(directory, "host.hex"), "w") as handle:
        handle.write("\n".join(host_stream.hex_line(word) for word in words) + "\n")

    streams, first_frames, figures = expected_streams(events, settings)
    for (n, k), bits in streams.items():
        path = os.path.join(directory, f"expect_lane{n}_s{k}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(str(bit) for bit in bits) + "\n")

    meta = [
        "# generated by model/gen_cases.py",
        f"case = {name}",
        f"lead_cycles = {LEAD_CYCLES}",
        f"frames = {len(events.frames)}",
        f"host_cycles = {len(words)}",
        f"lanes = {' '.join(str(n) for n in settings['lanes']) or 'none'}",
    ]
    if lane_en_frame is not None:
        meta.append(f"lane_en_frame = {lane_en_frame}")
        for n in settings["lanes"]:
            meta.append(f"first_frame_lane{n} = {first_frames[n]}")
        meta.append(f"candidates = {CANDIDATES}")
        meta.append(f"bits = {BITS}")
    for n in settings["lanes"]:
        records = [figures[(n, k)] for k in range(CANDIDATES)]
        meta.append(f"lane{n}_saturation_cycles = {' '.join(str(r.saturation_cycles) for r in records)}")
        meta.append(f"lane{n}_overload_resets = {' '.join(str(r.overload_resets) for r in records)}")
        meta.append(f"lane{n}_first_reset_bit = "
                    f"{' '.join(str(r.reset_cycles[0]) if r.reset_cycles else '-' for r in records)}")
    with open(os.path.join(directory, "meta.txt"), "w") as handle:
        handle.write("\n".join(meta) + "\n")

    if verbose:
        peaks = [max(record.peaks[i] for record in figures.values()) for i in range(4)] if figures else []
        print(f"{name}: {len(events.frames)} frames, {len(words)} host cycles, "
              f"{len(streams)} expected streams, state peaks {peaks}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", default=CASES_DIR)
    arguments = parser.parse_args()
    for name in arguments.cases:
        write_case(name, CASES[name], os.path.join(arguments.out, name), True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
