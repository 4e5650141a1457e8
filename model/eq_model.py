import numpy as np


# PUBLIC API

def pilot_frame(seed):
    state = seed & 0xFFFF or 1
    frame = []

    for symbol in range(SYMBOLS_PER_FRAME):
        if symbol % PILOT_SPACING:
            frame.append(None)
            continue
        pilot = np.empty((BINS, SUBCARRIERS, 4), dtype=np.int64)
        for b in range(BINS):
            for k in range(SUBCARRIERS):
                for i in range(4):
                    pilot[b, k, i] = -1 if (state >> (4 * k + 3 - i)) & 1 else 1
            state = pilot_advance(state, 16)
        frame.append(pilot)

    return frame


def equalize(W, r):
    return [sat(rnd(sum(int(W[i][j]) * int(r[j]) for j in range(4)), OUT_SHIFT), OUT_WIDTH)
            for i in range(4)]


def correlate(r, x):
    r = [int(value) for value in r]
    x = [int(value) for value in x]
    R10 = [r[i] * r[j] for i, j in R_PAIRS]
    C16 = [x[i] * r[j] for i in range(4) for j in range(4)]
    return R10, C16


def readout_beats(R10_list, C16_list, overrun):
    beats = []
    for b in range(BINS):
        word = readout_word_bits(R10_list[b], C16_list[b])
        for t in range(ACCUM_BEATS):
            count = overrun & 0xFF if (b, t) == (BINS - 1, ACCUM_BEATS - 1) else 0
            tag = (count << 8) | (b << 2) | t
            beats.append(((word >> (128 * t)) & MASK128, tag))
    return beats


class Estimator:

    def __init__(self, avg_shift=2, lam=64, det_floor=16):
        self.avg_shift = avg_shift
        self.lam = lam
        self.det_floor = det_floor
        self.reset()

    def reset(self):
        self.r_average = [[[0] * R_ENTRIES for _ in range(BINS)] for _ in range(SUBCARRIERS)]
        self.c_average = [[[0] * C_ENTRIES for _ in range(BINS)] for _ in range(SUBCARRIERS)]
        self.n = [0] * SUBCARRIERS
        self.overrun = [0] * SUBCARRIERS
        self.floor_count = 0
        self.refresh_count = 0
        self.full_done = False
        self.inverse = [[(0, (0,) * R_ENTRIES, False) for _ in range(BINS)]
                        for _ in range(SUBCARRIERS)]
        self._full_round = set()

    def readout(self, k, samples, overrun=0):
        assert len(samples) == BINS
        shift = self.avg_shift & 0x7
        first = self.n[k] == 0

        for b, (R10, C16) in enumerate(samples):
            self.r_average[k][b] = average_update(self.r_average[k][b], R10, shift, first,
                                                  R_SAMPLE_WIDTH, R_AVG_WIDTH)
            self.c_average[k][b] = average_update(self.c_average[k][b], C16, shift, first,
                                                  C_SAMPLE_WIDTH, C_AVG_WIDTH)

        self.n[k] = min(self.n[k] + 1, PILOT_COUNT_MAX)
        self.overrun[k] = overrun & 0xFF

    def compute(self, k, cross_only=False):
        cross = cross_only and self.full_done
        if k == 0:
            self._full_round = set()
        results = []

        for b in range(BINS):
            S_R, C_s = smooth(self.r_average[k], self.c_average[k], b)

            if cross:
                E, v, valid = self.inverse[k][b]
                if valid:
                    results.append(('write', coefficients(C_s, E, v)))
                else:
                    results.append(('keep', None))
                continue

            a, sh = normalize(load(S_R, self.lam & 0xFFFF))
            s, c = minors(a)
            d = determinant(s, c)
            if no_signal(S_R, self.lam & 0xFFFF) or below_floor(d, self.det_floor):
                self.floor_count = min(self.floor_count + 1, FLOOR_COUNT_MAX)
                results.append(('keep', None))
                continue

            adj = adjugate(a, s, c)
            y2, e = reciprocal(d)
            E, v = inverse(adj, y2, e, sh)
            self.inverse[k][b] = (E, v, True)
            results.append(('write', coefficients(C_s, E, v)))

        if not cross:
            self._full_round.add(k)
        if k == SUBCARRIERS - 1:
            if self._full_round == set(range(SUBCARRIERS)):
                self.full_done = True
            self.refresh_count = (self.refresh_count + 1) & 0xFFFF
        return results

    def refresh_ready(self):
        return all(count >= REFRESH_MIN_PILOTS for count in self.n)

    def pilot_count_reg(self):
        return sum(count << (4 * k) for k, count in enumerate(self.n))

    def inverse_entry_bits(self, k, b):
        E, v, _ = self.inverse[k][b]
        return inverse_entry_bits(E, v)

    def snapshot(self, k, b):
        bits = self.inverse_entry_bits(k, b)
        words = [(bits >> (16 * w)) & 0xFFFF for w in range(12)]
        return words, int(self.inverse[k][b][2])

    def average_word_bits(self, k, b):
        return average_word_bits(self.r_average[k][b], self.c_average[k][b])

    @staticmethod
    def coef_word_bits(W):
        return coef_word_bits(W)


