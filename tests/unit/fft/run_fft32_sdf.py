#!/usr/bin/env python3
# ===========================================================================
# run_fft32_sdf.py : fft32_sdf unit bench against the reference model
# ===========================================================================

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPOSITORY / "model"))

import hymettus_model as model  # noqa: E402

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

PORTS         = 8
BRANCHES      = 32
FRAME_SAMPLES = PORTS * BRANCHES
FRAME_CYCLES  = 2 * FRAME_SAMPLES
RESET_CYCLES  = 4
LATENCY       = 515
FULL_SCALE    = 1 << 15

RTL_FILES = ["fft32_sdf.sv", "fft_butterfly_stage.sv", "fft_rotator.sv"]
KIT_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


# ---------------------------------------------------------------------------
# Saturation counts in the model
# ---------------------------------------------------------------------------

clip_counts = {"minus_j": 0, "twiddle": 0}
model_rotate = model.rotate
model_rotate_minus_j = model.rotate_minus_j


def counting_rotate(value, e):
    a, b = value
    cosine, sine = model.twiddle(e)
    real = (a * cosine + b * sine + (1 << 13)) >> 14
    imaginary = (b * cosine - a * sine + (1 << 13)) >> 14
    if max(real, imaginary) >= FULL_SCALE or min(real, imaginary) < -FULL_SCALE:
        clip_counts["twiddle"] += 1
    return model_rotate(value, e)


def counting_rotate_minus_j(value):
    if value[0] == -FULL_SCALE:
        clip_counts["minus_j"] += 1
    return model_rotate_minus_j(value)


model.rotate = counting_rotate
model.rotate_minus_j = counting_rotate_minus_j


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

# A frame is frame[b][p] = (i, q), branch b, port p.

def constant_frame(i, q):
    return [[(i, q)] * PORTS for _ in range(BRANCHES)]


def random_frame(generator):
    return [[(generator.randrange(-FULL_SCALE, FULL_SCALE), generator.randrange(-FULL_SCALE, FULL_SCALE))
             for _ in range(PORTS)] for _ in range(BRANCHES)]


def impulse_frame(positions):
    frame = constant_frame(0, 0)
    for p, (b, value) in positions.items():
        frame[b][p] = value
    return frame


def extreme_vector(generator):
    levels = (-FULL_SCALE, FULL_SCALE - 1)
    return [(generator.choice(levels), generator.choice(levels)) for _ in range(BRANCHES)]


def twiddle_clips(vector):
    before = clip_counts["twiddle"]
    model.fft32_stream_order(vector)
    return clip_counts["twiddle"] - before


def adversarial_frame(generator, tries):
    # Full-scale vectors with the most twiddle saturations out of a random set.
    candidates = [extreme_vector(generator) for _ in range(tries)]
    candidates.sort(key=twiddle_clips, reverse=True)
    return [[candidates[p][b] for p in range(PORTS)] for b in range(BRANCHES)]


def expected_stream(frames):
    stream = []
    for frame in frames:
        positions = [model.fft32_stream_order([frame[b][p] for b in range(BRANCHES)]) for p in range(PORTS)]
        for k in range(BRANCHES):
            for p in range(PORTS):
                stream.append((p, model.bitrev5(k), positions[p][k]))
    return stream


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

# A segment starts with a reset, waits `lead` cycles (with stray samples if
# `junk`), then streams its frames. `cut` ends the segment with the next
# reset after that many cycles of its stream. Otherwise two more frames
# follow, so that the last test frame leaves the pipeline.

def build_stimulus(segments, generator):
    rows = []
    plans = []
    for segment in segments:
        for _ in range(RESET_CYCLES):
            rows.append((0, 0, 0, 0, 0))
        start = len(rows)

        for cycle in range(segment["lead"]):
            valid = int(segment["junk"] and cycle % 2 == 0)
            rows.append((1, valid, 0, generator.randrange(1 << 16), generator.randrange(1 << 16)))

        frames = segment["frames"]
        firsts = []
        stream_rows = []
        for frame in frames:
            firsts.append(len(rows) + len(stream_rows) + 1)
            for b in range(BRANCHES):
                for p in range(PORTS):
                    i, q = frame[b][p]
                    stream_rows.append((1, 1, int(b == 0 and p == 0), i & 0xFFFF, q & 0xFFFF))
                    stream_rows.append((1, 0, 0, generator.randrange(1 << 16), generator.randrange(1 << 16)))
        if segment.get("cut") is not None:
            stream_rows = stream_rows[:segment["cut"]]
        rows.extend(stream_rows)

        plans.append({
            "start": start + 1,
            "end": len(rows),
            "firsts": firsts,
            "expected": expected_stream(frames),
            "required": segment["required"],
        })
    return rows, plans


