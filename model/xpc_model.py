import sys
from collections import namedtuple
from math import isqrt, log10

TAPS = 4
ELEMENTS = 16
BINS = 64
FIRS = 4                    # HH, HV, VH, VV
BEATS_PER_FRAME = 8
MEASUREMENT_BEATS = ELEMENTS * BINS

DOWNLINK = 0
UPLINK = 1

MEASUREMENT = 0x01
CONFIGURATION = 0x02

CTRL = 0x00
ELEMENT_MASK = 0x01
PILOT_LO = 0x02
PILOT_HI = 0x03

UNIT_RESIDUAL = 16384
UNIT_TAP = 1024
CIRCLE_BITS = 30            # hardware responses, not the engine twiddles


# NUMBER FORMATS

def rhe(v, k):
    if k == 0:
        return v
    quotient = v >> k
    remainder = v - (quotient << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(v, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, v))


def mag(v):
    return v if v >= 0 else -v - 1


def bitlen(a):
    return a.bit_length()


def norm(values, e):
    a = 0
    for v in values:
        a |= mag(v)
    s = bitlen(a) - 14
    if e + s < 0:
        s = -e
    if e + s > 31:
        s = 31 - e

    # A clamp at the top can make s negative with the set still too wide,
    # so the left shift saturates as well.
    if s >= 0:
        mantissas = [sat(v >> s, 15) for v in values]
    else:
        mantissas = [sat(v << -s, 15) for v in values]
    return mantissas, e + s


# COMPLEX INTEGERS

def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def conj(x):
    return (x[0], -x[1])


def rotate(x, quarter_turns):
    i, q = x
    turns = quarter_turns % 4
    if turns == 1:
        return (-q, i)
    if turns == 2:
        return (-i, -q)
    if turns == 3:
        return (q, -i)
    return (i, q)


def complex_length(x):
    return bitlen(mag(x[0]) | mag(x[1]))


def matrix_product(x, y):
    return [
        cadd(cmul(x[0], y[0]), cmul(x[1], y[2])),
        cadd(cmul(x[0], y[1]), cmul(x[1], y[3])),
        cadd(cmul(x[2], y[0]), cmul(x[3], y[2])),
        cadd(cmul(x[2], y[1]), cmul(x[3], y[3])),
    ]


# BFP MATRICES

Bfp = namedtuple("Bfp", "entries exponent")

IDENTITY = Bfp(((8192, 0), (0, 0), (0, 0), (8192, 0)), 15)


def normalize(entries, e):
    flat = [part for entry in entries for part in entry]
    mantissas, exponent = norm(flat, e)
    grouped = tuple((mantissas[2 * k], mantissas[2 * k + 1]) for k in range(4))
    return Bfp(grouped, exponent)


def pack_bfp(matrix):
    word = 0
    fields = [part for entry in matrix.entries for part in entry]
    for index, field in enumerate(fields):
        word |= (field & 0x7fff) << (15 * index)
    return word | (matrix.exponent << 120)


def unpack_bfp(word):
    fields = [signed((word >> (15 * index)) & 0x7fff, 15) for index in range(8)]
    entries = tuple((fields[2 * k], fields[2 * k + 1]) for k in range(4))
    return Bfp(entries, (word >> 120) & 31)


def signed(field, width):
    return field - (1 << width) if field >> (width - 1) else field


def bfp_value(matrix):
    scale = 2.0 ** (matrix.exponent - 28)
    return [complex(i, q) * scale for i, q in matrix.entries]


# TWIDDLES

PRECISION = 96


# The circle is built from integer square roots rather than math.cos, so the
# tables and every vector derived from them do not depend on the host libm.
def circle_table():
    one = 1 << PRECISION
    cosine = 0
    for _ in range(4):
        cosine = isqrt((one + cosine) << (PRECISION - 1))
    sine = isqrt(one * one - cosine * cosine)

    table = []
    x, y = one, 0
    for _ in range(BINS):
        table.append((x, y))
        x, y = (x * cosine - y * sine) >> PRECISION, (x * sine + y * cosine) >> PRECISION
    return table


CIRCLE = circle_table()


