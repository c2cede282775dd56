# ----------------------------------------------------------------------------
# receiver.py : reference receiver after the block specification
# ----------------------------------------------------------------------------
import numpy as np

import packet

CAPTURE_LENGTH  = 4096
PRETRIGGER_MAX  = 3615
SYMBOLS_MAX     = 48
SEARCH_LENGTH   = 320
SEARCH_GUARD    = 8
EARLY_READ      = 4
PHASE_BITS      = 20
PHASE_TURN      = 1 << PHASE_BITS
SLOPE_SCALE     = 1 << 28
POINT_SCALE     = 1 << 13
EVM_SCALE       = 1 << 18
FFT_SHIFT       = 8
BODY_CENTRE     = 31.5

PILOT_BINS = packet.PILOT_SUBCARRIERS + 32
DATA_BINS  = packet.DATA_SUBCARRIERS + 32
USED_BINS  = np.array([k + 32 for k in range(-26, 27) if k != 0])
PILOT_SIGN = packet.PILOT_VALUES
PILOT_K    = packet.PILOT_SUBCARRIERS.astype(float)
PILOT_K2   = float(np.sum(PILOT_K ** 2))


def wrap_turn(value):
    """Phase in turns folded into [-0.5, 0.5)."""
    return value - np.floor(value + 0.5)


def saturate_points(points):
    """Limit to the range of the Q3.13 output word."""
    low = -32768 / POINT_SCALE
    high = 32767 / POINT_SCALE
    return np.clip(points.real, low, high) + 1j * np.clip(points.imag, low, high)


# ----------------------------------------------------------------------------
# STF detector, exact integer arithmetic
# ----------------------------------------------------------------------------
def window_sum(values, length):
    total = np.cumsum(values)
    shifted = np.concatenate([np.zeros(length, dtype=values.dtype), total[:-length]])
    return total - shifted


def detector_terms(real, imag):
    """C, P and M for every sample n; samples before index 0 are zero."""
    delayed_real = np.concatenate([np.zeros(16, dtype=np.int64), real[:-16]])
    delayed_imag = np.concatenate([np.zeros(16, dtype=np.int64), imag[:-16]])
    product_real = real * delayed_real + imag * delayed_imag
    product_imag = imag * delayed_real - real * delayed_imag
    correlation_real = window_sum(product_real, 32)
    correlation_imag = window_sum(product_imag, 32)
    power = window_sum(real * real + imag * imag, 32)
    large = np.maximum(np.abs(correlation_real), np.abs(correlation_imag))
    small = np.minimum(np.abs(correlation_real), np.abs(correlation_imag))
    magnitude = large + small // 2
    return correlation_real, correlation_imag, power, magnitude


def detect(real, imag, enable_index, threshold, hold, power_min):
    """Trigger sample index and coarse CFO, or None without a detect."""
    hold = max(1, hold)
    correlation_real, correlation_imag, power, magnitude = detector_terms(real, imag)
    meets = (magnitude * 256 >= threshold * power) & (power >= power_min * 256)
    run = 0
    for index in range(len(real)):
        run = run + 1 if meets[index] else 0
        if index >= enable_index and run >= hold:
            angle = np.arctan2(float(correlation_imag[index]), float(correlation_real[index]))
            cfo = angle / (2.0 * np.pi * 16.0) * PHASE_TURN
            return {"trigger": index, "cfo_coarse": int(np.round(cfo)),
                    "cfo_coarse_edge": coarse_edge(int(correlation_real[index]), int(correlation_imag[index]))}
    return None


def coarse_edge(correlation_real, correlation_imag):
    """Sample edges after the trigger sample's edge to the one that sets CFO_COARSE.

    The detector's sequential CORDIC (Lanai-RXM Acquisition Units, section
    3.4) loads C on the first edge after the trigger, turns it into the right
    half plane, takes one edge for each doubling of both words while both stay
    below 2^27 in magnitude and one more to leave that step, runs 20
    vectoring steps, and sets CFO_COARSE on the edge after the last step. A C
    of zero sets it on the edge after the load.
    """
    if correlation_real == 0 and correlation_imag == 0:
        return 2
    x = -correlation_real if correlation_real < 0 else correlation_real
    y = -correlation_imag if correlation_real < 0 else correlation_imag
    doublings = 0
    while -(1 << 27) <= x < (1 << 27) and -(1 << 27) <= y < (1 << 27):
        x *= 2
        y *= 2
        doublings += 1
    return 1 + doublings + 1 + 20 + 1


# ----------------------------------------------------------------------------
# LTF matched filter, exact integer arithmetic
# ----------------------------------------------------------------------------
def sign_reference():
    """s(k) = sign(Re L(k)) + j sign(Im L(k)), sign(0) = +1."""
    body = packet.ltf_body()
    real = np.where(np.round(body.real, 12) < 0, -1, 1)
    imag = np.where(np.round(body.imag, 12) < 0, -1, 1)
    return real.astype(np.int64), imag.astype(np.int64)


