# ----------------------------------------------------------------------------
# selftest.py : checks of the reference model against known values
# ----------------------------------------------------------------------------
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packet    # noqa: E402
import receiver  # noqa: E402

ARM_AT       = 128
PACKET_START = 600

CONFIG = {
    "DETECT":     0x2080,
    "POWER_MIN":  0x100,
    "PRETRIGGER": 0,
    "SYMBOLS":    48,
    "MODULATION": 2,
    "LTF_MIN":    0x800,
}

# time-domain samples 0 to 4 of the short and long training bodies, as the
# worked example of IEEE Std 802.11 lists them, with 1/64 scaling
STF_SAMPLES = [0.046 + 0.046j, -0.132 + 0.002j, -0.013 - 0.079j, 0.143 - 0.013j, 0.092 + 0.000j]
LTF_SAMPLES = [0.156 + 0.000j, -0.005 - 0.120j, 0.040 - 0.111j, 0.097 + 0.083j, 0.021 + 0.028j]

failures = []


def check(condition, text):
    print("%s  %s" % ("pass" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Typed constants
# ----------------------------------------------------------------------------
def check_constants():
    spectrum = np.zeros(64, dtype=complex)
    spectrum[packet.SUBCARRIERS % 64] = packet.STF_VALUES
    short = np.fft.ifft(spectrum)
    check(np.max(np.abs(short[:5] - STF_SAMPLES)) < 1e-3, "STF time samples match the worked example")
    check(np.max(np.abs(short[:16] - short[16:32])) < 1e-12, "STF repeats every 16 samples")

    long_body = packet.ltf_body()
    check(np.max(np.abs(long_body[:5] - LTF_SAMPLES)) < 1e-3, "LTF time samples match the worked example")

    state = [1] * 7
    scrambler = []
    for _ in range(127):
        bit = state[3] ^ state[6]
        scrambler.append(1 - 2 * bit)
        state = [bit] + state[:6]
    check(np.array_equal(np.array(scrambler), packet.PILOT_POLARITY),
          "pilot polarity equals the all-ones scrambler sequence")

    check(len(packet.DATA_SUBCARRIERS) == 48, "48 data subcarriers")
    for code in packet.MODULATIONS:
        points = packet.random_points(code, 20000, np.random.default_rng(code))
        check(abs(np.mean(np.abs(points) ** 2) - 1.0) < 0.03, "unit mean power, modulation %d" % code)


# ----------------------------------------------------------------------------
# Integer acquisition
# ----------------------------------------------------------------------------
def stream(channel, symbols=48, modulation=2, seed=1, length=PACKET_START + 4700):
    rng = np.random.default_rng(seed)
    burst = packet.Packet(symbols, modulation, rng)
    real, imag = channel.receive(burst, length, PACKET_START, rng)
    return burst, real, imag


def check_detector_sums():
    _, real, imag = stream(packet.Channel(cfo_hz=33e3, snr_db=20.0))
    correlation_real, correlation_imag, power, magnitude = receiver.detector_terms(real, imag)
    samples = real + 1j * imag
    exact = True
    for index in (PACKET_START + 40, PACKET_START + 90, 3000):
        window = range(index - 31, index + 1)
        correlation = sum(int(real[m]) * int(real[m - 16]) + int(imag[m]) * int(imag[m - 16]) for m in window)
        correlation_q = sum(int(imag[m]) * int(real[m - 16]) - int(real[m]) * int(imag[m - 16]) for m in window)
        energy = sum(int(real[m]) ** 2 + int(imag[m]) ** 2 for m in window)
        large = max(abs(correlation), abs(correlation_q))
        small = min(abs(correlation), abs(correlation_q))
        exact &= correlation == correlation_real[index] and correlation_q == correlation_imag[index]
        exact &= energy == power[index] and large + small // 2 == magnitude[index]
        exact &= abs(np.sum(samples[index - 31:index + 1] * np.conj(samples[index - 47:index - 15]))
                     - complex(correlation, correlation_q)) < 1e-6
    check(exact, "C, P and M equal direct integer sums")

    _, reference_imag = receiver.sign_reference()
    check(reference_imag[0] == 1 and reference_imag[32] == 1, "sign(0) taken as +1 in the LTF reference")


def check_timing():
    channel = packet.Channel(cfo_hz=-52e3, timing_offset=0.0)
    _, real, imag = stream(channel)
    acquisition = receiver.acquire(real, imag, CONFIG, ARM_AT)
    search = acquisition["search"]
    ltf_body = PACKET_START + packet.STF_LENGTH + packet.LTF_GUARD
    check(search["valid"] and search["peak_index"] == ltf_body + 127,
          "LTF peak on the last sample of LTF 2 (%d, expected %d)" % (search["peak_index"], ltf_body + 127))
    check(acquisition["capture_first"] + acquisition["ltf_start"] == ltf_body,
          "ltf_start maps to the first LTF body sample")

    quiet = packet.Channel(snr_db=30.0)
    rng = np.random.default_rng(5)
    real, imag = packet.quantize(quiet.analog(None, 6000, 0, rng))
    check(receiver.acquire(real, imag, CONFIG, ARM_AT)["detection"] is None, "no detect on idle noise")


# ----------------------------------------------------------------------------
# Estimates against the applied impairments
# ----------------------------------------------------------------------------
def truth(channel):
    ratio = channel.sfo_ppm * 1e-6 / channel.sample_ratio
    return {
        "cfo_stf": channel.cfo_turns(channel.cfo_hz) * receiver.PHASE_TURN,
        "cfo": channel.cfo_turns(channel.cfo_hz + channel.cfo_step_hz) * receiver.PHASE_TURN,
        "timing_slope": -ratio * 112.0 / 64.0 * receiver.PHASE_TURN,
        "sfo_slope": -ratio * 80.0 / 64.0 * receiver.SLOPE_SCALE,
    }


def run(channel, modulation=2, seed=1):
    burst, real, imag = stream(channel, modulation=modulation, seed=seed)
    config = dict(CONFIG, MODULATION=modulation)
    acquisition = receiver.acquire(real, imag, config, ARM_AT)
    result = receiver.analyze(acquisition, config)
    count = result["data_symbols"]
    error = result["points"] - burst.points[:count]
    evm_db = 10.0 * np.log10(np.mean(np.abs(error) ** 2))
    return acquisition, result, evm_db


def check_estimates(label, channel, bounds, evm_limit, modulation=2):
    acquisition, result, evm_db = run(channel, modulation)
    expected = truth(channel)
    total = acquisition["cfo_coarse"] + result["cfo_residual"]
    errors = {
        "cfo_coarse": acquisition["cfo_coarse"] - expected["cfo_stf"],
        "cfo_total": total - expected["cfo"],
        "timing_slope": result["timing_slope"] - expected["timing_slope"],
        "sfo_slope": result["sfo_slope"] - expected["sfo_slope"],
    }
    for key, bound in bounds.items():
        check(abs(errors[key]) <= bound, "%s: %s error %.1f within %g" % (label, key, errors[key], bound))
    check(evm_db < evm_limit, "%s: EVM %.1f dB below %g dB" % (label, evm_db, evm_limit))
    check(result["evm_count"] == 48 * result["data_symbols"], "%s: EVM count" % label)
    return result


def check_impairments():
    bounds = {"cfo_coarse": 3, "cfo_total": 2, "timing_slope": 8, "sfo_slope": 40}
    check_estimates("clean", packet.Channel(), bounds, -50.0, modulation=3)

    # CFO_RESIDUAL is rounded to 2^-20 turn a sample and phi_s is constant,
    # so up to 0.5 LSB of CFO stays uncorrected: 0.66 degree at symbol 47.
    check_estimates("cfo 40 kHz, sfo 20 ppm, offset 0.3",
                    packet.Channel(cfo_hz=40e3, sfo_ppm=20.0, timing_offset=0.3), bounds, -40.0)
    check_estimates("cfo -120 kHz, sfo -25 ppm, offset 0.7",
                    packet.Channel(cfo_hz=-120e3, sfo_ppm=-25.0, timing_offset=0.7), bounds, -40.0, modulation=1)

    # A residual step leaves the pass-1 channel estimate with inter-carrier
    # leakage, so only the estimates are held tight here.
    step = packet.Channel(cfo_hz=20e3, cfo_step_hz=10e3, sfo_ppm=10.0)
    result = check_estimates("residual step 10 kHz", step,
                             {"cfo_coarse": 3, "cfo_total": 3, "sfo_slope": 400}, -22.0)
    excursion = np.max(np.abs(result["pilot_phases"][-1] - result["pilot_phases"][0])) / receiver.PHASE_TURN
    check(excursion > 1.5, "residual step: pilot phases unwrapped over %.2f turns" % excursion)

    # pass-2 pilots sit at the corrected phase
    channel = packet.Channel(cfo_hz=-35e3, cfo_step_hz=9e3, sfo_ppm=15.0, timing_offset=0.5)
    burst, real, imag = stream(channel, seed=4)
    acquisition = receiver.acquire(real, imag, CONFIG, ARM_AT)
    result = receiver.analyze(acquisition, CONFIG)
    replay = receiver.Replay(acquisition["capture"])
    increment = acquisition["cfo_coarse"] + result["cfo_residual"]
    worst = 0.0
    for symbol in range(result["data_symbols"]):
        bins = replay.bins(receiver.data_first(acquisition["ltf_start"], symbol), increment)
        slope = result["timing_slope"] + result["sfo_slope"] * symbol / 256.0
        model = (result["phase_common"] + packet.PILOT_SUBCARRIERS * slope) / receiver.PHASE_TURN
        measured = receiver.pilot_phases(bins, result["channel"], symbol)
        worst = max(worst, np.max(np.abs(receiver.wrap_turn(np.mean(measured - model)))))
    check(worst < 0.01, "pass-2 pilot phase within 0.01 turn of the corrected ramp (%.4f)" % worst)


def main():
    check_constants()
    check_detector_sums()
    check_timing()
    check_impairments()
    if failures:
        print("selftest FAILED: %d checks" % len(failures))
        return 1
    print("selftest passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
