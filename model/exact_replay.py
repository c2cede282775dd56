# ----------------------------------------------------------------------------
# exact_replay.py : bit-exact derotator and 64-point FFT
# ----------------------------------------------------------------------------
import math

PHASE_BITS = 20
PHASE_MODULUS = 1 << PHASE_BITS
CORDIC_ITERATIONS = 14
BODY = 64


def round_half_up(value):
    """floor(value + 1/2) of a constant evaluated once in floating point."""
    fraction = value - math.floor(value)

    # A value this close to a half would need more precision to round.
    if abs(fraction - 0.5) < 1e-6:
        raise ValueError("constant %r too close to a rounding boundary" % value)
    return int(math.floor(value + 0.5))


def bitrev6(value):
    return int("{:06b}".format(value)[::-1], 2)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Derotator constants
# ----------------------------------------------------------------------------
def inverse_gain():
    product = 1.0
    for k in range(CORDIC_ITERATIONS):
        product /= math.sqrt(1.0 + 2.0 ** (-2 * k))
    return round_half_up(2 ** 16 * product)


def cordic_angles():
    return [round_half_up(PHASE_MODULUS * math.atan(2.0 ** -k) / (2 * math.pi))
            for k in range(CORDIC_ITERATIONS)]


GAIN = inverse_gain()
ANGLES = cordic_angles()


# ----------------------------------------------------------------------------
# Derotator
# ----------------------------------------------------------------------------
def nco_phase(position, index, increment):
    increment %= PHASE_MODULUS
    low = (increment * (position & 0x3F)) % PHASE_MODULUS
    high = (increment * (position >> 6)) % (1 << 14)
    return (low + (high << 6) + ((index & 1) << 19)) % PHASE_MODULUS


def gain_scale(sample):
    return (GAIN * sample + (1 << 10)) >> 11


def derotator_round(value):
    return (value + 16) >> 5


def derotate(sample_i, sample_q, position, index, increment):
    if not (fits(sample_i, 12) and fits(sample_q, 12)):
        raise ValueError("sample (%d, %d) outside 12 bits" % (sample_i, sample_q))
    if not (0 <= position < 4096 and 0 <= index < BODY):
        raise ValueError("position %d or index %d out of range" % (position, index))

    # quarter turn and residual angle
    phase = nco_phase(position, index, increment)
    u = (phase + (1 << 17)) % PHASE_MODULUS
    quarter = u >> 18
    z = (u % (1 << 18)) - (1 << 17)

    # gain compensation, then (-j)^quarter
    scaled_i = gain_scale(sample_i)
    scaled_q = gain_scale(sample_q)
    x, y = [(scaled_i, scaled_q), (scaled_q, -scaled_i),
            (-scaled_i, -scaled_q), (-scaled_q, scaled_i)][quarter]

    # rotation by -z
    for k in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z - ANGLES[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z + ANGLES[k]
        if not (fits(x, 18) and fits(y, 18)):
            raise ArithmeticError("CORDIC word outside 18 bits at iteration %d" % k)

    return derotator_round(x), derotator_round(y)


# ----------------------------------------------------------------------------
# FFT constants
# ----------------------------------------------------------------------------
def twiddle(exponent):
    angle = 2 * math.pi * exponent / BODY
    return (round_half_up(2 ** 13 * math.cos(angle)),
            round_half_up(-2 ** 13 * math.sin(angle)))


TWIDDLES = [twiddle(exponent) for exponent in range(BODY)]


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------
def bitrev2(value):
    return ((value & 1) << 1) | (value >> 1)


def times_minus_j(value, power):
    real, imag = value
    for _ in range(power % 4):
        real, imag = imag, -real
    return real, imag


def radix4(values, span):
    result = []
    for n in range(BODY):
        r = (n // span) % 4
        base = n - span * r
        real = imag = 0
        for u in range(4):
            term = times_minus_j(values[base + span * u], bitrev2(u) * r)
            real += term[0]
            imag += term[1]
        result.append((real, imag))
    return result


def multiply(value, exponent):
    a, b = value
    c, s = TWIDDLES[exponent % BODY]
    return ((a * c - b * s + (1 << 12)) >> 13,
            (a * s + b * c + (1 << 12)) >> 13)


def fft_round(value):
    return (value + 4) >> 3


def saturate16(value):
    return min(32767, max(-32768, value))


def check_width(values, bits, place):
    for real, imag in values:
        if not (fits(real, bits) and fits(imag, bits)):
            raise ArithmeticError("FFT %s outside %d bits" % (place, bits))


def fft64(stream):
    """Bins 0 to 63 from the 64 derotated samples in stream order."""
    if len(stream) != BODY:
        raise ValueError("a body holds 64 samples, not %d" % len(stream))
    for real, imag in stream:
        if not (fits(real, 13) and fits(imag, 13)):
            raise ValueError("FFT input (%d, %d) outside 13 bits" % (real, imag))

    first = radix4(list(stream), 1)
    first = [multiply(first[n], 4 * (n % 4) * bitrev2((n // 4) % 4)) for n in range(BODY)]
    check_width(first, 16, "first multiplier")

    second = radix4(first, 4)
    check_width(second, 18, "stage 4")
    second = [multiply(second[n], (n % 16) * bitrev2(n // 16)) for n in range(BODY)]
    check_width(second, 18, "second multiplier")

    third = radix4(second, 16)
    check_width(third, 20, "stage 6")
    return [(saturate16(fft_round(real)), saturate16(fft_round(imag))) for real, imag in third]


def body_bins(capture, first, increment):
    """Bins of the body whose first capture index is first."""
    if len(capture) != 4096:
        raise ValueError("a capture holds 4096 samples, not %d" % len(capture))
    if not 0 <= first <= 4096 - BODY:
        raise ValueError("body from capture index %d leaves the capture" % first)
    rotated = [derotate(capture[first + index][0], capture[first + index][1],
                        first + index, index, increment) for index in range(BODY)]
    return fft64([rotated[bitrev6(n)] for n in range(BODY)])
