#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eq_model as eq  # noqa: E402


failures = []


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    if not passed:
        failures.append(name)


# SEED TABLE

LISTED_SEEDS = (4067204, 3834792, 3627506, 3441480, 3273603, 3121343, 2982616, 2855696,
                2739137, 2631720, 2532410, 2440322, 2354697, 2274877, 2200291, 2130440)
mismatches = sum(a != b for a, b in zip(eq.SEED_TABLE, LISTED_SEEDS))
report("seed table", mismatches == 0, f"{mismatches} of 16 entries differ from the listed values")


# RECIPROCAL

# Every mantissa u in [2^22, 2^23) is tried, y2 should be close to 2^44 / u.
u = np.arange(1 << 22, 1 << 23, dtype=np.int64)
y2 = eq.reciprocal_mantissa(u)
error = np.abs(u.astype(np.float64) * y2.astype(np.float64) / 2.0**44 - 1.0)
worst = float(error.max())
report("reciprocal", worst < 2.0**-19,
       f"max relative error {worst:.3e} = 2^{np.log2(worst):.2f} over {u.size} mantissas, limit 2^-19")

d_values = [1 << 30, (1 << 30) + 12345, 3 << 40, (1 << 50) - 1, 5 << 20]
worst = 0.0
for d in d_values:
    y, e = eq.reciprocal(d)
    worst = max(worst, abs(d * y / 2.0**(22 + e) - 1.0))
report("reciprocal scaling", worst < 2.0**-19, f"max relative error {worst:.3e} over d below and above 2^22")


# PILOT SEQUENCE

frame = eq.pilot_frame(0xACE1)
distinct = len({symbol.tobytes() for symbol in frame if symbol is not None})
repeats = all(np.array_equal(a, b) for a, b in zip(frame[0::4], eq.pilot_frame(0xACE1)[0::4]))
zero_seed = all(np.array_equal(a, b) for a, b in zip(eq.pilot_frame(0)[0::4], eq.pilot_frame(1)[0::4]))

state = 0xACE1
period = 0
while True:
    state = eq.pilot_step(state)
    period += 1
    if state == 0xACE1 or period > 1 << 16:
        break

# Bit stream form: the register holds bits q[t] to q[t+15] with s[15] = q[t],
# so x_i of subcarrier k at pilot bin g is q[16g + 12 - 4k + i].
q = [(0xACE1 >> (15 - j)) & 1 for j in range(16)]
while len(q) < 16 * 4 * eq.BINS + 16:
    t = len(q) - 16
    q.append(q[t] ^ q[t + 2] ^ q[t + 3] ^ q[t + 5])
expected = np.array([[[[1 - 2 * q[16 * (64 * m + b) + 12 - 4 * k + i] for i in range(4)]
                       for k in range(4)] for b in range(eq.BINS)] for m in range(4)])
mapping = np.array_equal(expected, np.array(frame[0::4]))
report("pilot sequence", distinct == 4 and repeats and zero_seed and period == 65535 and mapping,
       f"{distinct} distinct pilot symbols per frame, frame repeats {repeats}, seed 0 as seed 1 {zero_seed}, "
       f"period {period}, bit stream form agrees {mapping}")


# PACKING

rng = np.random.default_rng(7)
R10_list = []
C16_list = []
for b in range(eq.BINS):
    R10, C16 = eq.correlate(rng.integers(-128, 128, 4), frame[0][b, 0])
    R10_list.append(R10)
    C16_list.append(C16)
beats = eq.readout_beats(R10_list, C16_list, 201)
samples, overrun = eq.unpack_readout(beats)
W = rng.integers(-512, 512, (4, 4)).tolist()
round_trip = (samples == list(zip(R10_list, C16_list)) and overrun == 201
              and all(tag >> 8 == 0 for _, tag in beats[:-1])
              and beats[-1][1] == (201 << 8) | (63 << 2) | 3
              and eq.unpack_coef_word(eq.coef_word_bits(W)) == W)

# Hand-placed fields: R entry 9 is bits 169:153, C entry 15 bit 0 is bit 391, W_33 is bits 159:150.
single = eq.readout_beats([[0] * 9 + [-1]] * 64, [[0] * 15 + [1]] * 64, 0)
placed = ([data for data, _ in single[:4]] == [0, 0x1FFFF << 25, 0, 1 << 7]
          and eq.coef_beats([[0] * 4, [0] * 4, [0] * 4, [0, 0, 0, -1]]) == [0, 0, 0x3FF << 22]
          and eq.pack_fft_bins([[1, 2, 3, -1], [0] * 4, [0] * 4, [0] * 4]) == 0x010203FF
          and eq.pack_cr_data([[0] * 4, [-1, 0, 0, 1], [0] * 4, [0] * 4]) == 0xFFC0000001 << 40
          and eq.equalize(eq.identity(), [127, -128, 5, -6]) == [508, -512, 20, -24])