def matched_filter(real, imag):
    """m(n) = max + floor(min / 4) + floor(min / 8) of |Re y(n)| and |Im y(n)|,
    y(n) = sum_k r(n-63+k) conj(s(k))."""
    reference_real, reference_imag = sign_reference()
    length = len(real)
    out_real = np.zeros(length, dtype=np.int64)
    out_imag = np.zeros(length, dtype=np.int64)
    for k in range(64):
        shift = 63 - k
        sample_real = np.concatenate([np.zeros(shift, dtype=np.int64), real[:length - shift]])
        sample_imag = np.concatenate([np.zeros(shift, dtype=np.int64), imag[:length - shift]])
        out_real += sample_real * reference_real[k] + sample_imag * reference_imag[k]
        out_imag += sample_imag * reference_real[k] - sample_real * reference_imag[k]
    larger = np.maximum(np.abs(out_real), np.abs(out_imag))
    smaller = np.minimum(np.abs(out_real), np.abs(out_imag))
    return larger + (smaller >> 2) + (smaller >> 3)


def ltf_search(real, imag, trigger, ltf_min):
    metric = matched_filter(real, imag)
    best_value = -1
    best_offset = 0
    for offset in range(1, SEARCH_LENGTH + 1):
        index = trigger + offset
        if index >= len(real):
            break
        value = 2 * int(min(metric[index], metric[index - 64]))
        if value > best_value:
            best_value = value
            best_offset = offset
    valid = best_value >= ltf_min * 16 and best_offset <= SEARCH_LENGTH - SEARCH_GUARD
    return {"peak_offset": best_offset, "peak_value": best_value, "valid": bool(valid),
            "peak_index": trigger + best_offset}


# ----------------------------------------------------------------------------
# Replay, derotator and FFT
# ----------------------------------------------------------------------------
def body_bins(capture, first, increment):
    """FFT/8 of the 64-sample body that starts at capture index first."""
    position = first + np.arange(64)
    natural = np.arange(64)
    phase = (increment * position + natural * (PHASE_TURN >> 1)) % PHASE_TURN
    samples = capture[position] * np.exp(-2j * np.pi * phase / PHASE_TURN)
    return np.fft.fft(samples) / FFT_SHIFT


def ltf_first(ltf_start):
    return ltf_start - EARLY_READ


def data_first(ltf_start, symbol):
    return ltf_start + 128 + 16 + 80 * symbol - EARLY_READ


def symbols_held(ltf_start):
    last_first = CAPTURE_LENGTH - 64
    first = data_first(ltf_start, 0)
    if first > last_first:
        return 0
    return (last_first - first) // 80 + 1


# ----------------------------------------------------------------------------
# Joint estimator
# ----------------------------------------------------------------------------
def channel_estimate(bins_first, bins_second):
    estimate = np.zeros(64, dtype=complex)
    for j in USED_BINS:
        estimate[j] = (bins_first[j] + bins_second[j]) / 2.0 * packet.ltf_value(j - 32)
    return estimate


def pilot_phases(bins, estimate, symbol):
    """Wrapped pilot phases of one data symbol in turns."""
    product = bins[PILOT_BINS] * np.conj(estimate[PILOT_BINS]) * PILOT_SIGN * packet.pilot_polarity(symbol)
    return np.angle(product) / (2.0 * np.pi)


def unwrap_pilots(raw):
    """Unwrap each pilot against the same pilot of the previous symbol.

    In symbol 0 each pilot is unwrapped against the pilot before it, and the
    first against zero, so pilots that straddle half a turn stay together.
    """
    unwrapped = np.array(raw, dtype=float)
    if len(raw):
        previous = 0.0
        for pilot in range(unwrapped.shape[1]):
            unwrapped[0][pilot] = previous + wrap_turn(raw[0][pilot] - previous)
            previous = unwrapped[0][pilot]
    for symbol in range(1, len(raw)):
        unwrapped[symbol] = unwrapped[symbol - 1] + wrap_turn(raw[symbol] - unwrapped[symbol - 1])
    return unwrapped


def solve(theta):
    """Closed-form least squares of theta(s, p) = phi + omega s + k_p (alpha + beta s)."""
    count = len(theta)
    symbol = np.arange(count, dtype=float)
    common = theta.sum(axis=1)
    sloped = theta @ PILOT_K
    sum_1 = symbol.sum()
    sum_2 = (symbol ** 2).sum()
    determinant = count * sum_2 - sum_1 ** 2
    omega = (count * (symbol @ common) - sum_1 * common.sum()) / (4.0 * determinant)
    phi = (sum_2 * common.sum() - sum_1 * (symbol @ common)) / (4.0 * determinant)
    beta = (count * (symbol @ sloped) - sum_1 * sloped.sum()) / (PILOT_K2 * determinant)
    alpha = (sum_2 * sloped.sum() - sum_1 * (symbol @ sloped)) / (PILOT_K2 * determinant)
    return phi, omega, alpha, beta


