#!/usr/bin/env python3
# ===========================================================================
# run_frontend.py : front end unit tests against the reference model
# ===========================================================================

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

HERE       = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.dont_write_bytecode = True

import hymettus_model as model  # noqa: E402

LANES         = 8
BRANCHES      = 32
ROUND_START   = 14     # D: round 0's lane 0 slot, in cycles after lane 0's first sample
FILTER_DELAY  = 9      # slot cycle to the cycle in which the filter output is sampled
FLAG_DELAY    = 2      # slot or arrival cycle to the cycle of its flag pulse
MAC_DELAY     = 5      # tap_valid to the cycle in which the filter output is sampled
FULL_SCALE    = (-2048, 2047)

RTL_FILES = [
    "clock_gate.sv",
    "sram_256x32.sv",
    "input_sequencer.sv",
    "tap_delay_line.sv",
    "coefficient_rom.sv",
    "polyphase_mac.sv",
]


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    ]


def build(bench, taps, rtl, work):
    image = work / "{}_taps{}.vvp".format(bench, taps)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(rtl),
               "-s", bench, "-P", "{}.TAPS={}".format(bench, taps), "-o", str(image)]
    command += [str(rtl / name) for name in RTL_FILES]
    command += [str(path) for path in kit_models()]
    command.append(str(HERE / "{}.sv".format(bench)))
    result = subprocess.run(command, capture_output=True, text=True)
    # The cell library's timing paths draw "sorry" notes that do not matter here
    messages = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        raise SystemExit("iverilog failed:\n" + "\n".join(messages))
    return image


