# ============================================================================
# flint_model.py  Bit-exact reference model of the Flint-DET slice
# ============================================================================

from dataclasses import dataclass

import numpy as np

BINS = 512
BEATS = 256
STEPS = 512
HALF = 256

HEADER_DATA = 0
HEADER_PILOT = 1
HEADER_PARAMETER = 2
HEADER_RESERVED = 3

UNITY_WEIGHT = 4096
DENOMINATOR_FLOOR = 1024

LEVEL = np.array([-3, -1, 1, 3], dtype=np.int64)
BIT0 = np.array([0, 0, 1, 1], dtype=np.int64)
BIT1 = np.array([0, 1, 1, 0], dtype=np.int64)


@dataclass(frozen=True)
class Params:
    taps: tuple = (64, 0, 0, 0, 0, 0)
    noise_var: int = 4096
    two_pass: bool = True


RESET_PARAMS = Params()


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sat16(value):
    return saturate(value, 16)


def sat8(value):
    return saturate(value, 8)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def field(word, low, bits):
    return (int(word) >> low) & ((1 << bits) - 1)


# ============================================================================
# Spectrum beats and packets
# ============================================================================

def pack_bin(real, imag):
    return (int(real) & 0xFFFF) | ((int(imag) & 0xFFFF) << 16)


def pack_block(real, imag):
    words = []
    for m in range(BEATS):
        low = pack_bin(real[2 * m], imag[2 * m])
        high = pack_bin(real[2 * m + 1], imag[2 * m + 1])
        words.append(low | (high << 32))
    return words


def unpack_block(words):
    words = np.array([int(w) for w in words], dtype=np.uint64)
    real = np.empty(BINS, dtype=np.int64)
    imag = np.empty(BINS, dtype=np.int64)
    real[0::2] = to_signed(words & np.uint64(0xFFFF), 16)
    imag[0::2] = to_signed((words >> np.uint64(16)) & np.uint64(0xFFFF), 16)
    real[1::2] = to_signed((words >> np.uint64(32)) & np.uint64(0xFFFF), 16)
    imag[1::2] = to_signed((words >> np.uint64(48)) & np.uint64(0xFFFF), 16)
    return real, imag


def header_word(kind, two_pass=False, reserved=0):
    word = (kind << 62) | (reserved & ((1 << 62) - 1))
    if kind == HEADER_PARAMETER:
        word = (word & ~1) | int(two_pass)
    return word


def pack_params(params):
    word = 0
    for index, tap in enumerate(params.taps):
        word |= (tap & 0xFF) << (8 * index)
    return word | ((params.noise_var & 0xFFFF) << 48)


def unpack_params(header, beat):
    taps = tuple(int(to_signed(field(beat, 8 * index, 8), 8)) for index in range(6))
    return Params(taps=taps, noise_var=field(beat, 48, 16), two_pass=bool(header & 1))


def parameter_packet(params, reserved=0):
    return [header_word(HEADER_PARAMETER, params.two_pass, reserved), pack_params(params)]


# ============================================================================
# Time samples, extrinsic and a priori beats
# ============================================================================

def pack_time(sample_i, sample_q):
    return (int(sample_i) & 0xFFFFFF) | ((int(sample_q) & 0xFFFFFF) << 24)


def unpack_time(words):
    words = np.array([int(w) for w in words], dtype=np.int64)
    return to_signed(words, 24), to_signed(words >> 24, 24)


def ext_beats(e0, e1, rail, request, slot=0):
    words = []
    for i in range(HALF):
        word = (int(e0[HALF + i]) & 0xFF) | ((int(e1[HALF + i]) & 0xFF) << 8)
        word |= ((int(e0[HALF - 1 - i]) & 0xFF) << 16) | ((int(e1[HALF - 1 - i]) & 0xFF) << 24)
        word |= (i % 128) << 32
        word |= (rail << 39) | (slot << 40) | (int(request) << 41)
        words.append(word)
    return words


def unpack_ext_beats(words):
    e0 = np.zeros(STEPS, dtype=np.int64)
    e1 = np.zeros(STEPS, dtype=np.int64)
    for i, word in enumerate(words):
        e0[HALF + i] = to_signed(field(word, 0, 8), 8)
        e1[HALF + i] = to_signed(field(word, 8, 8), 8)
        e0[HALF - 1 - i] = to_signed(field(word, 16, 8), 8)
        e1[HALF - 1 - i] = to_signed(field(word, 24, 8), 8)
    tag = field(words[0], 32, 10)
    return e0, e1, {"rail": (tag >> 7) & 1, "slot": (tag >> 8) & 1, "request": (tag >> 9) & 1}


