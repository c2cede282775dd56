# ----------------------------------------------------------------------------
# exact_check_estimator.py : bit-exact estimator against exact arithmetic
# ----------------------------------------------------------------------------
import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


# ============================================================================
# Estimator
# ============================================================================
import math                          # noqa: E402
import random                        # noqa: E402
from fractions import Fraction       # noqa: E402

import exact_estimator               # noqa: E402

ESTIMATOR_SEED = 0x1A4E


def estimator_line(passed, name, text):
    print("%s  estimator %-18s %s" % ("pass" if passed else "FAIL", name, text))
    return passed


def estimator_round_away(value):
    """Nearest integer to a Fraction, halves away from zero."""
    magnitude = abs(value)
    rounded = (magnitude.numerator * 2 + magnitude.denominator) // (2 * magnitude.denominator)
    return -rounded if value < 0 else rounded


def estimator_round_up(value):
    """Nearest integer to a Fraction, halves up."""
    return (value.numerator * 2 + value.denominator) // (2 * value.denominator)


def estimator_residue(value, bits):
    """A difference reduced to the half-open turn of a modulo 2^bits result."""
    period = 1 << bits
    value = value % period
    return value - period if value > period // 2 else value


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
def estimator_plant_channel_truncation():
    exact_estimator.channel_part = lambda first, second, sign: min(32767, (sign * (first + second)) >> 1)


def estimator_plant_exponent_offset():
    original = exact_estimator.reciprocal_exponent
    exact_estimator.reciprocal_exponent = lambda first, second: original(first, second) - 1


def estimator_plant_recip_truncation():
    def truncated(magnitude, square_sum, exponent):
        quotient = exact_estimator.restoring_divide(magnitude, square_sum, exponent + 1)
        return min(32767, quotient >> 1)
    exact_estimator.reciprocal_part = truncated


def estimator_plant_prefix_order():
    # prefix sums taken after the record of pilot 0 instead of before it
    def late_prefix(records):
        sums = {"common": 0, "slope": 0, "common_prefix": 0, "slope_prefix": 0}
        for index, theta in enumerate(records):
            sums["common"] += theta
            sums["slope"] += exact_estimator.PILOT_WEIGHTS[index % 4] * theta
            if index % 4 == 0 and index:
                sums["common_prefix"] += sums["common"]
                sums["slope_prefix"] += sums["slope"]
        return sums
    exact_estimator.running_sums = late_prefix


def estimator_plant_solve_truncation():
    def truncated(numerator, scale, denominator, bits):
        magnitude = exact_estimator.solve_quotient(scale * abs(numerator), denominator) >> 1
        return exact_estimator.wrap(-magnitude if numerator < 0 else magnitude, bits)
    exact_estimator.solve_result = truncated


def estimator_plant_phase_truncation():
    def truncated(phi_21, cfo_residual, ltf_start):
        return ((phi_21 - cfo_residual * (2 * ltf_start + 343)) >> 1) & 0xFFFFF
    exact_estimator.phase_common = truncated


def estimator_plant_narrow_sum():
    exact_estimator.SUM_BITS = dict(exact_estimator.SUM_BITS, slope=36)


def estimator_plant_store_ltf1():
    original = exact_estimator.store_words

    def stale(ltf1_bins, channel, exponent, records, count, previous_store=None):
        store = original(ltf1_bins, channel, exponent, records, count, previous_store)
        word = 64 + 4 * count
        if word < 128 and previous_store is not None:
            store[word] = previous_store[word]
        return store
    exact_estimator.store_words = stale


ESTIMATOR_PLANTS = {
    "estimator-channel-truncation": estimator_plant_channel_truncation,
    "estimator-exponent-offset":    estimator_plant_exponent_offset,
    "estimator-recip-truncation":   estimator_plant_recip_truncation,
    "estimator-prefix-order":       estimator_plant_prefix_order,
    "estimator-solve-truncation":   estimator_plant_solve_truncation,
    "estimator-phase-truncation":   estimator_plant_phase_truncation,
    "estimator-narrow-sum":         estimator_plant_narrow_sum,
    "estimator-store-ltf1":         estimator_plant_store_ltf1,
}


