# ----------------------------------------------------------------------------
# exact_pilots.py : bit-exact pilot angles, unwrap and records
# ----------------------------------------------------------------------------
import math

PILOT_BINS     = (11, 25, 39, 53)
PILOT_SIGNS    = (1, 1, 1, -1)
STORE_FIRST    = 64

# pilot CORDIC, angle z in 2^-22 turn
ITERATIONS     = 15
WORD_BITS      = 20
ANGLE_BITS     = 21
GUARD_SHIFT    = 2
ANGLE_SCALE    = 1 << 22
OPERAND_BITS   = 16

# phases in 2^-20 turn
PHASE_BITS     = 20
PHASE_TURN     = 1 << PHASE_BITS
HALF_TURN      = 1 << (PHASE_BITS - 1)
RECORD_BITS    = 28
STORE_BITS     = 32

POLARITY_SEED  = 0x7F


def require(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("%s = %d leaves its %d-bit word" % (name, value, bits))
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Pilot CORDIC
# ----------------------------------------------------------------------------
def angle_table():
    """T(i) = round(2^22 atan(2^-i) / (2 pi)), i = 1 to 15, index 0 unused."""
    return [0] + [math.floor(ANGLE_SCALE * math.atan(2.0 ** -step) / (2.0 * math.pi) + 0.5)
                  for step in range(1, ITERATIONS + 1)]


ANGLES = angle_table()


def pilot_angle(real, imag):
    """A(v) of a 16-bit operand, unsigned, 2^-20 turn."""
    require(real, OPERAND_BITS, "operand I")
    require(imag, OPERAND_BITS, "operand Q")

    # normalization
    first, second = abs(real), abs(imag)
    either = first | second
    if either:
        shift = 15 - (either.bit_length() - 1)
        first, second = first << shift, second << shift

    # octant fold and guard bits
    swapped = second > first
    if swapped:
        first, second = second, first
    x, y, z = first << GUARD_SHIFT, second << GUARD_SHIFT, 0
    require(x, WORD_BITS, "CORDIC x")

    # iterations
    for step in range(1, ITERATIONS + 1):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ANGLES[step]
        require(x, WORD_BITS, "CORDIC x")
        require(y, WORD_BITS, "CORDIC y")
        require(z, ANGLE_BITS, "CORDIC z")

    # quadrant
    if swapped:
        quadrant = 1 if imag >= 0 else 3
    else:
        quadrant = 0 if real >= 0 else 2
    mirrored = (int(swapped) + int(real < 0) + int(imag < 0)) % 2 == 1
    full = (quadrant << 20) + (-z if mirrored else z)
    full %= 1 << 22
    return ((full + 2) >> 2) % PHASE_TURN


# ----------------------------------------------------------------------------
# Pilot polarity
# ----------------------------------------------------------------------------
def polarity_bit(register):
    return ((register >> 6) ^ (register >> 3)) & 1


def next_polarity(register):
    return ((register << 1) | polarity_bit(register)) & 0x7F


def polarity_sequence(count):
    """p(s) for s = 0 to count - 1, +1 or -1."""
    register = POLARITY_SEED
    values = []
    for _ in range(count):
        values.append(1 - 2 * polarity_bit(register))
        register = next_polarity(register)
    return values


# ----------------------------------------------------------------------------
# Unwrap and records
# ----------------------------------------------------------------------------
class PilotState:
    """Polarity register and the last record of each pilot, carried across symbols."""

    def __init__(self):
        self.register = POLARITY_SEED
        self.previous = None


def unwrap_step(angle_bin, angle_channel, flipped, reference):
    """d in -2^19 to 2^19 - 1 and theta = R + d in 28 bits."""
    step = (angle_bin - angle_channel + HALF_TURN * flipped - reference) % PHASE_TURN
    if step >= HALF_TURN:
        step -= PHASE_TURN
    return to_signed(reference + step, RECORD_BITS)


def channel_angles(channel):
    """A(H) of the four pilot bins of H, measured once during LTF 2."""
    return [pilot_angle(*channel[bin_index]) for bin_index in PILOT_BINS]


def symbol_records(bins, channel_angle, symbol, state):
    """Unwrapped phases theta(s, p) of one data symbol; updates the state.

    bins are the 64 pass-1 bins of the symbol as (I, Q), channel_angle the
    four angles of H from channel_angles().
    """
    if symbol == 0:
        state.register = POLARITY_SEED
    elif state.previous is None:
        raise ValueError("data symbol %d without the records of the symbol before" % symbol)

    flip_symbol = polarity_bit(state.register)
    thetas = []
    for pilot, bin_index in enumerate(PILOT_BINS):
        flipped = flip_symbol ^ (1 if PILOT_SIGNS[pilot] < 0 else 0)
        if symbol > 0:
            reference = state.previous[pilot]
        elif pilot > 0:
            reference = thetas[pilot - 1]
        else:
            reference = 0
        thetas.append(unwrap_step(pilot_angle(*bins[bin_index]), channel_angle[pilot], flipped, reference))

    state.previous = thetas
    state.register = next_polarity(state.register)
    return thetas


def record_word(theta):
    """Store word: theta sign-extended to 32 bits, unsigned."""
    return theta & ((1 << STORE_BITS) - 1)


def store_address(symbol, pilot):
    return STORE_FIRST + 4 * symbol + pilot


def capture_records(data_bins, channel):
    """Store words of every pilot record of pass 1, by store address."""
    angles = channel_angles(channel)
    state = PilotState()
    words = {}
    for symbol, bins in enumerate(data_bins):
        for pilot, theta in enumerate(symbol_records(bins, angles, symbol, state)):
            words[store_address(symbol, pilot)] = record_word(theta)
    return words
