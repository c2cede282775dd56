# ----------------------------------------------------------------------------
# exact.py : bit-exact chain from samples to results
# ----------------------------------------------------------------------------
import exact_acquisition
import exact_equalizer
import exact_estimator
import exact_pilots
import exact_replay

PHASE_MODULUS = 1 << 20
EARLY_READ    = 4
LTF_LENGTH    = 64
DATA_OFFSET   = 128 + 16
SYMBOL_LENGTH = 80

# Names of faults planted by the self-test, empty in normal use
planted = set()


# ----------------------------------------------------------------------------
# Replay positions
# ----------------------------------------------------------------------------
def ltf_first(ltf_start, body):
    return ltf_start - EARLY_READ + LTF_LENGTH * body


def data_first(ltf_start, symbol):
    return ltf_start + DATA_OFFSET + SYMBOL_LENGTH * symbol - EARLY_READ


class Replay:
    """Bins of the bodies of one capture, each body transformed once."""

    def __init__(self, capture):
        self.capture = capture
        self.cache = {}

    def bins(self, first, increment):
        key = (first, increment % PHASE_MODULUS)
        if key not in self.cache:
            self.cache[key] = exact_replay.body_bins(self.capture, first, key[1])
        return self.cache[key]


# ----------------------------------------------------------------------------
# Pilot records
# ----------------------------------------------------------------------------
def pilot_records(data_bins, channel):
    """Signed 28-bit records of every data symbol, in write order."""
    angles = exact_pilots.channel_angles(channel)
    state = exact_pilots.PilotState()
    records = []
    for symbol, bins in enumerate(data_bins):
        records.extend(exact_pilots.symbol_records(bins, angles, symbol, state))
    return records


# ----------------------------------------------------------------------------
# Acquisition
# ----------------------------------------------------------------------------
def acquire(real, imag, config, arm_sample):
    """Trigger, CFO_COARSE, capture and LTF search of one armed stream."""
    acquisition = exact_acquisition.acquire(real, imag, config, arm_sample)
    if acquisition["detection"] is not None:
        acquisition["replay"] = Replay(acquisition["capture"])
    return acquisition


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
def analyze(acquisition, config):
    """Every compared value of the analysis of one captured packet.

    config holds the register words; SYMBOLS and MODULATION are read from
    it, so a sweep calls this once for each SYMBOLS value.
    """
    if acquisition["detection"] is None:
        raise ValueError("no packet detect, so no capture to analyze")
    settings = exact_acquisition.configuration(config)
    start = exact_acquisition.analysis_start(False, acquisition["search"], acquisition["pretrigger"],
                                             settings["symbols"])
    result = {
        "detect_sample": acquisition["detection"]["trigger"],
        "cfo_coarse":    acquisition["cfo_coarse"],
        "end_code":      start["end_code"],
        "ltf_start":     start["ltf_start"],
        "data_symbols":  start["data_symbols"],
    }

    # END_CODE 1 and 2 end before replay, so the store and the registers
    # from CFO_RESIDUAL to RECIP_EXP keep their earlier values.
    if start["end_code"] != 0:
        return result

    replay = acquisition["replay"]
    ltf_start = start["ltf_start"]
    count = start["data_symbols"]
    modulation = config["MODULATION"] & 0x3

    # pass 1
    coarse = acquisition["cfo_coarse"] % PHASE_MODULUS
    ltf1 = replay.bins(ltf_first(ltf_start, 0), coarse)
    ltf2 = replay.bins(ltf_first(ltf_start, 1), coarse)
    data = [replay.bins(data_first(ltf_start, symbol), coarse) for symbol in range(count)]

    # estimator
    channel = exact_estimator.channel_estimate(ltf1, ltf2)
    records = pilot_records(data, channel)
    estimate = exact_estimator.estimate(ltf1, ltf2, data, count, ltf_start, records=records)

    # pass 2
    increment = coarse if "pass2_coarse" in planted else coarse + estimate["cfo_residual"]
    increment %= PHASE_MODULUS
    data_pass2 = [replay.bins(data_first(ltf_start, symbol), increment) for symbol in range(count)]

    # equalizer
    output = exact_equalizer.equalize(data_pass2, estimate["store"], estimate["recip_exp"], estimate,
                                      modulation, count)

    result.update({
        "recip_exp":     estimate["recip_exp"],
        "cfo_residual":  estimate["cfo_residual"],
        "timing_slope":  estimate["timing_slope"],
        "sfo_slope":     estimate["sfo_slope"],
        "phase_common":  estimate["phase_common"],
        "evm_sum":       output["evm_sum"],
        "evm_count":     output["evm_count"],
        "points":        output["points"],
        "store":         estimate["store"],
        "channel":       channel,
        "records":       records,
        "bins_pass1":    {"ltf1": ltf1, "ltf2": ltf2, "data": data},
        "bins_pass2":    data_pass2,
    })
    return result


def run(real, imag, config, arm_sample):
    """Acquisition and analysis of one stream; None without a detect."""
    acquisition = acquire(real, imag, config, arm_sample)
    if acquisition["detection"] is None:
        return None
    return analyze(acquisition, config)


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------
def pair_word(value):
    return "%08x" % exact_estimator.pack(*value)


def store_word(word):
    """Eight hex digits, or x where the capture leaves the word unknown."""
    return "xxxxxxxx" if word is None else "%08x" % word