def unit_circle(k, bits):
    x, y = CIRCLE[k % BINS]
    return (rhe(x, PRECISION - bits), rhe(y, PRECISION - bits))


TWIDDLES = [unit_circle(k, 14) for k in range(BINS)]


def frequency_response(fir, b, bits=CIRCLE_BITS):
    total = (0, 0)
    for delay, tap in enumerate(fir):
        total = cadd(total, cmul(tap, conj(unit_circle(b * delay, bits))))
    return total


# DEROTATION AND NORMALIZATION

def derotate(entry, pilot):
    return rotate(entry, -pilot)


def residual(captured, pilot):
    return normalize([derotate(entry, pilot) for entry in captured], 14)


# INVERSE

def determinant(matrix):
    a, b, c, d = matrix.entries
    return csub(cmul(a, d), cmul(b, c))


def singular(d0):
    return complex_length(d0) < 15


def reciprocal_seed(x):
    i = (x >> 10) & 31
    return (1 << 21) // (65 + 2 * i)


def newton_step(x, y0):
    t = x * y0
    u = ((1 << 31) - t) >> 15
    return (y0 * u) >> 15


def invert(matrix):
    d0 = determinant(matrix)
    if singular(d0):
        return None

    sd = complex_length(d0) - 14
    d = (d0[0] >> sd, d0[1] >> sd)
    p = d[0] * d[0] + d[1] * d[1]
    kp = bitlen(p) - 1
    x = p >> (kp - 15)
    y1 = newton_step(x, reciprocal_seed(x))

    w0 = cmul(conj(d), (y1, 0))
    sw = complex_length(w0) - 14
    w = (w0[0] >> sw, w0[1] >> sw)

    a, b, c, d = matrix.entries
    adjugate = [d, (-b[0], -b[1]), (-c[0], -c[1]), a]
    products = [cmul(entry, w) for entry in adjugate]
    return normalize(products, sw - kp - sd - matrix.exponent + 41)


# CORRECTION UPDATE

def multiply(x, y):
    return normalize(matrix_product(x.entries, y.entries), x.exponent + y.exponent - 28)


def update_correction(correction, inverse, direction):
    if direction == DOWNLINK:
        return multiply(correction, inverse)
    return multiply(inverse, correction)


# SMOOTHING

SMOOTHING_WEIGHTS = (1, 4, 6, 4, 1)


def to_fixed(z, em):
    if em >= 16:
        return sat(z << (em - 16), 24)
    return sat(z >> (16 - em), 24)


def smooth(corrections, b):
    neighbours = [corrections[min(max(b + k, 0), BINS - 1)] for k in range(-2, 3)]
    em = max(matrix.exponent for matrix in neighbours)

    smoothed = []
    for entry in range(4):
        zi = 0
        zq = 0
        for weight, matrix in zip(SMOOTHING_WEIGHTS, neighbours):
            shift = em - matrix.exponent
            i, q = matrix.entries[entry]
            zi += weight * (i >> shift)
            zq += weight * (q >> shift)
        smoothed.append((to_fixed(zi, em), to_fixed(zq, em)))
    return smoothed


# PROJECTION AND TAP ROUNDING

def project(smoothed, taps):
    accumulators = []
    for fir in range(FIRS):
        row = []
        for n in range(taps):
            acc = (0, 0)
            for b in range(BINS):
                acc = cadd(acc, cmul(smoothed[b][fir], TWIDDLES[(b * n) % BINS]))
            row.append(acc)
        accumulators.append(row)
    return accumulators


def round_tap(acc):
    return (sat(rhe(acc[0], 26), 12), sat(rhe(acc[1], 26), 12))


def fit_taps(corrections, taps=TAPS):
    smoothed = [smooth(corrections, b) for b in range(BINS)]
    return [[round_tap(acc) for acc in row] for row in project(smoothed, taps)]


# Q2.10 taps on Q1.14 twiddles put one at 2^24, and the start exponent of 4
# lifts that to the unit of the BFP word.
# The response is kept at the taps' own scale, exponent 18 (1.0 is 1024),
# rounded half up. Twelve-bit taps keep it inside 15 bits for N up to 5.
RESPONSE_EXPONENT = 18
RESPONSE_SHIFT = 14


