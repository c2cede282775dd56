# ----------------------------------------------------------------------------
# exact_acquisition.py : bit-exact detector, coarse CFO and capture
# ----------------------------------------------------------------------------
import math

import packet

CAPTURE_LENGTH = 4096
PRETRIGGER_MAX = 3615
SYMBOLS_MAX    = 48

# detector
WINDOW         = 32
DELAY          = 16
SUM_BITS       = 30
RUN_LIMIT      = 255

# coarse CFO CORDIC, angle in 2^-24 turn
WORD_BITS      = 32
ANGLE_BITS     = 25
CORDIC_STEPS   = 20
ANGLE_SCALE    = 1 << 24
NORMAL_LIMIT   = 1 << 27
RESULT_SHIFT   = 8
RESULT_BITS    = 20
LOAD_EDGES     = 1
ZERO_EDGE      = 2

# matched filter and search
TAPS           = 64
FILTER_BITS    = 20
MAGNITUDE_BITS = 19
FIRST_OUTPUT   = 65
SEARCH_FIRST   = 129
SEARCH_LAST    = 320
SEARCH_GUARD   = 8
LTF_LEAD       = 127
EARLY_READ     = 4

# replay sequencer
LAST_FIRST_READ = 3892
SYMBOL_LENGTH   = 80


def fits(value, bits):
    """Value inside a two's complement word of the given width."""
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def require(value, bits, name):
    if not fits(value, bits):
        raise OverflowError("%s = %d leaves its %d-bit word" % (name, value, bits))
    return value


def round_half_up(value):
    return math.floor(value + 0.5)


# ----------------------------------------------------------------------------
# Detector sums
# ----------------------------------------------------------------------------
def detector_sums(real, imag):
    """C(n) and P(n) of every sample by running sums, zero samples before 0."""
    real = [int(value) for value in real]
    imag = [int(value) for value in imag]

    def sample(index):
        if index < 0:
            return 0, 0
        return real[index], imag[index]

    def lag_product(index):
        i, q = sample(index)
        i_old, q_old = sample(index - DELAY)
        return i * i_old + q * q_old, q * i_old - i * q_old, i * i + q * q

    correlation_real = []
    correlation_imag = []
    power = []
    sum_real = sum_imag = sum_power = 0
    for index in range(len(real)):
        enter = lag_product(index)
        leave = lag_product(index - WINDOW)
        sum_real += enter[0] - leave[0]
        sum_imag += enter[1] - leave[1]
        sum_power += enter[2] - leave[2]
        correlation_real.append(require(sum_real, SUM_BITS, "Re C"))
        correlation_imag.append(require(sum_imag, SUM_BITS, "Im C"))
        power.append(require(sum_power, SUM_BITS, "P"))
    return correlation_real, correlation_imag, power


def correlation_at(real, imag, index):
    """C(index) summed directly over its window."""
    total_real = total_imag = 0
    for position in range(index - WINDOW + 1, index + 1):
        if position - DELAY < 0:
            continue
        i, q = int(real[position]), int(imag[position])
        i_old, q_old = int(real[position - DELAY]), int(imag[position - DELAY])
        total_real += i * i_old + q * q_old
        total_imag += q * i_old - i * q_old
    return total_real, total_imag


# ----------------------------------------------------------------------------
# Threshold test, run and trigger
# ----------------------------------------------------------------------------
def magnitude(correlation_real, correlation_imag):
    first = abs(correlation_real)
    second = abs(correlation_imag)
    return max(first, second) + min(first, second) // 2


def meets_threshold(correlation_real, correlation_imag, power, threshold, power_min):
    return (magnitude(correlation_real, correlation_imag) * 256 >= threshold * power
            and power >= power_min * 256)


def detect(real, imag, enable_index, threshold, hold, power_min):
    """First enabled sample whose run of threshold hits reaches HOLD."""
    hold = max(1, hold)
    correlation_real, correlation_imag, power = detector_sums(real, imag)
    run = 0
    for index in range(len(correlation_real)):
        hit = meets_threshold(correlation_real[index], correlation_imag[index], power[index],
                              threshold, power_min)
        run = min(RUN_LIMIT, run + 1) if hit else 0
        if hit and index >= enable_index and run >= hold:
            c_real = correlation_real[index]
            c_imag = correlation_imag[index]
            return {"trigger": index, "correlation": (c_real, c_imag), "power": power[index],
                    "cfo_coarse": cfo_coarse_of(c_real, c_imag),
                    "cfo_coarse_edge": coarse_edge(c_real, c_imag)}
    return None


# ----------------------------------------------------------------------------
# Coarse CFO CORDIC
# ----------------------------------------------------------------------------
def angle_table():
    """A(i) = round(2^24 atan(2^-i) / (2 pi)), i = 0 to 19."""
    return [round_half_up(ANGLE_SCALE * math.atan(2.0 ** -step) / (2.0 * math.pi))
            for step in range(CORDIC_STEPS)]