def simulate(image, stimulus_lines, work, name):
    stimulus = work / (name + ".stim")
    log = work / (name + ".log")
    stimulus.write_text("\n".join(stimulus_lines) + "\n")
    result = subprocess.run(["vvp", "-n", str(image), "+stimulus=" + str(stimulus), "+log=" + str(log)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("vvp failed:\n" + result.stdout + result.stderr)
    return log.read_text().splitlines()


# ---------------------------------------------------------------------------
# Sequencer reference
# ---------------------------------------------------------------------------

def to_word(sample):
    i, q = sample
    return ((i & 0xfff) << 12) | (q & 0xfff)


def stimulus_text(lines):
    text = []
    for reset_released, deliveries in lines:
        valid = 0
        data = 0
        for lane, sample in deliveries.items():
            valid |= 1 << lane
            data |= to_word(sample) << (24 * lane)
        text.append("{:x} {:02x} {:048x}".format(int(reset_released), valid, data))
    return text


def sequence(lines):
    """Rounds, slot values and flags that the interface rules give."""
    segments = []
    segment = None
    for cycle, (reset_released, deliveries) in enumerate(lines):
        if not reset_released:
            if segment is not None:
                segment["end"] = cycle
                segment = None
            continue
        if segment is None:
            segment = {"start": cycle, "end": len(lines), "edge0": None, "slots": {},
                       "queues": [[] for _ in range(LANES)], "armed": [False] * LANES,
                       "flags": []}
            segments.append(segment)

        # Slot of this cycle, then the deliveries of this cycle
        if segment["edge0"] is not None:
            offset = cycle - segment["edge0"] - ROUND_START
            if offset >= 0 and offset % 2 == 0:
                lane = (offset % 16) // 2
                rounds = offset // 16
                queue = segment["queues"][lane]
                if queue:
                    value = queue.pop(0)
                else:
                    value = (0, 0)
                    if segment["armed"][lane]:
                        segment["flags"].append(("U", cycle + FLAG_DELAY, lane))
                segment["slots"][(rounds, lane)] = (value, cycle)
        for lane, sample in sorted(deliveries.items()):
            if lane == 0 and segment["edge0"] is None:
                segment["edge0"] = cycle
            segment["armed"][lane] = True
            queue = segment["queues"][lane]
            if len(queue) == 2:
                segment["flags"].append(("O", cycle + FLAG_DELAY, lane))
            else:
                queue.append(sample)
    return segments


def expected_events(lines, taps):
    """Filter outputs and flag pulses expected in the log, with the cycle of each."""
    events = []
    for segment in sequence(lines):
        end = min(segment["end"], len(lines))
        if segment["slots"]:
            frames = max(rounds for rounds, _ in segment["slots"]) // BRANCHES + 1
            x = [[[(0, 0)] * LANES for _ in range(BRANCHES)] for _ in range(frames)]
            for (rounds, lane), (value, _) in segment["slots"].items():
                x[rounds // BRANCHES][rounds % BRANCHES][lane] = value
            y = model.polyphase(x, taps)
            for (rounds, lane), (_, cycle) in segment["slots"].items():
                when = cycle + FILTER_DELAY
                if when < end:
                    first = int(rounds % BRANCHES == 0 and lane == 0)
                    i, q = y[rounds // BRANCHES][rounds % BRANCHES][lane]
                    events.append(("P", when, first, i, q))
        for kind, when, lane in segment["flags"]:
            if when < end:
                events.append((kind, when, lane))
    return sorted(events)


def logged_events(log):
    events = []
    for line in log:
        fields = line.split()
        try:
            if fields[0] == "P":
                events.append(("P", int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
            elif fields[0] in ("U", "O"):
                mask = int(fields[2], 16)
                for lane in range(LANES):
                    if mask >> lane & 1:
                        events.append((fields[0], int(fields[1]), lane))
            else:
                events.append(("bad", line))
        except ValueError:
            # Unknown bits print as x or z and fail the comparison
            events.append(("bad", line))
    return sorted(events, key=str)


def compare(name, expected, logged):
    expected = sorted(expected, key=str)
    if expected == logged:
        outputs = [event for event in expected if event[0] == "P"]
        peak = max(max(abs(event[3]), abs(event[4])) for event in outputs)
        flags = len(expected) - len(outputs)
        print("PASS {:<12} {:>6} filter outputs, peak {:>5}, {:>3} flag pulses".format(
            name, len(outputs), peak, flags))
        return True
    missing = [event for event in expected if event not in logged]
    extra = [event for event in logged if event not in expected]
    print("FAIL {:<12} {} expected events missing, {} unexpected".format(name, len(missing), len(extra)))
    for event in sorted(missing, key=lambda e: e[1])[:5]:
        print("     missing    ", event)
    for event in sorted(extra, key=lambda e: str(e[1]))[:5]:
        print("     unexpected ", event)
    return False


# ---------------------------------------------------------------------------
# Lane traffic
# ---------------------------------------------------------------------------

def traffic(rounds, phases, value, start=10, idle=0):
    """Reset for a few cycles, then lane l delivers sample k at start + 16k + P_l."""
    length = start + 16 * rounds + 16 + FILTER_DELAY + ROUND_START + idle
    lines = [(cycle >= 4, {}) for cycle in range(length)]
    for lane, phase in enumerate(phases):
        if phase is None:
            continue
        for k in range(rounds):
            sample = value(lane, k)
            if sample is not None:
                lines[start + 16 * k + phase][1][lane] = sample
    return lines


def random_sample(generator):
    return (generator.randint(-2048, 2047), generator.randint(-2048, 2047))


def case_impulse(taps, generator):
    phases = [0, 3, 5, 15, 8, 1, 12, 14]
    rounds = BRANCHES * (taps + 2)

    def value(lane, k):
        if lane == 3 and k < BRANCHES:
            return (2047, -2048)
        if lane == 3 and k == BRANCHES * 2 + 7:
            return (-1, 1)
        return (0, 0)

    return traffic(rounds, phases, value)


def case_random(taps, generator):
    phases = [0] + [generator.randint(0, 15) for _ in range(LANES - 1)]
    rounds = BRANCHES * (2 * taps + 1)
    return traffic(rounds, phases, lambda lane, k: random_sample(generator))


def case_full_scale(taps, generator):
    """Full-scale samples, with each port's taps matched to the signs of one branch."""
    phases = [0, 15, 14, 13, 12, 11, 10, 9]
    rounds = BRANCHES * (taps + 3)
    h = model.prototype(taps)
    target = taps + 1

    def value(lane, k):
        frame, branch = divmod(k, BRANCHES)
        m = target - frame
        if 0 <= m < taps and branch == (5 * lane) % BRANCHES:
            level = FULL_SCALE[1] if h[BRANCHES * m + BRANCHES - 1 - branch] >= 0 else FULL_SCALE[0]
            return (level, -1 - level if lane % 2 else level)
        return (generator.choice(FULL_SCALE), generator.choice(FULL_SCALE))

    return traffic(rounds, phases, value)


def case_flags(taps, generator):
    """Late start, a silent lane, a skipped sample, a late sample and extra samples."""
    # Lanes 4, 5 and 6 deliver less than 16 cycles before their slots, so
    # their queues hold one sample and a missing sample empties them.
    phases = [0, 15, 6, None, 9, 9, 12, 0]
    rounds = BRANCHES * (taps + 1)
    lines = traffic(rounds, phases, lambda lane, k: None if (lane == 2 and k < 5) else random_sample(generator))
    edge0 = 10
    lane4 = 10 + 16 * 40 + phases[4]
    del lines[lane4][1][4]
    lane6 = 10 + 16 * 50 + phases[6]
    del lines[lane6][1][6]
    lines[edge0 + ROUND_START + 16 * 50 + 2 * 6][1][6] = random_sample(generator)
    for k in (60, 70):
        lines[10 + 16 * k + phases[5] + 4][1][5] = random_sample(generator)
    return lines


def case_reset(taps, generator):
    """Traffic, a reset of four cycles in mid-frame, then traffic from a zero state."""
    phases = [0] + [generator.randint(0, 15) for _ in range(LANES - 1)]
    rounds = BRANCHES * (2 * taps + 4)
    lines = traffic(rounds, phases, lambda lane, k: random_sample(generator))
    reset_at = 10 + 16 * (BRANCHES * 3 + 11) + 5
    for cycle in range(reset_at, reset_at + 4):
        lines[cycle] = (False, lines[cycle][1])
    return lines


CHAIN_CASES = {
    "impulse":    case_impulse,
    "random":     case_random,
    "full_scale": case_full_scale,
    "flags":      case_flags,
    "reset":      case_reset,
}


# ---------------------------------------------------------------------------
# Multiply-accumulate alone
# ---------------------------------------------------------------------------

def mac_samples(taps, generator, count):
    extremes = [
        ([(-2048, 2047)] * taps, [-32768] * taps),
        ([(2047, -2048)] * taps, [-32768] * taps),
        ([(-2048, -2048)] * taps, [32767] * taps),
        ([(2047, 2047)] * taps, [32767] * taps),
        ([(-2048, 2047)] + [(0, 0)] * (taps - 1), [-32768] + [0] * (taps - 1)),
        ([(2047, -2048)] + [(0, 0)] * (taps - 1), [32767] + [0] * (taps - 1)),
    ]
    samples = []
    for n in range(count):
        if n < len(extremes):
            taps_in, coefficients = extremes[n]
        elif n % 3 == 0:
            taps_in = [(generator.choice(FULL_SCALE), generator.choice(FULL_SCALE)) for _ in range(taps)]
            coefficients = [generator.choice((-32768, 32767, generator.randint(-32768, 32767))) for _ in range(taps)]
        else:
            taps_in = [random_sample(generator) for _ in range(taps)]
            coefficients = [generator.randint(-32768, 32767) for _ in range(taps)]
        valid = n < len(extremes) or generator.random() < 0.85
        first = int(generator.random() < 0.1)
        samples.append((valid, first, taps_in, coefficients))
    return samples


def mac_expected(samples, taps):
    outputs = []
    for valid, first, taps_in, coefficients in samples:
        if not valid:
            continue
        total_i = sum(c * t[0] for c, t in zip(coefficients, taps_in))
        total_q = sum(c * t[1] for c, t in zip(coefficients, taps_in))
        outputs.append((first,
                        model.saturate(total_i >> model.FILTER_SHIFT, model.SAMPLE_WIDTH),
                        model.saturate(total_q >> model.FILTER_SHIFT, model.SAMPLE_WIDTH)))
    return outputs


def run_mac(taps, rtl, work, generator):
    image = build("mac_tb", taps, rtl, work)
    samples = mac_samples(taps, generator, 600)
    text = []
    for valid, first, taps_in, coefficients in samples:
        tap_word = 0
        coefficient_word = 0
        for b in range(taps):
            tap_word |= to_word(taps_in[b]) << (24 * b)
            coefficient_word |= (coefficients[b] & 0xffff) << (16 * b)
        text.append("{:x} {:x} {:x} {:x}".format(int(valid), first, tap_word, coefficient_word))
    log = simulate(image, text, work, "mac_taps{}".format(taps))
    starts = [int(line.split()[1]) for line in log if line.startswith("T ")]
    outputs = [line.split() for line in log if line.startswith("P ")]
    try:
        logged = [(int(f[2]), int(f[3]), int(f[4])) for f in outputs]
    except ValueError:
        logged = [tuple(f[2:]) for f in outputs]
    delays = sorted({int(f[1]) - start for f, start in zip(outputs, starts)})
    if any(line.startswith("X ") for line in log):
        delays.append("unknown pfb_valid")
    expected = mac_expected(samples, taps)
    saturated = sum(1 for _, i, q in expected if abs(i) == 32768 or i == 32767 or abs(q) == 32768 or q == 32767)
    name = "mac"
    if logged == expected and delays == [MAC_DELAY] and len(starts) == len(outputs):
        print("PASS {:<12} {:>6} filter outputs, {} saturated, delay {} cycles".format(name, len(logged), saturated, MAC_DELAY))
        return True
    print("FAIL {:<12} {} of {} outputs differ, delays seen {}".format(
        name, sum(1 for a, b in zip(logged, expected) if a != b) + abs(len(logged) - len(expected)),
        len(expected), delays))
    for n, (a, b) in enumerate(zip(logged, expected)):
        if a != b:
            print("     output {}: logged {} expected {}".format(n, a, b))
            break
    return False


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Front end unit tests")
    parser.add_argument("--taps", type=int, nargs="+", default=[8])
    parser.add_argument("--cases", nargs="+", default=list(CHAIN_CASES) + ["mac"])
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "frontend" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    passed = True
    for taps in arguments.taps:
        print("TAPS = {}".format(taps))
        generator = random.Random(arguments.seed * 100 + taps)
        chain = [name for name in arguments.cases if name in CHAIN_CASES]
        if chain:
            image = build("frontend_tb", taps, arguments.rtl, arguments.work)
            for name in chain:
                lines = CHAIN_CASES[name](taps, generator)
                log = simulate(image, stimulus_text(lines), arguments.work, "{}_taps{}".format(name, taps))
                passed &= compare(name, expected_events(lines, taps), logged_events(log))
        if "mac" in arguments.cases:
            passed &= run_mac(taps, arguments.rtl, arguments.work, generator)
    print("ALL PASS" if passed else "SOME FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
