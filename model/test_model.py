#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-checks of the reference model
# ===========================================================================

import cmath
import math
import random
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True

import coefficients
import hymettus_model as model

REPOSITORY = HERE.parent
TAPS_RANGE = range(6, 11)
FULL_SCALE = 2047
NEGATIVE_FULL_SCALE = -2048
SQRT2 = math.sqrt(2.0)

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print("PASS  " + name + ("  (" + detail + ")" if detail else ""))
    else:
        failed += 1
        print("FAIL  " + name + ("  (" + detail + ")" if detail else ""))


def round_half_away(value):
    return coefficients.round_half_away(value)


def in_range(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def zero_frames(frames):
    return [[[(0, 0) for _ in range(8)] for _ in range(32)] for _ in range(frames)]


# ---------------------------------------------------------------------------
# FFT error bound
# ---------------------------------------------------------------------------

# Every butterfly floors each component by at most 1/2, and a W^e product
# rounds each component by at most 1/2 and adds |z| times the table error.
# Errors pass later stages by averaging and by rotations of gain at most
# 1 + table error, so the bound is the sum of what each stage adds.
TABLE_ERROR = max(abs(complex(model.twiddle(e)[0], -model.twiddle(e)[1]) / 2 ** 14
                      - cmath.exp(-2j * math.pi * e / 32)) for e in range(32))


def fft_error_bound(magnitude):
    butterflies = 5 * 0.5 * SQRT2
    products = 2 * (0.5 * SQRT2 + TABLE_ERROR * (magnitude + 16))
    return (1 + TABLE_ERROR) ** 2 * (butterflies + products)


DFT = [[cmath.exp(-2j * math.pi * n * k / 32) for n in range(32)] for k in range(32)]


def float_dft(v):
    values = [complex(i, q) for i, q in v]
    return [sum(DFT[k][n] * values[n] for n in range(32)) / 32 for k in range(32)]


# ---------------------------------------------------------------------------
# FFT against a float DFT
# ---------------------------------------------------------------------------

def test_fft_against_dft():
    generator = random.Random(1)

    # Components of 23,000 keep |z| below 32,767, so no product saturates.
    limit = 23000
    bound = fft_error_bound(limit * SQRT2)
    vectors = []
    for _ in range(400):
        vectors.append([(generator.randint(-limit, limit), generator.randint(-limit, limit))
                        for _ in range(32)])
    for n in range(32):
        vectors.append([(limit, -limit) if k == n else (0, 0) for k in range(32)])
    for c in range(32):
        vectors.append([(round_half_away(limit * math.cos(2 * math.pi * c * n / 32)),
                         round_half_away(limit * math.sin(2 * math.pi * c * n / 32)))
                        for n in range(32)])

    worst = 0.0
    for v in vectors:
        result = model.fft32(v)
        reference = float_dft(v)
        for k in range(32):
            worst = max(worst, abs(complex(*result[k]) - reference[k]))
    check("fft32 against DFT/32, {} vectors".format(len(vectors)), worst <= bound,
          "worst error {:.3f}, bound {:.3f}".format(worst, bound))

    v = vectors[0]
    natural = model.fft32(v)
    stream = model.fft32_stream_order(v)
    check("fft32_stream_order is X[bitrev5(k)]",
          all(stream[k] == natural[model.bitrev5(k)] for k in range(32)))


# ---------------------------------------------------------------------------
# Impulse through the polyphase filter
# ---------------------------------------------------------------------------

def test_impulse():
    port = 3
    for taps in TAPS_RANGE:
        h = model.prototype(taps)
        x = zero_frames(taps + 1)
        for b in range(32):
            x[0][b][port] = (NEGATIVE_FULL_SCALE, 1024)
        y = model.polyphase(x, taps)

        # An impulse of -2^11 returns -h exactly, and 2^10 returns floor(h / 2).
        # Branch b meets coefficient 32m + 31 - b, so each block of 32 comes out reversed
        response_i = [-y[f][31 - b][port][0] for f in range(taps) for b in range(32)]
        response_q = [y[f][31 - b][port][1] for f in range(taps) for b in range(32)]
        tail = [y[taps][b][port] for b in range(32)]
        others = [y[f][b][p] for f in range(taps + 1) for b in range(32) for p in range(8) if p != port]
        check("impulse gives prototype, TAPS {}".format(taps),
              response_i == h
              and response_q == [value >> 1 for value in h]
              and all(sample == (0, 0) for sample in tail + others))


# ---------------------------------------------------------------------------
# Tone at a subchannel centre
# ---------------------------------------------------------------------------

def tone_input(frames, channels, amplitude):
    x = zero_frames(frames)
    for f in range(frames):
        for b in range(32):
            t = 32 * f + b
            for p, c in enumerate(channels):
                angle = 2 * math.pi * c * t / 32
                x[f][b][p] = (round_half_away(amplitude * math.cos(angle)),
                              round_half_away(amplitude * math.sin(angle)))
    return x


def test_tones():
    amplitude = 2000
    for taps in TAPS_RANGE:
        h = model.prototype(taps)
        branch_sums = [sum(h[b::32]) for b in range(32)]
        peak = max(sum(abs(value) for value in h[b::32]) for b in range(32))
        worst = 0.0
        misplaced = 0

        # Rounding of the tone, the filter floor and the FFT bound
        tolerance = 0.5 * SQRT2 * peak / 2 ** 11 + SQRT2 + fft_error_bound(amplitude * SQRT2 * peak / 2 ** 11)

        for group in range(4):
            channels = [group * 8 + p for p in range(8)]
            X = model.channelize(tone_input(taps + 1, channels, amplitude), taps)
            for p, c in enumerate(channels):
                expected = [amplitude / 2 ** 11 / 32
                            * sum(branch_sums[b] * cmath.exp(2j * math.pi * (c - k) * b / 32) for b in range(32))
                            for k in range(32)]
                for f in range(taps - 1, taps + 1):
                    spectrum = X[f][p]
                    loudest = max(range(32), key=lambda k: abs(complex(*spectrum[k])))
                    if loudest != c:
                        misplaced += 1
                    for k in range(32):
                        worst = max(worst, abs(complex(*spectrum[k]) - expected[k]))
        check("tone at each subchannel centre lands in its bin, TAPS {}".format(taps),
              misplaced == 0 and worst <= tolerance,
              "{} misplaced, worst error {:.2f}, bound {:.2f}".format(misplaced, worst, tolerance))


# ---------------------------------------------------------------------------
# Switch and output format
# ---------------------------------------------------------------------------

def entry(port, subchannel, gain, enable):
    return (enable << 20) | (gain << 8) | (port << 5) | subchannel


def test_route():
    frame = [[(0, 0) for _ in range(32)] for _ in range(8)]
    frame[3][5] = (1001, -1001)
    frame[7][31] = (32767, -32768)
    frame[0][0] = (32760, -32767)
    frame[2][17] = (-1, 1)
    frame[6][9] = (12345, -23456)

    # Hand-worked slots: entry, expected (I, Q)
    cases = [
        (entry(3, 5, 0x800, 1),  (125, -126)),
        (entry(7, 31, 0xFFF, 1), (4095, -4096)),
        (entry(7, 31, 0x800, 1), (4095, -4096)),
        (entry(0, 0, 0x800, 1),  (4095, -4096)),
        (entry(0, 0, 0x801, 1),  (4095, -4096)),
        (entry(0, 0, 0x400, 1),  (2047, -2048)),
        (entry(2, 17, 0x001, 1), (-1, 0)),
        (entry(2, 17, 0x000, 1), (0, 0)),
        (entry(6, 9, 0x600, 1),  (1157, -2199)),
        (entry(6, 9, 0x123, 1),  (219, -417)),
        (entry(7, 31, 0xFFF, 0), (0, 0)),
        (entry(3, 5, 0x800, 0),  (0, 0)),
    ]
    entries = [case[0] for case in cases] + [0] * (256 - len(cases))
    expected = [case[1] for case in cases] + [(0, 0)] * (256 - len(cases))
    result = model.route(frame, entries)
    mismatches = [s for s in range(256) if result[s] != expected[s]]
    check("route hand-worked slots", not mismatches,
          "mismatch at slots {}".format(mismatches) if mismatches else "{} slots".format(len(cases)))

    flat = [frame[address >> 5][address & 31] for address in range(256)]
    check("route takes a flat frame by address", model.route(flat, entries) == result)


def test_route_rounding():
    # Hand-worked slots of the rounding revision: source (I, Q), gain, expected (I, Q)
    cases = [
        ((12, -12),         0x800, (2, -2)),
        ((20, -20),         0x800, (2, -2)),
        ((13, -13),         0x800, (2, -2)),
        ((11, -11),         0x800, (1, -1)),
        ((1001, -1001),     0x800, (125, -125)),
        ((8192, -8192),     0x001, (0, 0)),
        ((24576, -24576),   0x001, (2, -2)),
        ((8193, -8193),     0x001, (1, -1)),
        ((1, -1),           0x001, (0, 0)),
        ((32756, -32756),   0x800, (4094, -4094)),
        ((32764, -32764),   0x800, (4095, -4095)),
        ((32767, -32768),   0x800, (4095, -4095)),
        ((32767, -32768),   0xFFF, (4095, -4095)),
        ((-32768, 32767),   0xFFF, (-4095, 4095)),
        ((16383, -16383),   0x800, (2048, -2048)),
        ((12345, -23456),   0x123, (219, -417)),
    ]
    frame = [(0, 0)] * 256
    entries = [0] * 256
    for s, (source, gain, _) in enumerate(cases):
        frame[s] = source
        entries[s] = entry(s >> 5, s & 31, gain, 1)
    expected = [case[2] for case in cases] + [(0, 0)] * (256 - len(cases))
    result = model.route(frame, entries, rounding=True)
    mismatches = [s for s in range(256) if result[s] != expected[s]]
    check("route with rounding, hand-worked slots", not mismatches,
          "mismatch at slots {}".format(mismatches) if mismatches else "{} slots".format(len(cases)))

    # Every product against exact rational rounding
    generator = random.Random(11)
    errors = 0
    codes = set()
    for _ in range(20000):
        sample = generator.choice((generator.randint(-32768, 32767), -32768, 32767,
                                   8 * generator.randint(-4096, 4095) + 4))
        gain = generator.choice((generator.randrange(0x1000), 0x800, 0xFFF))
        exact = sample * gain / 2 ** 14
        rounded = round(exact)
        value = max(-4095, min(4095, rounded))
        result = model.output_format(sample * gain, rounding=True)
        codes.add(result)
        if result != value:
            errors += 1
    check("rounding equals round-half-even of the exact product", errors == 0, "{} errors".format(errors))
    check("rounding never sends -4096", -4096 not in codes and min(codes) == -4095 and max(codes) == 4095)
    check("truncation is the default", model.route(frame, entries) == model.route(frame, entries, rounding=False))


# ---------------------------------------------------------------------------
# Coefficient scaling and tables
# ---------------------------------------------------------------------------

def read_table(path, name):
    text = path.read_text()
    match = re.search(r"localparam logic \[[^\]]*\] " + name + r" = \{([^}]*)\};", text)
    if not match:
        return None
    words = re.findall(r"16'h([0-9a-f]{4})", match.group(1))
    values = [int(word, 16) for word in reversed(words)]
    return [value - 0x10000 if value & 0x8000 else value for value in values]


def test_coefficients():
    table = REPOSITORY / "rtl" / "coefficient_table.svh"
    for taps in TAPS_RANGE:
        h = model.prototype(taps)
        length = 32 * taps
        peak = max(sum(abs(value) for value in h[b::32]) for b in range(32))
        check("scaling of TAPS {}".format(taps),
              len(h) == length
              and 32767 - taps < peak <= 32767
              and all(in_range(value, 16) for value in h)
              and all(h[n] == h[length - 1 - n] for n in range(length)),
              "peak branch sum {}".format(peak))
        check("coefficient table matches, TAPS {}".format(taps),
              read_table(table, "PROTOTYPE_TAPS_{}".format(taps)) == h)

    twiddles = REPOSITORY / "rtl" / "twiddle_table.svh"
    cosines = read_table(twiddles, "TWIDDLE_COS")
    sines = read_table(twiddles, "TWIDDLE_SIN")
    check("twiddle table matches",
          cosines == [model.twiddle(e)[0] for e in range(32)]
          and sines == [model.twiddle(e)[1] for e in range(32)])
    check("twiddle hand values",
          model.twiddle(0) == (16384, 0)
          and model.twiddle(2) == (15137, 6270)
          and model.twiddle(4) == (11585, 11585)
          and model.twiddle(8) == (0, 16384)
          and model.twiddle(20) == (-11585, -11585)
          and model.twiddle(31) == (16069, -3196))
    check("tables are up to date",
          table.read_text() == coefficients.coefficient_table()
          and twiddles.read_text() == coefficients.twiddle_table())


# ---------------------------------------------------------------------------
# Saturation on full-scale input
# ---------------------------------------------------------------------------

def wide_polyphase(series, taps):
    h = model.prototype(taps)
    frames = len(series) // 32
    y = []
    for f in range(frames):
        row = []
        for b in range(32):
            t = 32 * f + b
            total_i = sum(h[32 * m + 31 - b] * series[t - 32 * m][0] for m in range(taps) if t - 32 * m >= 0)
            total_q = sum(h[32 * m + 31 - b] * series[t - 32 * m][1] for m in range(taps) if t - 32 * m >= 0)
            row.append((total_i // 2 ** 11, total_q // 2 ** 11))
        y.append(row)
    return y


def clamp(value):
    return max(-32768, min(32767, value))


def wide_fft(v, events):
    # Radix-2^2 written from its block sizes: -j on the last quarter of each
    # block after an even stage, W^(n * bitrev2(k) * 32 / size) after an odd one.
    work = [tuple(sample) for sample in v]
    for stage in range(5):
        span = 16 >> stage
        for g in range(0, 32, 2 * span):
            for i in range(span):
                a = work[g + i]
                c = work[g + i + span]
                work[g + i] = ((a[0] + c[0]) // 2, (a[1] + c[1]) // 2)
                work[g + i + span] = ((a[0] - c[0]) // 2, (a[1] - c[1]) // 2)
        if stage in (0, 2):
            size = 2 * span
            for q in range(32):
                if q % size >= 3 * size // 4:
                    real, imaginary = work[q][1], -work[q][0]
                    events[0] += (real != clamp(real)) + (imaginary != clamp(imaginary))
                    work[q] = (clamp(real), clamp(imaginary))
        elif stage in (1, 3):
            size = 4 * span
            quarter = size // 4
            for q in range(32):
                position = q % size
                n = position % quarter
                k = position // quarter
                e = n * ((k & 1) << 1 | k >> 1) * (32 // size)
                cosine, sine = coefficients.twiddle(e)
                a, b = work[q]
                real = (a * cosine + b * sine + 2 ** 13) // 2 ** 14
                imaginary = (b * cosine - a * sine + 2 ** 13) // 2 ** 14
                events[0] += (real != clamp(real)) + (imaginary != clamp(imaginary))
                work[q] = (clamp(real), clamp(imaginary))
    return [work[model.bitrev5(c)] for c in range(32)]


def full_scale(sign):
    return FULL_SCALE if sign > 0 else NEGATIVE_FULL_SCALE


def square_wave(t, offset):
    angle = 2 * math.pi * (t + 0.5 + offset) / 32
    return (full_scale(math.cos(angle)), full_scale(math.sin(angle)))


def adversarial(frames, taps, target):
    # Signs make branch b of frame taps-1 reach its largest sum towards target(b).
    h = model.prototype(taps)
    series = [(0, 0)] * (32 * frames)
    for f in range(frames):
        for b in range(32):
            m = taps - 1 - f
            if 0 <= m < taps:
                coefficient = h[32 * m + 31 - b] or 1
                sign_i, sign_q = target(b)
                series[32 * f + b] = (full_scale(sign_i * coefficient), full_scale(sign_q * coefficient))
            else:
                series[32 * f + b] = square_wave(32 * f + b, 0)
    return series


def test_saturation():
    for taps in TAPS_RANGE:
        h = model.prototype(taps)
        frames = taps + 2

        # Port stimuli as time series
        def square_target(b):
            angle = 2 * math.pi * (b + 0.5) / 32
            return (math.cos(angle), math.sin(angle))

        stimuli = [
            [square_wave(t, 0) for t in range(32 * frames)],
            [square_wave(t, 5) for t in range(32 * frames)],
            adversarial(frames, taps, square_target),
            adversarial(frames, taps, lambda b: (1, -1)),
            adversarial(frames, taps, lambda b: (-1, 1)),
            adversarial(frames, taps, lambda b: (1 if b % 2 else -1, 1 if b % 4 < 2 else -1)),
            [(FULL_SCALE, NEGATIVE_FULL_SCALE)] * (32 * frames),
            [(NEGATIVE_FULL_SCALE, FULL_SCALE)] * (32 * frames),
        ]
        x = zero_frames(frames)
        for p, series in enumerate(stimuli):
            for f in range(frames):
                for b in range(32):
                    x[f][b][p] = series[32 * f + b]

        y = model.polyphase(x, taps)
        X = model.channelize(x, taps)

        # Wide reference
        events = [0]
        mismatches = 0
        out_of_range = 0
        wrapped = 0
        for p, series in enumerate(stimuli):
            wide = wide_polyphase(series, taps)
            for f in range(frames):
                filtered = [(clamp(i), clamp(q)) for i, q in wide[f]]
                if filtered != [y[f][b][p] for b in range(32)]:
                    mismatches += 1
                reference = wide_fft(filtered, events)
                exact = float_dft(filtered)
                for k in range(32):
                    result = X[f][p][k]
                    if result != reference[k]:
                        mismatches += 1
                    if not (in_range(result[0], 16) and in_range(result[1], 16)):
                        out_of_range += 1
                    for value, target in ((result[0], exact[k].real), (result[1], exact[k].imag)):
                        if abs(target) > 16384 and (value > 0) != (target > 0):
                            wrapped += 1

        # Largest branch outputs that the scaling allows
        highest = max((FULL_SCALE * sum(v for v in h[b::32] if v > 0)
                       + NEGATIVE_FULL_SCALE * sum(v for v in h[b::32] if v < 0)) // 2 ** 11 for b in range(32))
        lowest = min((NEGATIVE_FULL_SCALE * sum(v for v in h[b::32] if v > 0)
                      + FULL_SCALE * sum(v for v in h[b::32] if v < 0)) // 2 ** 11 for b in range(32))
        reached_high = max(sample[0] for frame in y for row in frame for sample in row)
        reached_low = min(sample[1] for frame in y for row in frame for sample in row)

        # The square wave out of the filter needs more than 16 bits in bin 1.
        square_bin = X[taps - 1][2][1][0]
        square_exact = float_dft([y[taps - 1][b][2] for b in range(32)])[1].real

        check("full-scale stimuli match the clamping reference, TAPS {}".format(taps),
              mismatches == 0 and out_of_range == 0 and wrapped == 0 and events[0] > 0,
              "{} mismatches, {} out of range, {} wrapped, {} FFT saturations".format(
                  mismatches, out_of_range, wrapped, events[0]))
        check("filter and FFT reach their limits, TAPS {}".format(taps),
              reached_high == highest and reached_low == lowest
              and square_exact > 32767 and 30000 < square_bin <= 32767,
              "filter {} to {}, bin 1 exact {:.0f}, clamped {}".format(
                  reached_low, reached_high, square_exact, square_bin))


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Response between subchannel centres
# ---------------------------------------------------------------------------

def test_offset_response():
    # A tone between centres tells a convolution from a reversed-branch filter
    amplitude = 2000
    taps = 8
    frames = taps + 1

    def power(offset):
        channels = [4 + offset] * 8
        X = model.channelize(tone_input(frames, channels, amplitude), taps)
        i, q = X[frames - 1][0][4]
        return i * i + q * q

    centre = power(0.0)
    inside = power(0.4)
    outside = power(1.3)
    check("passband at 0.4 subchannel", inside > centre * 10 ** (-3.0 / 10),
          "{:.1f} dB".format(10 * math.log10(inside / centre)))
    check("stopband at 1.3 subchannel", outside < centre * 10 ** (-60.0 / 10),
          "{:.1f} dB".format(10 * math.log10(max(outside, 1) / centre)))


test_fft_against_dft()
test_impulse()
test_tones()
test_route()
test_route_rounding()
test_coefficients()
test_saturation()
test_offset_response()

print("{} passed, {} failed".format(passed, failed))
sys.exit(1 if failed else 0)