def apr_beats(la0, la1):
    words = []
    for w in range(BEATS):
        word = (int(la0[2 * w]) & 0xFF) | ((int(la1[2 * w]) & 0xFF) << 8)
        word |= ((int(la0[2 * w + 1]) & 0xFF) << 16) | ((int(la1[2 * w + 1]) & 0xFF) << 24)
        word |= int(w == BEATS - 1) << 32
        words.append(word)
    return words


def unpack_apr_beats(words):
    if len(words) != BEATS or not field(words[-1], 32, 1):
        raise ValueError("a priori rail must be 256 beats with the last bit on the final beat")
    la0 = np.zeros(STEPS, dtype=np.int64)
    la1 = np.zeros(STEPS, dtype=np.int64)
    for w, word in enumerate(words):
        la0[2 * w] = to_signed(field(word, 0, 8), 8)
        la1[2 * w] = to_signed(field(word, 8, 8), 8)
        la0[2 * w + 1] = to_signed(field(word, 16, 8), 8)
        la1[2 * w + 1] = to_signed(field(word, 24, 8), 8)
    return la0, la1


# ============================================================================
# Front end
# ============================================================================

def pilot_codes():
    codes = np.zeros(BINS, dtype=np.int64)
    for k in range(1, BINS):
        codes[k] = (codes[k - 1] + k) % 4
    return codes


def negate16(value):
    return np.minimum(-np.asarray(value, dtype=np.int64), 32767)


def channel_estimate(pilot_real, pilot_imag):
    yr = np.asarray(pilot_real, dtype=np.int64)
    yi = np.asarray(pilot_imag, dtype=np.int64)
    q = pilot_codes()
    hr = np.select([q == 0, q == 1, q == 2], [yr, yi, negate16(yr)], negate16(yi))
    hi = np.select([q == 0, q == 1, q == 2], [yi, negate16(yr), negate16(yi)], yr)
    return hr, hi


def weights(pilot_real, pilot_imag, noise_var):
    hr, hi = channel_estimate(pilot_real, pilot_imag)
    power = hr * hr + hi * hi
    denominator = np.maximum((power >> 9) + noise_var, DENOMINATOR_FLOOR)
    reciprocal = (1 << 32) // denominator
    wr = sat16((hr * reciprocal) >> 17)
    wi = sat16((-hi * reciprocal) >> 17)
    return wr, wi


def unity_weights():
    return np.full(BINS, UNITY_WEIGHT, dtype=np.int64), np.zeros(BINS, dtype=np.int64)


def equalize(real, imag, wr, wi):
    yr = np.asarray(real, dtype=np.int64)
    yi = np.asarray(imag, dtype=np.int64)
    zr = sat16((wr * yr - wi * yi + 2048) >> 12)
    zi = sat16((wr * yi + wi * yr + 2048) >> 12)
    return zr, zi


def round_samples(samples):
    return sat16((np.asarray(samples, dtype=np.int64) + 128) >> 8)


@dataclass
class Block:
    kind: int
    params: Params
    real: np.ndarray
    imag: np.ndarray


@dataclass
class Equalized:
    params: Params
    wr: np.ndarray
    wi: np.ndarray
    zr: np.ndarray
    zi: np.ndarray


def parse_spectrum(words):
    blocks = []
    params = RESET_PARAMS
    position = 0
    while position < len(words):
        header = int(words[position])
        kind = header >> 62
        position += 1
        if kind == HEADER_PARAMETER:
            params = unpack_params(header, words[position])
            position += 1
        elif kind in (HEADER_DATA, HEADER_PILOT):
            body = words[position:position + BEATS]
            if len(body) != BEATS:
                raise ValueError("spectrum stream ends inside a block")
            real, imag = unpack_block(body)
            blocks.append(Block(kind, params, real, imag))
            position += BEATS
    return blocks


def front_end(blocks):
    wr, wi = unity_weights()
    equalized = []
    for block in blocks:
        if block.kind == HEADER_PILOT:
            wr, wi = weights(block.real, block.imag, block.params.noise_var)
        else:
            zr, zi = equalize(block.real, block.imag, wr, wi)
            equalized.append(Equalized(block.params, wr, wi, zr, zi))
    return equalized


# ============================================================================
# Trellis
# ============================================================================

