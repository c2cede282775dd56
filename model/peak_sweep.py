# ----------------------------------------------------------------------------
# peak_sweep.py : LTF peak decision over CFO, echoes and noise
# ----------------------------------------------------------------------------
import argparse
import multiprocessing
import os
import sys

# one thread a process, at most four processes
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import exact_acquisition  # noqa: E402
import packet             # noqa: E402

TAPS_PER_CYCLE = (16, 32, 64)
PACKET_START   = 300
LTF_BODY_TIME  = packet.STF_LENGTH + packet.LTF_GUARD
PEAK_AFTER     = 127

# |CFO| bands in Hz, each drawn with both signs
BANDS = [(0.0, 50e3), (50e3, 100e3), (100e3, 116e3), (116e3, 150e3), (150e3, 175e3), (175e3, 200e3)]

# echoes: None or two paths inside the 16-sample guard interval, level range in dB
WEAK   = (-26.0, -12.0)
CONDITIONS = [
    ("clean",  None, None),
    ("echoes", None, WEAK),
    ("echoes", 30.0, WEAK),
    ("echoes", 20.0, WEAK),
    ("echoes", 15.0, WEAK),
    ("echoes", 12.0, WEAK),
    ("clean",  10.0, None),
    ("echoes", 10.0, WEAK),
    ("-12/-6", None, (-12.0, -6.0)),
    ("-6/-3",  None, (-6.0, -3.0)),
]

# packet of the failure report, at a carrier phase at which release 1.4 fails
REPORT_TAPS  = ((0.0, 1.0), (3.69, 0.0128 - 0.1493j), (7.78, -0.1981 - 0.1164j))
REPORT_PHASE = 0.197265625


# ----------------------------------------------------------------------------
# Filter output and the two decisions
# ----------------------------------------------------------------------------
SIGN_REAL, SIGN_IMAG = [np.array(signs, dtype=np.int64) for signs in exact_acquisition.reference_signs()]


def filter_outputs(real, imag, taps_per_cycle):
    """y(n) of every n from 63 on, summed group by group as the filter does."""
    total_real = np.zeros(len(real) - 63, dtype=np.int64)
    total_imag = np.zeros(len(real) - 63, dtype=np.int64)
    for first in range(0, exact_acquisition.TAPS, taps_per_cycle):
        group = slice(first, first + taps_per_cycle)
        sign_real = np.zeros(exact_acquisition.TAPS, dtype=np.int64)
        sign_imag = np.zeros(exact_acquisition.TAPS, dtype=np.int64)
        sign_real[group] = SIGN_REAL[group]
        sign_imag[group] = SIGN_IMAG[group]
        total_real += np.correlate(real, sign_real, "valid") + np.correlate(imag, sign_imag, "valid")
        total_imag += np.correlate(imag, sign_real, "valid") - np.correlate(real, sign_imag, "valid")
    padding = np.zeros(63, dtype=np.int64)
    return np.concatenate([padding, total_real]), np.concatenate([padding, total_imag])


def release_metric(output_real, output_imag):
    """Release 1.4: m = |Re y| + |Im y|, q = m(n) + m(n - 64)."""
    magnitude = np.abs(output_real) + np.abs(output_imag)
    return magnitude[64:] + magnitude[:-64]


def new_metric(output_real, output_imag):
    """m = max + floor(min / 4) + floor(min / 8), q = 2 min(m(n), m(n - 64))."""
    first = np.abs(output_real)
    second = np.abs(output_imag)
    larger = np.maximum(first, second)
    smaller = np.minimum(first, second)
    magnitude = larger + (smaller >> 2) + (smaller >> 3)
    return 2 * np.minimum(magnitude[64:], magnitude[:-64])


DECISIONS = {"release": release_metric, "new": new_metric}


def search(pair, trigger):
    """Offset of the first largest q over offsets 129 to 320."""
    first = trigger + exact_acquisition.SEARCH_FIRST
    last = trigger + exact_acquisition.SEARCH_LAST
    window = pair[first - 64:last - 64 + 1]
    return exact_acquisition.SEARCH_FIRST + int(np.argmax(window)), window


# ----------------------------------------------------------------------------
# One packet
# ----------------------------------------------------------------------------
def stream(cfo_hz, sfo_ppm, timing_offset, taps, snr_db, rms, phase, rng, symbols=3):
    burst = packet.Packet(symbols, 1, rng)
    channel = packet.Channel(cfo_hz=cfo_hz, sfo_ppm=sfo_ppm, timing_offset=timing_offset,
                             taps=taps, snr_db=snr_db, rms=rms, phase=phase)
    length = PACKET_START + burst.length + 200
    real, imag = channel.receive(burst, length, PACKET_START, rng)
    body = int(np.round(channel.receive_index(LTF_BODY_TIME, PACKET_START)))
    return real, imag, body + PEAK_AFTER


def classify(peak, right):
    """On the sample, one early, one late, 64 early, 2 to 16 late, other."""
    if peak == right:
        return "exact"
    if peak == right - 1:
        return "minus1"
    if peak == right + 1:
        return "plus1"
    if abs(peak - right + 64) <= 1:
        return "early"
    if 2 <= peak - right <= 16:
        return "late"
    return "other"


FAILURES = ("early", "late", "other")


def margin(window, trigger, right):
    """q within one sample of the right sample over the largest q elsewhere."""
    offsets = np.arange(len(window)) + exact_acquisition.SEARCH_FIRST + trigger
    near = np.abs(offsets - right) <= 1
    if not near.any() or near.all():
        return float("nan")
    return float(window[near].max()) / max(1.0, float(window[~near].max()))