# ----------------------------------------------------------------------------
# Channel estimate
# ----------------------------------------------------------------------------
def estimator_channel_check():
    # every sum of two 16-bit bins with either LTF sign
    worst = Fraction(0)
    wrong = 0
    saturated = 0
    sums = 0
    for sign in (1, -1):
        for total in range(-65536, 65535):
            sums += 1
            exact = Fraction(sign * total, 2)
            value = exact_estimator.channel_part(total, 0, sign)
            expected = min(32767, estimator_round_up(exact))
            if expected != estimator_round_up(exact):
                saturated += 1
            else:
                worst = max(worst, abs(value - exact))
            wrong += value != expected
    return estimator_line(
        wrong == 0 and worst <= Fraction(1, 2), "channel",
        "max |H - L (Y1 + Y2) / 2| %.3f LSB over %d sums, bound 0.5 (half up), "
        "%d saturated at 32,767, %d off the rounded value" % (float(worst), sums, saturated, wrong))


# ----------------------------------------------------------------------------
# Reciprocal exponent
# ----------------------------------------------------------------------------
def estimator_exponent_check(generator):
    # magnitude measure against the true magnitude
    worst_high = 0.0
    worst_low = 0.0
    samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(20000)]
    samples += [(2 * k, k) for k in range(1, 16384)] + [(-32768, -32768), (-32768, 0), (1, 0), (0, 0)]
    for i, q in samples:
        magnitude = (i * i + q * q) ** 0.5
        measure = exact_estimator.magnitude_measure(i, q)
        if magnitude:
            worst_high = max(worst_high, measure / magnitude - 1.0)
        worst_low = max(worst_low, magnitude - measure)
    measure_passed = worst_high <= 0.12 and worst_low <= 0.5
    estimator_line(measure_passed, "measure",
                   "max measure / |Y| - 1 = %.4f (bound 0.12), max |Y| - measure %.3f LSB (bound 0.5)"
                   % (worst_high, worst_low))

    # flat channels of magnitude h at random phases
    low = 99.0
    high = 0.0
    trials = 200
    for step in range(trials):
        gain = 4.0 * (30000.0 / 4.0) ** (step / (trials - 1.0))
        ltf = []
        for j in range(64):
            angle = generator.uniform(0.0, 2.0 * math.pi)
            sign = exact_estimator.ltf_sign(j) if j in exact_estimator.USED_BINS else 1
            ltf.append((int(round(sign * gain * math.cos(angle))), int(round(sign * gain * math.sin(angle)))))
        ratio = math.log2(2.0 ** exact_estimator.reciprocal_exponent(ltf, ltf) / gain)
        low = min(low, ratio)
        high = max(high, ratio)
    margin = 20.0 * math.log10(32767.0 / 2.0 ** high)
    margin_passed = margin >= 18.9
    estimator_line(margin_passed, "saturation margin",
                   "mean-magnitude bin %.2f dB above a saturating reciprocal, stated at least 18.9 dB" % margin)
    band_passed = 10.7 <= low and high <= 11.9
    estimator_line(band_passed, "exponent band",
                   "log2(2^E / h) %.3f to %.3f over %d flat channels, h 4 to 30,000, stated 10.7 to 11.9"
                   % (low, high, trials))

    # ends of the exponent range
    silent = exact_estimator.reciprocal_exponent([(0, 0)] * 64, [(0, 0)] * 64)
    full = exact_estimator.reciprocal_exponent([(-32768, -32768)] * 64, [(-32768, -32768)] * 64)
    ends_passed = (silent, full) == (13, 27)
    estimator_line(ends_passed, "exponent ends",
                   "E %d for zero LTF bins and %d at full scale, stated range 13 to 27" % (silent, full))
    return measure_passed and margin_passed and band_passed and ends_passed


