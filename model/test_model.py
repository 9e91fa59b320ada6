# ============================================================================
# test_model.py  Tests of the slice reference model
# ============================================================================

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import flint_model as fm  # noqa: E402

TAP_SETS = [
    (64, 0, 0, 0, 0, 0),
    (64, 16, 6, -3, 1, 1),
    (64, 22, -9, 5, -3, 2),
    (56, 26, -4, 8, -2, 3),
    (48, 24, 8, -4, 2, 1),
    (72, 12, -6, 2, 2, -1),
]


def isi_samples(codes, taps):
    levels = np.concatenate([np.full(5, -3), 2 * codes - 3])
    return 16 * np.convolve(levels, np.array(taps))[5:5 + fm.STEPS]


def bit_errors(result, codes):
    b0, b1 = result.bits()
    return int(np.sum(b0 != fm.BIT0[codes]) + np.sum(b1 != fm.BIT1[codes]))


def helpful_apriori(codes, rng, strength=30):
    values = []
    for bits in (fm.BIT0[codes], fm.BIT1[codes]):
        soft = (1 - 2 * bits) * strength + strength / 3 * rng.standard_normal(codes.size)
        values.append(fm.sat8(np.round(soft).astype(np.int64)))
    return values


# ============================================================================
# Scalar reference of the detector
# ============================================================================

