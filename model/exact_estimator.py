# ----------------------------------------------------------------------------
# exact_estimator.py : bit-exact joint estimator and store words
# ----------------------------------------------------------------------------
import packet

BIN_COUNT      = 64
STORE_WORDS    = 256
RECORD_BASE    = 64
SYMBOLS_MIN    = 2
SYMBOLS_MAX    = 48
EXPONENT_MIN   = 13
RECIP_LIMIT    = 32767
H_LIMIT        = 32767
RECORD_BITS    = 28
SOLVE_BITS     = 48
QUOTIENT_BITS  = 33
PILOT_WEIGHT_2 = 980

USED_BINS     = [j for j in range(6, 59) if j != 32]
PILOT_BINS    = (11, 25, 39, 53)
DATA_BINS     = [j for j in USED_BINS if j not in PILOT_BINS]
PILOT_WEIGHTS = (-21, -7, 7, 21)

# sum widths of the running sums
SUM_BITS = {"common": 35, "common_prefix": 40, "slope": 39, "slope_prefix": 43}

# result widths after the solve's rounding
PHI_BITS          = 21
CFO_RESIDUAL_BITS = 20
TIMING_SLOPE_BITS = 20
SFO_SLOPE_BITS    = 32
PHASE_BITS        = 20


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def wrap(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def validate_bins(bins, name):
    if len(bins) != BIN_COUNT:
        raise ValueError("%s: %d bins, expected %d" % (name, len(bins), BIN_COUNT))
    for i, q in bins:
        if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
            raise ValueError("%s: bin (%d, %d) outside 16 bits" % (name, i, q))


def ltf_sign(j):
    return int(packet.ltf_value(j - 32))


# ----------------------------------------------------------------------------
# Channel estimate
# ----------------------------------------------------------------------------
def channel_part(first, second, sign):
    return min(H_LIMIT, (sign * (first + second) + 1) >> 1)


def channel_estimate(ltf1_bins, ltf2_bins):
    """H by bin as 16-bit (i, q), zero outside the used subcarriers."""
    channel = [(0, 0)] * BIN_COUNT
    for j in USED_BINS:
        sign = ltf_sign(j)
        channel[j] = (channel_part(ltf1_bins[j][0], ltf2_bins[j][0], sign),
                      channel_part(ltf1_bins[j][1], ltf2_bins[j][1], sign))
    return channel


# ----------------------------------------------------------------------------
# Reciprocal exponent
# ----------------------------------------------------------------------------
def magnitude_measure(i, q):
    larger = max(abs(i), abs(q))
    smaller = min(abs(i), abs(q))
    return larger + (smaller >> 1)


def reciprocal_exponent(ltf1_bins, ltf2_bins):
    total = 0
    for bins in (ltf1_bins, ltf2_bins):
        for j in USED_BINS:
            total += magnitude_measure(*bins[j])
    top = total.bit_length() - 1 if total else 0
    return EXPONENT_MIN if top < 8 else top + 5


# ----------------------------------------------------------------------------
# Reciprocals
# ----------------------------------------------------------------------------
def restoring_divide(remainder, divisor, steps):
    """Quotient bits of a restoring divider that shifts in zeros."""
    quotient = 0
    for _ in range(steps):
        remainder <<= 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def reciprocal_part(magnitude, square_sum, exponent):
    quotient = restoring_divide(magnitude, square_sum, exponent + 1)
    return min(RECIP_LIMIT, (quotient + 1) >> 1)


def reciprocal(h, exponent):
    """round(2^E / H) with each part saturated, (0, 0) for H = 0."""
    h_i, h_q = h
    a = abs(h_i)
    b = abs(h_q)
    square_sum = a * a + b * b
    if square_sum == 0:
        return (0, 0)
    r_i = reciprocal_part(a, square_sum, exponent)
    r_q = reciprocal_part(b, square_sum, exponent)
    return (r_i if h_i >= 0 else -r_i, -r_q if h_q >= 0 else r_q)


# ----------------------------------------------------------------------------
# Running sums
# ----------------------------------------------------------------------------
def validate_records(records, count):
    if len(records) != 4 * count:
        raise ValueError("%d records for %d data symbols" % (len(records), count))
    limit = 1 << (RECORD_BITS - 1)
    for record in records:
        if not -limit <= record < limit:
            raise ValueError("record %d outside 28 bits" % record)


def running_sums(records):
    """V_c, V_k, G_c and G_k after every record, in write order."""
    common = slope = common_prefix = slope_prefix = 0
    for index, theta in enumerate(records):
        pilot = index % 4
        weighted = PILOT_WEIGHTS[pilot] * theta

        # first record
        if index == 0:
            common = wrap(theta, SUM_BITS["common"])
            slope = wrap(weighted, SUM_BITS["slope"])
            common_prefix = 0
            slope_prefix = 0
            continue

        # prefix sums take the totals before this symbol
        if pilot == 0:
            common_prefix = wrap(common_prefix + common, SUM_BITS["common_prefix"])
            slope_prefix = wrap(slope_prefix + slope, SUM_BITS["slope_prefix"])

        common = wrap(common + theta, SUM_BITS["common"])
        slope = wrap(slope + weighted, SUM_BITS["slope"])

    return {"common": common, "slope": slope,
            "common_prefix": common_prefix, "slope_prefix": slope_prefix}


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------
def solve_quotient(dividend, denominator):
    quotient = dividend // denominator
    if quotient >> QUOTIENT_BITS:
        raise ValueError("solve quotient %d needs more than %d bits, which the documents leave undefined"
                         % (quotient, QUOTIENT_BITS))
    return quotient


def solve_result(numerator, scale, denominator, bits):
    """floor((q + 1) / 2) with the numerator's sign, modulo 2^bits."""
    quotient = solve_quotient(scale * abs(numerator), denominator)
    magnitude = (quotient + 1) >> 1
    return wrap(-magnitude if numerator < 0 else magnitude, bits)


def numerators(total, prefix, count):
    """num1 and num2 of one (V, G) pair in the 48-bit accumulator."""
    total = wrap(total, SOLVE_BITS)
    prefix = wrap(prefix, SOLVE_BITS)
    scaled = wrap((count - 1) * total, SOLVE_BITS)
    first = wrap(3 * (scaled - 2 * prefix), SOLVE_BITS)
    second = wrap(total - scaled + 3 * prefix, SOLVE_BITS)
    return first, second


def phase_common(phi_21, cfo_residual, ltf_start):
    value = (phi_21 - cfo_residual * (2 * ltf_start + 343) + 1) >> 1
    return value & ((1 << PHASE_BITS) - 1)


def solve(records, count, ltf_start):
    """Joint solve from the pilot records of N data symbols."""
    if not SYMBOLS_MIN <= count <= SYMBOLS_MAX:
        raise ValueError("solve needs 2 to 48 data symbols, got %d" % count)
    if not 0 <= ltf_start < 4096:
        raise ValueError("ltf_start %d outside 12 bits" % ltf_start)
    validate_records(records, count)
    sums = running_sums(records)

    common_first, common_second = numerators(sums["common"], sums["common_prefix"], count)
    slope_first, slope_second = numerators(sums["slope"], sums["slope_prefix"], count)

    # denominators
    pair = count * (count + 1)
    cube = count * (count * count - 1)

    phi_21 = solve_result(common_second, 4, 2 * pair, PHI_BITS)
    cfo_residual = solve_result(common_first, 2, 160 * cube, CFO_RESIDUAL_BITS)
    timing_slope = solve_result(slope_second, 2, 490 * pair, TIMING_SLOPE_BITS)
    sfo_slope = solve_result(slope_first, 512, 490 * cube, SFO_SLOPE_BITS)

    return {
        "sums":         sums,
        "numerators":   {"common": (common_first, common_second), "slope": (slope_first, slope_second)},
        "phi_21":       phi_21,
        "cfo_residual": cfo_residual,
        "timing_slope": timing_slope,
        "sfo_slope":    sfo_slope,
        "phase_common": phase_common(phi_21, cfo_residual, ltf_start),
    }


# ----------------------------------------------------------------------------
# Store words
# ----------------------------------------------------------------------------
def store_words(ltf1_bins, channel, exponent, records, count, previous_store=None):
    """Words 0 to 255 from the start of the solve until the next pass 1.

    Words above both 127 and 63 + 4 N keep their earlier contents, taken from
    previous_store, and are None when it is not given (undefined after
    power-up).
    """
    if previous_store is not None and len(previous_store) != STORE_WORDS:
        raise ValueError("previous store holds %d words, expected %d" % (len(previous_store), STORE_WORDS))
    store = [None] * STORE_WORDS

    # channel and reciprocals
    for j in range(BIN_COUNT):
        value = reciprocal(channel[j], exponent) if j in DATA_BINS else channel[j]
        store[j] = pack(*value)

    # pilot records, then LTF 1 bins, then earlier contents
    record_end = RECORD_BASE + 4 * count
    for word in range(RECORD_BASE, STORE_WORDS):
        if word < record_end:
            store[word] = records[word - RECORD_BASE] & 0xFFFFFFFF
        elif word < RECORD_BASE + BIN_COUNT:
            store[word] = pack(*ltf1_bins[word - RECORD_BASE])
        elif previous_store is not None:
            store[word] = previous_store[word] & 0xFFFFFFFF
    return store


# ----------------------------------------------------------------------------
# Pass 1 of one capture
# ----------------------------------------------------------------------------
def pilot_records(data_bins, channel, count):
    import exact_pilots
    return exact_pilots.capture_records(data_bins, channel, count)


def estimate(ltf1_bins, ltf2_bins, data_bins, count, ltf_start, previous_store=None, records=None):
    """Store words and result registers after pass 1 of N data symbols.

    records, when given, replaces the pilot unit: 4 N signed 28-bit pilot
    records in write order.
    """
    if not SYMBOLS_MIN <= count <= SYMBOLS_MAX:
        raise ValueError("an analysis with %d data symbols runs no solve" % count)
    validate_bins(ltf1_bins, "LTF 1")
    validate_bins(ltf2_bins, "LTF 2")
    if len(data_bins) < count:
        raise ValueError("%d data symbols given for N = %d" % (len(data_bins), count))

    channel = channel_estimate(ltf1_bins, ltf2_bins)
    exponent = reciprocal_exponent(ltf1_bins, ltf2_bins)
    if records is None:
        records = pilot_records(data_bins[:count], channel, count)
    records = list(records)
    results = solve(records, count, ltf_start)

    return {
        "store":        store_words(ltf1_bins, channel, exponent, records, count, previous_store),
        "recip_exp":    exponent,
        "cfo_residual": results["cfo_residual"],
        "timing_slope": results["timing_slope"],
        "sfo_slope":    results["sfo_slope"],
        "phase_common": results["phase_common"],
        "phi_21":       results["phi_21"],
        "channel":      channel,
        "records":      records,
        "sums":         results["sums"],
    }