report("packing", round_trip and placed, f"round trips {round_trip}, hand-placed fields {placed}")


# AVERAGING AND LOADING

averager = eq.Estimator(avg_shift=2)
history = []
for value in (1, 5, -1, 0, 0, 0):
    averager.readout(1, [([value] * 10, [-value] * 16)] * eq.BINS)
    history.append((averager.r_average[1][0][0], averager.c_average[1][0][0]))
for _ in range(14):
    averager.readout(1, [([0] * 10, [0] * 16)] * eq.BINS)
# R falls 45, 33 while C rises -45, -34, since >>> rounds both down. C then sticks at -3.
averaged = (history == [(64, -64), (128, -128), (80, -80), (60, -60), (45, -45), (33, -34)]
            and averager.r_average[1][5][0] == 0 and averager.c_average[1][5][0] == -3
            and averager.n == [0, 15, 0, 0] and averager.pilot_count_reg() == 0xF0)
report("averaging", averaged, f"first six R and C averages {history}, n {averager.n}")

# A flat diagonal R: each R average is 4096 * 64, so bin 30 has R_l = (3 * 2^18 + 4096) I,
# sh = 3 and the inverse must come out near 1 / 790528 on the diagonal.
loaded = eq.Estimator(lam=64)
loaded.readout(2, [([4096, 0, 0, 0, 4096, 0, 0, 4096, 0, 4096], [0] * 16)] * eq.BINS)
decisions = loaded.compute(2)
E, v, valid = loaded.inverse[2][30]
diagonal_error = abs(v[0] * 2.0 ** E * 790528 - 1)
worked = (decisions[30] == ('write', [[0] * 4] * 4) and valid and diagonal_error < 2 ** -10
          and v[0] == v[4] == v[7] == v[9] and v[1] == v[2] == v[3] == v[5] == v[6] == v[8] == 0
          and loaded.snapshot(2, 30)[1] == 1)
report("loading and inverse entry", worked, f"E {E}, v {v}, valid {valid}, diagonal error {diagonal_error:.2e}")


# EQUALISATION OF PILOTS

rng = np.random.default_rng(20240611)
PILOT_SEEDS = (0xACE1, 0x1D2B, 0x0000, 0x7F31, 0xC0DE, 0x5A5A)
pilots = [symbol for seed in PILOT_SEEDS for symbol in eq.pilot_frame(seed) if symbol is not None]

# Channels mix the four components and drift slowly across bins.
bins = np.arange(eq.BINS)
base = np.eye(4) + 0.2 * rng.standard_normal((eq.SUBCARRIERS, 4, 4))
drift = 0.1 * rng.standard_normal((eq.SUBCARRIERS, 4, 4))
phase = np.cos(np.pi * bins / eq.BINS)
H = base[:, None] + drift[:, None] * phase[None, :, None, None]
clean = np.einsum('kbij,pbkj->pbki', H, np.array(pilots, dtype=np.float64))
H *= 64.0 / np.sqrt(np.mean(clean**2))
condition = max(np.linalg.cond(H[k, b]) for k in range(eq.SUBCARRIERS) for b in range(eq.BINS))

noise = 0.5 * rng.standard_normal((len(pilots), eq.BINS, eq.SUBCARRIERS, 4))
received = np.rint(np.einsum('kbij,pbkj->pbki', H, np.array(pilots, dtype=np.float64)) + noise)
clipped = int(np.count_nonzero(np.abs(received) > 127))
received = np.clip(received, -128, 127).astype(np.int64)

estimator = eq.Estimator()
for p, pilot in enumerate(pilots):
    for k in range(eq.SUBCARRIERS):
        samples = [eq.correlate(received[p, b, k], pilot[b, k]) for b in range(eq.BINS)]
        estimator.readout(k, samples)
results = [estimator.compute(k) for k in range(eq.SUBCARRIERS)]

written = sum(kind == 'write' for per_lane in results for kind, _ in per_lane)
saturated = sum(w in (-512, 511) for per_lane in results for kind, W in per_lane
                if kind == 'write' for row in W for w in row)
squares = []
for p in range(len(pilots) - 4, len(pilots)):
    for k in range(eq.SUBCARRIERS):
        for b in range(eq.BINS):
            W = results[k][b][1] if results[k][b][0] == 'write' else eq.identity()
            y = eq.equalize(W, received[p, b, k])
            squares.extend((y[i] - 128 * pilots[p][b, k, i]) ** 2 for i in range(4))
rms = float(np.sqrt(np.mean(squares))) / 128
report("equalised pilots", rms < 0.05 and written == eq.SUBCARRIERS * eq.BINS,
       f"RMS error {rms:.4f} of 128 over the last 4 of {len(pilots)} pilots, "
       f"{written} of 256 bin pairs written, {saturated} saturated W entries, "
       f"worst channel condition {condition:.1f}, {clipped} clipped samples")