# ----------------------------------------------------------------------------
# Reciprocals
# ----------------------------------------------------------------------------
def estimator_reciprocal_cases(generator):
    cases = []
    for i in range(-16, 17):
        for q in range(-16, 17):
            cases.append((i, q))
    edges = (-32768, -32767, -16384, -2, -1, 0, 1, 2, 16384, 32767)
    cases += [(i, q) for i in edges for q in edges]
    # powers of two on and off the diagonal, where ties fall
    for power in range(16):
        for i, q in ((1, 1), (1, -1), (-1, 1), (-1, -1), (1, 0), (0, -1)):
            cases.append((i << power, q << power))
    for _ in range(3000):
        magnitude = 2.0 ** generator.uniform(0.0, 15.5)
        angle = generator.uniform(0.0, 2.0 * math.pi)
        i = max(-32768, min(32767, int(round(magnitude * math.cos(angle)))))
        q = max(-32768, min(32767, int(round(magnitude * math.sin(angle)))))
        cases.append((i, q))
    return [(exponent, h) for h in cases for exponent in range(13, 28)]


def estimator_channel_cases(generator):
    """Channel words and E of captures at gains from about 1 to 30,000."""
    pairs = []
    for step in range(120):
        gain = 30000.0 ** (step / 119.0)
        ltf1 = []
        ltf2 = []
        for j in range(64):
            fade = 10.0 ** (generator.uniform(-35.0, 6.0) / 20.0)
            angle = generator.uniform(0.0, 2.0 * math.pi)
            for bins in (ltf1, ltf2):
                noise_i = generator.randint(-2, 2)
                noise_q = generator.randint(-2, 2)
                bins.append((max(-32768, min(32767, int(round(gain * fade * math.cos(angle))) + noise_i)),
                             max(-32768, min(32767, int(round(gain * fade * math.sin(angle))) + noise_q))))
        channel = exact_estimator.channel_estimate(ltf1, ltf2)
        exponent = exact_estimator.reciprocal_exponent(ltf1, ltf2)
        pairs += [(exponent, channel[j]) for j in exact_estimator.DATA_BINS]
    return pairs


def estimator_reciprocal_check(generator):
    cases = estimator_reciprocal_cases(generator) + estimator_channel_cases(generator)
    worst = Fraction(0)
    wrong = 0
    ties = 0
    saturated = 0
    parts = 0
    first_wrong = None
    for exponent, (h_i, h_q) in cases:
        square_sum = h_i * h_i + h_q * h_q
        value = exact_estimator.reciprocal((h_i, h_q), exponent)
        if square_sum == 0:
            expected = [(0, None), (0, None)]
        else:
            exact = [Fraction(h_i << exponent, square_sum), Fraction(-h_q << exponent, square_sum)]
            expected = [(max(-32767, min(32767, estimator_round_away(part))), part) for part in exact]
        for got, (want, part) in zip(value, expected):
            parts += 1
            if part is not None:
                if abs(part) > 32767:
                    saturated += 1
                else:
                    worst = max(worst, abs(got - part))
                    ties += part.denominator == 2
            if got != want:
                wrong += 1
                if first_wrong is None:
                    first_wrong = (h_i, h_q, exponent, value, [w for w, _ in expected])
    text = ("max |R - 2^E / H| %.4f LSB over %d parts, bound 0.5 (halves away from zero), "
            "%d ties, %d saturated, %d off the rounded value" % (float(worst), parts, ties, saturated, wrong))
    if first_wrong:
        text += ", first H (%d, %d) E %d: model %s, rounded %s" % first_wrong
    return estimator_line(wrong == 0 and worst <= Fraction(1, 2), "reciprocal", text)


# ----------------------------------------------------------------------------
# Exact least squares
# ----------------------------------------------------------------------------
def estimator_least_squares(count):
    """Rows of (A^T A)^-1 A^T for theta = phi + omega s + k_p (alpha + beta s)."""
    rows = [(1, s, k, k * s) for s in range(count) for k in exact_estimator.PILOT_WEIGHTS]
    normal = []
    for a in range(4):
        product = [Fraction(sum(row[a] * row[b] for row in rows)) for b in range(4)]
        normal.append(product + [Fraction(int(a == c)) for c in range(4)])

    # Gauss-Jordan inverse
    for column in range(4):
        pivot = next(r for r in range(column, 4) if normal[r][column] != 0)
        normal[column], normal[pivot] = normal[pivot], normal[column]
        scale = normal[column][column]
        normal[column] = [value / scale for value in normal[column]]
        for r in range(4):
            if r != column and normal[r][column] != 0:
                factor = normal[r][column]
                normal[r] = [value - factor * lead for value, lead in zip(normal[r], normal[column])]
    inverse = [row[4:] for row in normal]

    # integer rows over a common denominator
    coefficients = []
    for a in range(4):
        row = [sum(inverse[a][b] * record[b] for b in range(4)) for record in rows]
        common = 1
        for value in row:
            common = common * value.denominator // math.gcd(common, value.denominator)
        coefficients.append(([int(value * common) for value in row], common))
    return coefficients