def tap_response(firs, b):
    half = 1 << (RESPONSE_SHIFT - 1)
    entries = tuple(
        ((i + half) >> RESPONSE_SHIFT, (q + half) >> RESPONSE_SHIFT)
        for i, q in (frequency_response(fir, b, 14) for fir in firs)
    )
    return Bfp(entries, RESPONSE_EXPONENT)


def identity_taps(taps=TAPS):
    firs = []
    for fir in range(FIRS):
        row = [(0, 0)] * taps
        if fir in (0, 3):
            row[0] = (UNIT_TAP, 0)
        firs.append(row)
    return firs


def pack_fir(fir):
    word = 0
    for n, (i, q) in enumerate(fir):
        word |= (((q & 0xfff) << 12) | (i & 0xfff)) << (24 * n)
    return word


# SAMPLE PATH

def butterfly_sums(bank, frames, taps=TAPS):
    lines = [[[(0, 0)] * taps for _ in range(2)] for _ in range(ELEMENTS)]
    sums = []
    for frame in frames:
        outputs = []
        for e in range(ELEMENTS):
            line = lines[e]
            for q in range(2):
                line[q] = [frame[e][q]] + line[q][:-1]

            element = []
            for p in range(2):
                total = (0, 0)
                for q in range(2):
                    for tap, sample in zip(bank[e][2 * p + q], line[q]):
                        total = cadd(total, cmul(tap, sample))
                element.append(total)
            outputs.append(element)
        sums.append(outputs)
    return sums


def round_sample(total):
    return (sat(rhe(total[0], 10), 16), sat(rhe(total[1], 10), 16))


def correct_frames(bank, frames, taps=TAPS):
    return [
        [[round_sample(total) for total in element] for element in frame]
        for frame in butterfly_sums(bank, frames, taps)
    ]


def pack_sample_beat(frame, k):
    word = 0
    for half in range(2):
        h, v = frame[2 * k + half]
        fields = (h[0], h[1], v[0], v[1])
        for index, field in enumerate(fields):
            word |= (field & 0xffff) << (64 * half + 16 * index)
    return word


def frame_beats(frames):
    return [(int(k == 0), pack_sample_beat(frame, k)) for frame in frames for k in range(BEATS_PER_FRAME)]


# LOOPBACK PACKETS

def measurement_packet(direction, captured, fill=0):
    header = (MEASUREMENT << 120) | (fill & ((1 << 120) - 2)) | direction
    beats = [(0, header)]
    for e in range(ELEMENTS):
        for b in range(BINS):
            word = 0
            for index, (i, q) in enumerate(captured[e][b]):
                word |= ((i & 0xffff) | ((q & 0xffff) << 16)) << (32 * index)
            beats.append((0, word))
    beats[-1] = (1, beats[-1][1])
    return beats


def configuration_packet(writes, fill=0):
    beats = [(0, (CONFIGURATION << 120) | (fill & ((1 << 120) - 1)))]
    ignored = fill & (((1 << 56) - 1) << 64)
    for address, data in writes:
        beats.append((0, (address << 120) | ignored | (data & ((1 << 64) - 1))))
    beats[-1] = (1, beats[-1][1])
    return beats


def pilot_words(pilots):
    low = 0
    high = 0
    for b in range(32):
        low |= pilots[b] << (2 * b)
        high |= pilots[32 + b] << (2 * b)
    return low, high


def unpack_measurement_beat(word):
    entries = []
    for index in range(4):
        field = word >> (32 * index)
        entries.append((signed(field & 0xffff, 16), signed((field >> 16) & 0xffff, 16)))
    return entries


# LOOPBACK MEASUREMENT

def loop_residual(response, response_bits, firs, b, direction):
    applied = [frequency_response(fir, b) for fir in firs]
    if direction == DOWNLINK:
        product = matrix_product(response, applied)
    else:
        product = matrix_product(applied, response)
    shift = response_bits + CIRCLE_BITS + bitlen(UNIT_TAP) - 1 - 14
    return [(rhe(i, shift), rhe(q, shift)) for i, q in product]


def capture(entries, pilot):
    return [(sat(i, 16), sat(q, 16)) for i, q in (rotate(entry, pilot) for entry in entries)]