# The v field keeps only about 11 bits here, because its scale follows the determinant.
worst = 0.0
smallest = 1 << 17
for k in range(eq.SUBCARRIERS):
    for b in range(eq.BINS):
        S_R, _ = eq.smooth(estimator.r_average[k], estimator.c_average[k], b)
        exact = np.linalg.inv(np.array(eq.symmetric(eq.load(S_R, estimator.lam)), dtype=np.float64))
        E, v, _ = estimator.inverse[k][b]
        fixed = np.array(eq.symmetric(v), dtype=np.float64) * 2.0**E
        worst = max(worst, np.abs(fixed - exact).max() / np.abs(exact).max())
        smallest = min(smallest, max(abs(value) for value in v))
report("inverse", worst < 2.0**-10,
       f"max error of v 2^E against a float inverse {worst:.2e} of its largest entry, "
       f"largest |v| of a bin pair at least {smallest}")

cross = [estimator.compute(k, cross_only=True) for k in range(eq.SUBCARRIERS)]
differ = sum(cross[k][b] != results[k][b] for k in range(eq.SUBCARRIERS) for b in range(eq.BINS))
report("cross-only refresh", estimator.full_done and differ == 0,
       f"{differ} of 256 bin pairs differ from the full refresh on unchanged averages")


# DETERMINANT FLOOR

def floor_run(received_pilots, lam, det_floor=16):
    trial = eq.Estimator(lam=lam, det_floor=det_floor)
    for p, pilot in enumerate(pilots[:len(received_pilots)]):
        samples = [eq.correlate(received_pilots[p][b], pilot[b, 0]) for b in range(eq.BINS)]
        trial.readout(0, samples)
    decisions = trial.compute(0)
    largest = 0
    for b in range(eq.BINS):
        S_R, _ = eq.smooth(trial.r_average[0], trial.c_average[0], b)
        a, _ = eq.normalize(eq.load(S_R, lam))
        largest = max(largest, eq.determinant(*eq.minors(a)))
    kept = sum(kind == 'keep' for kind, _ in decisions)
    return kept, trial.floor_count, largest


threshold = 1 << (46 - 16)
zeros = np.zeros((6, eq.BINS, 4), dtype=np.int64)
kept, counted, largest = floor_run(zeros, lam=0)
report("floor, all-zero input", kept == 64 and counted == 64,
       f"{kept} of 64 kept, FLOOR_COUNT {counted}, largest d {largest}")

kept, counted, largest = floor_run(zeros, lam=0, det_floor=63)
report("floor, all-zero input, DET_FLOOR 63", kept == 64 and counted == 64,
       f"{kept} of 64 kept, FLOOR_COUNT {counted}, largest d {largest}")

# Row 3 of the channel is the sum of rows 0 and 1, so R has rank 3 exactly.
mixing = np.rint(24 * (np.eye(4) + 0.3 * rng.standard_normal((4, 4))))
mixing[3] = mixing[0] + mixing[1]
singular = np.einsum('ij,pbj->pbi', mixing, np.array([pilot[:, 0] for pilot in pilots[:6]]))
assert np.abs(singular).max() <= 127
kept, counted, largest = floor_run(singular.astype(np.int64), lam=0)
report("floor, rank-deficient R", kept == 64 and counted == 64,
       f"{kept} of 64 kept, FLOOR_COUNT {counted}, largest d {largest}, floor {threshold}")


# WEAKNESSES OF THE SPECIFIED NUMERICS

kept, counted, largest = floor_run(zeros, lam=64)
report("floor, all-zero input, LAMBDA 64", kept == 64 and counted == 64,
       f"{kept} of 64 kept, FLOOR_COUNT {counted}, largest d {largest} (the signal test floors them)")

# A negative average stops between -1 and -(2^s - 1) instead of reaching 0, because >>> rounds down.
for lam in (0, 64):
    residue = eq.Estimator(lam=lam)
    for p in range(86):
        if p < 6:
            received_pilot = [[40, -40, 0, 0] if (b + p) % 2 else [0, 0, 30, -30] for b in range(eq.BINS)]
        else:
            received_pilot = [[0, 0, 0, 0]] * eq.BINS
        residue.readout(0, [eq.correlate(received_pilot[b], pilots[0][b, 0]) for b in range(eq.BINS)])
    decisions = residue.compute(0)
    W_values = [w for kind, W in decisions if kind == 'write' for row in W for w in row]
    print(f"NOTE  80 all-zero pilots after 6 with signal, LAMBDA {lam}: R average residue "
          f"{residue.r_average[0][10]}, {len(W_values) // 16} of 64 written, "
          f"W from {min(W_values, default=0)} to {max(W_values, default=0)}")

if failures:
    print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
    sys.exit(1)
print("all checks passed")