def identity():
    return [[COEF_ONE if i == j else 0 for j in range(4)] for i in range(4)]


# SIZES AND FORMATS

SUBCARRIERS = 4
BINS = 64
SYMBOLS_PER_FRAME = 16
PILOT_SPACING = 4

SAMPLE_WIDTH = 8
COEF_WIDTH = 10
OUT_WIDTH = 10
OUT_SHIFT = 6
COEF_ONE = 256

R_ENTRIES = 10
C_ENTRIES = 16
R_SAMPLE_WIDTH = 17
C_SAMPLE_WIDTH = 9
R_AVG_WIDTH = 24
C_AVG_WIDTH = 16
AVG_FRACTION = 6
C_SMOOTH_WIDTH = 18
MULT_WIDTH = 24
DET_WIDTH = 51
INV_ENTRY_WIDTH = 18
INV_EXP_WIDTH = 8

ACCUM_BEATS = 4
COEF_BEATS = 3
MASK128 = (1 << 128) - 1
MASK64 = (1 << 64) - 1

PILOT_COUNT_MAX = 15
FLOOR_COUNT_MAX = 0xFFFF
REFRESH_MIN_PILOTS = 4

R_PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))
R_INDEX = {pair: e for e, pair in enumerate(R_PAIRS)}
COLUMN_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


# FIXED-POINT PRIMITIVES

def rnd(x, n):
    assert n >= 1
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def fits(x, width):
    return -(1 << (width - 1)) <= x < (1 << (width - 1))


def to_field(x, width):
    assert fits(x, width), (x, width)
    return x & ((1 << width) - 1)


def from_field(bits, width):
    bits &= (1 << width) - 1
    return bits - (1 << width) if bits >> (width - 1) else bits


# PILOT SEQUENCE

def pilot_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def pilot_advance(state, steps):
    for _ in range(steps):
        state = pilot_step(state)
    return state


def pilot_nibble(x):
    return sum(1 << (3 - i) for i in range(4) if x[i] < 0)


# PORT PACKING

def pack_bin_pair(r):
    return sum(to_field(int(r[i]), SAMPLE_WIDTH) << (24 - 8 * i) for i in range(4))


def unpack_bin_pair(bits):
    return [from_field(bits >> (24 - 8 * i), SAMPLE_WIDTH) for i in range(4)]


def pack_result(y):
    return sum(to_field(int(y[i]), OUT_WIDTH) << (30 - 10 * i) for i in range(4))


def unpack_result(bits):
    return [from_field(bits >> (30 - 10 * i), OUT_WIDTH) for i in range(4)]


