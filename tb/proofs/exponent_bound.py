#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# exponent_bound.py : upper bound of the exponent unit's LTF magnitude sum
# ----------------------------------------------------------------------------
# Usage: exponent_bound.py [RTL_FOLDER]
#
# Bounds u_joint_estimator.u_exponent.total, the sum of max(|I|,|Q|) +
# min(|I|,|Q|)/2 over the 52 used bins of the two LTF bodies, from the RTL's
# arithmetic: the derotator's output magnitude for any 12-bit replay word,
# the FFT's norm growth with its twiddle magnitudes and roundings, and
# Cauchy-Schwarz over the bins. It reads its constants from the RTL, prints
# each step, and exits 0 only if the bound stays below 2^19, the bit that a
# surviving mutant of the sum holds at 0. A failed assumption stops it.
import math, re, sys

RTL = sys.argv[1] if len(sys.argv) > 1 else "rtl"
text = {name: open(f"{RTL}/{name}").read() for name in
        ("derotator.sv", "fft_twiddle.sv", "fft64.sv", "estimator_exponent.sv")}

# ---------------------------------------------------------------------------
# Constants taken from the RTL
# ---------------------------------------------------------------------------
der = text["derotator.sv"]
ITERATIONS = int(re.search(r"ITERATIONS\s*=\s*(\d+)", der).group(1))
FRACTION   = int(re.search(r"FRACTION\s*=\s*(\d+)", der).group(1))
DATA_WIDTH = 13 + FRACTION
assert "replay_i * 21'sd311" in der and "replay_i * -17'sd11" in der
GAIN_NUM   = 311 * 128 - 11                      # 39797
SCALE_SHIFT = 16 - FRACTION                      # compensated = round(x * 39797 / 2^11)

twiddles = [(int(s1 + m1), int(s2 + m2)) for s1, m1, s2, m2 in re.findall(
    r"twiddle = \{\s*(-?)15'sd(\d+),\s*(-?)15'sd(\d+)\}", text["fft_twiddle.sv"])]
assert len(twiddles) == 46, len(twiddles)
COEFF_ONE = 1 << 13

used_hex = re.search(r"USED = 64'h([0-9A-Fa-f_]+)", text["estimator_exponent.sv"]).group(1).replace("_", "")
USED_BINS = bin(int(used_hex, 16)).count("1")
LTF_BODIES = 2
TOTAL_BIT = 19

print(f"RTL folder {RTL}")
print(f"derotator: {ITERATIONS} iterations, {FRACTION} fraction bits, {DATA_WIDTH}-bit CORDIC words, gain word {GAIN_NUM}/2^16")
print(f"exponent: {USED_BINS} used bins a body, {LTF_BODIES} LTF bodies an analysis")

# ---------------------------------------------------------------------------
# 1. Derotator output magnitude
# ---------------------------------------------------------------------------
# Replay words are 12-bit two's complement, so |x| <= 2048 sqrt(2).
x_max = 2048 * math.sqrt(2)
# compensated = floor((39797 x + 2^10) / 2^11): per-part error within 0.5
v0 = x_max * GAIN_NUM / 2 ** SCALE_SHIFT + math.sqrt(2) / 2
# iteration i: v' = M_i v + e_i, ||M_i|| = sqrt(1 + 4^-i), e_i from the floor of
# the arithmetic shift, each part in [-(1 - 2^-i), 0]
k = [math.sqrt(1 + 4.0 ** -i) for i in range(ITERATIONS)]
bound = v0
largest = v0
for i in range(ITERATIONS):
    bound = k[i] * bound + math.sqrt(2) * (1 - 2.0 ** -i)
    largest = max(largest, bound)
assert largest < 2 ** (DATA_WIDTH - 1), "CORDIC word could wrap"
rotated = bound / 2 ** FRACTION + math.sqrt(2) / 2          # round half up to 13 bits
K = math.prod(k)
print(f"1. derotator: |replay| <= {x_max:.3f}, K14 * 39797/2^16 = {K * GAIN_NUM / 2**16:.7f}")
print(f"   largest CORDIC word magnitude {largest:.1f} < 2^{DATA_WIDTH-1} = {2**(DATA_WIDTH-1)}")
print(f"   |rotated| <= B0 = {rotated:.3f}  (document: below 2,900)")
B0 = rotated
assert B0 < 2 ** 12, "rotated_* would need more than 13 bits"