def product_values(x, y):
    return [
        x[0] * y[0] + x[1] * y[2],
        x[0] * y[1] + x[1] * y[3],
        x[2] * y[0] + x[3] * y[2],
        x[2] * y[1] + x[3] * y[3],
    ]


def identity_error(values):
    return max(abs(value - target) for value, target in zip(values, (1, 0, 0, 1)))


def loop_error(response, correction, direction):
    if direction == DOWNLINK:
        return identity_error(product_values(response, correction))
    return identity_error(product_values(correction, response))


def tap_values(firs, b):
    return [complex(*frequency_response(fir, b, 14)) / (UNIT_TAP * 16384) for fir in firs]


def decibels(error):
    return 20 * log10(max(error, 1e-12))


# RANDOM NUMBERS

# Splitmix64 keeps the vectors independent of the Python release.
class Random64:

    def __init__(self, seed):
        self.state = seed & ((1 << 64) - 1)

    def next(self):
        self.state = (self.state + 0x9e3779b97f4a7c15) & ((1 << 64) - 1)
        z = self.state
        z = ((z ^ (z >> 30)) * 0xbf58476d1ce4e5b9) & ((1 << 64) - 1)
        z = ((z ^ (z >> 27)) * 0x94d049bb133111eb) & ((1 << 64) - 1)
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]


# CALIBRATOR

class Calibrator:

    def __init__(self, taps=TAPS):
        self.taps_per_fir = taps
        self.corrections = [[[IDENTITY] * BINS for _ in range(ELEMENTS)] for _ in range(2)]
        self.taps = [[identity_taps(taps) for _ in range(ELEMENTS)] for _ in range(2)]
        self.update_enable = 1
        self.error = 0
        self.staged_mask = 0xffff
        self.staged_pilots = [0] * BINS

    def receive(self, beats):
        packet = []
        for last, data in beats:
            packet.append(data)
            if last:
                self.receive_packet(packet)
                packet = []

    def receive_packet(self, words):
        kind = (words[0] >> 120) & 0xff
        if kind == CONFIGURATION:
            self.configure(words[1:])
        elif kind == MEASUREMENT:
            self.measure(words[0] & 1, words[1:])
        else:
            self.error = 1

    def configure(self, payload):
        enable = self.update_enable
        clear = 0
        raised_last = 0
        for index, word in enumerate(payload):
            address = (word >> 120) & 0xff
            data = word & ((1 << 64) - 1)
            if address == CTRL:
                enable = data & 1
                clear = (data >> 1) & 1
            elif address == ELEMENT_MASK:
                self.staged_mask = data & 0xffff
            elif address in (PILOT_LO, PILOT_HI):
                first = 0 if address == PILOT_LO else 32
                for b in range(32):
                    self.staged_pilots[first + b] = (data >> (2 * b)) & 3
            elif index == len(payload) - 1:
                raised_last = 1
            else:
                self.error = 1

        # An error raised by the last beat wins over a clear in that beat.
        self.update_enable = enable
        if clear:
            self.error = 0
        self.error |= raised_last

    def measure(self, direction, payload):
        if len(payload) != MEASUREMENT_BEATS:
            self.error = 1
            return None
        if not self.update_enable:
            return None
        captured = [
            [unpack_measurement_beat(payload[e * BINS + b]) for b in range(BINS)]
            for e in range(ELEMENTS)
        ]
        return self.update(direction, captured, self.staged_pilots, self.staged_mask)

    def update(self, direction, captured, pilots, mask):
        pilots = list(pilots)
        singular_bins = []
        for e in range(ELEMENTS):
            if not (mask >> e) & 1:
                continue

            stored = self.corrections[direction][e]
            corrections = []
            measured = False
            for b in range(BINS):
                inverse = invert(residual(captured[e][b], pilots[b]))
                if inverse is None:
                    singular_bins.append((e, b))
                    corrections.append(stored[b])
                else:
                    measured = True
                    corrections.append(update_correction(stored[b], inverse, direction))

            # With no bin measured, a new fit would only smooth the stored
            # response again, so the element keeps its taps.
            if not measured:
                continue

            taps = fit_taps(corrections, self.taps_per_fir)
            self.taps[direction][e] = taps

            # The loopback sees the taps, not the per-bin correction, so the
            # taps' response is stored. Any part of the correction that the fit
            # drops would otherwise grow with every update.
            self.corrections[direction][e] = [tap_response(taps, b) for b in range(BINS)]

        if singular_bins:
            self.error = 1
        return singular_bins