def pack_fft_bins(r_per_subcarrier):
    return sum(pack_bin_pair(r) << (32 * k) for k, r in enumerate(r_per_subcarrier))


def pack_cr_data(y_per_subcarrier):
    return sum(pack_result(y) << (40 * k) for k, y in enumerate(y_per_subcarrier))


# READOUT WORD

def readout_word_bits(R10, C16):
    word = 0
    for e in range(R_ENTRIES):
        word |= to_field(int(R10[e]), R_SAMPLE_WIDTH) << (17 * e)
    for e in range(C_ENTRIES):
        word |= to_field(int(C16[e]), C_SAMPLE_WIDTH) << (256 + 9 * e)
    return word


def unpack_readout(beats):
    samples = []
    for b in range(BINS):
        word = 0
        for t in range(ACCUM_BEATS):
            data, tag = beats[ACCUM_BEATS * b + t]
            assert (tag & 0xFF) == (b << 2) | t, (b, t, tag)
            word |= data << (128 * t)
        R10 = [from_field(word >> (17 * e), R_SAMPLE_WIDTH) for e in range(R_ENTRIES)]
        C16 = [from_field(word >> (256 + 9 * e), C_SAMPLE_WIDTH) for e in range(C_ENTRIES)]
        samples.append((R10, C16))
    overrun = beats[-1][1] >> 8
    return samples, overrun


# AVERAGING

def average_update(average, sample, shift, first, sample_width, average_width):
    updated = []
    for old, x in zip(average, sample):
        x = int(x)
        assert fits(x, sample_width), (x, sample_width)
        x6 = x << AVG_FRACTION
        new = x6 if first else old + ((x6 - old) >> shift)
        assert fits(new, average_width)
        updated.append(new)
    return updated


def average_word_bits(r_average, c_average):
    word = 0
    for e in range(R_ENTRIES):
        word |= to_field(r_average[e], R_AVG_WIDTH) << (24 * e)
    for e in range(C_ENTRIES):
        word |= to_field(c_average[e], C_AVG_WIDTH) << (240 + 16 * e)
    return word


# SMOOTHING AND LOADING

def smooth(r_averages, c_averages, b):
    neighbours = [n for n in (b - 1, b, b + 1) if 0 <= n < BINS]
    S_R = [sum(r_averages[n][e] for n in neighbours) for e in range(R_ENTRIES)]
    C_s = [sum(c_averages[n][e] for n in neighbours) for e in range(C_ENTRIES)]
    assert all(fits(value, C_SMOOTH_WIDTH) for value in C_s)
    return S_R, C_s


def load(S_R, lam):
    R_l = list(S_R)
    for i in range(4):
        R_l[R_INDEX[(i, i)]] += (lam << AVG_FRACTION)
    assert all(fits(value, R_AVG_WIDTH) for value in R_l)
    return R_l


def symmetric(entries10):
    return [[entries10[R_INDEX[(min(i, j), max(i, j))]] for j in range(4)] for i in range(4)]


# NORMALISATION

def normalize(R_l):
    m = max(R_l[R_INDEX[(i, i)]] for i in range(4))
    p = m.bit_length() - 1 if m > 0 else 0
    sh = 22 - p
    assert sh >= 0
    a = symmetric([sat(value << sh, MULT_WIDTH) for value in R_l])
    return a, sh


# MINORS, DETERMINANT AND FLOOR

def minors(a):
    s = {}
    c = {}
    for j, l in COLUMN_PAIRS:
        s[(j, l)] = sat(rnd(a[0][j] * a[1][l] - a[0][l] * a[1][j], 23), MULT_WIDTH)
        c[(j, l)] = sat(rnd(a[2][j] * a[3][l] - a[2][l] * a[3][j], 23), MULT_WIDTH)
    return s, c