# ---------------------------------------------------------------------------
# 2. FFT: widths never wrap, and the energy bound of one body
# ---------------------------------------------------------------------------
c_max = max(math.hypot(a, b) for a, b in twiddles) / COEFF_ONE
half_step = math.sqrt(2) / 2                                 # one rounding, complex
# pipeline order and output widths from fft64.sv
fft = text["fft64.sv"]
units = re.findall(r"(fft_stage|fft_twiddle) #\((.*?)\) u_(\w+)", fft, re.S)
order, widths = [], {}
for kind, params, inst in units:
    value = dict(re.findall(r"\.(\w+)\s*\((\d+)\)", params))
    name = inst.replace("_", " ")
    order.append(name)
    widths[name] = int(value["WIDTH"]) + 1 if kind == "fft_stage" else int(value["OUT_WIDTH"])
OUT_SHIFT = int(re.search(r"scaled_i = 17'\(\(data_8_i \+ 20'sd(\d+)\) >>> (\d+)\)", fft).group(2))
OUT_DIV = 2 ** OUT_SHIFT
m = B0
mag = {}
for name in order:
    m = c_max * m + half_step if name.startswith("twiddle") else 2 * m
    mag[name] = m
    assert m < 2 ** (widths[name] - 1), f"{name} could wrap"
out_mag = mag[order[-1]] / OUT_DIV + half_step
assert out_mag < 32767, "the output could saturate"
assert len(order) == 8 and sum(1 for name in order if name.startswith("stage")) == 6
print(f"2. FFT: largest twiddle magnitude {c_max:.6f}; largest value magnitude by stage:")
for name in mag:
    print(f"   {name:9s} {mag[name]:10.1f}  < 2^{widths[name]-1} = {2**(widths[name]-1)}")
print(f"   bin magnitude <= {out_mag:.1f}, below saturation, so the output clip never acts")

# l2 norms over the 64 values of one body. A butterfly stage maps (a, b) to
# (a + b, a - b) (the -j swap is unitary), so it multiplies the norm by sqrt(2)
# exactly. A twiddle multiplies by at most c_max and adds a rounding vector of
# norm <= 8 * sqrt(2)/2; the output division by 8 adds the same.
r64 = 8 * half_step
n = 8 * B0                                       # ||x||, 64 samples each <= B0
for name in order:
    n = c_max * n + r64 if name.startswith("twiddle") else math.sqrt(2) * n
bins_l2 = n / OUT_DIV + r64
print(f"   output divided by {OUT_DIV}; ||bins of one body||_2 <= {bins_l2:.1f}  (exact DFT/8 of B0-bounded samples: {8*B0:.1f})")

# ---------------------------------------------------------------------------
# 3. Magnitude estimate and the sum
# ---------------------------------------------------------------------------
# max(|I|,|Q|) + floor(min/2) <= max + min/2 <= sqrt(5)/2 |X|
alpha = math.sqrt(5) / 2
per_body = alpha * math.sqrt(USED_BINS) * bins_l2           # Cauchy-Schwarz over the used bins
total = LTF_BODIES * per_body
print(f"3. per body: sum of max+min/2 over {USED_BINS} bins <= {alpha:.4f} * sqrt({USED_BINS}) * {bins_l2:.1f} = {per_body:.0f}")
print(f"   total <= {total:.0f}, 2^{TOTAL_BIT} = {2**TOTAL_BIT}, margin {2**TOTAL_BIT - total:.0f} ({100*(1 - total/2**TOTAL_BIT):.1f}%)")

# the argument as first stated: 2,900, exact Parseval, no rounding
stated = LTF_BODIES * alpha * math.sqrt(USED_BINS * 64) * 2900
print(f"   for comparison, 2 * 1.118 * sqrt(52 * 64) * 2900 = {stated:.0f}")

# a per-part bound of 2,900 on I and Q alone would not be enough
loose = LTF_BODIES * alpha * math.sqrt(USED_BINS * 64) * 2900 * math.sqrt(2)
print(f"   with 2,900 on each part instead of the magnitude it would be {loose:.0f}")

# ---------------------------------------------------------------------------
# 4. Illustration, not part of the bound: a full-scale chirp in both bodies
# ---------------------------------------------------------------------------
# Floating-point DFT / 8 of a 12-bit quantized chirp of amplitude 2047, whose
# spectrum is flat, with the estimator's magnitude over the used bins.
import cmath
used = [j for j in range(64) if (int(used_hex, 16) >> j) & 1]
chirp = [complex(round(2047 * math.cos(math.pi * t * t / 64)), round(2047 * math.sin(math.pi * t * t / 64)))
         for t in range(64)]
spectrum = [sum(chirp[t] * cmath.exp(-2j * math.pi * b * t / 64) for t in range(64)) / 8 for b in range(64)]
estimate = sum(max(abs(z.real), abs(z.imag)) + min(abs(z.real), abs(z.imag)) / 2 for z in (spectrum[j] for j in used))
print(f"4. full-scale chirp (illustration): about {LTF_BODIES * estimate:.0f} for two bodies")
sys.exit(0 if total < 2 ** TOTAL_BIT else 1)