def estimator_exact_fit(coefficients, records):
    return [Fraction(sum(c * r for c, r in zip(row, records)), common) for row, common in coefficients]


def estimator_ramp(generator, count, extent):
    phi = generator.uniform(-2.0, 2.0)
    omega = generator.uniform(-1.0, 1.0) * extent / max(1, count - 1)
    alpha = generator.uniform(-0.03, 0.03)
    beta = generator.uniform(-4e-4, 4e-4)
    noise = generator.choice((0, 0, 30, 3000))
    records = []
    for s in range(count):
        for k in exact_estimator.PILOT_WEIGHTS:
            turns = phi + omega * s + k * (alpha + beta * s)
            records.append(int(round(turns * (1 << 20))) + generator.randint(-noise, noise))
    limit = (1 << 26) - 1
    return [max(-limit, min(limit, r)) for r in records]


def estimator_tie(coefficients, records, result, scale):
    """Records moved at one place so that the exact result lies on a half."""
    row, common = coefficients[result]
    limit = (1 << 26) - 1
    value = Fraction(sum(c * r for c, r in zip(row, records)), common) * scale
    for index in range(len(records)):
        step = Fraction(row[index], common) * scale
        if step == 0:
            continue
        # solve value + d step = n + 1/2 for an integer d
        denominator = value.denominator * step.denominator * 2
        start = int(value * denominator)
        increment = int(step * denominator)
        target = denominator // 2
        modulus = denominator
        divisor = math.gcd(increment, modulus)
        if (target - start) % divisor:
            continue
        modulus //= divisor
        d = ((target - start) // divisor * pow(increment // divisor, -1, modulus)) % modulus if modulus > 1 else 0
        for move in (d, d - modulus):
            if abs(records[index] + move) <= limit:
                moved = list(records)
                moved[index] += move
                return moved
    return None


def estimator_solve_check(generator):
    scales = (2, Fraction(1, 80), 1, 256)
    names = ("phi_21", "cfo_residual", "timing_slope", "sfo_slope")
    bits = (21, 20, 20, 32)
    worst = [Fraction(0)] * 4
    wrong = [0] * 4
    ties = [0] * 4
    negative_ties = [0] * 4
    phase_worst = Fraction(0)
    phase_off = 0
    phase_wrong = 0
    sets = 0
    first_wrong = None
    limit = (1 << 26) - 1

    for count in range(2, 49):
        coefficients = estimator_least_squares(count)
        record_sets = []
        for _ in range(10):
            record_sets.append(("random", [generator.randint(-limit, limit) for _ in range(4 * count)]))
        for _ in range(10):
            record_sets.append(("ramp", estimator_ramp(generator, count, generator.choice((0.5, 6.0, 24.0)))))
        record_sets.append(("ramp", estimator_ramp(generator, count, 120.0)))
        for result in range(4):
            moved = estimator_tie(coefficients, estimator_ramp(generator, count, 6.0), result, scales[result])
            if moved is not None:
                record_sets.append(("tie", moved))

        for kind, records in record_sets:
            sets += 1
            ltf_start = generator.randint(0, 4095)
            model = exact_estimator.solve(records, count, ltf_start)
            fit = estimator_exact_fit(coefficients, records)
            exact = [fit[0] * scales[0], fit[1] * scales[1], fit[2] * scales[2], fit[3] * scales[3]]
            for index, name in enumerate(names):
                got = model[name]
                difference = abs(estimator_residue(got - exact[index], bits[index]))
                worst[index] = max(worst[index], difference)
                expected = exact_estimator.wrap(estimator_round_away(exact[index]), bits[index])
                if exact[index].denominator == 2:
                    ties[index] += 1
                    negative_ties[index] += exact[index] < 0
                if got != expected:
                    wrong[index] += 1
                    if first_wrong is None:
                        first_wrong = "%s N %d %s: model %d, rounded exact %d" % (kind, count, name, got, expected)

            # common phase from the exact phi and the register's CFO_RESIDUAL
            residual = model["cfo_residual"]
            phase_exact = fit[0] - residual * (ltf_start + Fraction(343, 2))
            difference = estimator_residue(model["phase_common"] - phase_exact, 20)
            phase_worst = max(phase_worst, abs(difference))
            phase_off += (model["phase_common"] - estimator_round_away(phase_exact)) % (1 << 20) != 0
            phi_rounded = exact_estimator.wrap(estimator_round_away(2 * fit[0]), 21)
            halved = Fraction(phi_rounded - residual * (2 * ltf_start + 343), 2)
            documented = estimator_round_up(halved) % (1 << 20)
            phase_wrong += model["phase_common"] != documented

    passed = True
    for index, name in enumerate(names):
        ok = wrong[index] == 0 and worst[index] <= Fraction(1, 2)
        passed &= estimator_line(
            ok, name,
            "max |model - exact| %.4f units over %d record sets, N 2 to 48, bound 0.5 (halves away), "
            "%d ties (%d negative), %d off the rounded value"
            % (float(worst[index]), sets, ties[index], negative_ties[index], wrong[index]))
    if first_wrong:
        print("      first miss: %s" % first_wrong)
    ok = phase_worst <= Fraction(3, 4) and phase_wrong == 0
    passed &= estimator_line(
        ok, "phase_common",
        "max |model - exact| %.4f units, bound 0.75 (phi_21 to 2^-21 turn, then halved half up), "
        "%d of %d one unit off round(exact), %d off the documented rounding of the exact phi"
        % (float(phase_worst), phase_off, sets, phase_wrong))
    return passed


# ----------------------------------------------------------------------------
# Sum and quotient widths at the edges of the record range
# ----------------------------------------------------------------------------
def estimator_range_check():
    limit = (1 << 26) - 1
    quotients = []
    original = exact_estimator.solve_quotient

    def recorded(dividend, denominator):
        quotient = original(dividend, denominator)
        quotients.append(quotient)
        return quotient

    wrapped = 0
    numerator_bits = [0, 0]
    cases = 0
    exact_estimator.solve_quotient = recorded
    try:
        for count in range(2, 49):
            coefficients = estimator_least_squares(count)
            patterns = [[1 if c > 0 else -1 for c in row] for row, _ in coefficients]
            patterns += [[1] * (4 * count)]
            for pattern in patterns:
                for sign in (1, -1):
                    records = [sign * limit * value for value in pattern]
                    cases += 1
                    model = exact_estimator.solve(records, count, 0)

                    # unbounded sums and numerators
                    common = [sum(records[4 * s:4 * s + 4]) for s in range(count)]
                    slope = [sum(k * r for k, r in zip(exact_estimator.PILOT_WEIGHTS, records[4 * s:4 * s + 4]))
                             for s in range(count)]
                    plain = {"common": sum(common), "slope": sum(slope),
                             "common_prefix": sum(sum(common[:s]) for s in range(1, count)),
                             "slope_prefix": sum(sum(slope[:s]) for s in range(1, count))}
                    wrapped += plain != model["sums"]
                    for total, prefix in ((plain["common"], plain["common_prefix"]),
                                          (plain["slope"], plain["slope_prefix"])):
                        scaled = (count - 1) * total
                        numerator_bits[0] = max(numerator_bits[0], abs(3 * (scaled - 2 * prefix)).bit_length() + 1)
                        numerator_bits[1] = max(numerator_bits[1], abs(total - scaled + 3 * prefix).bit_length() + 1)
    finally:
        exact_estimator.solve_quotient = original
    quotient_bits = max(quotients).bit_length()
    quotient_log = math.log2(max(quotients))
    return estimator_line(
        wrapped == 0 and quotient_bits <= 32 and numerator_bits[0] <= 47 and numerator_bits[1] <= 46,
        "ranges",
        "records at +-(2^26 - 1) in %d worst-case sets: %d sums wrapped (bound 0), num1 %d bits (47), "
        "num2 %d bits (46), largest quotient 2^%.3f (below 2^32)"
        % (cases, wrapped, numerator_bits[0], numerator_bits[1], quotient_log))


# ----------------------------------------------------------------------------
# Store words
# ----------------------------------------------------------------------------
def estimator_store_check(generator):
    wrong = []
    checked = 0
    for count in (2, 15, 16, 17, 31, 48):
        ltf1 = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64)]
        ltf2 = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64)]
        ltf2[20] = ltf1[20] = (0, 0)
        limit = (1 << 26) - 1
        records = [-limit, limit] + [generator.randint(-limit, limit) for _ in range(4 * count - 2)]
        previous = [(0xA5000000 + 3 * word) & 0xFFFFFFFF for word in range(256)]
        for earlier in (previous, None):
            result = exact_estimator.estimate(ltf1, ltf2, [None] * count, count, 100, earlier, records=records)
            store = result["store"]
            exponent = result["recip_exp"]
            for word in range(256):
                checked += 1
                if word < 64:
                    j = word
                    sign = exact_estimator.ltf_sign(j) if 6 <= j <= 58 and j != 32 else 0
                    h = [min(32767, estimator_round_up(Fraction(sign * (ltf1[j][part] + ltf2[j][part]), 2)))
                         for part in (0, 1)]
                    if sign == 0:
                        want = 0
                    elif j in (11, 25, 39, 53):
                        want = ((h[0] & 0xFFFF) << 16) | (h[1] & 0xFFFF)
                    else:
                        square_sum = h[0] ** 2 + h[1] ** 2
                        parts = [0, 0] if square_sum == 0 else [
                            max(-32767, min(32767, estimator_round_away(Fraction(value << exponent, square_sum))))
                            for value in (h[0], -h[1])]
                        want = ((parts[0] & 0xFFFF) << 16) | (parts[1] & 0xFFFF)
                elif word < 64 + 4 * count:
                    record = records[word - 64]
                    want = (record & 0x0FFFFFFF) | (0xF0000000 if record < 0 else 0)
                elif word < 128:
                    i, q = ltf1[word - 64]
                    want = ((i & 0xFFFF) << 16) | (q & 0xFFFF)
                else:
                    want = None if earlier is None else earlier[word]
                if store[word] != want:
                    wrong.append((count, word, store[word], want))
    text = "%d words of N 2, 15, 16, 17, 31, 48 with and without earlier contents, %d off the word table" % (
        checked, len(wrong))
    if wrong:
        count, word, got, want = wrong[0]
        text += ", first N %d word %d: model %s, table %s" % (count, word, got, want)
    return estimator_line(not wrong, "store", text)


