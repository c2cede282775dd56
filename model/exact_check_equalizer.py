# ----------------------------------------------------------------------------
# exact_check_equalizer.py : bit-exact equalizer against exact arithmetic
# ----------------------------------------------------------------------------
import argparse
import math
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import exact_equalizer              # noqa: E402
import make_unit_vectors_equalizer  # noqa: E402

failures = []

# Each planted fault is a function that changes the model in place.
PLANTS = {}


def check(condition, text):
    print("%s  %s" % ("pass" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------------
def plant_z_truncate():
    exact_equalizer.planted.add("z_truncate")


PLANTS["z_truncate"] = plant_z_truncate

# Analysis Units 4.3 and 4.4
W_PART_BOUND       = 1.03
W_MAGNITUDE_BOUND  = 1.36
POINT_FLOOR        = 0.5
POINT_W_SHARE      = 6.7e-4
POINT_Z_SHARE      = 0.71

# Rounding half up leaves Z without bias, and the rotation factor's errors
# average out over the stimulus, so a mean error of a tenth of an LSB of Z
# already marks a biased rounding. Truncation gives half an LSB.
Z_BIAS_BOUND       = 0.1
Z_ROUNDING_RMS     = 0.35

# levels and thresholds as the EVM table of Analysis Units 4.5 lists them
EVM_TABLE = {
    0: ([8192], []),
    1: ([5793], []),
    2: ([2591, 7772], [5181]),
    3: ([1264, 3792, 6320, 8848], [2528, 5056, 7584]),
}


def check_equalizer_constants():
    cosines, sines = exact_equalizer.COSINES, exact_equalizer.SINES
    margin = 0.5
    closest = ""
    for entry in range(exact_equalizer.SEGMENTS):
        angle = 2 * math.pi * (entry + 0.5) / 512
        for name, value in (("C", 2 ** 11 * math.cos(angle)), ("S", 2 ** 11 * math.sin(angle))):
            if abs(value - math.floor(value) - 0.5) < margin:
                margin = abs(value - math.floor(value) - 0.5)
                closest = "%s(%d) = %.4f" % (name, entry, value)
    check(margin > 0.0008 and (min(cosines), max(cosines), min(sines), max(sines)) == (1457, 2048, 13, 1439),
          "rotator table: C %d to %d, S %d to %d, closest entry %s, %.4f from a half, bound 0.0008"
          % (min(cosines), max(cosines), min(sines), max(sines), closest, margin))

    margin = 0.5
    for modulation, (levels, thresholds) in EVM_TABLE.items():
        if modulation > 0:
            size = {1: 2, 2: 10, 3: 42}[modulation]
            for k in range(1, 2 * len(levels), 2):
                value = 2 ** 13 * k / math.sqrt(size)
                margin = min(margin, abs(value - math.floor(value) - 0.5))
    computed = {modulation: (exact_equalizer.LEVELS[modulation], exact_equalizer.THRESHOLDS[modulation])
                for modulation in range(4)}
    check(computed == EVM_TABLE and margin > 0.03,
          "EVM levels and thresholds equal the table, closest level %.3f from a half, bound 0.03" % margin)


def check_rotation_factor():
    phases = np.arange(2 ** 20)
    factors = np.array([exact_equalizer.rotation_factor(phase) for phase in range(2 ** 20)], dtype=np.float64)
    exact = 2 ** 11 * np.exp(-2j * np.pi * phases / 2 ** 20)
    error_i = factors[:, 0] - exact.real
    error_q = factors[:, 1] - exact.imag
    part = max(np.abs(error_i).max(), np.abs(error_q).max())
    magnitude = np.hypot(error_i, error_q).max()
    rms = np.sqrt(np.mean(error_i ** 2 + error_q ** 2) / 2)
    check(part <= W_PART_BOUND,
          "rotation factor W over 2^20 phases: worst part %.3f LSB, bound %.2f (rms %.3f)"
          % (part, W_PART_BOUND, rms))
    check(magnitude <= W_MAGNITUDE_BOUND,
          "rotation factor W over 2^20 phases: worst magnitude of the error %.3f LSB, bound %.2f"
          % (magnitude, W_MAGNITUDE_BOUND))
    check(np.abs(factors).max() <= 2048, "rotation factor W parts within 2,048: largest %d"
          % np.abs(factors).max())


def check_equalizer():
    cases, _ = make_unit_vectors_equalizer.make_cases()
    worst_share = 0.0
    worst_excess = -1e9
    worst_text = ""
    errors = []
    saturated_z = 0
    clipped = 0
    fit_numerator = 0j
    fit_denominator = 0.0
    rounding = []
    evm_wrong = 0

    for case in cases:
        exponent = case["exponent"]
        divisor = 2.0 ** (exponent - 13)
        results = case["results"]
        output = exact_equalizer.equalize(case["pass2"], case["store"], exponent, results,
                                          case["modulation"], case["symbols"])
        points = iter(output["points"])
        evm_sum = 0

        for symbol in range(case["symbols"]):
            slope = exact_equalizer.symbol_slope(results["timing_slope"], results["sfo_slope"], symbol)
            for bin in exact_equalizer.DATA_BINS:
                value = case["pass2"][symbol][bin]
                word = case["store"][bin]
                recip = (exact_equalizer.signed16(word >> 16), exact_equalizer.signed16(word))
                phase = exact_equalizer.bin_phase(results["phase_common"], slope, bin)
                point = next(points)
                _, rotated, product = exact_equalizer.equalize_bin(value, recip, phase, exponent)

                # EVM term from the nearest rounded level by search
                levels = exact_equalizer.LEVELS[case["modulation"]]
                nearest_i = min((abs(point[0]) - level) ** 2 for level in levels)
                nearest_q = (point[1] ** 2 if case["modulation"] == 0
                             else min((abs(point[1]) - level) ** 2 for level in levels))
                evm_sum = min(2 ** 32 - 1, evm_sum + ((nearest_i + nearest_q) >> 8))

                # Z against the exact R W / 2^11 of the same W
                factor = exact_equalizer.rotation_factor(phase)
                wide = (recip[0] * factor[0] - recip[1] * factor[1],
                        recip[0] * factor[1] + recip[1] * factor[0])
                if any(not -32768 * 2048 - 1024 <= part < 32768 * 2048 - 1024 for part in wide):
                    saturated_z += 1
                    continue
                rounding += [rotated[0] - wide[0] / 2048, rotated[1] - wide[1] / 2048]

                # The product Y R is exact in integers, and the rotation in
                # double precision is within 1e-6 LSB of the real value.
                angle = 2 * math.pi * phase / 2 ** 20
                exact = complex(value[0] * recip[0] - value[1] * recip[1],
                                value[0] * recip[1] + value[1] * recip[0])
                exact = exact * complex(math.cos(angle), -math.sin(angle)) / divisor
                limited = (min(32767.0, max(-32768.0, exact.real)), min(32767.0, max(-32768.0, exact.imag)))
                bound = (POINT_FLOOR + POINT_W_SHARE * math.hypot(*product) / divisor
                         + POINT_Z_SHARE * math.hypot(*value) / divisor)
                for part in range(2):
                    error = point[part] - limited[part]
                    excess = abs(error) - bound
                    if excess > worst_excess:
                        worst_excess = excess
                        worst_text = "%s symbol %d bin %d" % (case["name"], symbol, bin)
                    worst_share = max(worst_share, abs(error) / bound)

                # bias and rms where neither the point nor its exact value is limited
                if limited != (exact.real, exact.imag) or max(abs(point[0]), abs(point[1])) >= 32767:
                    clipped += 1
                    continue
                error = complex(point[0] - exact.real, point[1] - exact.imag)
                scaled = complex(*value) / divisor
                errors += [error.real, error.imag]
                fit_numerator += scaled.conjugate() * error
                fit_denominator += abs(scaled) ** 2

        evm_wrong += (evm_sum != output["evm_sum"]) + (output["evm_count"] != 48 * case["symbols"])

    errors = np.array(errors)
    rounding = np.array(rounding)
    bias = fit_numerator / fit_denominator
    check(worst_excess <= 0.0,
          "equalizer points within the Analysis Units 4.4 bound: worst excess %+.3f LSB (%s), "
          "worst share %.3f of the bound, rms error %.3f LSB, %d points, %d with Z saturated left out"
          % (worst_excess, worst_text, worst_share, np.sqrt(np.mean(errors ** 2)), len(errors) // 2 + clipped,
             saturated_z))
    check(abs(bias.real) <= Z_BIAS_BOUND and abs(bias.imag) <= Z_BIAS_BOUND,
          "equalizer mean error referred to Z: %+.3f %+.3fj LSB, bound %.2f a part (%d unlimited points)"
          % (bias.real, bias.imag, Z_BIAS_BOUND, len(errors) // 2))
    check(np.sqrt(np.mean(rounding ** 2)) <= Z_ROUNDING_RMS and abs(rounding.mean()) <= Z_BIAS_BOUND,
          "Z against exact R W / 2^11: rms %.3f LSB, bound %.2f, mean %+.3f LSB, bound %.2f"
          % (np.sqrt(np.mean(rounding ** 2)), Z_ROUNDING_RMS, rounding.mean(), Z_BIAS_BOUND))
    check(evm_wrong == 0, "EVM sums and counts against a search for the nearest level: %d cases differ of %d"
          % (evm_wrong, len(cases)))


CHECKS = [check_equalizer_constants, check_rotation_factor, check_equalizer]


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
