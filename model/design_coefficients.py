#!/usr/bin/env python3
# =============================================================================
# design_coefficients.py   Halfband and noise-shaper coefficient design
# =============================================================================

import argparse
import math
import os
import sys

import numpy as np

import noise_shaper
import shift_add

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

SAMPLE_RATE = 122.88e6
CARRIER_RATE = 1.92e6
PASSBAND = 0.7e6
SIGNAL_BAND = 3.0e6
TAP_SCALE = 1 << 15

NTF_ORDER = 4
NTF_GAIN = 1.5
STATE_TARGET = 1 << 17
COMPOSITE_PEAK = 11584
CARRIER_PEAK = 2896


# -----------------------------------------------------------------------------
# Halfband filters
# -----------------------------------------------------------------------------

def halfband_design(taps, passband_edge):
    # Side taps g[k] at odd offsets k from the centre, gain 2 filter
    # H(w) = 1 + 2 sum g[k] cos(k w). Iteratively reweighted least squares
    # on the passband gives a near-equiripple design with sum g = 1/2.
    offsets = np.arange(1, (taps - 1) // 2 + 1, 2)
    grid = np.linspace(0.0, passband_edge, 400)
    basis = 2.0 * np.cos(np.outer(grid, offsets))
    weight = np.ones_like(grid)

    # eliminate the last tap through the DC constraint
    reduced = basis[:, :-1] - basis[:, -1:]
    target = 1.0 - basis[:, -1] * 0.5
    for _ in range(200):
        root = np.sqrt(weight)
        solution, *_ = np.linalg.lstsq(reduced * root[:, None], target * root, rcond=None)
        error = np.abs(reduced @ solution - target)
        weight = weight * (error + 1e-15)
        weight /= weight.sum()
    return np.append(solution, 0.5 - solution.sum())


def halfband_integer(side):
    # even phase, outermost tap first, sum 2^15 exactly
    values = [int(round(g * TAP_SCALE)) for g in side]
    values[0] += TAP_SCALE // 2 - sum(values)
    half = list(reversed(values))
    return half + list(reversed(half))


def halfband_response(even_phase, frequencies):
    # full gain-2 response of the integer filter, frequencies in rad/sample
    count = len(even_phase)
    length = 2 * count - 1
    centre = length // 2
    impulse = np.zeros(length)
    impulse[0::2] = np.array(even_phase, dtype=float) / TAP_SCALE
    impulse[centre] = 1.0
    n = np.arange(length) - centre
    return np.real(np.exp(-1j * np.outer(frequencies, n)) @ impulse)


def halfband_figures(even_phase, output_rate):
    edge = 2 * math.pi * PASSBAND / output_rate
    passband = np.linspace(0.0, edge, 500)
    image = np.linspace(math.pi - edge, math.pi, 500)
    gain = halfband_response(even_phase, passband) / 2.0
    leak = np.abs(halfband_response(even_phase, image)) / 2.0
    ripple = 20 * np.log10(np.max(np.abs(gain - 1.0)) + 1.0)
    rejection = -20 * np.log10(np.max(leak))
    return ripple, rejection


# -----------------------------------------------------------------------------
# Noise-transfer function and loop realisation
# -----------------------------------------------------------------------------

def butterworth_ntf_poles(order, gain):
    # highpass Butterworth by the bilinear transform, zeros at z = 1, cutoff
    # chosen so that |NTF| at z = -1 equals the wanted out-of-band gain
    def poles(cutoff):
        k = np.arange(order)
        analog = cutoff * np.exp(1j * math.pi * (2 * k + order + 1) / (2 * order))
        return (1 + analog / 2) / (1 - analog / 2)

    low, high = 1e-4, 10.0
    for _ in range(200):
        middle = math.sqrt(low * high)
        if abs(2.0 ** order / np.prod(-1 - poles(middle))) > gain:
            high = middle
        else:
            low = middle
    return poles(math.sqrt(low * high))


def cifb_products(poles):
    # D(z) - (z - 1)^4 in powers of w = z - 1 gives the loop products
    # a4, a3 c3, a2 c2 c3, a1 c1 c2 c3
    expansion = np.real(np.poly(poles - 1.0))
    return expansion[1:][::-1]


def ntf_from_products(products, frequencies):
    # prototype NTF for products d0..d3, frequencies in rad/sample
    w = np.exp(1j * frequencies) - 1.0
    loop = sum(products[k] * w ** k for k in range(NTF_ORDER))
    return w ** NTF_ORDER / (w ** NTF_ORDER + loop)


def realised_products(values, quantizer_gain):
    a1, a2, a3, a4, c1, c2, c3 = values
    return quantizer_gain * np.array([a1 * c1 * c2 * c3, a2 * c2 * c3, a3 * c3, a4])


def float_state_peaks(products, samples):
    # unscaled bandpass loop with c = 1, a = products and b = a1, states in
    # units of the full scale
    feedback = np.array(products)
    s0 = np.zeros(4)
    s1 = np.zeros(4)
    peaks = np.zeros(4)
    for r in samples:
        v = 1.0 if s1[3] >= 0 else -1.0
        drive = np.array([feedback[0] * r, s1[0], s1[1], s1[2]]) - v * feedback
        s0, s1 = -s1 - drive, s0
        peaks = np.maximum(peaks, np.abs(s0))
    return peaks


def nearest_codes(value, table, count):
    ranked = sorted(table.items(), key=lambda item: abs(item[0] - value))
    return ranked[:count]


def choose_codes(products, scales, table, frequencies, band):
    # loop coefficients for state scales k1..k4, rounded to the code; the
    # combination whose NTF stays closest to the design is kept
    k1, k2, k3, k4 = scales
    ideal = [k1 * products[0], k2 * products[1], k3 * products[2], k4 * products[3],
             k2 / k1, k3 / k2, k4 / k3]
    choices = [nearest_codes(value, table, 3) for value in ideal]
    target = np.abs(ntf_from_products(products, frequencies))
    target_noise = np.mean(target[band] ** 2)
    best = None
    grids = np.meshgrid(*[np.arange(len(option)) for option in choices], indexing="ij")
    for combination in zip(*[grid.ravel() for grid in grids]):
        values = [choices[i][j][0] for i, j in enumerate(combination)]
        if min(abs(v) for v in values) == 0.0:
            continue
        response = np.abs(ntf_from_products(realised_products(values, 1.0 / k4), frequencies))
        peak = response.max()
        noise = np.mean(response[band] ** 2)
        terms = sum(len(shift_add.split_code(choices[i][j][1])) for i, j in enumerate(combination))
        score = abs(math.log(peak / NTF_GAIN)) * 4.0 + abs(math.log(noise / target_noise)) + 0.002 * terms
        if best is None or score < best[0]:
            best = (score, [choices[i][j][1] for i, j in enumerate(combination)])
    return best[1]


# -----------------------------------------------------------------------------
# Test signals at the noise-shaper input
# -----------------------------------------------------------------------------

def upmixed(complex_signal):
    n = np.arange(len(complex_signal))
    return np.real(complex_signal * np.exp(1j * math.pi * n / 2))


def tone_frequency(offset, length):
    bins = round(offset / SAMPLE_RATE * length)
    return bins * SAMPLE_RATE / length


def composite_tones(offsets, amplitude, length):
    n = np.arange(length)
    total = np.zeros(length, dtype=complex)
    for offset in offsets:
        total += amplitude * np.exp(2j * math.pi * offset / SAMPLE_RATE * n)
    return [int(x) for x in np.floor(upmixed(total) + 0.5)]


def inband_snr(bits, frequencies, skip):
    # SNR over fs/4 +/- 3 MHz, tones at bin centres, Hann window
    stream = np.array(bits[skip:], dtype=float) * 2.0 - 1.0
    length = len(stream)
    window = 0.5 - 0.5 * np.cos(2 * math.pi * np.arange(length) / length)
    spectrum = np.abs(np.fft.fft(stream * window)) ** 2
    centre = length // 4
    width = int(SIGNAL_BAND / SAMPLE_RATE * length)
    band = np.zeros(length, dtype=bool)
    band[centre - width:centre + width + 1] = True
    signal = np.zeros(length, dtype=bool)
    for frequency in frequencies:
        k = centre + round(frequency / SAMPLE_RATE * length)
        signal[k - 3:k + 4] = True
    noise = spectrum[band & ~signal].sum()
    power = spectrum[band & signal].sum()
    return 10 * math.log10(power / noise)


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

BANNER_RULE = "=" * 77


def write_package(path, hb1, hb2, codes):
    lines = [
        "// " + BANNER_RULE,
        "// lane_coef_pkg.sv   Halfband taps and noise-shaper reset codes",
        "// " + BANNER_RULE,
        "",
        "// Generated by model/design_coefficients.py.",
        "",
        "package lane_coef_pkg;",
        "",
    ]

    def taps(name, values, comment):
        lines.append(f"  // {comment}")
        lines.append(f"  localparam logic signed [15:0] {name} [{len(values)}] = '{{")
        for index, tap in enumerate(values):
            sign = "-" if tap < 0 else " "
            separator = "," if index + 1 < len(values) else " "
            lines.append(f"    {sign}16'sd{abs(tap):<5d}{separator}  // {name}[{index}]")
        lines.append("  };")
        lines.append("")

    taps("H1", hb1, "hb1 even phase, scale 2^15")
    taps("H2", hb2, "hb2 even phase, scale 2^15")

    lines.append("  // Noise-shaper reset codes, term 0 in [5:0], term 1 in [11:6]")
    b_code = codes["NS_B"]
    lines.append(f"  localparam logic [11:0] NS_B_RESET = 12'h{b_code:03X};  // {shift_add.describe(b_code)}")
    lines.append("")
    for group, count in (("A", 4), ("C", 3)):
        lines.append(f"  // index i holds NS_{group}(i+1)")
        lines.append(f"  localparam logic [11:0] NS_{group}_RESET [{count}] = '{{")
        for index in range(count):
            name = f"NS_{group}{index + 1}"
            separator = "," if index + 1 < count else " "
            code = codes[name]
            lines.append(f"    12'h{code:03X}{separator}  // {name:<5}  {shift_add.describe(code)}")
        lines.append("  };")
        lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_model_values(path, hb1, hb2, codes):
    lines = [
        "# " + BANNER_RULE,
        "# coefficients.py   Halfband taps and noise-shaper reset codes",
        "# " + BANNER_RULE,
        "",
        "# Generated by model/design_coefficients.py.",
        "",
        f"H1 = {hb1}",
        f"H2 = {hb2}",
        "",
        "NOISE_SHAPER_RESET = {",
    ]
    for name in ("NS_B", "NS_A1", "NS_A2", "NS_A3", "NS_A4", "NS_C1", "NS_C2", "NS_C3"):
        lines.append(f"    \"{name}\": 0x{codes[name]:03X},")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Design run
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "lane", "lane_coef_pkg.sv"))
    parser.add_argument("--values", default=os.path.join(HERE, "coefficients.py"))
    parser.add_argument("--length", type=int, default=1 << 16)
    arguments = parser.parse_args()

    # halfbands
    hb1_rate = 2 * CARRIER_RATE
    hb2_rate = 4 * CARRIER_RATE
    side1 = halfband_design(27, 2 * math.pi * PASSBAND / hb1_rate)
    side2 = halfband_design(11, 2 * math.pi * PASSBAND / hb2_rate)
    hb1 = halfband_integer(side1)
    hb2 = halfband_integer(side2)
    hb1_ripple, hb1_rejection = halfband_figures(hb1, hb1_rate)
    hb2_ripple, hb2_rejection = halfband_figures(hb2, hb2_rate)
    print(f"H1 = {hb1}")
    print(f"H2 = {hb2}")
    print(f"hb1: passband ripple {hb1_ripple:.4f} dB, image rejection {hb1_rejection:.1f} dB")
    print(f"hb2: passband ripple {hb2_ripple:.4f} dB, image rejection {hb2_rejection:.1f} dB")

    # NTF design on the lowpass prototype
    poles = butterworth_ntf_poles(NTF_ORDER, NTF_GAIN)
    products = cifb_products(poles)
    oversampling = SAMPLE_RATE / (4 * SIGNAL_BAND)
    frequencies = np.linspace(0.0, math.pi, 2048)
    band = frequencies <= math.pi / oversampling
    print(f"NTF poles (prototype): {np.round(poles, 5)}")
    print(f"loop products d0..d3: {np.round(products, 6)}")

    # state scaling from a float run of the unscaled loop
    length = arguments.length
    carriers = [-2.5e6, -0.9e6, 0.8e6, 2.6e6]
    carriers = [tone_frequency(f, length) for f in carriers]
    stress = composite_tones(carriers, CARRIER_PEAK, length)
    peaks = float_state_peaks(products, np.array(stress) / noise_shaper.FULL_SCALE)
    scales = STATE_TARGET / noise_shaper.FULL_SCALE / peaks
    # the last state only feeds the quantizer, so its scale sets NS_A4 near 1
    scales[3] = 1.0 / products[3]
    print(f"unscaled state peaks (FS): {np.round(peaks, 3)}")

    table = shift_add.all_codes()
    chosen = choose_codes(products, scales, table, frequencies, band)
    names = ["NS_A1", "NS_A2", "NS_A3", "NS_A4", "NS_C1", "NS_C2", "NS_C3"]
    codes = dict(zip(names, chosen))
    codes["NS_B"] = codes["NS_A1"]
    for name in ["NS_B"] + names:
        print(f"{name:<6} 0x{codes[name]:03X}  {shift_add.value(codes[name]):.6f}  {shift_add.describe(codes[name])}")
    values = [shift_add.value(codes[name]) for name in names]
    realised = realised_products(values, 1.0 / scales[3])
    response = np.abs(ntf_from_products(realised, frequencies))
    target = np.abs(ntf_from_products(products, frequencies))
    inband_target = 10 * math.log10(np.mean(target[band] ** 2) / oversampling)
    inband_real = 10 * math.log10(np.mean(response[band] ** 2) / oversampling)
    print(f"NTF max gain: design {target.max():.3f}, coded {response.max():.3f}")
    print(f"NTF in-band power: design {inband_target:.1f} dB, coded {inband_real:.1f} dB")

    # integer loop: four full-scale carriers
    record = noise_shaper.LoopRecord()
    bits = noise_shaper.run(stress, codes, 0x20, record)
    print(f"4 carriers, peak |r| {max(abs(x) for x in stress)}: state peaks {record.peaks}, "
          f"saturation cycles {record.saturation_cycles}, resets {record.overload_resets}")
    snr = inband_snr(bits, carriers, 4096)
    print(f"4 carriers: in-band SNR {snr:.1f} dB")
    failures = []
    if record.saturation_cycles or max(record.peaks) > noise_shaper.STATE_MAX // 2:
        failures.append("four full-scale carriers leave less than 6 dB of state headroom")

    # integer loop: single test tones
    tests = [(1.0e6, COMPOSITE_PEAK), (1.0e6, CARRIER_PEAK),
             (-2.9e6, COMPOSITE_PEAK), (2.9e6, COMPOSITE_PEAK)]
    for offset, amplitude in tests:
        tone = tone_frequency(offset, length)
        stimulus = composite_tones([tone], amplitude, length)
        record = noise_shaper.LoopRecord()
        bits = noise_shaper.run(stimulus, codes, 0x20, record)
        snr = inband_snr(bits, [tone], 4096)
        level = 20 * math.log10(amplitude / noise_shaper.FULL_SCALE)
        print(f"tone {offset / 1e6:+.1f} MHz, {amplitude} ({level:.1f} dBFS): SNR {snr:.1f} dB, state peaks {record.peaks}, "
              f"saturation cycles {record.saturation_cycles}")

    # integer loop: overload
    tests = [(1.0e6, fraction) for fraction in (0.5, 0.6, 0.7, 0.8, 0.9)] + [(0.0, 0.9)]
    for offset, fraction in tests:
        amplitude = fraction * noise_shaper.FULL_SCALE
        stimulus = composite_tones([tone_frequency(offset, 16384)], amplitude, 16384)
        record = noise_shaper.LoopRecord()
        noise_shaper.run(stimulus, codes, 0x20, record)
        print(f"tone {offset / 1e6:+.1f} MHz, {fraction:.2f} FS: state peaks {record.peaks}, "
              f"saturation cycles {record.saturation_cycles}, resets {record.overload_resets}")
        if offset and fraction == 0.9 and not record.overload_resets:
            failures.append("no overload reset at 0.9 FS")

    # files only from a design that passes
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    write_package(arguments.package, hb1, hb2, codes)
    write_model_values(arguments.values, hb1, hb2, codes)
    print(f"wrote {os.path.relpath(arguments.package, ROOT)} and {os.path.relpath(arguments.values, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
