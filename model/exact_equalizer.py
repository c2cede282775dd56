# ----------------------------------------------------------------------------
# exact_equalizer.py : bit-exact equalizer and EVM sums
# ----------------------------------------------------------------------------
import math

PHASE_BITS = 20
SLOPE_BITS = 28
SEGMENTS   = 64
Z_SHIFT    = 11
POINT_MIN  = -32768
POINT_MAX  = 32767
EVM_MAX    = 2 ** 32 - 1

DATA_BINS = [bin for bin in range(6, 59) if bin not in (11, 25, 32, 39, 53)]

# Names of faults planted by the self-test, empty in normal use
planted = set()


def round_half_up(value):
    return math.floor(value + 0.5)


def saturate(value):
    return min(POINT_MAX, max(POINT_MIN, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
def rotator_table():
    cosines = []
    sines = []
    for entry in range(SEGMENTS):
        angle = 2 * math.pi * (entry + 0.5) / (8 * SEGMENTS)
        cosines.append(round_half_up(2 ** 11 * math.cos(angle)))
        sines.append(round_half_up(2 ** 11 * math.sin(angle)))
    return cosines, sines


def evm_levels(modulation):
    if modulation == 0:
        return [2 ** 13]
    size = {1: 2, 2: 10, 3: 42}[modulation]
    per_axis = {1: 2, 2: 4, 3: 8}[modulation]
    return [round_half_up(2 ** 13 * k / math.sqrt(size)) for k in range(1, per_axis, 2)]


def evm_thresholds(levels):
    return [(inner + outer) // 2 for inner, outer in zip(levels, levels[1:])]


COSINES, SINES = rotator_table()
LEVELS = {modulation: evm_levels(modulation) for modulation in range(4)}
THRESHOLDS = {modulation: evm_thresholds(LEVELS[modulation]) for modulation in range(4)}


# ----------------------------------------------------------------------------
# Phase ramp
# ----------------------------------------------------------------------------
def symbol_slope(timing_slope, sfo_slope, symbol):
    fine = (timing_slope * 2 ** 8 + symbol * sfo_slope) % 2 ** SLOPE_BITS
    return ((fine + 128) >> 8) % 2 ** PHASE_BITS


def bin_phase(phase_common, slope, bin):
    return (phase_common + (bin - 32) * slope) % 2 ** PHASE_BITS


# ----------------------------------------------------------------------------
# Rotation factor
# ----------------------------------------------------------------------------
def rotation_factor(phase):
    octant = phase >> 17
    segment = (phase >> 11) & (SEGMENTS - 1)
    residual = (phase & 0x7FF) - 1024
    entry = segment if octant % 2 == 0 else SEGMENTS - 1 - segment
    cosine = COSINES[entry]
    sine = SINES[entry]

    # residual in 2^-17 radian, 201/256 standing for 2 pi / 8
    delta = (201 * residual + 128) >> 8
    u = (sine * delta + 2 ** 16) >> 17
    v = (cosine * delta + 2 ** 16) >> 17
    if octant % 2 == 0:
        x, y = cosine - u, sine + v
    else:
        x, y = sine - v, cosine + u

    quadrant = phase >> 18
    return [(x, -y), (-y, -x), (-x, y), (y, x)][quadrant]


# ----------------------------------------------------------------------------
# Rotation, product and scaling
# ----------------------------------------------------------------------------
def rotate_reciprocal(recip, factor):
    half = 0 if "z_truncate" in planted else 2 ** (Z_SHIFT - 1)
    real = recip[0] * factor[0] - recip[1] * factor[1]
    imag = recip[0] * factor[1] + recip[1] * factor[0]
    return saturate((real + half) >> Z_SHIFT), saturate((imag + half) >> Z_SHIFT)


def scale(product, exponent):
    shift = exponent - 13
    half = (1 << shift) >> 1
    return saturate((product + half) >> shift)


# point, Z and P of one data bin
def equalize_bin(value, recip, phase, exponent):
    rotated = rotate_reciprocal(recip, rotation_factor(phase))
    product = (value[0] * rotated[0] - value[1] * rotated[1],
               value[0] * rotated[1] + value[1] * rotated[0])
    point = (scale(product[0], exponent), scale(product[1], exponent))
    return point, rotated, product


# ----------------------------------------------------------------------------
# EVM
# ----------------------------------------------------------------------------
def axis_distance(value, modulation, quadrature):
    magnitude = abs(value)
    if modulation == 0:
        return magnitude if quadrature else abs(magnitude - LEVELS[0][0])
    levels = LEVELS[modulation]
    chosen = 0
    for threshold in THRESHOLDS[modulation]:
        if magnitude > threshold:
            chosen += 1
    return abs(magnitude - levels[chosen])


def evm_term(point, modulation):
    error_i = axis_distance(point[0], modulation, False)
    error_q = axis_distance(point[1], modulation, True)
    return (error_i * error_i + error_q * error_q) >> 8


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def equalize(data_bins_pass2, store, recip_exp, results, modulation, count):
    exponent = recip_exp
    phase_common = results["phase_common"] % 2 ** PHASE_BITS
    timing_slope = results["timing_slope"] % 2 ** PHASE_BITS
    sfo_slope = results["sfo_slope"] % 2 ** SLOPE_BITS
    if not 13 <= exponent <= 27:
        raise ValueError("RECIP_EXP %d outside 13 to 27" % exponent)

    points = []
    evm_sum = 0
    for symbol in range(count):
        slope = symbol_slope(timing_slope, sfo_slope, symbol)
        bins = data_bins_pass2[symbol]
        for bin in DATA_BINS:
            word = store[bin]
            recip = (signed16(word >> 16), signed16(word))
            point, _, _ = equalize_bin(bins[bin], recip, bin_phase(phase_common, slope, bin), exponent)
            points.append(point)
            evm_sum = min(EVM_MAX, evm_sum + evm_term(point, modulation))

    return {"points": points, "evm_sum": evm_sum, "evm_count": len(points) % 2 ** 16}