class Trellis:

    def __init__(self, states=8):
        if states not in (4, 8, 16):
            raise ValueError("STATES must be 4, 8 or 16")
        self.states = states
        self.order = states.bit_length() - 1
        shift = self.order - 2
        p = np.arange(states, dtype=np.int64)
        u = np.arange(4, dtype=np.int64)
        self.next_state = (u[None, :] << shift) | (p[:, None] >> 2)
        self.predecessors = ((p[:, None] % (1 << shift)) << 2) | u[None, :]
        self.last_code = p >> shift
        self.input_code = p >> shift


def metric_shift(noise_var):
    msb = max(int(noise_var).bit_length() - 1, 0)
    return min(7, max(0, msb - 4))


def apriori_costs(apr):
    if apr is None:
        return np.zeros((STEPS, 4), dtype=np.int64)
    la0 = np.asarray(apr[0], dtype=np.int64)[:, None]
    la1 = np.asarray(apr[1], dtype=np.int64)[:, None]
    c0 = np.where(BIT0 == 1, np.maximum(la0, 0), np.maximum(-la0, 0))
    c1 = np.where(BIT1 == 1, np.maximum(la1, 0), np.maximum(-la1, 0))
    return c0 + c1


def branch_metrics(sample, taps, shift, last_code, tails, cost):
    h = [int(t) for t in taps]
    tails = np.asarray(tails, dtype=np.int64)
    isi = h[1] * LEVEL[last_code]
    isi = isi + h[2] * LEVEL[tails & 3]
    isi = isi + h[3] * LEVEL[(tails >> 2) & 3]
    isi = isi + h[4] * LEVEL[(tails >> 4) & 3]
    isi = isi + h[5] * LEVEL[(tails >> 6) & 3]
    y = 16 * (h[0] * LEVEL + isi[..., None])
    error = np.asarray(sample, dtype=np.int64)[..., None, None] - y
    distance = np.minimum(255, np.abs(error) >> 4)
    bmc = np.minimum(255, (distance * distance) >> shift)
    return bmc + np.asarray(cost, dtype=np.int64)[..., None, :]


def hard_decisions(r, params, apr=None):
    if apr is not None:
        negative0 = (np.asarray(apr[0]) < 0).astype(np.int64)
        negative1 = (np.asarray(apr[1]) < 0).astype(np.int64)
        return (negative0 << 1) | (negative0 ^ negative1)
    r = np.asarray(r, dtype=np.int64)
    threshold = 32 * params.taps[0]
    return np.where(r < -threshold, 0, np.where(r < 0, 1, np.where(r < threshold, 2, 3)))


def decision_tails(n, decisions, trellis):
    def decision(m):
        return int(decisions[m]) if m >= 0 else 0

    p = np.arange(trellis.states, dtype=np.int64)
    if trellis.states == 16:
        t2 = p & 3
    elif trellis.states == 8:
        d2 = decision(n - 2)
        big = 1 ^ ((d2 >> 1) ^ (d2 & 1))
        sign = p & 1
        t2 = (sign << 1) | (1 ^ (sign ^ big))
    else:
        t2 = np.full(trellis.states, decision(n - 2), dtype=np.int64)
    rest = decision(n - 3) | (decision(n - 4) << 2) | (decision(n - 5) << 4)
    return t2 | (rest << 2)


# ============================================================================
# Recursions
# ============================================================================

def forward(r, params, apr=None, states=8):
    trellis = Trellis(states)
    shift = metric_shift(params.noise_var)
    costs = apriori_costs(apr)
    alpha = np.zeros((STEPS + 1, states), dtype=np.int64)
    tails = np.zeros((STEPS + 1, states), dtype=np.int64)
    rows = np.arange(states)
    predecessors = trellis.predecessors
    inputs = trellis.input_code[:, None]

    for n in range(STEPS):
        metrics = branch_metrics(r[n], params.taps, shift, trellis.last_code, tails[n], costs[n])
        candidates = alpha[n][predecessors] + metrics[predecessors, inputs]
        best = np.argmin(candidates, axis=1)
        winner = predecessors[rows, best]
        alpha[n + 1] = np.minimum(255, candidates[rows, best] - alpha[n].min())
        tails[n + 1] = ((tails[n][winner] << 2) | trellis.last_code[winner]) & 0xFF

    return alpha, tails