def sweep_packet(seed, cfo_hz, snr_db, echoes):
    """Samples, the right peak sample and the trigger sample of one drawn packet."""
    rng = np.random.default_rng(seed)
    taps = [(0.0, 1.0)]
    if echoes is not None:
        for _ in range(2):
            delay = rng.uniform(0.5, 15.5)
            level = rng.uniform(*echoes)
            taps.append((delay, 10.0 ** (level / 20.0) * np.exp(2j * np.pi * rng.random())))
    real, imag, right = stream(cfo_hz, rng.uniform(-20.0, 20.0), -rng.random(), taps, snr_db,
                               rng.uniform(150.0, 800.0), rng.random(), rng)
    trigger = PACKET_START + int(rng.integers(7, packet.STF_LENGTH))
    return real, imag, right, trigger


def run_packet(job):
    seed, cfo_hz, snr_db, echoes = job
    real, imag, right, trigger = sweep_packet(seed, cfo_hz, snr_db, echoes)
    results = {}
    for taps_per_cycle in TAPS_PER_CYCLE:
        output_real, output_imag = filter_outputs(real, imag, taps_per_cycle)
        for name, metric in DECISIONS.items():
            offset, window = search(metric(output_real, output_imag), trigger)
            results[(name, taps_per_cycle)] = (classify(trigger + offset, right),
                                               margin(window, trigger, right))
    return abs(cfo_hz), results


# ----------------------------------------------------------------------------
# Report packet and sweep
# ----------------------------------------------------------------------------
def report_packet():
    rng = np.random.default_rng(1)
    real, imag, right = stream(-108957.0, -5.8, 0.545, REPORT_TAPS, None, 328.0, REPORT_PHASE, rng, 8)
    trigger = right - 258
    print("Report packet: QPSK, 328 LSB rms, CFO -108,957 Hz, SFO -5.8 ppm, three paths, no noise")
    print("  last sample of LTF 2 at offset %d, of LTF 1 at offset %d" % (right - trigger, right - 64 - trigger))
    output_real, output_imag = filter_outputs(real, imag, 32)
    for name, metric in DECISIONS.items():
        pair = metric(output_real, output_imag)
        offset, _ = search(pair, trigger)
        print("  %-8s q(LTF 1 end) %7d  q(LTF 2 end) %7d  peak offset %d  %s"
              % (name, pair[right - 64 - 64], pair[right - 64], offset,
                 classify(trigger + offset, right)))
    print()


def sweep(count, processes):
    jobs = []
    rng = np.random.default_rng(2026)
    for condition, (label, snr_db, echoes) in enumerate(CONDITIONS):
        for band, (low, high) in enumerate(BANDS):
            for index in range(count):
                cfo_hz = rng.uniform(low, high) * rng.choice([-1.0, 1.0])
                seed = 1_000_000 * (condition + 1) + 10_000 * band + index
                jobs.append((condition, band, (seed, cfo_hz, snr_db, echoes)))

    with multiprocessing.Pool(processes) as pool:
        outcomes = pool.map(run_packet, [job[2] for job in jobs], chunksize=16)

    print("Failures of %d packets a cell as 64 early + 2 to 16 late + other, and the new decision's"
          % count)
    print("landings one sample early and one late; margin is the least q within one sample of the")
    print("right sample over the largest q elsewhere in the search, new decision, 64 taps a cycle.")
    print()
    print("%-7s %-5s %-11s %11s %11s %7s %7s" % ("paths", "SNR", "|CFO| kHz", "release", "new",
                                                 "-1/+1", "margin"))
    total = {}
    for condition, (label, snr_db, _) in enumerate(CONDITIONS):
        for band, (low, high) in enumerate(BANDS):
            cell = [outcomes[i] for i, job in enumerate(jobs) if job[0] == condition and job[1] == band]
            line = "%-7s %-5s %4.0f to %3.0f" % (label, "none" if snr_db is None else "%.0f" % snr_db,
                                               low / 1e3, high / 1e3)
            inside = high <= 150e3
            for name in DECISIONS:
                kinds = [result[(name, 64)][0] for _, result in cell]
                counts = [kinds.count(kind) for kind in FAILURES]
                for kind, number in zip(FAILURES + ("minus1", "plus1"),
                                        counts + [kinds.count("minus1"), kinds.count("plus1")]):
                    key = (name, label, snr_db, inside, kind)
                    total[key] = total.get(key, 0) + number
                line += " %11s" % " + ".join(str(number) for number in counts)
            kinds = [result[("new", 64)][0] for _, result in cell]
            line += " %7s" % ("%d/%d" % (kinds.count("minus1"), kinds.count("plus1")))
            margins = [result[("new", 64)][1] for _, result in cell]
            line += " %7.3f" % np.nanmin(margins)
            print(line)
    print()
    print("Totals inside 150 kHz by condition (failures of release and new, new -1 and +1):")
    for label, snr_db, _ in CONDITIONS:
        def value(name, kind):
            return total[(name, label, snr_db, True, kind)]
        print("  %-7s %-5s release %4d  new %4d  new -1 %4d  +1 %4d" % (
            label, "none" if snr_db is None else "%.0f" % snr_db,
            sum(value("release", kind) for kind in FAILURES), sum(value("new", kind) for kind in FAILURES),
            value("new", "minus1"), value("new", "plus1")))

    # The sums are exact, so the tap grouping must not change a result.
    for outcome in outcomes:
        for name in DECISIONS:
            if len({outcome[1][(name, taps)] [0] for taps in TAPS_PER_CYCLE}) != 1:
                raise SystemExit("peak differs between tap groupings")
    return total


def main():
    parser = argparse.ArgumentParser(description="LTF peak decision sweep")
    parser.add_argument("--count", type=int, default=300, help="packets a cell")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()
    report_packet()
    sweep(arguments.count, min(4, arguments.processes))


if __name__ == "__main__":
    main()