def reference_pass(r, taps, noise_var, states, apr):
    k = states.bit_length() - 1
    msb = noise_var.bit_length() - 1 if noise_var else 0
    shift = min(7, max(0, msb - 4))

    def level(code):
        return 2 * code - 3

    def apriori_cost(n, u):
        if apr is None:
            return 0
        total = 0
        for value, bit in ((int(apr[0][n]), u >> 1), (int(apr[1][n]), (u >> 1) ^ (u & 1))):
            total += max(value, 0) if bit else max(-value, 0)
        return total

    def metric(n, p, u, tail):
        codes = [(tail >> (2 * i)) & 3 for i in range(4)]
        y = taps[0] * level(u) + taps[1] * level(p >> (k - 2))
        for i in range(4):
            y += taps[2 + i] * level(codes[i])
        error = int(r[n]) - 16 * y
        distance = min(255, abs(error) // 16)
        return min(255, (distance * distance) >> shift) + apriori_cost(n, u)

    def decision(m):
        if m < 0:
            return 0
        if apr is not None:
            sign0 = int(apr[0][m] < 0)
            sign1 = int(apr[1][m] < 0)
            return 2 * sign0 + (sign0 ^ sign1)
        threshold = 32 * taps[0]
        value = int(r[m])
        return 0 if value < -threshold else 1 if value < 0 else 2 if value < threshold else 3

    alpha = [[0] * states]
    tails = [[0] * states]
    for n in range(fm.STEPS):
        low = min(alpha[n])
        new_alpha = []
        new_tail = []
        for q in range(states):
            u = q >> (k - 2)
            best = None
            for j in range(4):
                p = ((q % (1 << (k - 2))) << 2) | j
                value = alpha[n][p] + metric(n, p, u, tails[n][p])
                if best is None or value < best:
                    best = value
                    chosen = p
            new_alpha.append(min(255, best - low))
            new_tail.append(((tails[n][chosen] << 2) | (chosen >> (k - 2))) & 255)
        alpha.append(new_alpha)
        tails.append(new_tail)

    beta = [None] * (fm.STEPS + 1)
    beta[fm.STEPS] = [0] * states
    for n in range(fm.STEPS - 1, -1, -1):
        low = min(beta[n + 1])
        row = []
        for p in range(states):
            if n < fm.HALF:
                tail = tails[n][p]
            else:
                if states == 16:
                    t2 = p & 3
                elif states == 8:
                    d2 = decision(n - 2)
                    big = 1 if d2 in (0, 3) else 0
                    t2 = 2 * (p & 1) + (1 if (p & 1) == big else 0)
                else:
                    t2 = decision(n - 2)
                tail = t2 | (decision(n - 3) << 2) | (decision(n - 4) << 4) | (decision(n - 5) << 6)
            best = min(metric(n, p, u, tail) + beta[n + 1][(u << (k - 2)) | (p >> 2)] for u in range(4))
            row.append(min(255, best - low))
        beta[n] = row

    l0 = []
    l1 = []
    for n in range(fm.STEPS):
        cost = []
        for u in range(4):
            cost.append(min(alpha[n][p] + metric(n, p, u, tails[n][p])
                            + beta[n + 1][(u << (k - 2)) | (p >> 2)] for p in range(states)))
        l0.append(min(cost[2], cost[3]) - min(cost[0], cost[1]))
        l1.append(min(cost[1], cost[2]) - min(cost[0], cost[3]))
    return np.array(alpha), np.array(tails), np.array(beta), np.array(l0), np.array(l1)


def reference_extrinsic(value):
    return min(127, max(-128, (3 * int(value)) // 4))


# ============================================================================
# Formats
# ============================================================================

def test_block_round_trip():
    rng = np.random.default_rng(1)
    real = rng.integers(-32768, 32768, fm.BINS)
    imag = rng.integers(-32768, 32768, fm.BINS)
    words = fm.pack_block(real, imag)
    assert len(words) == fm.BEATS
    assert words[0] & 0xFFFF == real[0] & 0xFFFF
    assert (words[0] >> 48) & 0xFFFF == imag[1] & 0xFFFF
    back_real, back_imag = fm.unpack_block(words)
    assert np.array_equal(back_real, real)
    assert np.array_equal(back_imag, imag)


def test_parameter_packet_round_trip():
    params = fm.Params((-128, 127, -1, 5, -64, 3), 65535, False)
    header, beat = fm.parameter_packet(params, reserved=(1 << 61) | 0xFE)
    assert header >> 62 == fm.HEADER_PARAMETER
    assert header & 1 == 0
    assert beat & 0xFF == 0x80
    assert beat >> 48 == 0xFFFF
    assert fm.unpack_params(header, beat) == params
    two_pass = fm.Params((64, 0, 0, 0, 0, 0), 1, True)
    assert fm.unpack_params(*fm.parameter_packet(two_pass, reserved=0x3FFE)) == two_pass


def test_time_sample_round_trip():
    words = [fm.pack_time(-(1 << 23), (1 << 23) - 1), fm.pack_time(-1, 1)]
    assert words[0] == 0x7FFFFF800000
    sample_i, sample_q = fm.unpack_time(words)
    assert list(sample_i) == [-(1 << 23), -1]
    assert list(sample_q) == [(1 << 23) - 1, 1]


def test_extrinsic_beat_round_trip():
    rng = np.random.default_rng(2)
    e0 = rng.integers(-128, 128, fm.STEPS)
    e1 = rng.integers(-128, 128, fm.STEPS)
    words = fm.ext_beats(e0, e1, rail=1, request=True)
    assert len(words) == fm.BEATS
    assert words[0] & 0xFF == e0[256] & 0xFF
    assert (words[0] >> 16) & 0xFF == e0[255] & 0xFF
    assert (words[200] >> 32) & 0x7F == 200 % 128
    assert all(word >> 42 == 0 for word in words)
    back0, back1, tag = fm.unpack_ext_beats(words)
    assert np.array_equal(back0, e0)
    assert np.array_equal(back1, e1)
    assert tag == {"rail": 1, "slot": 0, "request": 1}


def test_apriori_beat_round_trip():
    rng = np.random.default_rng(3)
    la0 = rng.integers(-128, 128, fm.STEPS)
    la1 = rng.integers(-128, 128, fm.STEPS)
    words = fm.apr_beats(la0, la1)
    assert [word >> 32 for word in words] == [0] * 255 + [1]
    assert (words[3] >> 16) & 0xFF == la0[7] & 0xFF
    back0, back1 = fm.unpack_apr_beats(words)
    assert np.array_equal(back0, la0)
    assert np.array_equal(back1, la1)


def test_apriori_rail_without_last_bit_is_refused():
    words = fm.apr_beats(np.zeros(fm.STEPS, int), np.zeros(fm.STEPS, int))
    words[-1] &= (1 << 32) - 1
    try:
        fm.unpack_apr_beats(words)
    except ValueError:
        return
    raise AssertionError("rail without a last bit was accepted")


# ============================================================================
# Front end
# ============================================================================

def pilot():
    return np.array([1, 1j, -1, -1j])[fm.pilot_codes()]


def test_pilot_sequence():
    codes = fm.pilot_codes()
    k = np.arange(fm.BINS)
    assert np.array_equal(codes, (k * (k + 1) // 2) % 4)
    assert list(codes[:8]) == [0, 1, 3, 2, 2, 3, 1, 0]


def test_channel_estimate_rotates_pilot_back():
    rng = np.random.default_rng(4)
    channel = rng.integers(-20000, 20000, fm.BINS) + 1j * rng.integers(-20000, 20000, fm.BINS)
    received = channel * pilot()
    hr, hi = fm.channel_estimate(received.real.astype(np.int64), received.imag.astype(np.int64))
    assert np.array_equal(hr, channel.real.astype(np.int64))
    assert np.array_equal(hi, channel.imag.astype(np.int64))


def test_channel_estimate_negation_saturates():
    real = np.full(fm.BINS, -32768)
    imag = np.full(fm.BINS, -32768)
    hr, hi = fm.channel_estimate(real, imag)
    q = fm.pilot_codes()
    assert np.all(hr[q == 0] == -32768)
    assert np.all(hr[q == 2] == 32767)
    assert np.all(hi[q == 1] == 32767)
    assert np.all(hi[q == 3] == -32768)


def flat_pilot(hr, hi):
    received = (hr + 1j * hi) * pilot()
    return received.real.astype(np.int64), received.imag.astype(np.int64)


def test_weights_of_flat_channels():
    wr, wi = fm.weights(*flat_pilot(4096, 0), 0)
    assert np.all(wr == 4096) and np.all(wi == 0)

    wr, wi = fm.weights(*flat_pilot(4096, 0), 4096)
    assert np.all(wr == (4096 * ((1 << 32) // 36864)) >> 17)
    assert np.all(wr == 3640)

    wr, wi = fm.weights(*flat_pilot(0, 4096), 0)
    assert np.all(wr == 0) and np.all(wi == -4096)

    wr, wi = fm.weights(*flat_pilot(2048, -2048), 0)
    assert np.all(wr == 4096) and np.all(wi == 4096)


def test_weight_denominator_floor():
    wr, wi = fm.weights(*flat_pilot(100, 0), 0)
    assert np.all(wr == 3200) and np.all(wi == 0)
    wr, wi = fm.weights(*flat_pilot(0, 0), 0)
    assert np.all(wr == 0) and np.all(wi == 0)
    wr, wi = fm.weights(np.full(fm.BINS, -32768), np.full(fm.BINS, -32768), 0)
    assert np.all(wr[fm.pilot_codes() == 0] == -256)
    assert np.all(wi[fm.pilot_codes() == 0] == 256)


def test_unity_weight_passes_spectrum():
    rng = np.random.default_rng(5)
    real = np.concatenate([[-32768, 32767, -1, 0], rng.integers(-32768, 32768, fm.BINS - 4)])
    imag = rng.integers(-32768, 32768, fm.BINS)
    zr, zi = fm.equalize(real, imag, *fm.unity_weights())
    assert np.array_equal(zr, real)
    assert np.array_equal(zi, imag)


def test_equalizer_rounding_and_saturation():
    one = np.ones(1, dtype=np.int64)
    assert fm.equalize(-2048 * one, 0 * one, one, 0 * one)[0][0] == 0
    assert fm.equalize(-2049 * one, 0 * one, one, 0 * one)[0][0] == -1
    assert fm.equalize(2047 * one, 0 * one, one, 0 * one)[0][0] == 0
    assert fm.equalize(2048 * one, 0 * one, one, 0 * one)[0][0] == 1
    assert fm.equalize(32767 * one, 0 * one, 32767 * one, 0 * one)[0][0] == 32767
    assert fm.equalize(32767 * one, 0 * one, -32768 * one, 0 * one)[0][0] == -32768
    zr, zi = fm.equalize(100 * one, 50 * one, 4096 * one, 4096 * one)
    assert (zr[0], zi[0]) == (50, 150)


def test_equalizer_returns_transmitted_spectrum():
    rng = np.random.default_rng(6)
    spectrum = 2 * rng.integers(-6000, 6000, fm.BINS) + 2j * rng.integers(-6000, 6000, fm.BINS)
    received = spectrum / 2
    weight = fm.weights(*flat_pilot(2048, 0), 0)
    zr, zi = fm.equalize(received.real.astype(np.int64), received.imag.astype(np.int64), *weight)
    assert np.array_equal(zr + 1j * zi, spectrum)


def test_equalizer_inverts_multipath_channel():
    rng = np.random.default_rng(7)
    impulse = np.zeros(fm.BINS, dtype=complex)
    impulse[[0, 3, 11]] = [1.0, 0.25j, -0.15]
    channel = 4096 * 1.2 * np.exp(0.7j) * np.fft.fft(impulse)
    received_pilot = channel * pilot()
    noise_var = 64
    wr, wi = fm.weights(np.round(received_pilot.real).astype(np.int64),
                        np.round(received_pilot.imag).astype(np.int64), noise_var)
    spectrum = rng.normal(0, 2000, fm.BINS) + 1j * rng.normal(0, 2000, fm.BINS)
    received = channel * spectrum / 4096
    zr, zi = fm.equalize(np.round(received.real).astype(np.int64), np.round(received.imag).astype(np.int64), wr, wi)
    power = np.abs(channel) ** 2
    expected = spectrum * power / (power + noise_var * 512)
    error = np.abs(zr + 1j * zi - expected)
    assert np.all(error <= 0.002 * np.abs(spectrum) + 3)


def test_time_sample_rounding():
    samples = [0, 127, 128, -128, -129, 384, (1 << 23) - 1, -(1 << 23), 1024 * 256 + 100]
    assert list(fm.round_samples(samples)) == [0, 0, 1, 0, -1, 2, 32767, -32768, 1024]


def test_parser_captures_set_at_header_and_drops_reserved():
    zero = np.zeros(fm.BINS, dtype=np.int64)
    first = fm.Params((60, 1, 2, 3, 4, 5), 100, False)
    second = fm.Params((-70, 0, 0, 0, 0, -1), 5000, True)
    words = [fm.header_word(fm.HEADER_DATA, reserved=0x155)] + fm.pack_block(zero, zero)
    words += fm.parameter_packet(first, reserved=0xABC)
    words += [fm.header_word(fm.HEADER_RESERVED, reserved=12345)]
    words += [fm.header_word(fm.HEADER_PILOT)] + fm.pack_block(zero + 7, zero)
    words += fm.parameter_packet(second)
    words += [fm.header_word(fm.HEADER_RESERVED)]
    words += [fm.header_word(fm.HEADER_DATA)] + fm.pack_block(zero, zero + 9)
    blocks = fm.parse_spectrum(words)
    assert [block.kind for block in blocks] == [fm.HEADER_DATA, fm.HEADER_PILOT, fm.HEADER_DATA]
    assert blocks[0].params == fm.RESET_PARAMS
    assert fm.RESET_PARAMS == fm.Params((64, 0, 0, 0, 0, 0), 4096, True)
    assert blocks[1].params == first
    assert blocks[2].params == second
    assert np.all(blocks[1].real == 7) and np.all(blocks[2].imag == 9)


def test_front_end_unity_weight_until_first_pilot_and_pilot_own_noise_var():
    rng = np.random.default_rng(8)
    data = rng.integers(-3000, 3000, (2, fm.BINS))
    pilot_real, pilot_imag = flat_pilot(2048, 1024)
    pilot_set = fm.Params(noise_var=300)
    data_set = fm.Params(noise_var=40000)
    words = [fm.header_word(fm.HEADER_DATA)] + fm.pack_block(*data)
    words += fm.parameter_packet(pilot_set) + [fm.header_word(fm.HEADER_PILOT)] + fm.pack_block(pilot_real, pilot_imag)
    words += fm.parameter_packet(data_set) + [fm.header_word(fm.HEADER_DATA)] + fm.pack_block(*data)
    equalized = fm.front_end(fm.parse_spectrum(words))
    assert len(equalized) == 2
    assert np.array_equal(equalized[0].zr, data[0]) and np.array_equal(equalized[0].zi, data[1])
    wr, wi = fm.weights(pilot_real, pilot_imag, 300)
    assert np.array_equal(equalized[1].wr, wr) and np.array_equal(equalized[1].wi, wi)
    assert not np.array_equal(wr, fm.weights(pilot_real, pilot_imag, 40000)[0])
    assert np.array_equal(equalized[1].zr, fm.equalize(data[0], data[1], wr, wi)[0])


# ============================================================================
# Detector units
# ============================================================================

def test_trellis_structure():
    for states in (4, 8, 16):
        trellis = fm.Trellis(states)
        k = states.bit_length() - 1
        for q in range(states):
            for j in range(4):
                p = trellis.predecessors[q, j]
                assert trellis.next_state[p, q >> (k - 2)] == q
        reached = sorted(trellis.next_state.reshape(-1).tolist())
        assert reached == sorted(list(range(states)) * 4)
    eight = fm.Trellis(8)
    for p in range(8):
        for u in range(4):
            q = eight.next_state[p, u]
            assert q >> 1 == u
            assert q & 1 == (p >> 1) >> 1
    sixteen = fm.Trellis(16)
    assert sixteen.next_state[0b1101, 2] == 0b1011


def test_metric_shift():
    pins = {0: 0, 1: 0, 31: 0, 32: 1, 63: 1, 64: 2, 511: 4, 512: 5, 2047: 6, 2048: 7, 65535: 7}
    for noise_var, shift in pins.items():
        assert fm.metric_shift(noise_var) == shift


def test_apriori_cost():
    apr = (np.full(fm.STEPS, 10), np.full(fm.STEPS, -6))
    assert list(fm.apriori_costs(apr)[0]) == [6, 0, 10, 16]
    apr = (np.full(fm.STEPS, -128), np.full(fm.STEPS, -128))
    assert list(fm.apriori_costs(apr)[5]) == [256, 128, 0, 128]
    apr = (np.full(fm.STEPS, 127), np.full(fm.STEPS, -128))
    assert list(fm.apriori_costs(apr)[9]) == [128, 0, 127, 255]
    assert np.all(fm.apriori_costs(None) == 0)


def test_branch_metric_values():
    taps = (64, 10, -4, 2, 1, -1)
    tails = np.array([0b11100100])
    last = np.array([1])
    y = 16 * (64 * np.array([-3, -1, 1, 3]) + 10 * -1 - 4 * -3 + 2 * -1 + 1 * 1 - 1 * 3)
    sample = 1100
    distance = np.minimum(255, np.abs(sample - y) >> 4)
    expected = np.minimum(255, (distance * distance) >> 2)
    metrics = fm.branch_metrics(sample, taps, 2, last, tails, np.zeros(4, dtype=np.int64))
    assert np.array_equal(metrics[0], expected)
    assert list(metrics[0]) == [255, 255, 9, 255]
    metrics = fm.branch_metrics(sample, taps, 2, last, tails, np.array([0, 0, 250, 1]))
    assert list(metrics[0]) == [255, 255, 259, 256]
    assert fm.branch_metrics(-40000, taps, 7, last, tails, np.zeros(4, dtype=np.int64))[0, 3] == 255
    assert fm.branch_metrics(-40000, taps, 7, last, tails, np.array([256, 128, 0, 128]))[0, 0] == 511


def test_hard_decisions():
    params = fm.Params(taps=(64, 0, 0, 0, 0, 0))
    r = np.array([-2049, -2048, -1, 0, 2047, 2048] + [0] * (fm.STEPS - 6))
    assert list(fm.hard_decisions(r, params)[:6]) == [0, 1, 1, 2, 2, 3]
    la0 = np.array([5, 5, -5, -5] + [0] * (fm.STEPS - 4))
    la1 = np.array([5, -5, -5, 5] + [0] * (fm.STEPS - 4))
    decisions = fm.hard_decisions(r, params, (la0, la1))
    assert list(decisions[:5]) == [0, 1, 2, 3, 0]
    assert np.array_equal(fm.BIT0[decisions[:4]], [0, 0, 1, 1])
    assert np.array_equal(fm.BIT1[decisions[:4]], [0, 1, 1, 0])


def test_decision_tails():
    decisions = np.array([3, 2, 1, 0, 3, 1, 2] + [0] * (fm.STEPS - 7))
    rest = (0 << 2) | (1 << 4) | (2 << 6)
    eight = fm.decision_tails(6, decisions, fm.Trellis(8))
    assert list(eight & 3) == [0, 3] * 4
    assert np.all(eight >> 2 == rest >> 2)
    big_or_small = fm.decision_tails(7, decisions, fm.Trellis(8))
    assert list(big_or_small & 3) == [1, 2] * 4
    assert list(fm.decision_tails(6, decisions, fm.Trellis(16)) & 3) == [0, 1, 2, 3] * 4
    assert list(fm.decision_tails(6, decisions, fm.Trellis(4))) == [3 | rest] * 4
    assert list(fm.decision_tails(3, decisions, fm.Trellis(4))) == [2 | (3 << 2)] * 4


def test_forward_tie_takes_lowest_predecessor():
    params = fm.Params(taps=(0, 0, 0, 0, 0, 0), noise_var=0)
    for states in (4, 8, 16):
        alpha, tails = fm.forward(np.zeros(fm.STEPS, dtype=np.int64), params, None, states)
        assert np.all(alpha == 0)
        k = states.bit_length() - 1
        first = [fm.Trellis(states).predecessors[q, 0] >> (k - 2) for q in range(states)]
        assert list(tails[1]) == first
        assert np.all(tails[5] == tails[4])


def test_recursions_match_scalar_reference():
    rng = np.random.default_rng(9)
    for states, taps, noise_var, second in ((8, (64, 22, -9, 5, -3, 2), 700, False),
                                            (8, (56, -26, 4, 8, -2, 3), 3000, True),
                                            (4, (48, 24, 8, -4, 2, 1), 24, True),
                                            (16, (72, 12, -6, 2, 2, -1), 9000, False)):
        codes = rng.integers(0, 4, fm.STEPS)
        r = np.round(isi_samples(codes, taps) + 300 * rng.standard_normal(fm.STEPS)).astype(np.int64)
        apr = helpful_apriori(codes, rng, 60) if second else None
        params = fm.Params(taps, noise_var, True)
        result = fm.rail_pass(r, params, apr, states)
        alpha, tails, beta, l0, l1 = reference_pass(r, taps, noise_var, states, apr)
        assert np.array_equal(result.alpha, alpha)
        assert np.array_equal(result.tails, tails)
        assert np.array_equal(result.beta, beta)
        assert np.array_equal(result.l0, l0)
        assert np.array_equal(result.l1, l1)
        difference0 = l0 - apr[0] if second else l0
        difference1 = l1 - apr[1] if second else l1
        assert list(result.e0) == [reference_extrinsic(value) for value in difference0]
        assert list(result.e1) == [reference_extrinsic(value) for value in difference1]


# ============================================================================
# Extrinsic scaling
# ============================================================================

# (L, E) pairs of the first pass, worked by hand
FLOOR_PAIRS = [(0, 0), (1, 0), (2, 1), (3, 2), (4, 3), (5, 3),
               (-1, -1), (-2, -2), (-3, -3), (-4, -3), (-5, -4), (-7, -6)]
SATURATION_PAIRS = [(169, 126), (170, 127), (171, 127), (2175, 127),
                    (-169, -127), (-170, -128), (-171, -128), (-2174, -128)]

# (L, La, E) triples of the second pass, worked by hand
SECOND_PASS_TRIPLES = [(40, 8, 24), (-40, 8, -36), (5, 6, -1), (6, 5, 0), (-1, -1, 0), (0, 1, -1),
                       (100, -128, 127), (43, -127, 127), (-100, 127, -128), (-44, 126, -128),
                       (-44, 127, -128), (2047, -128, 127), (-2047, 127, -128)]


def test_extrinsic_floor_of_negative_values():
    values = np.array([pair[0] for pair in FLOOR_PAIRS])
    expected = [pair[1] for pair in FLOOR_PAIRS]
    e0, e1 = fm.extrinsic(values, values[::-1])
    assert list(e0) == expected
    assert list(e1) == expected[::-1]


def test_extrinsic_saturates_at_both_ends():
    values = np.array([pair[0] for pair in SATURATION_PAIRS])
    expected = [pair[1] for pair in SATURATION_PAIRS]
    e0, e1 = fm.extrinsic(values, -values)
    assert list(e0) == expected
    assert list(e1) == [-127, -128, -128, -128, 126, 127, 127, 127]


def test_extrinsic_second_pass_scales_difference():
    llr = np.array([triple[0] for triple in SECOND_PASS_TRIPLES])
    apriori = np.array([triple[1] for triple in SECOND_PASS_TRIPLES])
    expected = [triple[2] for triple in SECOND_PASS_TRIPLES]
    e0, e1 = fm.extrinsic(llr, -llr, (apriori, -apriori))
    assert list(e0) == expected
    assert list(e1) == [reference_extrinsic(prior - value) for value, prior, _ in SECOND_PASS_TRIPLES]
    zero = np.zeros(llr.size, dtype=np.int64)
    first0, first1 = fm.extrinsic(llr, -llr)
    second0, second1 = fm.extrinsic(llr, -llr, (zero, zero))
    assert np.array_equal(first0, second0) and np.array_equal(first1, second1)


def test_extrinsic_over_whole_range():
    # Every L - La that the LLR unit can form: 11-bit pair minima less 8-bit a priori
    values = np.arange(-2047 - 127, 2047 + 128 + 1)
    e0, _ = fm.extrinsic(values, values)
    assert list(e0) == [reference_extrinsic(value) for value in values]
    assert np.count_nonzero(e0 == 127) == 2175 - 170 + 1
    assert np.count_nonzero(e0 == -128) == 2174 - 170 + 1


def test_metric_ranges():
    rng = np.random.default_rng(10)
    codes = rng.integers(0, 4, fm.STEPS)
    r = np.round(isi_samples(codes, TAP_SETS[2]) + 900 * rng.standard_normal(fm.STEPS)).astype(np.int64)
    apr = (rng.integers(-128, 128, fm.STEPS), rng.integers(-128, 128, fm.STEPS))
    result = fm.rail_pass(r, fm.Params(TAP_SETS[2], 40000, True), apr, 8)
    assert result.alpha.min() >= 0 and result.alpha.max() == 255
    assert result.beta.min() >= 0 and result.beta.max() == 255
    assert result.cost.max() < 1024 and result.cost.min() >= 0
    assert result.e0.min() >= -128 and result.e0.max() <= 127


# ============================================================================
# Detection
# ============================================================================

def test_noiseless_blocks_have_no_bit_errors():
    rng = np.random.default_rng(11)
    for taps in TAP_SETS:
        for states in (4, 8, 16):
            codes = rng.integers(0, 4, fm.STEPS)
            result = fm.rail_pass(isi_samples(codes, taps), fm.Params(taps, 24, False), None, states)
            assert bit_errors(result, codes) == 0, (taps, states)


def test_high_snr_blocks_have_no_bit_errors():
    rng = np.random.default_rng(12)
    for taps in TAP_SETS:
        for states in (4, 8, 16):
            for trial in range(2):
                codes = rng.integers(0, 4, fm.STEPS)
                noisy = isi_samples(codes, taps) + 12 * rng.standard_normal(fm.STEPS)
                result = fm.rail_pass(np.round(noisy).astype(np.int64), fm.Params(taps, 24, False), None, states)
                assert bit_errors(result, codes) == 0, (taps, states, trial)


def test_second_pass_not_worse_with_helpful_apriori():
    rng = np.random.default_rng(13)
    first = 0
    second = 0
    for trial in range(6):
        codes = rng.integers(0, 4, fm.STEPS)
        r = np.round(isi_samples(codes, TAP_SETS[2]) + 110 * rng.standard_normal(fm.STEPS)).astype(np.int64)
        params = fm.Params(TAP_SETS[2], 64, True)
        first += bit_errors(fm.rail_pass(r, params, None, 8), codes)
        second += bit_errors(fm.rail_pass(r, params, helpful_apriori(codes, rng), 8), codes)
    assert first > 0
    assert second <= first


def test_whole_slice_from_beats():
    rng = np.random.default_rng(14)
    taps = TAP_SETS[3]
    one_pass = fm.Params(taps, 24, False)
    two_pass = fm.Params(taps, 24, True)
    codes = rng.integers(0, 4, (2, 2, fm.STEPS))
    spectrum = np.zeros((2, fm.BINS), dtype=np.int64)
    words = []
    for params in (one_pass, two_pass):
        words += fm.parameter_packet(params) + [fm.header_word(fm.HEADER_DATA)] + fm.pack_block(spectrum[0], spectrum[1])
    time_words = []
    for block in range(2):
        rails = [isi_samples(codes[block, rail], taps) * 256 + 127 for rail in range(2)]
        time_words += [fm.pack_time(i, q) for i, q in zip(*rails)]
    apr_words = fm.apr_beats(*helpful_apriori(codes[1, 0], rng)) + fm.apr_beats(*helpful_apriori(codes[1, 1], rng))
    result = fm.run_slice(words, time_words, apr_words, 8)

    assert len(result.spec_out) == 2 * fm.BEATS
    assert len(result.ext) == 6 * fm.BEATS
    tags = [fm.unpack_ext_beats(result.ext[index * fm.BEATS:(index + 1) * fm.BEATS])[2] for index in range(6)]
    assert [tag["rail"] for tag in tags] == [0, 1, 0, 1, 0, 1]
    assert [tag["request"] for tag in tags] == [0, 0, 1, 1, 0, 0]
    for index in range(6):
        block = 0 if index < 2 else 1
        rail = index % 2
        e0, e1, _ = fm.unpack_ext_beats(result.ext[index * fm.BEATS:(index + 1) * fm.BEATS])
        truth = codes[block, rail]
        if index < 4:
            assert np.all((e0 < 0) == (fm.BIT0[truth] == 1))
            assert np.all((e1 < 0) == (fm.BIT1[truth] == 1))
        assert bit_errors(result.blocks[block].passes[index - 2 * block], truth) == 0


# ============================================================================
# A priori exchange
# ============================================================================

NOISY_TAPS = (64, 20, -10, 5, 0, 0)


def mostly_right_apriori(codes, rng, largest=100, right=0.9):
    values = []
    for bits in (fm.BIT0[codes], fm.BIT1[codes]):
        sign = np.where(rng.random(codes.size) < right, 1 - 2 * bits, 2 * bits - 1)
        values.append(sign * rng.integers(1, largest + 1, codes.size))
    return values


def no_channel_slice(time_samples, apr_i, apr_q, states):
    zero = np.zeros(fm.BINS, dtype=np.int64)
    params = fm.Params((0, 0, 0, 0, 0, 0), 4096, True)
    words = fm.parameter_packet(params) + [fm.header_word(fm.HEADER_DATA)] + fm.pack_block(zero, zero)
    time_words = [fm.pack_time(i, q) for i, q in zip(*time_samples)]
    apr_words = fm.apr_beats(*apr_i) + fm.apr_beats(*apr_q)
    return fm.run_slice(words, time_words, apr_words, states)


def test_rail_without_channel_gives_zero_extrinsic():
    rng = np.random.default_rng(15)
    zero = np.zeros(fm.STEPS, dtype=np.int64)
    magnitude = rng.integers(3000, 32768, (2, fm.STEPS))
    sign = 1 - 2 * rng.integers(0, 2, (2, fm.STEPS))
    samples = {"zero": (zero, zero), "random": tuple(256 * sign * magnitude)}

    # Every branch of the random rails has the channel part at its cap
    shift = fm.metric_shift(4096)
    last = fm.Trellis(4).last_code
    for rail in samples["random"]:
        channel = fm.branch_metrics(fm.round_samples(rail), (0,) * 6, shift, last, np.zeros((fm.STEPS, 4), int),
                                    np.zeros((fm.STEPS, 4), int))
        assert np.all(channel == 255)

    for states in (4, 8, 16):
        for name, time_samples in samples.items():
            apr_i = [rng.integers(-128, 128, fm.STEPS) for bit in range(2)]
            apr_q = [rng.integers(-128, 128, fm.STEPS) for bit in range(2)]
            apr_i[0][[3, 300]] = [126, 127]
            apr_q[1][[7, 450]] = [-128, 1]
            result = no_channel_slice(time_samples, apr_i, apr_q, states)
            for index in (2, 3):
                e0, e1, tag = fm.unpack_ext_beats(result.ext[index * fm.BEATS:(index + 1) * fm.BEATS])
                assert tag["request"] == 0
                assert np.all(e0 == 0) and np.all(e1 == 0), (states, name, index)


def test_extrinsic_does_not_hold_own_apriori():
    # A new magnitude of the step's own a priori value, with its sign kept so
    # that the second pass's decisions stay. The own cost cancels, and at
    # steps 255 to 511 no forward survivor carries the value, so that step's
    # E stays (doc/spec.rst section 4.5). At steps 0, 5 and 130 the forward
    # survivors can carry it; the assertion there holds for this seed.
    rng = np.random.default_rng(16)
    for states, noise_var, sigma in ((8, 4096, 700), (8, 0, 900), (4, 300, 2000), (16, 4096, 700)):
        codes = rng.integers(0, 4, fm.STEPS)
        r = np.round(isi_samples(codes, NOISY_TAPS) + sigma * rng.standard_normal(fm.STEPS)).astype(np.int64)
        apr = [np.asarray(value) for value in mostly_right_apriori(codes, rng, largest=128)]
        apr = [np.clip(value, -128, 127) for value in apr]
        params = fm.Params(NOISY_TAPS, noise_var, True)
        base = fm.rail_pass(r, params, apr, states)
        for n in (0, 5, 130, 255, 256, 300, 447, 511):
            for bit in range(2):
                changed = [value.copy() for value in apr]
                changed[bit][n] = -128 if apr[bit][n] < 0 else 127
                if changed[bit][n] == apr[bit][n]:
                    changed[bit][n] = -1 if apr[bit][n] < 0 else 0
                result = fm.rail_pass(r, params, changed, states)
                own = (result.e0, result.e1)[bit]
                assert own[n] == (base.e0, base.e1)[bit][n], (states, noise_var, n, bit)


def test_second_pass_extrinsic_no_worse_on_noisy_rails():
    rng = np.random.default_rng(17)
    params = fm.Params(NOISY_TAPS, 4096, True)
    for states in (4, 8, 16):
        errors = [0, 0]
        for block in range(6):
            codes = rng.integers(0, 4, fm.STEPS)
            r = np.round(isi_samples(codes, NOISY_TAPS) + 700 * rng.standard_normal(fm.STEPS)).astype(np.int64)
            apr = mostly_right_apriori(codes, rng)
            for index, result in enumerate((fm.rail_pass(r, params, None, states),
                                            fm.rail_pass(r, params, apr, states))):
                for value, bits in ((result.e0, fm.BIT0[codes]), (result.e1, fm.BIT1[codes])):
                    errors[index] += int(np.sum(np.where(bits == 1, value >= 0, value <= 0)))
        assert errors[0] > 0
        assert errors[1] <= errors[0], (states, errors)


# ============================================================================
# Without pytest
# ============================================================================

if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
