# ----------------------------------------------------------------------------
# packet.py : 802.11a legacy transmitter and channel
# ----------------------------------------------------------------------------
import numpy as np

# Training fields, pilots and constellations are those of IEEE Std 802.11,
# clause 17, "Orthogonal frequency division multiplexing (OFDM) PHY
# specification": short and long training sequences, pilot subcarriers and
# the pilot polarity sequence, and the modulation-dependent normalization.

SAMPLE_RATE   = 20.0e6
FFT_SIZE      = 64
STF_LENGTH    = 160
LTF_LENGTH    = 160
LTF_GUARD     = 32
SYMBOL_LENGTH = 80
SYMBOL_GUARD  = 16
USED_POWER    = 52.0

# ----------------------------------------------------------------------------
# Frequency-domain fields, subcarrier -26 to +26
# ----------------------------------------------------------------------------
_STF_PATTERN = [
    0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0,
    0,
    0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0,
]

_LTF_PATTERN = [
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1,
]

SUBCARRIERS = np.arange(-26, 27)
STF_VALUES  = np.sqrt(13.0 / 6.0) * (1 + 1j) * np.array(_STF_PATTERN, dtype=float)
LTF_VALUES  = np.array(_LTF_PATTERN, dtype=float)

PILOT_SUBCARRIERS = np.array([-21, -7, 7, 21])
PILOT_VALUES      = np.array([1.0, 1.0, 1.0, -1.0])
DATA_SUBCARRIERS  = np.array([k for k in range(-26, 27) if k not in (0, -21, -7, 7, 21)])

# pilot polarity p_0 .. p_126
PILOT_POLARITY = np.array([
     1,  1,  1,  1, -1, -1, -1,  1, -1, -1, -1, -1,  1,  1, -1,  1,
    -1, -1,  1,  1, -1,  1,  1, -1,  1,  1,  1,  1,  1,  1, -1,  1,
     1,  1, -1,  1,  1, -1, -1,  1,  1,  1, -1,  1, -1, -1, -1,  1,
    -1,  1, -1, -1,  1, -1, -1,  1,  1,  1,  1,  1, -1, -1,  1,  1,
    -1, -1,  1, -1,  1, -1,  1,  1, -1, -1, -1,  1,  1, -1, -1, -1,
    -1,  1, -1, -1,  1, -1,  1,  1,  1,  1, -1,  1, -1,  1, -1,  1,
    -1, -1, -1, -1, -1,  1, -1,  1,  1, -1,  1, -1,  1,  1,  1, -1,
    -1,  1, -1, -1, -1,  1,  1,  1, -1, -1, -1, -1, -1, -1, -1,
], dtype=float)


def ltf_value(subcarrier):
    return LTF_VALUES[subcarrier + 26]


def pilot_polarity(symbol):
    return PILOT_POLARITY[symbol % 127]


# ----------------------------------------------------------------------------
# Constellations
# ----------------------------------------------------------------------------
MODULATIONS = {
    0: ("BPSK",   np.array([-1.0, 1.0]),                         1.0),
    1: ("QPSK",   np.array([-1.0, 1.0]),                         np.sqrt(2.0)),
    2: ("16-QAM", np.array([-3.0, -1.0, 1.0, 3.0]),              np.sqrt(10.0)),
    3: ("64-QAM", np.array([-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0]), np.sqrt(42.0)),
}

def random_points(modulation, count, rng):
    _, levels, scale = MODULATIONS[modulation]
    real = rng.choice(levels, size=count)
    if modulation == 0:
        imag = np.zeros(count)
    else:
        imag = rng.choice(levels, size=count)
    return (real + 1j * imag) / scale