def check_estimator():
    generator = random.Random(ESTIMATOR_SEED)
    results = [
        estimator_channel_check(),
        estimator_exponent_check(generator),
        estimator_reciprocal_check(generator),
        estimator_solve_check(generator),
        estimator_range_check(),
        estimator_store_check(generator),
    ]
    return all(results)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Self-test of the bit-exact model")
    parser.add_argument("--plant", metavar="NAME", help="plant a fault, after which the test must fail")
    arguments = parser.parse_args()

    plants = {}
    for name, value in list(globals().items()):
        if name.endswith("_PLANTS"):
            plants.update(value)
    if arguments.plant is not None:
        if arguments.plant not in plants:
            print("unknown plant %s, known: %s" % (arguments.plant, ", ".join(sorted(plants))))
            return 2
        plants[arguments.plant]()
        print("planted %s" % arguments.plant)

    checks = [value for name, value in sorted(globals().items()) if name.startswith("check_") and callable(value)]
    if not checks:
        print("FAIL  no checks found")
        return 1
    failed = []
    for check in checks:
        try:
            passed = check()
        except Exception:
            traceback.print_exc()
            print("FAIL  %s raised" % check.__name__)
            passed = False
        if passed is not True:
            failed.append(check.__name__)
    print("%s  %d checks, %d failed%s" % ("FAIL" if failed else "pass", len(checks), len(failed),
                                          (": " + ", ".join(failed)) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