# SELF-CHECKS

def check_identity():
    unit = [(UNIT_RESIDUAL, 0), (0, 0), (0, 0), (UNIT_RESIDUAL, 0)]
    failures = []
    for pilot in range(4):
        if residual(capture(unit, pilot), pilot) != IDENTITY:
            failures.append("residual, pilot %d" % pilot)
    if determinant(IDENTITY) != (1 << 26, 0):
        failures.append("determinant")
    inverse = invert(IDENTITY)
    if identity_error(bfp_value(inverse)) > 2.0 ** -12:
        failures.append("inverse")
    for direction in (DOWNLINK, UPLINK):
        if update_correction(IDENTITY, IDENTITY, direction) != IDENTITY:
            failures.append("correction update, direction %d" % direction)
    if any(smooth([IDENTITY] * BINS, b) != [(65536, 0), (0, 0), (0, 0), (65536, 0)] for b in range(BINS)):
        failures.append("smoothing")
    for taps in (3, 4, 5):
        if fit_taps([IDENTITY] * BINS, taps) != identity_taps(taps):
            failures.append("taps, N = %d" % taps)
    if unpack_bfp(pack_bfp(IDENTITY)) != IDENTITY or pack_bfp(IDENTITY) >> 120 != 15:
        failures.append("BFP word")

    calibrator = Calibrator()
    rng = Random64(1)
    pilots = [rng.below(4) for _ in range(BINS)]
    captured = [[capture(unit, pilots[b]) for b in range(BINS)] for _ in range(ELEMENTS)]
    low, high = pilot_words(pilots)
    calibrator.receive(configuration_packet([(PILOT_LO, low), (PILOT_HI, high)]))
    calibrator.receive(measurement_packet(DOWNLINK, captured))
    if calibrator.error or calibrator.taps[DOWNLINK] != [identity_taps()] * ELEMENTS:
        failures.append("update taps")
    worst = max(identity_error(bfp_value(matrix)) for row in calibrator.corrections[DOWNLINK] for matrix in row)
    if worst > 2.0 ** -12:
        failures.append("update corrections")
    detail = "inverse of the identity is %d at E = %d" % (inverse.entries[0][0], inverse.exponent)
    return failures, detail


def check_inverse():
    rng = Random64(2)
    failures = []
    tested = 0
    worst = 0.0
    while tested < 2000:
        amplitude = 1 << rng.between(1, 15)
        captured = [(rng.between(-amplitude, amplitude - 1), rng.between(-amplitude, amplitude - 1)) for _ in range(4)]
        matrix = residual(captured, rng.below(4))
        inverse = invert(matrix)
        if inverse is None:
            continue
        tested += 1

        values = bfp_value(matrix)
        a, b, c, d = values
        det = a * d - b * c
        exact = [d / det, -b / det, -c / det, a / det]
        condition = (sum(abs(v) ** 2 for v in values) * sum(abs(v) ** 2 for v in exact)) ** 0.5
        error = identity_error(product_values(bfp_value(inverse), values)) / condition
        worst = max(worst, error)
        if error > 2.0 ** -10:
            failures.append("matrix %s" % (captured,))
    return failures[:3], "%d matrices, worst error %.2e of the condition number" % (tested, worst)


LOOP_UPDATES = 120
LOOP_MASK = 0x8001
LOOP_TOLERANCE = 2.0 ** -9      # two LSBs of a Q2.10 tap


def integer_fir(coefficients, bits):
    return [(round(c * (1 << bits)), 0) for c in coefficients]


# Echoes at 7 and 13 samples, so no 4-tap FIR inverts the response exactly
def echo_hardware(e, bits):
    echo = [1] + [0] * 6 + [0.05] + [0] * 5 + [0.025]
    return [
        integer_fir([(0.9 + 0.01 * e) * c for c in echo], bits),
        integer_fir([0, 0.05], bits),
        integer_fir([0.03], bits),
        integer_fir([1.1 * c for c in echo], bits),
    ]