def nearest_points(points, modulation):
    _, levels, scale = MODULATIONS[modulation]
    scaled_levels = levels / scale

    def slice_axis(values):
        index = np.abs(values[:, None] - scaled_levels[None, :]).argmin(axis=1)
        return scaled_levels[index]

    real = slice_axis(points.real)
    if modulation == 0:
        imag = np.zeros(len(points))
    else:
        imag = slice_axis(points.imag)
    return real + 1j * imag


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------
class Packet:
    """Legacy packet as a sum of subcarriers, evaluated at any time."""

    def __init__(self, symbol_count, modulation, rng, stf_only=False):
        self.symbol_count = 0 if stf_only else symbol_count
        self.points = np.zeros((self.symbol_count, len(DATA_SUBCARRIERS)), dtype=complex)

        # segment: start, length, offset of the body start, spectrum
        self.segments = [(0, STF_LENGTH, 0, STF_VALUES)]
        if stf_only:
            return
        self.segments.append((STF_LENGTH, LTF_LENGTH, STF_LENGTH + LTF_GUARD, LTF_VALUES.astype(complex)))

        for symbol in range(self.symbol_count):
            spectrum = np.zeros(len(SUBCARRIERS), dtype=complex)
            data = random_points(modulation, len(DATA_SUBCARRIERS), rng)
            spectrum[DATA_SUBCARRIERS + 26] = data
            spectrum[PILOT_SUBCARRIERS + 26] = PILOT_VALUES * pilot_polarity(symbol)
            self.points[symbol] = data
            start = STF_LENGTH + LTF_LENGTH + SYMBOL_LENGTH * symbol
            self.segments.append((start, SYMBOL_LENGTH, start + SYMBOL_GUARD, spectrum))

    @property
    def length(self):
        start, length, _, _ = self.segments[-1]
        return start + length

    def waveform(self, times):
        """Samples at times in transmit samples from the packet start, unit power."""

        # Each field is its subcarrier sum taken at the exact time, so a
        # fractional time resamples without interpolation error.
        times = np.asarray(times, dtype=float)
        output = np.zeros(len(times), dtype=complex)
        for start, length, body, spectrum in self.segments:
            inside = (times >= start) & (times < start + length)
            if not inside.any():
                continue
            offset = times[inside] - body
            turns = np.outer(offset, SUBCARRIERS) / FFT_SIZE
            output[inside] = np.exp(2j * np.pi * turns) @ spectrum
        return output / np.sqrt(USED_POWER)


def ltf_body():
    """Time-domain LTF body, 64 samples, unit subcarrier amplitude."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[SUBCARRIERS % FFT_SIZE] = LTF_VALUES
    return np.fft.ifft(spectrum)


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
class Channel:
    """Impairments between the transmitter and the 12-bit sample port."""

    def __init__(self, cfo_hz=0.0, cfo_step_hz=0.0, sfo_ppm=0.0, timing_offset=0.0,
                 taps=((0.0, 1.0),), snr_db=None, rms=400.0, phase=0.0):
        self.cfo_hz = cfo_hz
        self.cfo_step_hz = cfo_step_hz
        self.sfo_ppm = sfo_ppm
        self.timing_offset = timing_offset
        delays = np.array([tap[0] for tap in taps], dtype=float)
        gains = np.array([tap[1] for tap in taps], dtype=complex)
        self.delays = delays
        self.gains = gains / np.sqrt(np.sum(np.abs(gains) ** 2))
        self.snr_db = snr_db
        self.rms = rms
        self.phase = phase

    @property
    def sample_ratio(self):
        return 1.0 + self.sfo_ppm * 1e-6

    def transmit_time(self, index, packet_start):
        """Transmit time of receive sample index, in transmit samples."""
        return (index - packet_start + self.timing_offset) / self.sample_ratio

    def receive_index(self, transmit_time, packet_start):
        return transmit_time * self.sample_ratio + packet_start - self.timing_offset

    def cfo_turns(self, cfo_hz):
        """Offset in turns a receive sample."""
        return cfo_hz / (SAMPLE_RATE * self.sample_ratio)

    def noise_power(self):
        if self.snr_db is None:
            return 0.0
        return self.rms ** 2 / 10.0 ** (self.snr_db / 10.0)

    def analog(self, packet, total_length, packet_start, rng):
        """Impaired stream before the converter, packet at the target rms."""
        index = np.arange(total_length)
        times = self.transmit_time(index, packet_start)
        signal = np.zeros(total_length, dtype=complex)
        if packet is not None:
            for delay, gain in zip(self.delays, self.gains):
                signal += gain * packet.waveform(times - delay)
            active = (times >= 0) & (times < packet.length)
            if active.any():
                signal *= self.rms / np.sqrt(np.mean(np.abs(signal[active]) ** 2))

        # carrier offset, with a step from the LTF on
        step_start = self.receive_index(STF_LENGTH, packet_start)
        turns = self.cfo_turns(self.cfo_hz) * index
        turns += self.cfo_turns(self.cfo_step_hz) * np.maximum(0.0, index - step_start)
        signal *= np.exp(2j * np.pi * (turns + self.phase))

        return signal + gaussian_noise(total_length, np.sqrt(self.noise_power()), rng)

    def receive(self, packet, total_length, packet_start, rng):
        """Integer I and Q of the whole stream."""
        return quantize(self.analog(packet, total_length, packet_start, rng))


def gaussian_noise(length, rms, rng):
    sigma = rms / np.sqrt(2.0)
    return sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


def quantize(signal):
    """12-bit signed rounding and clipping."""
    real = np.clip(np.round(signal.real), -2047, 2047).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -2047, 2047).astype(np.int64)
    return real, imag
