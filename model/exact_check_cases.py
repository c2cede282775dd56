# ----------------------------------------------------------------------------
# exact_check_cases.py : bit-exact chain against the floating model's cases
# ----------------------------------------------------------------------------
import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import exact       # noqa: E402
import make_cases  # noqa: E402

CASES_DIR   = os.path.join(HERE, "..", "tests", "cases")
PHASE_TURN  = 1 << 20
BODY_CENTRE = 171.5
DATA_BINS   = [j for j in range(6, 59) if j not in (11, 25, 32, 39, 53)]
PILOT_BINS  = (11, 25, 39, 53)
USED_BINS   = [j for j in range(6, 59) if j != 32]

# keys that must equal the floating model's
EXACT_KEYS  = ("detect_sample", "ltf_start", "data_symbols", "end_code", "evm_count")

failures = []


def check(condition, text):
    print("%s  %s" % ("pass" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
def plant_pass2_coarse():
    exact.planted.add("pass2_coarse")


PLANTS = {"pass2_coarse": plant_pass2_coarse}


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def data_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                yield line


def read_keys(path):
    keys = {}
    for line in data_lines(path):
        fields = line.split()
        if len(fields) < 2:
            raise ValueError("%s: unparsed line '%s'" % (path, line))
        keys[fields[0]] = fields[1]
    return keys


def read_words(path):
    return [line for line in data_lines(path)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pair(word):
    value = int(word, 16)
    return signed(value >> 16, 16), signed(value, 16)


def read_samples(path):
    real = []
    imag = []
    for word in read_words(path):
        value = int(word, 16)
        real.append(signed(value >> 12, 12))
        imag.append(signed(value, 12))
    return real, imag


def read_config(path):
    return {key: int(value, 0) for key, value in read_keys(path).items()}


# ----------------------------------------------------------------------------
# Committed exact files
# ----------------------------------------------------------------------------
def committed_differences(folder, results):
    """Names of the exact files that differ from this run of the chain."""
    differences = []
    keys = read_keys(os.path.join(folder, "exact.txt"))
    first = next(iter(results.values()))
    for key in ("detect_sample", "cfo_coarse", "ltf_start"):
        if keys.get(key) != str(first[key]):
            differences.append("exact.txt %s" % key)
    channel = None
    for count, result in results.items():
        suffix = "" if count is None else ".%d" % count
        names = ["end_code", "data_symbols"]
        if result["end_code"] == 0:
            names += make_cases.EXACT_ANALYSIS_KEYS
        for key in names:
            if keys.get(key + suffix) != str(result[key]):
                differences.append("exact.txt %s%s" % (key, suffix))
        if result["end_code"] != 0:
            continue
        points = [exact.pair_word(point) for point in result["points"]]
        if read_words(os.path.join(folder, "exact_points%s.hex" % suffix)) != points:
            differences.append("exact_points%s.hex" % suffix)
        store = [exact.store_word(word) for word in result["store"]]
        if read_words(os.path.join(folder, "exact_store%s.hex" % suffix)) != store:
            differences.append("exact_store%s.hex" % suffix)
        channel = result["channel"]
    if channel is not None:
        words = [exact.pair_word(value) for value in channel]
        if read_words(os.path.join(folder, "exact_channel.hex")) != words:
            differences.append("exact_channel.hex")
    return differences


# ----------------------------------------------------------------------------
# Tolerances of the floating model
# ----------------------------------------------------------------------------
class Ratios:
    """Worst ratio of difference to tolerance of each compared item."""

    def __init__(self):
        self.worst = {}

    def add(self, item, difference, bound, label=""):
        if bound > 0:
            ratio = abs(difference) / bound
        else:
            ratio = 0.0 if difference == 0 else float("inf")
        if ratio >= self.worst.get(item, (-1.0, ""))[0]:
            self.worst[item] = (ratio, "%g of %g%s" % (abs(difference), bound, label))


def circular(value):
    return (value + PHASE_TURN / 2) % PHASE_TURN - PHASE_TURN / 2


def fitted_phase(phase_common, cfo_residual, ltf_start):
    return (phase_common + cfo_residual * (ltf_start + BODY_CENTRE)) % PHASE_TURN


def tolerance(expected, key, suffix):
    if "tol.%s%s" % (key, suffix) in expected:
        return float(expected["tol.%s%s" % (key, suffix)])
    return float(expected["tol.%s" % key])


def compare_analysis(ratios, folder, expected, result, suffix, label):
    """Estimates, points, H, reciprocals and records of one analysis."""
    for key in ("cfo_residual", "timing_slope", "sfo_slope", "evm_sum"):
        ratios.add(key, result[key] - int(expected[key + suffix]), tolerance(expected, key, suffix), label)
    exact_fit = fitted_phase(result["phase_common"], result["cfo_residual"], result["ltf_start"])
    model_fit = fitted_phase(int(expected["phase_common" + suffix]), int(expected["cfo_residual" + suffix]),
                             int(expected["ltf_start"]))
    ratios.add("phase_common", circular(exact_fit - model_fit), tolerance(expected, "phase_common", suffix), label)

    # points
    model = [pair(word) for word in read_words(os.path.join(folder, "model_points%s.hex" % suffix))]
    if len(model) != len(result["points"]):
        ratios.add("point count", len(result["points"]) - len(model), 0, label)
        return
    squares = 0
    point_bound = tolerance(expected, "point", suffix)
    for point, reference in zip(result["points"], model):
        for part in range(2):
            ratios.add("point", point[part] - reference[part], point_bound, label)
        squares += (point[0] - reference[0]) ** 2 + (point[1] - reference[1]) ** 2
    ratios.add("point_rms", (squares / len(model)) ** 0.5, tolerance(expected, "point_rms", suffix), label)

    # H and reciprocals, as the bench allows for the rounding of channel.hex
    channel_bound = tolerance(expected, "channel", suffix) + 0.5
    channel = [pair(word) for word in read_words(os.path.join(folder, "channel.hex"))]
    exponent = result["recip_exp"]
    for j in range(64):
        for part in range(2):
            ratios.add("H", result["channel"][j][part] - channel[j][part], channel_bound, label)
        if j not in DATA_BINS:
            continue
        h_i, h_q = channel[j]
        square = h_i * h_i + h_q * h_q
        want = (2.0 ** exponent * h_i / square, -2.0 ** exponent * h_q / square)
        slack = 2.0 ** exponent * 1.4143 * channel_bound / square + 1.0
        reciprocal = pair("%08x" % result["store"][j])
        for part in range(2):
            ratios.add("reciprocal", reciprocal[part] - want[part], slack, label)

    # pilot records, the first 4 N of the longest analysis
    records = [signed(int(word, 16), 28) for word in read_words(os.path.join(folder, "pilot_phases.hex"))]
    record_bound = tolerance(expected, "pilot_phase", suffix)
    if len(records) < len(result["records"]):
        ratios.add("record count", len(result["records"]) - len(records), 0, label)
        return
    for value, reference in zip(result["records"], records):
        ratios.add("pilot record", value - reference, record_bound, label)


def compare_case(folder, expected, results):
    ratios = Ratios()
    first = next(iter(results.values()))
    ratios.add("detect_sample", first["detect_sample"] - int(expected["detect_sample"]), 0)
    for count, result in results.items():
        suffix = "" if count is None else ".%d" % count
        label = "" if count is None else " N=%d" % count
        ratios.add("cfo_coarse", first["cfo_coarse"] - int(expected["cfo_coarse"]),
                   tolerance(expected, "cfo_coarse", suffix), label)
        model_end = int(expected["end_code" + suffix])
        ratios.add("end_code", result["end_code"] - model_end, 0, label)
        ratios.add("data_symbols", result["data_symbols"] - int(expected["data_symbols" + suffix]), 0, label)
        model_start = int(expected["ltf_start"]) if model_end in (0, 2) else 0
        ratios.add("ltf_start", result["ltf_start"] - model_start, 0, label)
        if result["end_code"] != 0 or model_end != 0:
            continue
        ratios.add("evm_count", result["evm_count"] - int(expected["evm_count" + suffix]), 0, label)
        compare_analysis(ratios, folder, expected, result, suffix, label)
    return ratios


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def check_case(case):
    name = case["name"]
    folder = os.path.join(CASES_DIR, name)
    real, imag = read_samples(os.path.join(folder, "samples.hex"))
    config = read_config(os.path.join(folder, "config.txt"))
    expected = read_keys(os.path.join(folder, "expected.txt"))

    acquisition = exact.acquire(real, imag, config, config["ARM_AT"])
    if acquisition["detection"] is None:
        check(expected["detect_sample"] == "none" and not os.path.exists(os.path.join(folder, "exact.txt")),
              "%s: no detect in either model, no exact.txt" % name)
        return
    results = {}
    for count in case.get("sweep", [None]):
        local = config if count is None else dict(config, SYMBOLS=count)
        results[count] = exact.analyze(acquisition, local)

    differences = committed_differences(folder, results)
    check(not differences, "%s: committed exact files equal the chain on samples.hex%s"
          % (name, (", differing: " + ", ".join(differences[:6])) if differences else ""))

    ratios = compare_case(folder, expected, results)
    item, (worst, text) = max(ratios.worst.items(), key=lambda entry: entry[1][0])
    listing = ", ".join("%s %.2f" % (key, value[0]) for key, value in sorted(ratios.worst.items()))
    check(worst <= 1.0, "%s: worst ratio to tolerance %.3f (%s, %s); %s" % (name, worst, item, text, listing))


def check_cases():
    for case in make_cases.CASES:
        try:
            check_case(case)
        except Exception as error:  # a crash is a failure, never a pass
            check(False, "%s stopped: %s: %s" % (case["name"], type(error).__name__, error))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="bit-exact chain against the cases")
    parser.add_argument("--plant", help="planted fault: " + ", ".join(sorted(PLANTS)))
    arguments = parser.parse_args()

    if arguments.plant is not None:
        if arguments.plant not in PLANTS:
            print("FAIL  unknown planted fault %s" % arguments.plant)
            return 2
        PLANTS[arguments.plant]()
        print("planted fault: %s" % arguments.plant)

    check_cases()
    print("exact_check: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
