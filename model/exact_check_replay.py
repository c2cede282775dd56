# ----------------------------------------------------------------------------
# exact_check_replay.py : bit-exact derotator and FFT against exact arithmetic
# ----------------------------------------------------------------------------
import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import exact_replay       # noqa: E402
import make_unit_vectors  # noqa: E402

failures = []

# Each planted fault is a function that changes the model in place.
PLANTS = {}


def check(condition, text):
    print("%s  %s" % ("pass" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Replay units: derotator and FFT
# ----------------------------------------------------------------------------
def plant_fft_truncate():
    exact_replay.fft_round = lambda value: value >> 3


def plant_derotator_truncate():
    exact_replay.derotator_round = lambda value: value >> 5


PLANTS["fft_truncate"] = plant_fft_truncate
PLANTS["derotator_truncate"] = plant_derotator_truncate

DEROTATOR_MAX = 1.25
DEROTATOR_RMS = 0.5
FFT_MAX = 1.25
FFT_SHARE = 2.0 ** -14
FFT_RMS = 0.5


def check_derotator():
    errors = []
    largest = 0
    for body in make_unit_vectors.derotator_stimulus():
        increment = make_unit_vectors.derotator_increment(body)
        for (real, imag), position, index in make_unit_vectors.derotator_reads(body):
            rotated = exact_replay.derotate(real, imag, position, index, increment)
            phase = (increment * position + index * 2 ** 19) % 2 ** 20
            exact = complex(real, imag) * np.exp(-2j * np.pi * phase / 2 ** 20)
            errors += [rotated[0] - exact.real, rotated[1] - exact.imag]
            largest = max(largest, abs(rotated[0]), abs(rotated[1]))

    errors = np.abs(np.array(errors))
    worst = errors.max()
    rms = np.sqrt(np.mean(errors ** 2))
    check(worst <= DEROTATOR_MAX,
          "derotator max error %.3f LSB, bound %.2f (%d components)" % (worst, DEROTATOR_MAX, errors.size))
    check(rms <= DEROTATOR_RMS, "derotator rms error %.3f LSB, bound %.2f" % (rms, DEROTATOR_RMS))
    check(largest < 4096, "derotator largest output %d, 13-bit range 4095" % largest)


def check_fft():
    errors = {kind: [] for kind in make_unit_vectors.FFT_KINDS}
    worst = 0.0
    worst_share = 0.0
    saturated = 0
    wrong_saturation = 0
    for kind, samples in make_unit_vectors.fft_stimulus():
        bins = exact_replay.fft64(make_unit_vectors.stream_order(samples))
        exact = np.fft.fft(np.array([complex(*sample) for sample in samples])) / 8
        parts = np.concatenate([exact.real, exact.imag])
        bound = FFT_MAX + FFT_SHARE * np.abs(parts).max()
        model = np.array([value[0] for value in bins] + [value[1] for value in bins])

        # a component beyond the output range must read its limit exactly
        for reference, value in zip(parts, model):
            if reference >= 32767.5 or reference <= -32768.5:
                saturated += 1
                wrong_saturation += value != (32767 if reference > 0 else -32768)
                continue
            error = value - reference
            errors[kind].append(error)
            worst = max(worst, abs(error))
            worst_share = max(worst_share, abs(error) / bound)

    check(worst_share <= 1.0,
          "FFT max error %.3f LSB, %.3f of the bound 1.25 + 2^-14 of the body's largest bin"
          % (worst, worst_share))
    every = np.concatenate([np.array(values) for values in errors.values()])
    rms = np.sqrt(np.mean(every ** 2))
    check(rms <= FFT_RMS, "FFT rms error %.3f LSB, bound %.2f (%d components)" % (rms, FFT_RMS, every.size))

    # An output truncation adds about 0.2 LSB rms on large noise but less on
    # tones and squares, so the rms bound holds for each kind of body alone.
    for kind, values in errors.items():
        values = np.array(values)
        rms = np.sqrt(np.mean(values ** 2))
        check(rms <= FFT_RMS, "FFT %s bodies rms error %.3f LSB, bound %.2f (mean %+.3f, max %.3f)"
              % (kind, rms, FFT_RMS, values.mean(), np.abs(values).max()))
    check(saturated > 0 and wrong_saturation == 0,
          "FFT saturation: %d components beyond the range, %d not at their limit" % (saturated, wrong_saturation))


# Bin j holds subcarrier j - 32 after the half turn a sample, and the tone
# keeps its amplitude. Errors of both units add, about sqrt(2) times the rms.
def check_body_bins():
    rng = np.random.default_rng(6402)
    misplaced = 0
    errors = []
    for trial in range(24):
        subcarrier = int(rng.integers(-26, 27))
        increment = int(rng.integers(1 << 20))
        first = int(rng.integers(4096 - 64 + 1))
        positions = np.arange(4096)
        tone = 1500 * np.exp(2j * np.pi * (increment * positions / 2 ** 20 + subcarrier * positions / 64))
        capture = [(int(np.floor(value.real + 0.5)), int(np.floor(value.imag + 0.5))) for value in tone]

        bins = exact_replay.body_bins(capture, first, increment)
        magnitudes = [real * real + imag * imag for real, imag in bins]
        misplaced += int(np.argmax(magnitudes)) != (subcarrier + 32) % 64

        index = np.arange(64)
        body = np.array([complex(*capture[first + i]) for i in index])
        phase = (increment * (first + index) + index * 2 ** 19) % 2 ** 20
        exact = np.fft.fft(body * np.exp(-2j * np.pi * phase / 2 ** 20)) / 8
        errors += [bins[k][0] - exact[k].real for k in index] + [bins[k][1] - exact[k].imag for k in index]

    rms = np.sqrt(np.mean(np.array(errors) ** 2))
    check(misplaced == 0, "body_bins: %d of 24 tones off bin subcarrier + 32" % misplaced)
    check(rms <= np.hypot(DEROTATOR_RMS, FFT_RMS),
          "body_bins rms error %.3f LSB against derotation and DFT/8, bound %.2f"
          % (rms, np.hypot(DEROTATOR_RMS, FFT_RMS)))


CHECKS = [check_derotator, check_fft, check_body_bins]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="bit-exact model against exact arithmetic")
    parser.add_argument("--plant", help="planted fault: " + ", ".join(sorted(PLANTS)))
    arguments = parser.parse_args()

    if arguments.plant is not None:
        if arguments.plant not in PLANTS:
            print("FAIL  unknown planted fault %s" % arguments.plant)
            return 2
        PLANTS[arguments.plant]()
        print("planted fault: %s" % arguments.plant)

    for function in CHECKS:
        try:
            function()
        except Exception as error:  # a crash is a failure, never a pass
            check(False, "%s stopped: %s: %s" % (function.__name__, type(error).__name__, error))

    print("exact_check: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