def backward(r, params, tails, apr=None, states=8):
    trellis = Trellis(states)
    shift = metric_shift(params.noise_var)
    costs = apriori_costs(apr)
    decisions = hard_decisions(r, params, apr)
    beta = np.zeros((STEPS + 1, states), dtype=np.int64)
    used_tails = np.zeros((STEPS, states), dtype=np.int64)

    for n in range(STEPS - 1, -1, -1):
        if n >= HALF:
            used_tails[n] = decision_tails(n, decisions, trellis)
        else:
            used_tails[n] = tails[n]
        metrics = branch_metrics(r[n], params.taps, shift, trellis.last_code, used_tails[n], costs[n])
        totals = metrics + beta[n + 1][trellis.next_state]
        beta[n] = np.minimum(255, totals.min(axis=1) - beta[n + 1].min())

    return beta, used_tails, decisions


def llr(r, params, alpha, tails, beta, apr=None, states=8):
    trellis = Trellis(states)
    shift = metric_shift(params.noise_var)
    costs = apriori_costs(apr)
    metrics = branch_metrics(np.asarray(r[:STEPS]), params.taps, shift, trellis.last_code,
                             tails[:STEPS], costs)
    totals = alpha[:STEPS, :, None] + metrics + beta[1:][:, trellis.next_state]
    cost = totals.min(axis=1)
    l0 = np.minimum(cost[:, 2], cost[:, 3]) - np.minimum(cost[:, 0], cost[:, 1])
    l1 = np.minimum(cost[:, 1], cost[:, 2]) - np.minimum(cost[:, 0], cost[:, 3])
    return cost, l0, l1


def scale_extrinsic(value):
    return sat8((3 * np.asarray(value, dtype=np.int64)) >> 2)


def extrinsic(l0, l1, apr=None):
    if apr is None:
        return scale_extrinsic(l0), scale_extrinsic(l1)
    return scale_extrinsic(l0 - np.asarray(apr[0])), scale_extrinsic(l1 - np.asarray(apr[1]))


@dataclass
class RailPass:
    alpha: np.ndarray
    tails: np.ndarray
    beta: np.ndarray
    backward_tails: np.ndarray
    decisions: np.ndarray
    cost: np.ndarray
    l0: np.ndarray
    l1: np.ndarray
    e0: np.ndarray
    e1: np.ndarray

    def bits(self):
        return (self.l0 < 0).astype(np.int64), (self.l1 < 0).astype(np.int64)


def rail_pass(r, params, apr=None, states=8):
    r = np.asarray(r, dtype=np.int64)
    alpha, tails = forward(r, params, apr, states)
    beta, backward_tails, decisions = backward(r, params, tails, apr, states)
    cost, l0, l1 = llr(r, params, alpha, tails, beta, apr, states)
    e0, e1 = extrinsic(l0, l1, apr)
    return RailPass(alpha, tails, beta, backward_tails, decisions, cost, l0, l1, e0, e1)


# ============================================================================
# Whole slice
# ============================================================================

@dataclass
class DetectedBlock:
    equalized: Equalized
    r_i: np.ndarray
    r_q: np.ndarray
    passes: list
    ext: list


def detect_block(r_i, r_q, params, apr_i=None, apr_q=None, states=8):
    passes = [rail_pass(r_i, params, None, states), rail_pass(r_q, params, None, states)]
    if params.two_pass:
        passes.append(rail_pass(r_i, params, apr_i, states))
        passes.append(rail_pass(r_q, params, apr_q, states))
    ext = []
    for index, result in enumerate(passes):
        request = params.two_pass and index < 2
        ext += ext_beats(result.e0, result.e1, index % 2, request)
    return passes, ext


@dataclass
class SliceResult:
    blocks: list
    spec_out: list
    ext: list


def run_slice(spec_words, time_words, apr_words, states=8):
    equalized = front_end(parse_spectrum(spec_words))
    spec_out = []
    ext = []
    detected = []
    time_position = 0
    apr_position = 0
    for block in equalized:
        spec_out += pack_block(block.zr, block.zi)
        samples = time_words[time_position:time_position + STEPS]
        if len(samples) != STEPS:
            raise ValueError("time samples run out")
        time_position += STEPS
        s_i, s_q = unpack_time(samples)
        r_i = round_samples(s_i)
        r_q = round_samples(s_q)
        apr_i = apr_q = None
        if block.params.two_pass:
            apr_i = unpack_apr_beats(apr_words[apr_position:apr_position + BEATS])
            apr_q = unpack_apr_beats(apr_words[apr_position + BEATS:apr_position + 2 * BEATS])
            apr_position += 2 * BEATS
        passes, block_ext = detect_block(r_i, r_q, block.params, apr_i, apr_q, states)
        ext += block_ext
        detected.append(DetectedBlock(block, r_i, r_q, passes, block_ext))
    return SliceResult(detected, spec_out, ext)