def determinant(s, c):
    d = (s[(0, 1)] * c[(2, 3)] - s[(0, 2)] * c[(1, 3)] + s[(0, 3)] * c[(1, 2)]
         + s[(1, 2)] * c[(0, 3)] - s[(1, 3)] * c[(0, 2)] + s[(2, 3)] * c[(0, 1)])
    assert fits(d, DET_WIDTH)
    return d


def no_signal(S_R, lam):
    # The loading alone would pass the determinant test, so a bin pair
    # whose signal is no stronger than the loading is floored here.
    m_s = max(S_R[R_INDEX[(i, i)]] for i in range(4))
    return m_s <= (lam << AVG_FRACTION)


def below_floor(d, det_floor):
    # DET_FLOOR above 46 puts the threshold below 1, so only d <= 0 is floored.
    exponent = 46 - (det_floor & 0x3F)
    if d <= 0:
        return True
    return exponent >= 0 and d < (1 << exponent)


# ADJUGATE

def adjugate(a, s, c):
    adj = []
    for i, j in R_PAIRS:
        k0, k1, k2 = [column for column in range(4) if column != j]
        if i < 2:
            q = 1 - i
            pair = c
        else:
            q = 5 - i
            pair = s
        T = a[q][k0] * pair[(k1, k2)] - a[q][k1] * pair[(k0, k2)] + a[q][k2] * pair[(k0, k1)]
        sign = -1 if (i + j) & 1 else 1
        adj.append(sat(rnd(sign * T, 23), MULT_WIDTH))
    return adj


# RECIPROCAL

SEED_TABLE = tuple(((1 << 27) + (33 + 2 * n) // 2) // (33 + 2 * n) for n in range(16))
SEED_ARRAY = np.array(SEED_TABLE, dtype=np.int64)


def reciprocal_mantissa(u):
    # Works on Python ints and on int64 arrays, every product stays below 2^46.
    y0 = SEED_ARRAY[(u >> 18) & 0xF]
    y1 = rnd(y0 * ((1 << 23) - rnd(u * y0, 22)), 22)
    y2 = rnd(y1 * ((1 << 23) - rnd(u * y1, 22)), 22)
    return y2


def reciprocal(d):
    assert d > 0
    e = d.bit_length() - 1
    u = d >> (e - 22) if e >= 22 else d << (22 - e)
    return int(reciprocal_mantissa(u)), e


# INVERSE

def inverse(adj, y2, e, sh):
    v = tuple(sat(rnd(value * y2, 29), INV_ENTRY_WIDTH) for value in adj)
    E = 7 - e + sh
    assert fits(E, INV_EXP_WIDTH)
    return E, v


def inverse_entry_bits(E, v):
    bits = 0
    for e in range(R_ENTRIES):
        bits |= to_field(v[e], INV_ENTRY_WIDTH) << (18 * e)
    return bits | (to_field(E, INV_EXP_WIDTH) << 180)


def unpack_inverse_entry(bits):
    v = tuple(from_field(bits >> (18 * e), INV_ENTRY_WIDTH) for e in range(R_ENTRIES))
    return from_field(bits >> 180, INV_EXP_WIDTH), v


# COEFFICIENTS

def coefficients(C_s, E, v):
    V = symmetric(v)
    z = E + 13
    W = []
    for i in range(4):
        row = []
        for j in range(4):
            P = sum(C_s[4 * i + l] * V[l][j] for l in range(4))
            row.append(sat(P << z, COEF_WIDTH) if z >= 0 else sat(rnd(P, -z), COEF_WIDTH))
        W.append(row)
    return W


def coef_word_bits(W):
    return sum(to_field(int(W[i][j]), COEF_WIDTH) << (10 * (4 * i + j))
               for i in range(4) for j in range(4))


def coef_beats(W):
    word = coef_word_bits(W)
    return [(word >> (64 * t)) & MASK64 for t in range(COEF_BEATS)]


def unpack_coef_word(bits):
    return [[from_field(bits >> (10 * (4 * i + j)), COEF_WIDTH) for j in range(4)]
            for i in range(4)]