def loop_update(calibrator, direction, responses, response_bits, update):
    applied = calibrator.taps[direction]
    pilots = [(7 * b + update) % 4 for b in range(BINS)]
    captured = [None] * ELEMENTS
    for e, rows in responses.items():
        captured[e] = [
            capture(loop_residual(rows[b], response_bits, applied[e], b, direction), pilots[b])
            for b in range(BINS)
        ]
    calibrator.update(direction, captured, pilots, LOOP_MASK)

    return max(
        loop_error([complex(*h) / 2.0 ** response_bits for h in rows[b]], tap_values(applied[e], b), direction)
        for e, rows in responses.items()
        for b in range(BINS)
    )


def check_closed_loop():
    hardware_bits = 16
    response_bits = hardware_bits + CIRCLE_BITS
    elements = [e for e in range(ELEMENTS) if (LOOP_MASK >> e) & 1]
    responses = {e: [[frequency_response(fir, b) for fir in echo_hardware(e, hardware_bits)] for b in range(BINS)] for e in elements}

    failures = []
    figures = []
    for direction, name in ((DOWNLINK, "downlink"), (UPLINK, "uplink")):
        calibrator = Calibrator()
        errors = [loop_update(calibrator, direction, responses, response_bits, update) for update in range(LOOP_UPDATES)]

        worse = [k for k, error in enumerate(errors, 1) if error > errors[0] + LOOP_TOLERANCE]
        if worse:
            worst = max(worse, key=lambda k: errors[k - 1])
            failures.append("%s: %.4f after the first update, %.4f after update %d, %.4f after update %d" % (
                name, errors[0], errors[worse[0] - 1], worse[0], errors[worst - 1], worst))
        if calibrator.error:
            failures.append("%s: singular residual" % name)

        exponents = [matrix.exponent for matrix in calibrator.corrections[direction][0]]
        shown = " ".join("%.4f" % errors[k - 1] for k in (1, 50, 100, LOOP_UPDATES))
        figures.append("%s %s, E %d to %d" % (name, shown, min(exponents), max(exponents)))

    detail = "worst entry of HF - I or FH - I after updates 1, 50, 100, %d and element 0's correction exponents: %s" % (LOOP_UPDATES, "; ".join(figures))
    return failures, detail


DRIFT_UPDATES = 3
DRIFT_TOLERANCE = 2.0 ** -7     # eight LSBs of a Q2.10 tap

# The hardware drifts between updates, so it does not commute with the taps
# fitted at the update before and only the right order of the update closes
# the loop. The first update starts from identity taps and cannot tell the
# orders apart.
DRIFT_HARDWARE = [
    [(70000, 12000), (1500, -900)],
    [(4000, 3000), (-2500, 1800), (900, 1200)],
    [(-3500, 2000), (2200, 2600), (0, 0)],
    [(60000, -15000), (0, 0)],
]

DRIFT_STEP = [
    [(-1200, 800), (0, 0)],
    [(1500, -1000), (600, 700), (0, 0)],
    [(-900, -1300), (0, 0), (400, -300)],
    [(1000, 1100), (-500, 0)],
]


def drifted_hardware(update):
    return [
        [cadd(tap, (update * step[0], update * step[1])) for tap, step in zip(fir, steps)]
        for fir, steps in zip(DRIFT_HARDWARE, DRIFT_STEP)
    ]


def check_drift():
    response_bits = 16 + CIRCLE_BITS
    elements = [e for e in range(ELEMENTS) if (LOOP_MASK >> e) & 1]

    failures = []
    figures = []
    for direction, name in ((DOWNLINK, "downlink"), (UPLINK, "uplink")):
        calibrator = Calibrator()
        errors = []
        for update in range(DRIFT_UPDATES):
            rows = [[frequency_response(fir, b) for fir in drifted_hardware(update)] for b in range(BINS)]
            responses = {e: rows for e in elements}
            errors.append(loop_update(calibrator, direction, responses, response_bits, update))

        worse = [k for k, error in enumerate(errors, 1) if error > DRIFT_TOLERANCE]
        if worse:
            failures.append("%s: %.4f after update %d, above %.4f" % (name, errors[worse[0] - 1], worse[0], DRIFT_TOLERANCE))
        if calibrator.error:
            failures.append("%s: singular residual" % name)
        figures.append("%s %s" % (name, " ".join("%.4f" % error for error in errors)))

    detail = "worst entry of HF - I or FH - I after updates 1 to %d on drifting hardware: %s" % (DRIFT_UPDATES, "; ".join(figures))
    return failures, detail