ANGLES = angle_table()

# Load angles by half plane: right (Re C >= 0), then the left half with
# Im C >= 0 and with Im C < 0.
LOAD_RIGHT = 0
LOAD_UPPER = 1 << 23
LOAD_LOWER = -(1 << 23)


def coarse_angle(correlation_real, correlation_imag):
    """Final CORDIC angle a in 2^-24 turn and the doublings n; None for C = 0."""
    if correlation_real == 0 and correlation_imag == 0:
        return None

    # load
    if correlation_real >= 0:
        x, y, angle = correlation_real, correlation_imag, LOAD_RIGHT
    else:
        x, y = -correlation_real, -correlation_imag
        angle = LOAD_UPPER if correlation_imag >= 0 else LOAD_LOWER

    # normalization
    doublings = 0
    while -NORMAL_LIMIT <= x < NORMAL_LIMIT and -NORMAL_LIMIT <= y < NORMAL_LIMIT:
        x, y = 2 * x, 2 * y
        doublings += 1

    # vectoring
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + ANGLES[step]
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - ANGLES[step]
        require(x, WORD_BITS, "CORDIC x")
        require(y, WORD_BITS, "CORDIC y")
        require(angle, ANGLE_BITS, "CORDIC angle")
    return angle, doublings


def coarse_result(angle):
    """floor((a + 128) / 2^8), halves rounded up."""
    return require((angle + (1 << (RESULT_SHIFT - 1))) >> RESULT_SHIFT, RESULT_BITS, "CFO_COARSE")


def cfo_coarse_of(correlation_real, correlation_imag):
    vector = coarse_angle(correlation_real, correlation_imag)
    return 0 if vector is None else coarse_result(vector[0])


def coarse_edge(correlation_real, correlation_imag):
    """Sample edge after the trigger sample's that sets CFO_COARSE."""
    vector = coarse_angle(correlation_real, correlation_imag)
    if vector is None:
        return ZERO_EDGE
    return LOAD_EDGES + vector[1] + 1 + CORDIC_STEPS + 1


def cfo_coarse(real, imag, trigger):
    """CFO_COARSE of the C of trigger sample, signed, 2^-20 turn a sample."""
    return cfo_coarse_of(*correlation_at(real, imag, trigger))


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def capture(real, imag, trigger, pretrigger):
    """Capture index j holds sample trigger - D + j, as (I, Q)."""
    first = trigger - pretrigger
    if first < 0 or first + CAPTURE_LENGTH > len(real):
        raise ValueError("stream does not hold the whole capture")
    return [(int(real[index]), int(imag[index])) for index in range(first, first + CAPTURE_LENGTH)]


def capture_word(sample):
    """Bank word, I in [23:12] and Q in [11:0]."""
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def trigger_address(trigger, arm_sample):
    return (trigger - arm_sample) % CAPTURE_LENGTH


# ----------------------------------------------------------------------------
# LTF matched filter
# ----------------------------------------------------------------------------
def ltf_time_body():
    """L(k), the inverse DFT of the 52 LTF values without scaling."""
    body = []
    for k in range(TAPS):
        real = imag = 0.0
        for subcarrier, value in zip(packet.SUBCARRIERS, packet.LTF_VALUES):
            turn = 2.0 * math.pi * int(subcarrier) * k / TAPS
            real += float(value) * math.cos(turn)
            imag += float(value) * math.sin(turn)
        body.append((real, imag))
    return body


