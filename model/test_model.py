"""Checks of the reference model against closed forms."""

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import loimaa_model as lm  # noqa: E402


def random_samples(seed, count, scale=20000):
    rng = np.random.default_rng(seed)
    return [int(v) for v in rng.integers(-scale, scale, count)]


def echo_stimulus(delay, samples=2048, gain=0.5, seed=1):
    rng = np.random.default_rng(seed)
    ref_i, ref_q, ref = gen_cases.reference(rng, samples)
    echo = gain * np.roll(ref, delay)
    echo[:delay] = 0
    rx_i, rx_q = gen_cases.to_int16(echo)
    return lm.Stimulus(ref_i, ref_q, rx_i, rx_q)


def capture(stimulus, q):
    a_i = [stimulus.rx(q + 256 + i)[0] for i in range(256)] + [0] * 256
    a_q = [stimulus.rx(q + 256 + i)[1] for i in range(256)] + [0] * 256
    b_i = [stimulus.ref(q + i)[0] for i in range(512)]
    b_q = [stimulus.ref(q + i)[1] for i in range(512)]
    return (a_i, a_q), (b_i, b_q)


def found_delay(stimulus, q=512):
    array_a, array_b = capture(stimulus, q)
    return lm.correlate([array_a], [array_b])[0]


# Aligner

def test_farrow_at_zero_fraction_is_x0():
    values = random_samples(2, 4 * 500, 32768)
    for index in range(0, len(values), 4):
        xm1, x0, x1, x2 = values[index:index + 4]
        assert lm.farrow(xm1, x0, x1, x2, 0) == x0


def test_farrow_is_exact_on_a_ramp_within_truncation():
    for start, slope in ((-3000, 700), (12000, -1900), (0, 1)):
        xm1, x0, x1, x2 = (start - slope, start, start + slope, start + 2 * slope)
        for frac in range(256):
            expected = start + slope * frac / 256
            assert abs(lm.farrow(xm1, x0, x1, x2, frac) - expected) <= 2


# Transform

def test_twiddle_table_end_points():
    assert (lm.twiddle_cos(0), lm.twiddle_sin(0)) == (16384, 0)
    assert (lm.twiddle_cos(64), lm.twiddle_sin(64)) == (11585, 11585)
    assert (lm.twiddle_cos(128), lm.twiddle_sin(128)) == (0, 16384)


def test_fft_of_an_impulse_is_flat():
    data = [0] * 512
    data[0] = 16384
    out_i, out_q, saturated = lm.fft512(data, [0] * 512)
    assert not saturated
    assert set(out_i.tolist()) == {32}
    assert set(out_q.tolist()) == {0}


def test_fft_of_a_tone_lands_on_its_bit_reversed_bin():
    n = np.arange(512)
    tone = 16000 * np.exp(2j * np.pi * 37 * n / 512)
    out_i, out_q, saturated = lm.fft512(np.round(tone.real), np.round(tone.imag))
    address = lm.bitrev9(37)
    assert not saturated
    assert abs(int(out_i[address]) - 16000) <= 32 and abs(int(out_q[address])) <= 32
    others = np.abs(np.delete(out_i, address)) + np.abs(np.delete(out_q, address))
    assert np.max(others) <= 16


def test_inverse_undoes_forward_with_one_512th():
    data_i = np.array(random_samples(3, 512, 16000))
    data_q = np.array(random_samples(4, 512, 16000))
    f_i, f_q, _ = lm.fft512(data_i, data_q)
    g_i, g_q, _ = lm.fft512(f_i[lm.BITREV], f_q[lm.BITREV], inverse=True)
    assert np.max(np.abs(g_i[lm.BITREV] - data_i / 512)) <= 4
    assert np.max(np.abs(g_q[lm.BITREV] - data_q / 512)) <= 4


# Correlator

@pytest.mark.parametrize("delay", [0, 5, 37, 128, 200, 255])
def test_correlator_finds_an_integer_echo(delay):
    assert found_delay(echo_stimulus(delay)) == delay


def test_correlator_check_fails_on_a_wrong_delay():
    stimulus = echo_stimulus(37)
    with pytest.raises(AssertionError):
        assert found_delay(stimulus) == 38


# Canceller and control

def run(stimulus, writes, samples):
    model = lm.Loimaa(stimulus)
    for address, value in writes:
        model.write(address, value)
    model.stream(samples)
    return model