def write_stimulus(path, rows):
    with open(path, "w") as handle:
        for rst_n, valid, first, i, q in rows:
            word = (rst_n << 34) | (valid << 33) | (first << 32) | (i << 16) | q
            handle.write("{:09x}\n".format(word))


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def compile_bench(build, rtl, clock_gate):
    kit = Path(os.environ["PDK_ROOT"]) / KIT_MODELS
    sources = [str(REPOSITORY / "tests/unit/fft/fft32_sdf_tb.sv")]
    sources += [str(Path(rtl) / name) for name in RTL_FILES]
    sources += [str(clock_gate), str(kit / "sg13g2_stdcell.v"), str(kit / "sg13g2_udp.v")]
    binary = build / "fft32_sdf_tb.vvp"
    command = ["iverilog", "-g2012", "-I", str(rtl), "-s", "fft32_sdf_tb", "-o", str(binary)] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("iverilog failed:\n" + result.stderr)
    return binary


def simulate(binary, stimulus, log):
    subprocess.run(["vvp", "-n", str(binary), "+stimulus=" + str(stimulus), "+log=" + str(log)],
                   check=True, stdout=subprocess.DEVNULL)


def read_log(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            cycle, rst_n, valid, first, port, bin_, i, q = line.split()
            rows.append({"cycle": int(cycle), "rst_n": rst_n, "valid": valid, "first": first,
                         "port": port, "bin": bin_, "i": i, "q": q})
    return rows


def signed16(text):
    value = int(text, 16)
    return value - (1 << 16) if value & 0x8000 else value


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_reset(name, log, errors):
    for previous, row in zip(log, log[1:]):
        if previous["rst_n"] == "0" and row["rst_n"] == "0" and row["valid"] != "0":
            errors.append("{}: cycle {}: fft_valid {} in reset".format(name, row["cycle"], row["valid"]))
            return


def check_segment(name, plan, log, errors, latencies):
    rows = [row for row in log if plan["start"] <= row["cycle"] <= plan["end"]]
    outputs = []
    for row in rows:
        if row["valid"] not in ("0", "1") or row["first"] not in ("0", "1"):
            errors.append("{}: cycle {}: fft_valid {} fft_first {}".format(name, row["cycle"], row["valid"], row["first"]))
            return 0
        if row["first"] == "1" and row["valid"] != "1":
            errors.append("{}: cycle {}: fft_first without fft_valid".format(name, row["cycle"]))
        if row["valid"] == "1":
            outputs.append(row)

    # Order, values and tags
    expected = plan["expected"]
    if len(outputs) > len(expected):
        errors.append("{}: {} outputs, at most {} expected".format(name, len(outputs), len(expected)))
        return len(outputs)
    for index, row in enumerate(outputs):
        port, channel, (i, q) = expected[index]
        seen = (row["port"], row["bin"], row["i"], row["q"], row["first"])
        if any(c in "".join(seen).lower() for c in "xz"):
            errors.append("{}: output {} at cycle {} is unknown: {}".format(name, index, row["cycle"], seen))
            return len(outputs)
        got = (int(row["port"]), int(row["bin"], 16), signed16(row["i"]), signed16(row["q"]), int(row["first"]))
        want = (port, channel, i, q, int(index % FRAME_SAMPLES == 0))
        if got != want:
            errors.append("{}: output {} (frame {}, j {}) at cycle {}: got {} expected {}".format(
                name, index, index // FRAME_SAMPLES, index % FRAME_SAMPLES, row["cycle"], got, want))
            if len(errors) > 20:
                return len(outputs)

    # Rate
    for previous, current in zip(outputs, outputs[1:]):
        if current["cycle"] - previous["cycle"] != 2:
            errors.append("{}: outputs at cycles {} and {}".format(name, previous["cycle"], current["cycle"]))
            break

    # Latency of every frame that started
    for frame, index in enumerate(range(0, len(outputs), FRAME_SAMPLES)):
        latency = outputs[index]["cycle"] - plan["firsts"][frame]
        latencies.add(latency)
        if latency != LATENCY:
            errors.append("{}: frame {} latency {} cycles, {} expected".format(name, frame, latency, LATENCY))

    frames_out = len(outputs) // FRAME_SAMPLES
    if frames_out < plan["required"]:
        errors.append("{}: {} complete frames out, {} required".format(name, frames_out, plan["required"]))
    return len(outputs)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def make_cases(generator):
    cases = {}

    cases["impulse"] = [{
        "lead": 6, "junk": False, "required": 4,
        "frames": [
            impulse_frame({p: ((5 * p + 1) % BRANCHES, (FULL_SCALE - 1, -FULL_SCALE)) for p in range(PORTS)}),
            impulse_frame({p: (0, (1000 * (p + 1), -700 * p)) for p in range(PORTS)}),
            impulse_frame({p: (31 - p, (1, -1)) for p in range(PORTS)}),
            constant_frame(0, 0),
        ],
    }]

    cases["random"] = [{
        "lead": 11, "junk": True, "required": 6,
        "frames": [random_frame(generator) for _ in range(6)],
    }]

    cases["saturation"] = [{
        "lead": 2, "junk": False, "required": 7,
        "frames": [
            constant_frame(-FULL_SCALE, -FULL_SCALE),
            constant_frame(FULL_SCALE - 1, FULL_SCALE - 1),
            constant_frame(-FULL_SCALE, FULL_SCALE - 1),
            [[(-FULL_SCALE, -FULL_SCALE) if b % 16 < 8 else (FULL_SCALE - 1, FULL_SCALE - 1)] * PORTS
             for b in range(BRANCHES)],
            adversarial_frame(generator, 400),
            adversarial_frame(generator, 400),
            adversarial_frame(generator, 400),
        ],
    }]

    # A reset during frame 1's output, then a start at another phase.
    cases["restart"] = [
        {"lead": 37, "junk": True, "required": 1, "cut": 2 * FRAME_CYCLES + 300,
         "frames": [random_frame(generator) for _ in range(3)]},
        {"lead": 101, "junk": True, "required": 3,
         "frames": [random_frame(generator) for _ in range(3)]},
    ]

    for segments in cases.values():
        for segment in segments:
            if segment.get("cut") is None:
                segment["frames"] += [random_frame(generator) for _ in range(2)]
    return cases


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(REPOSITORY / "build/fft/unit"))
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"))
    parser.add_argument("--clock-gate", default=str(REPOSITORY / "rtl/clock_gate.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", help="check this log instead of simulating (one case only)")
    parser.add_argument("--case", action="append")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    cases = make_cases(generator)
    names = arguments.case or list(cases)

    binary = None if arguments.log else compile_bench(build, arguments.rtl, arguments.clock_gate)
    failed = 0
    latencies = set()
    for name in names:
        before = dict(clip_counts)
        rows, plans = build_stimulus(cases[name], generator)
        stimulus = build / (name + "_stimulus.hex")
        log = Path(arguments.log) if arguments.log else build / (name + "_output.log")
        write_stimulus(stimulus, rows)
        if not arguments.log:
            simulate(binary, stimulus, log)

        errors = []
        trace = read_log(log)
        check_reset(name, trace, errors)
        counts = [check_segment("{}.{}".format(name, n), plan, trace, errors, latencies)
                  for n, plan in enumerate(plans)]
        clips = {key: clip_counts[key] - before[key] for key in clip_counts}
        if name == "saturation" and (clips["twiddle"] == 0 or clips["minus_j"] == 0):
            errors.append("saturation: the frames saturate no rotation ({})".format(clips))

        status = "FAIL" if errors else "PASS"
        print("{:<11} {}  outputs {}  clips -j {} twiddle {}".format(
            name, status, "+".join(str(c) for c in counts), clips["minus_j"], clips["twiddle"]))
        for error in errors[:20]:
            print("  " + error)
        failed += bool(errors)

    for latency in sorted(latencies):
        print("FIGURE fft_latency_cycles {}".format(latency))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