# ----------------------------------------------------------------------------
# Acquisition and capture
# ----------------------------------------------------------------------------
def acquire(real, imag, config, enable_index):
    """Detect, LTF search and capture of one armed stream."""
    pretrigger = min(config["PRETRIGGER"], PRETRIGGER_MAX)
    threshold = config["DETECT"] & 0xFF
    hold = (config["DETECT"] >> 8) & 0xFF
    result = {"pretrigger": pretrigger}

    detection = detect(real, imag, enable_index, threshold, hold, config["POWER_MIN"])
    result["detection"] = detection
    if detection is None:
        return result
    trigger = detection["trigger"]
    result["cfo_coarse"] = detection["cfo_coarse"]
    result["search"] = ltf_search(real, imag, trigger, config["LTF_MIN"])

    first = trigger - pretrigger
    if first < 0 or first + CAPTURE_LENGTH > len(real):
        raise ValueError("stream does not hold the whole capture")
    result["capture_first"] = first
    result["capture"] = real[first:first + CAPTURE_LENGTH] + 1j * imag[first:first + CAPTURE_LENGTH]
    if result["search"]["valid"]:
        result["ltf_start"] = pretrigger + result["search"]["peak_offset"] - 127
    return result


# ----------------------------------------------------------------------------
# Analysis of a capture
# ----------------------------------------------------------------------------
class Replay:
    """Body FFTs, optionally rounded and disturbed like a fixed-point FFT."""

    def __init__(self, capture, error=0.0, rng=None):
        self.capture = capture
        self.error = error
        self.rng = rng

    def bins(self, first, increment):
        values = body_bins(self.capture, first, increment)
        if self.rng is None:
            return values
        noise = self.rng.uniform(-self.error, self.error, 64) + 1j * self.rng.uniform(-self.error, self.error, 64)
        return np.round(values) + noise

    def channel(self, first_bins, second_bins):
        estimate = channel_estimate(first_bins, second_bins)
        return estimate if self.rng is None else np.round(estimate)


def analyze(acquisition, config, error=0.0, rng=None):
    """Both passes, estimates in register units, points and EVM sums."""
    result = {}
    if acquisition.get("detection") is None:
        return result
    if "ltf_start" not in acquisition:
        result["data_symbols"] = 0
        result["end_code"] = 1
        return result
    ltf_start = acquisition["ltf_start"]
    coarse = acquisition["cfo_coarse"]
    replay = Replay(acquisition["capture"], error, rng)
    count = min(min(config["SYMBOLS"], SYMBOLS_MAX), symbols_held(ltf_start))
    result["data_symbols"] = count

    # pass 1
    first = replay.bins(ltf_first(ltf_start), coarse)
    second = replay.bins(ltf_first(ltf_start) + 64, coarse)
    estimate = replay.channel(first, second)
    result["channel"] = estimate
    raw = np.array([pilot_phases(replay.bins(data_first(ltf_start, s), coarse), estimate, s)
                    for s in range(count)])
    theta = unwrap_pilots(raw) * PHASE_TURN
    result["pilot_phases"] = theta
    if count < 2:
        result["data_symbols"] = 0
        result["end_code"] = 2
        return result

    # solve
    phi, omega, alpha, beta = solve(theta)
    residual = int(np.round(omega / 80.0))

    # Pass 2 also removes the residual's mean phase across a body, which the
    # channel estimate of pass 1 still holds, so the origin is the body centre.
    phase_common = int(np.round(phi - residual * (data_first(ltf_start, 0) + BODY_CENTRE))) % PHASE_TURN
    timing_slope = int(np.round(alpha))
    sfo_slope = int(np.round(beta * (SLOPE_SCALE / PHASE_TURN)))
    result["cfo_residual"] = residual
    result["phase_common"] = phase_common
    result["timing_slope"] = timing_slope
    result["sfo_slope"] = sfo_slope

    # pass 2
    increment = coarse + residual
    points = np.zeros((count, len(DATA_BINS)), dtype=complex)
    for s in range(count):
        bins = replay.bins(data_first(ltf_start, s), increment)
        slope = timing_slope + sfo_slope * s * (PHASE_TURN / SLOPE_SCALE)
        phase = (phase_common + (DATA_BINS - 32) * slope) / PHASE_TURN
        points[s] = bins[DATA_BINS] / estimate[DATA_BINS] * np.exp(-2j * np.pi * phase)
    points = saturate_points(points)
    result["points"] = points

    # EVM against the nearest constellation point
    flat = points.reshape(-1)
    error_vector = flat - packet.nearest_points(flat, config["MODULATION"])
    result["evm_sum"] = int(np.round(np.sum(np.abs(error_vector) ** 2) * EVM_SCALE))
    result["evm_count"] = len(flat)
    result["end_code"] = 0
    return result