def check_dead_element():
    # Taps beyond the first are scaled by the smoothing kernel on each fit,
    # so a refit of the kept response would move these ones.
    firs = [[(1024, 0), (100, 0), (-60, 0), (40, 0)], [(0, 0)] * 4, [(0, 0)] * 4, [(1024, 0), (0, 0), (30, 20), (0, 0)]]
    dead = [[(0, 0)] * 4 for _ in range(BINS)]

    failures = []
    for direction, name in ((DOWNLINK, "downlink"), (UPLINK, "uplink")):
        calibrator = Calibrator()
        calibrator.taps[direction][15] = firs
        calibrator.corrections[direction][15] = [tap_response(firs, b) for b in range(BINS)]
        kept = [calibrator.taps[direction][15], calibrator.corrections[direction][15]]
        for update in range(3):
            calibrator.update(direction, [dead] * ELEMENTS, [update % 4] * BINS, 1 << 15)
        if [calibrator.taps[direction][15], calibrator.corrections[direction][15]] != kept:
            failures.append("%s: taps %s after three updates with every bin singular" % (name, calibrator.taps[direction][15][0]))
        if not calibrator.error:
            failures.append("%s: no error for a singular element" % name)
    return failures, "an element whose every bin is singular keeps its taps and correction over three updates"


def check_fir():
    rng = Random64(3)
    frames = [
        [[(rng.between(-32768, 32767), rng.choice((-32768, 32767))) for _ in range(2)] for _ in range(ELEMENTS)]
        for _ in range(16)
    ]
    failures = []
    for taps in (3, 4, 5):
        if correct_frames([identity_taps(taps)] * ELEMENTS, frames, taps) != frames:
            failures.append("identity, N = %d" % taps)

        for n in range(taps):
            bank = [[[(0, 0)] * taps for _ in range(FIRS)] for _ in range(ELEMENTS)]
            for firs in bank:
                firs[1][n] = (UNIT_TAP, 0)
            outputs = correct_frames(bank, frames, taps)
            for t, frame in enumerate(outputs):
                delayed = frames[t - n] if t >= n else [[(0, 0)] * 2] * ELEMENTS
                if [element[0] for element in frame] != [element[1] for element in delayed]:
                    failures.append("tap %d, N = %d" % (n, taps))
                    break
    return failures, "identity and delayed single taps, N = 3 to 5"


def check_norm_clamps():
    cases = [
        (([3, 0], 2), ([12, 0], 0)),
        (([1 << 40, -(1 << 40)], 20), ([16383, -16384], 31)),
        (([1 << 20, 5], 40), ([16383, 2560], 31)),
        (([0, 0], 14), ([0, 0], 0)),
        (([16384, -16385], 14), ([8192, -8193], 15)),
    ]
    failures = ["norm%s" % (arguments,) for arguments, expected in cases if norm(*arguments) != tuple(expected)]
    return failures, "%d cases" % len(cases)


def selftest():
    checks = [
        ("identity", check_identity),
        ("inverse", check_inverse),
        ("closed loop", check_closed_loop),
        ("drift", check_drift),
        ("dead element", check_dead_element),
        ("FIR", check_fir),
        ("norm clamps", check_norm_clamps),
    ]
    passed = True
    for name, check in checks:
        failures, detail = check()
        print("%-12s %s  %s" % (name, "FAIL" if failures else "pass", detail))
        for failure in failures:
            print("             %s" % failure)
        passed = passed and not failures
    return passed


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        sys.exit("usage: python3 model/xpc_model.py --selftest")
    sys.exit(0 if selftest() else 1)