def test_output_equals_received_with_the_canceller_off():
    stimulus = echo_stimulus(40, samples=600)
    model = run(stimulus, [(lm.ADDR_CTRL, lm.ADAPT_EN)], 600)
    assert model.out_i == stimulus.rx_i[:600]
    assert model.out_q == stimulus.rx_q[:600]


def test_writes_apply_sixteen_samples_later():
    stimulus = echo_stimulus(40, samples=64)
    model = lm.Loimaa(stimulus)
    model.stream(10)
    model.write(lm.ADDR_DELAY, 0x00400050)
    model.stream(15)
    assert model.read(lm.ADDR_DELAY) == lm.RESET_DELAY
    model.stream(2)
    assert model.read(lm.ADDR_DELAY) == 0x00400050
    assert model.trace_delay[25] == 16 and model.trace_delay[26] == 0x50


def test_integer_echo_on_the_centre_tap_converges():
    taps = lm.DEFAULT_DENSE_TAPS
    stimulus = echo_stimulus(100 + taps // 2, samples=3000, gain=0.4)
    writes = [(lm.ADDR_DELAY, 100), (lm.ADDR_STEP, 0x0402), (lm.ADDR_CTRL, lm.CANCEL_EN | lm.ADAPT_EN)]
    model = run(stimulus, writes, 3000)
    residual = np.mean(np.array(model.out_i[2000:], dtype=float) ** 2)
    received = np.mean(np.array(stimulus.rx_i[2000:3000], dtype=float) ** 2)
    assert residual < received / 1000
    energy = [model.read(lm.ADDR_WDENSE + 2 * k) for k in range(taps)]
    assert max(range(taps), key=lambda k: abs(lm.signed(energy[k], 32))) == taps // 2


def test_clear_zeroes_three_estimates():
    stimulus = echo_stimulus(104, samples=1200, gain=0.4)
    writes = [(lm.ADDR_DELAY, 100), (lm.ADDR_STEP, 0x0402), (lm.ADDR_CTRL, lm.CANCEL_EN | lm.ADAPT_EN)]
    model = run(stimulus, writes, 1000)
    model.write(lm.ADDR_CTRL, lm.CANCEL_EN | lm.ADAPT_EN | lm.CLEAR)
    model.stream(200)
    cleared = 1016
    for n in range(cleared, cleared + 3):
        assert (model.out_i[n], model.out_q[n]) == stimulus.rx(n)
    assert (model.out_i[cleared - 1], model.out_q[cleared - 1]) != stimulus.rx(cleared - 1)
    assert (model.out_i[cleared + 3], model.out_q[cleared + 3]) != stimulus.rx(cleared + 3)


def test_tracker_balance():
    taps = 8
    late = [0] * taps
    late[5] = 1 << 22
    assert lm.tracker_decision(late, [0] * taps, 32, taps) == 1
    early = [0] * taps
    early[3] = -(1 << 22)
    assert lm.tracker_decision(early, [0] * taps, 32, taps) == -1
    centre = [0] * taps
    centre[4] = 1 << 22
    centre[0] = 1 << 22
    assert lm.tracker_decision(centre, [0] * taps, 32, taps) == 0


def test_wrap_and_recentring_bits_set_where_delay_changes():
    reads = [(address, value) for op, address, value, _ in gen_cases.build("status_events").commands
             if op == gen_cases.OP_READ]
    pauses = [(delay, status) for (address, delay), (_, status) in zip(reads, reads[1:])
              if address == lm.ADDR_DELAY]
    assert len(pauses) == 34
    for group, bit in ((pauses[:17], lm.WRAPPED), (pauses[17:], lm.RECENTRED)):
        moved = [delay != group[0][0] for delay, _ in group]
        assert moved == [bool(status & bit) for _, status in group]
        assert moved.count(True) == 2


def test_bulk_delay_write_is_clamped():
    stimulus = echo_stimulus(40, samples=64)
    model = lm.Loimaa(stimulus)
    model.write(lm.ADDR_DELAY, 0x1FF)
    model.stream(17)
    assert model.read(lm.ADDR_DELAY) == lm.DELAY_MAX


# Output saturation count

TRAINED = 440
LEVEL = 20000


def saturation_model(pattern):
    """Weights trained on a constant reference and frozen, then one received sample per pattern letter.

    The estimate settles near LEVEL on both components, so -LEVEL saturates a component and +LEVEL does not.
    """
    values = {"-": (LEVEL, LEVEL), "i": (-LEVEL, LEVEL), "q": (LEVEL, -LEVEL), "b": (-LEVEL, -LEVEL)}
    rx = [(LEVEL, LEVEL)] * TRAINED + [values[letter] for letter in pattern]
    count = len(rx)
    stimulus = lm.Stimulus([16384] * count, [0] * count, [v[0] for v in rx], [v[1] for v in rx])
    model = lm.Loimaa(stimulus)
    model.write(lm.ADDR_STEP, 0x0303)
    model.write(lm.ADDR_CTRL, lm.CANCEL_EN | lm.ADAPT_EN)
    model.stream(TRAINED - 40)
    model.write(lm.ADDR_CTRL, lm.CANCEL_EN)
    model.stream(40)
    return model


def test_saturated_samples_count_once():
    pattern = "-i-q-b--bbiq-"
    model = saturation_model(pattern)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 0
    assert not model.read(lm.ADDR_STATUS) & lm.OUT_SAT
    model.stream(len(pattern))
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == sum(letter != "-" for letter in pattern)
    assert model.read(lm.ADDR_STATUS) & lm.OUT_SAT


def test_count_stops_at_full_scale():
    model = saturation_model("b" * (lm.COUNT_MAX + 2))
    model.stream(lm.COUNT_MAX - 1)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == lm.COUNT_MAX - 1
    model.stream(1)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == lm.COUNT_MAX
    model.stream(2)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == lm.COUNT_MAX


def test_only_the_out_sat_bit_clears_the_count():
    model = saturation_model("bbb-b")
    model.stream(3)
    for value in (0, lm.STICKY & ~lm.OUT_SAT):
        model.write(lm.ADDR_STATUS, value)
        assert model.read(lm.ADDR_OUT_SAT_COUNT) == 3
    model.write(lm.ADDR_OUT_SAT_COUNT, 0)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 3
    model.write(lm.ADDR_STATUS, lm.OUT_SAT)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 0
    assert not model.read(lm.ADDR_STATUS) & lm.OUT_SAT
    model.stream(1)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 0


def test_clear_meeting_a_saturated_sample():
    model = saturation_model("bbb")
    model.stream(2)
    model.write(lm.ADDR_STATUS, lm.OUT_SAT)
    model.stream(1)
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 1
    assert model.read(lm.ADDR_STATUS) & lm.OUT_SAT


def test_core_reset_clears_the_count_and_port_reset_keeps_it():
    model = saturation_model("bbbb")
    model.stream(4)
    model.reset_port()
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 4
    model.reset_core()
    assert model.read(lm.ADDR_OUT_SAT_COUNT) == 0
    assert model.read(lm.ADDR_ID) & 0xFF == 2


def test_count_check_fails_without_the_stop(monkeypatch):
    monkeypatch.setattr(lm, "COUNT_MAX", 0x10000)
    model = saturation_model("b" * 0x10001)
    model.stream(0x10001)
    with pytest.raises(AssertionError):
        assert model.read(lm.ADDR_OUT_SAT_COUNT) == 0xFFFF


# Generated files

def read_words(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_matches_the_model(name, tmp_path):
    gen_cases.build(name).save(tmp_path)
    for suffix in (".cmd", ".stim", ".exp"):
        committed = read_words(os.path.join(gen_cases.CASES_DIR, name + suffix))
        assert committed == read_words(os.path.join(tmp_path, name + suffix))


def test_drift_case_follows_the_echo():
    assert gen_cases.follow_misses(gen_cases.build("drift").commands) == []


def test_follow_rule_fails_at_the_old_step_reset(monkeypatch):
    monkeypatch.setattr(lm, "RESET_STEP", 0x00000A0A)
    misses = gen_cases.follow_misses(gen_cases.drift_session(lm.DEFAULT_DENSE_TAPS).commands)
    assert any("over a drift of -512" in miss for miss in misses)


def test_follow_rule_fails_on_a_reversed_drift():
    commands = [(op, flag, (-lm.signed(value, 32)) & gen_cases.ALL if op == gen_cases.OP_FOLLOW else value, mask)
                for op, flag, value, mask in gen_cases.build("drift").commands]
    assert gen_cases.follow_misses(commands)


def test_a_corrupted_expected_output_is_caught(tmp_path):
    gen_cases.build("workload").save(tmp_path)
    path = os.path.join(tmp_path, "workload.exp")
    words = read_words(path)
    words[3000] = f"{int(words[3000], 16) ^ 1:08x}"
    with open(path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    committed = read_words(os.path.join(gen_cases.CASES_DIR, "workload.exp"))
    with pytest.raises(AssertionError):
        assert committed == read_words(path)