def reference_masks():
    """Masks of the negative parts of L(k), bit k for tap k.

    Im L(0) and Im L(32) are exactly zero and count as positive. Every other
    part must stand clear of zero, or its sign would rest on float rounding.
    """
    real_mask = imag_mask = 0
    for k, (real, imag) in enumerate(ltf_time_body()):
        for part, value in (("real", real), ("imag", imag)):
            exact_zero = part == "imag" and k in (0, TAPS // 2)
            if exact_zero:
                if abs(value) > 1e-9:
                    raise ValueError("Im L(%d) is not zero" % k)
                continue
            if abs(value) < 1e-6:
                raise ValueError("%s L(%d) too close to zero for its sign" % (part, k))
            if value < 0:
                if part == "real":
                    real_mask |= 1 << k
                else:
                    imag_mask |= 1 << k
    return real_mask, imag_mask


REAL_MASK, IMAG_MASK = reference_masks()


def reference_signs():
    real = [-1 if (REAL_MASK >> k) & 1 else 1 for k in range(TAPS)]
    imag = [-1 if (IMAG_MASK >> k) & 1 else 1 for k in range(TAPS)]
    return real, imag


def filter_output(real, imag, trigger, offset):
    """y(o) = sum of r(t + o - 63 + k) conj(s(k))."""
    sign_real, sign_imag = reference_signs()
    total_real = total_imag = 0
    for k in range(TAPS):
        index = trigger + offset - (TAPS - 1) + k
        i, q = int(real[index]), int(imag[index])
        total_real += i * sign_real[k] + q * sign_imag[k]
        total_imag += q * sign_real[k] - i * sign_imag[k]
    require(total_real, FILTER_BITS, "Re y")
    require(total_imag, FILTER_BITS, "Im y")
    return total_real, total_imag


def filter_magnitude(output):
    """m = max(|Re y|, |Im y|) + floor(min / 4) + floor(min / 8)."""
    first = abs(output[0])
    second = abs(output[1])
    larger = max(first, second)
    smaller = min(first, second)
    magnitude = larger + (smaller >> 2) + (smaller >> 3)
    if magnitude >= 1 << MAGNITUDE_BITS:
        raise OverflowError("m = %d leaves its %d-bit word" % (magnitude, MAGNITUDE_BITS))
    return magnitude


def pair_metric(magnitude_new, magnitude_old):
    """q = 2 min(m(n), m(n - 64))."""
    return 2 * min(magnitude_new, magnitude_old)


def ltf_search(real, imag, trigger, ltf_min):
    """Peak of q over offsets 129 to 320, first of equal values kept."""
    if trigger + SEARCH_LAST >= len(real):
        raise ValueError("stream ends inside the LTF search")
    metric = {}
    for offset in range(FIRST_OUTPUT, SEARCH_LAST + 1):
        metric[offset] = filter_magnitude(filter_output(real, imag, trigger, offset))

    peak_value = 0
    peak_offset = 0
    for offset in range(SEARCH_FIRST, SEARCH_LAST + 1):
        value = pair_metric(metric[offset], metric[offset - TAPS])
        if value > peak_value:
            peak_value = value
            peak_offset = offset
    valid = peak_value >= 16 * ltf_min and peak_offset <= SEARCH_LAST - SEARCH_GUARD
    return {"peak_offset": peak_offset, "peak_value": peak_value, "valid": valid,
            "peak_index": trigger + peak_offset}


# ----------------------------------------------------------------------------
# Analysis start: end code, LTF start and data symbols
# ----------------------------------------------------------------------------
def symbols_held(ltf_start):
    """Data bodies that end inside the capture."""
    if ltf_start > LAST_FIRST_READ:
        return 0
    return (LAST_FIRST_READ - ltf_start) // SYMBOL_LENGTH + 1


def analysis_start(aborted, search, pretrigger, symbols):
    """END_CODE, LTF start of POSITION and SYMBOLS_ANALYZED, before replay."""
    if aborted:
        return {"end_code": 3, "ltf_start": 0, "data_symbols": 0}
    ltf_start = pretrigger + search["peak_offset"] - LTF_LEAD
    if not search["valid"] or ltf_start - EARLY_READ < 0:
        return {"end_code": 1, "ltf_start": 0, "data_symbols": 0}
    count = min(symbols, symbols_held(ltf_start))
    if count < 2:
        return {"end_code": 2, "ltf_start": ltf_start, "data_symbols": 0}
    return {"end_code": 0, "ltf_start": ltf_start, "data_symbols": count}


# ----------------------------------------------------------------------------
# One armed stream
# ----------------------------------------------------------------------------
def configuration(config):
    """Register words as the core copies them at the arm."""
    return {
        "threshold":  config["DETECT"] & 0xFF,
        "hold":       max(1, (config["DETECT"] >> 8) & 0xFF),
        "power_min":  config["POWER_MIN"] & 0xFFFFF,
        "pretrigger": min(config["PRETRIGGER"] & 0xFFF, PRETRIGGER_MAX),
        "symbols":    min(config["SYMBOLS"] & 0x3F, SYMBOLS_MAX),
        "ltf_min":    config["LTF_MIN"] & 0xFFFF,
    }


def acquire(real, imag, config, arm_sample):
    """Trigger, coarse CFO, LTF search, capture and analysis start of one arm."""
    settings = configuration(config)
    pretrigger = settings["pretrigger"]
    result = {"pretrigger": pretrigger, "enable_index": arm_sample + pretrigger}
    detection = detect(real, imag, arm_sample + pretrigger, settings["threshold"],
                       settings["hold"], settings["power_min"])
    result["detection"] = detection
    if detection is None:
        return result

    trigger = detection["trigger"]
    result["cfo_coarse"] = detection["cfo_coarse"]
    result["trigger_address"] = trigger_address(trigger, arm_sample)
    result["capture_first"] = trigger - pretrigger
    result["capture"] = capture(real, imag, trigger, pretrigger)
    result["search"] = ltf_search(real, imag, trigger, settings["ltf_min"])
    result.update(analysis_start(False, result["search"], pretrigger, settings["symbols"]))
    return result
