"""Self-tests of the reference model."""

import functools
import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fixed_point as fx  # noqa: E402
import gen_cases  # noqa: E402
import receiver as rx  # noqa: E402
import transmitter as tx  # noqa: E402
from prs_reference import phase_table  # noqa: E402


def test_rounding_and_limits():
    assert [fx.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert fx.rnd(5, 0) == 5
    assert fx.rnd(-(1 << 15), 16) == 0
    assert fx.rnd(-(1 << 15) - 1, 16) == -1
    assert fx.sat(40000, 16) == 32767
    assert fx.sat(-40000, 16) == -32768
    assert fx.wrap(0xFFFFFF, 24) == -1


def test_twiddle_folding_matches_closed_form():
    a = np.arange(2048)
    c, s = fx.cos_sin(a)
    assert np.max(np.abs(c - 32767 * np.cos(2 * np.pi * a / 2048))) <= 0.5 + 1e-9
    assert np.max(np.abs(s - 32767 * np.sin(2 * np.pi * a / 2048))) <= 0.5 + 1e-9
    assert fx.QUARTER[0] == 32767 and fx.QUARTER[512] == 0
    assert tuple(int(v) for v in fx.cos_sin(512)) == (0, 32767)


def scalar_forward(re, im):
    """Butterfly by butterfly, written apart from the vectorized version."""
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    for s in range(11):
        h = 1 << (10 - s)
        for n in range(2048):
            if n & h:
                continue
            c, sn = (int(v) for v in fx.cos_sin((n & (h - 1)) << s))
            dr, di = re[n] - re[n + h], im[n] - im[n + h]
            re[n], im[n] = fx.rnd(re[n] + re[n + h], 1), fx.rnd(im[n] + im[n + h], 1)
            re[n + h] = fx.sat(fx.rnd(dr * c + di * sn, 16), 16)
            im[n + h] = fx.sat(fx.rnd(-dr * sn + di * c, 16), 16)
    return re, im


def test_forward_matches_scalar_butterflies():
    rng = np.random.default_rng(1)
    re = rng.integers(-32768, 32768, 2048)
    im = rng.integers(-32768, 32768, 2048)
    f_re, f_im = fx.forward(re, im)
    s_re, s_im = scalar_forward(re, im)
    assert list(f_re) == s_re and list(f_im) == s_im


def test_forward_and_inverse_follow_the_exact_transform():
    rng = np.random.default_rng(2)
    x = np.round(rng.normal(0, 3000, 2048)) + 1j * np.round(rng.normal(0, 3000, 2048))
    f_re, f_im = fx.forward(x.real.astype(np.int64), x.imag.astype(np.int64))
    bins = fx.bitrev11(np.arange(2048))
    error = f_re[bins] + 1j * f_im[bins] - np.fft.fft(x) / 2048
    assert np.max(np.abs(error)) < 6 and np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5
    i_re, i_im = fx.inverse(x.real.astype(np.int64), x.imag.astype(np.int64))
    error = i_re + 1j * i_im - np.fft.ifft(x[bins])
    assert np.max(np.abs(error)) < 6 and np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5


@pytest.mark.parametrize("tap", [0, 5, 700, 2047])
def test_impulse_forward_then_inverse(tap):
    re = np.zeros(2048, dtype=np.int64)
    im = np.zeros(2048, dtype=np.int64)
    re[tap] = 30000
    f_re, f_im = fx.forward(re, im)
    assert np.max(np.abs(f_re + 1j * f_im)) <= 16
    h_re, h_im = fx.inverse(f_re, f_im)
    peak, power = fx.peak_search(h_re, h_im)
    assert peak == tap
    assert power == int(h_re[tap] ** 2 + h_im[tap] ** 2)


def test_peak_search_takes_the_lowest_tap_on_a_tie():
    re = np.zeros(2048, dtype=np.int64)
    im = np.zeros(2048, dtype=np.int64)
    re[[9, 300]] = 5
    im[300] = 0
    assert fx.peak_search(re, im) == (9, 25)
    assert fx.peak_search(np.zeros(2048, dtype=np.int64), np.zeros(2048, dtype=np.int64)) == (0, 0)


def test_cordic_against_atan2():
    # Inputs are not scaled up, so the bound holds from 2**16 on.
    rng = np.random.default_rng(3)
    for _ in range(3000):
        scale = 2 ** int(rng.integers(16, 44))
        x, y = (int(v) for v in rng.integers(-scale, scale, 2))
        if max(abs(x), abs(y)) < 2 ** 16:
            continue
        angle = fx.cordic_angle(x, y)
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (angle - expected + 32768) % 65536 - 32768
        assert abs(error) <= 4, (x, y, angle, expected)
    assert abs(fx.cordic_angle(1 << 20, 0)) <= 2
    assert abs(fx.cordic_angle(0, 1 << 20) - 16384) <= 2
    assert fx.wrap(fx.cordic_angle(-(1 << 20), 1) + 32768, 16) in range(-2, 3)


def test_cordic_of_zero_is_literal_and_discarded_by_the_loop():
    assert fx.cordic_angle(0, 0) == 18182
    receiver = rx.Receiver(rx.Config(ctrl=0x2F1))
    assert receiver.estimate(3, "fourth", 0, 0) is None
    assert receiver.pending_updates == []


def test_phase_reference_table():
    table = phase_table()
    assert len(table) == 1536
    assert [table.count(m) for m in range(4)] == [364, 404, 356, 412]
    assert sorted(set(rx.CARRIERS)) == [k for k in range(-768, 769) if k != 0]
    assert len(set(rx.BIN_INDEX)) == 1536


def test_null_detector():
    detector = rx.NullDetector()
    assert not detector.block(1000, 4)
    assert detector.mean == 1000
    for _ in range(20):
        assert not detector.block(10, 4)
    assert detector.mean == 1000
    assert detector.block(900, 4)
    assert detector.mean == 1000 + (900 - 1000) // 8
    detector = rx.NullDetector()
    detector.block(1000, 4)
    for _ in range(19):
        detector.block(10, 4)
    assert not detector.block(900, 4)


def test_weights_of_a_delayed_channel_keep_their_size():
    branch = rx.Branch(0)
    delay = 37
    k = rx.CARRIERS
    spectrum = np.zeros(2048, dtype=complex)
    spectrum[k % 2048] = 100 * np.exp(1j * np.pi / 2 * np.array(phase_table())) * np.exp(-2j * np.pi * k * delay / 2048)
    y = np.fft.ifft(spectrum) * 2048
    branch.prs(np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64), delay, 0)
    weight = branch.weight_re + 1j * branch.weight_im
    assert np.median(np.abs(weight)) > 95
    assert branch.peak_pos == delay


def test_receiver_decodes_a_short_frame():
    rng = np.random.default_rng(7)
    symbols = gen_cases.first_frame(rng, 4)
    channel = tx.Channel(slots=symbols[-1].start + tx.SYMBOL_LENGTH, level=gen_cases.LEVEL,
                         snr_db=gen_cases.SNR_DB, seed=7)
    re, im, valid = tx.receive(symbols, channel)
    result = rx.Receiver(rx.Config(ctrl=0x2F1)).run(re, im, valid)
    beats = np.array(result.beats)
    assert len(beats) == 3 * 1536
    assert beats[0, 0] == 1 and beats[1536, 0] == 1 and beats[3072, 0] == 1 and beats[:, 0].sum() == 3
    errors = 0
    for l in range(3):
        step = symbols[3 + l].carriers * np.conj(symbols[2 + l].carriers)
        block = beats[1536 * l:1536 * (l + 1)]
        errors += np.sum(np.sign(block[:, 1]) != np.sign(np.round(step.real, 6)))
        errors += np.sum(np.sign(block[:, 2]) != np.sign(np.round(step.imag, 6)))
    assert errors == 0
    assert result.registers[0x18] & 0xF == rx.ACQ << 1


@pytest.mark.parametrize("name", ["workload", "gi_acq", "gi_branch3", "full_scale", "full_scale_data", "missed_strobe",
                                  "freq_offset", "prs_freq", "readout_limit"])
def test_committed_case_matches_generator(name, tmp_path):
    case = gen_cases.GENERATORS[name]()
    gen_cases.write_case(case, tmp_path)
    for path in sorted((tmp_path / name).iterdir()):
        committed = gen_cases.CASES / name / path.name
        assert committed.read_bytes() == path.read_bytes(), f"{committed} is out of date"


def test_committed_fft_vectors_match_generator(tmp_path):
    gen_cases.write_fft(tmp_path)
    for path in sorted((tmp_path / "fft").iterdir()):
        committed = gen_cases.CASES / "fft" / path.name
        assert committed.read_bytes() == path.read_bytes(), f"{committed} is out of date"


def short_record(seed, data_symbols):
    rng = np.random.default_rng(seed)
    symbols = gen_cases.first_frame(rng, data_symbols + 1)
    channel = tx.Channel(slots=symbols[-1].start + tx.SYMBOL_LENGTH, level=gen_cases.LEVEL,
                         snr_db=gen_cases.SNR_DB, seed=seed)
    return tx.receive(symbols, channel)


def test_overrun_cuts_a_symbol_and_zeroes_the_next():
    re, im, valid = short_record(8, 3)
    full = rx.Receiver(rx.Config(ctrl=0x2F1)).run(re, im, valid)
    cut = rx.Receiver(rx.Config(ctrl=0x2F1), overrun={(0, 1): 1000}).run(re, im, valid)
    assert len(full.beats) == 3 * 1536 and len(cut.beats) == 1000 + 2 * 1536
    assert cut.beats[:1000] == full.beats[:1000]
    second = cut.beats[1000:1000 + 1536]
    assert second[0][0] == 1
    assert all(u == 0 and v == 0 for _, u, v in second[1000:])
    assert second[:1000] == full.beats[1536:1536 + 1000]
    assert cut.beats[-1536:] == full.beats[-1536:]
    assert cut.registers[0x18] >> 5 & 1 == 1 and full.registers[0x18] >> 5 & 1 == 0


def test_commit_in_idle_loads_at_once():
    re, im, valid = short_record(9, 2)
    idle = rx.Config(ctrl=0x2F0)
    running = rx.Config(ctrl=0x2F1)
    result = rx.Receiver(idle, commits=[(64, running)]).run(re, im, valid)
    direct = rx.Receiver(running).run(re, im, valid)
    assert result.beats == direct.beats
    assert result.registers == direct.registers
    stopped = rx.Receiver(idle).run(re, im, valid)
    assert stopped.beats == [] and stopped.registers[0x18] & 0xF == 0


def test_readout_limit_case_sees_an_early_limit(monkeypatch):
    case = gen_cases.readout_limit()
    exact = np.array(case["result"].beats)

    # limit branch 0's imaginary readout from 32752 up, as a wrong constant would
    def early(out, index):
        if index != 0:
            return out
        return out[0], np.where((out[1] >= 32752) & (out[1] <= 32766), 32767, out[1])

    prs, data = rx.Branch.prs, rx.Branch.data
    monkeypatch.setattr(rx.Branch, "prs", lambda self, *a: early(prs(self, *a), self.index))
    monkeypatch.setattr(rx.Branch, "data", lambda self, *a: early(data(self, *a), self.index))
    limited = np.array(rx.Receiver(case["config"]).run(case["re"], case["im"], case["valid"]).beats)
    assert list(np.flatnonzero((exact != limited).any(axis=1))) == [100, 420, 900, 1300]


def test_gi_acq_shared_peak_rests_on_low_tap_bits(monkeypatch):
    case = gen_cases.gi_acq()

    # clear bit 2 of the imaginary part of every tap that branch 0 stores
    prs = rx.Branch.prs

    def cleared(self, *args):
        out = prs(self, *args)
        if self.index == 0:
            self.current_taps = (self.current_taps[0], self.current_taps[1] & ~4)
        return out

    monkeypatch.setattr(rx.Branch, "prs", cleared)
    registers = rx.Receiver(case["config"]).run(case["re"], case["im"], case["valid"]).registers
    assert case["result"].registers[0x20] & 0x7FF == 35
    assert registers[0x20] & 0x7FF == 36


@pytest.mark.parametrize("name", ["full_scale", "full_scale_data"])
def test_full_scale_case_reaches_its_limits(name):
    case = gen_cases.GENERATORS[name]()
    counts = case["result"].saturations
    print(gen_cases.saturation_lines(case), end="")
    for limit in case["required"]:
        assert counts.get(limit, 0) > 0, f"{name} never reaches {limit}"


def test_combiner_never_limits_four_readouts():
    # Four 16-bit readouts summed and rounded by 2 bits always fit 16 bits.
    tally = {}
    receiver = rx.Receiver(rx.Config(ctrl=0x2F1))
    receiver.result.saturations = tally
    for value in (32767, -32768):
        part = np.full(4, value, dtype=np.int64)
        c_re, c_im = receiver.combine([(part, part)] * 4)
        assert list(c_re) == [value] * 4 and list(c_im) == [value] * 4
    assert tally.get("combiner", 0) == 0


def test_transform_stays_below_its_limits_for_any_samples():
    # Turned 12-bit samples stay within 23,170 in magnitude, and no butterfly
    # stage grows a magnitude, so no stage of either transform can saturate.
    rng = np.random.default_rng(3)
    n = np.arange(2048)
    records = [(rng.choice([-2048, 2047], 2048), rng.choice([-2048, 2047], 2048)) for _ in range(40)]
    corners = rng.choice([-2048, 2047], 1024)
    records.append((np.concatenate((corners, -corners - 1)), np.concatenate((corners, -corners - 1))))
    for k in (0, 5, 256):
        turn = 2 * np.pi * k * n / 2048
        records.append((np.clip(np.round(2900 * np.cos(turn)), -2048, 2047),
                        np.clip(np.round(2900 * np.sin(turn)), -2048, 2047)))
    tally = {}
    largest = 0
    for x_re, x_im in records:
        for phase in (0, 100, 256):
            c, s = fx.cos_sin(np.full(2048, phase))
            y_re = fx.rnd(np.asarray(x_re, dtype=np.int64) * c + np.asarray(x_im, dtype=np.int64) * s, 12)
            y_im = fx.rnd(np.asarray(x_im, dtype=np.int64) * c - np.asarray(x_re, dtype=np.int64) * s, 12)
            largest = max(largest, int(np.max(np.abs(y_re))), int(np.max(np.abs(y_im))))
            branch = rx.Branch(3, tally)
            branch.prs(y_re, y_im, 32, 0)
            branch.data(y_re, y_im, 1536)
    assert largest == 23170
    stages = {key: count for key, count in tally.items() if key.startswith(("forward", "inverse"))}
    assert len(stages) == 22 and sum(stages.values()) == 0
    assert tally["weighting"] > 0


def test_clip_counts_take_valid_samples_at_full_scale():
    re = np.array([[-2048, 2047, 2046, -2047, 0, -2048],
                   [0, 0, 0, 0, 0, 0],
                   [-2048, 0, 5, 2047, 0, 0],
                   [0, 0, 0, 0, 0, 0]])
    im = np.array([[0, 0, 0, 0, 2047, 0],
                   [-2048, 2047, -2047, 2046, 0, 0],
                   [2047, 0, 0, 0, 0, 0],
                   [0, 0, 0, 0, 0, 0]])
    valid = np.ones((4, 6), dtype=bool)
    valid[0, 5] = False
    valid[2, 3] = False
    assert rx.clip_counts(re, im, valid) == [3, 2, 1, 0]


def test_clip_counts_in_idle_and_disabled_branches_wrap():
    # branch b is at full scale from slot 1000 * b, so each count wraps at its own slot
    slots = 65536 + 3000
    start = 1000 * np.arange(4)[:, None]
    clipped = np.arange(slots)[None, :] >= start
    re = np.where(clipped, -2048, 0)
    im = np.where(clipped, 2047, 0)
    valid = np.ones((4, slots), dtype=bool)
    for ctrl in (0x10, 0x11):
        registers = rx.Receiver(rx.Config(ctrl=ctrl)).run(re, im, valid).registers
        assert registers[0x3C] == 3000 | 2000 << 16
        assert registers[0x40] == 1000 | 0 << 16
        assert registers[0x00] == 0xDAB50002


def test_first_path_takes_the_earliest_tap_within_an_eighth():
    re = np.zeros(2048, dtype=np.int64)
    im = np.zeros(2048, dtype=np.int64)
    re[600] = 100
    assert fx.first_path(re, im, 600, 10000) == 600

    # tap 88 lies outside the scan, tap 90 is one below power >> 3
    re[88] = 100
    re[90], im[90] = 32, 15
    im[140] = 35
    re[300] = 50
    assert fx.first_path(re, im, 600, 10000) == 300
    re[140] = 5
    assert fx.first_path(re, im, 600, 10000) == 140
    re[89] = 36
    assert fx.first_path(re, im, 600, 10000) == 89

    # scan across tap 0
    re[:] = 0
    im[:] = 0
    re[10] = -200
    im[2040] = 80
    re[1545] = 200
    assert fx.first_path(re, im, 10, 40000) == 2040


def path_samples(paths):
    """Phase reference samples of a channel with (delay, amplitude) paths, each delay in whole taps."""
    k = rx.CARRIERS
    reference = np.exp(1j * np.pi / 2 * np.array(phase_table()))
    spectrum = np.zeros(2048, dtype=complex)
    for delay, amplitude in paths:
        spectrum[k % 2048] += amplitude * reference * np.exp(-2j * np.pi * k * delay / 2048)
    y = np.fft.ifft(spectrum) * 2048
    return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64)


@pytest.mark.parametrize("paths, peak, first", [
    ([(20, 60), (220, 100)], 220, 20),
    ([(20, 30), (220, 100)], 220, 220),
    ([(-8, 70), (10, 100)], 10, 2040),
    ([(-310, 90), (210, 100)], 210, 210),
])
def test_branch_finds_the_first_path_of_two(paths, peak, first):
    branch = rx.Branch(0)
    branch.prs(*path_samples(paths), 32, 0)
    assert branch.peak_pos == peak
    assert branch.first_pos == first


def shared_peak_of(paths_by_branch, state=rx.ACQ, confirmed=True):
    receiver = rx.Receiver(rx.Config(ctrl=0x2F1))
    receiver.state = state
    receiver.confirmed = confirmed
    for b, paths in enumerate(paths_by_branch):
        receiver.branches[b].prs(*path_samples(paths), 32, 0)
    receiver.shared(list(range(len(paths_by_branch))))
    return receiver


def test_window_move_follows_the_first_path_of_the_reference_branch():
    # branch 0 is the reference, and branch 1's earlier first path is not used
    receiver = shared_peak_of([[(20, 60), (220, 100)], [(5, 60), (220, 90)], [(220, 80)], [(220, 70)]])
    assert (receiver.shared_peak, receiver.timing, receiver.move) == (220, 20, -12)
    assert receiver.slope == 232

    # take the first path across tap 0 as a negative tap
    receiver = shared_peak_of([[(-8, 70), (10, 100)]])
    assert (receiver.shared_peak, receiver.timing, receiver.move, receiver.slope) == (10, -8, -40, 50)

    # keep the shared peak when the reference branch's first path lies after it
    receiver = shared_peak_of([[(230, 100)], [(200, 95)], [(200, 95)], [(200, 95)]])
    assert [branch.first_pos for branch in receiver.branches] == [230, 200, 200, 200]
    assert (receiver.shared_peak, receiver.timing, receiver.move) == (200, 200, 168)

    # limit the move, and hold it in an unconfirmed frame
    receiver = shared_peak_of([[(500, 60), (900, 100)]])
    assert (receiver.shared_peak, receiver.timing, receiver.move) == (900, 500, 255)
    receiver = shared_peak_of([[(20, 60), (220, 100)]], state=rx.FINE, confirmed=False)
    assert (receiver.timing, receiver.move, receiver.slope) == (20, 0, 220)


def echo_record(seed, delay, gain):
    """Two frames on a first path and one echo, the second frame up to data symbol 4."""
    rng = np.random.default_rng(seed)
    symbols = gen_cases.first_frame(rng, tx.SYMBOLS)
    symbols += tx.frame_symbols(rng, gen_cases.LEAD_IN + tx.FRAME_LENGTH, 0, 6, previous=symbols[-1].carriers)
    channel = tx.Channel(slots=symbols[-1].start + tx.SYMBOL_LENGTH, level=gen_cases.LEVEL / 2,
                         snr_db=gen_cases.SNR_DB, seed=seed, delays=(3.0, 5.0, 4.0, 6.0),
                         echoes=((delay, gain, 0.0),))
    return tx.receive(symbols, channel)


def test_strong_late_echo_keeps_the_frame_confirmed():
    # The echo is 300 samples late and 5% stronger than the first path. Timed
    # from the echo, the windows would move 255 samples and the next null end
    # would fall far outside the confirmation range.
    re, im, valid = echo_record(31, 300, 1.05)
    receiver = rx.Receiver(rx.Config(ctrl=0x2F1))
    result = receiver.run(re, im, valid)
    prs = [(entry["first"][0], entry["shared"], entry["timing"], entry["move"])
           for entry in result.symbols if entry["kind"] == "PRS"]
    print(f"first path, shared peak, timing tap and move of each frame: {prs}")
    assert prs == [(36, 336, 36, 4), (32, 332, 32, 0)]
    assert receiver.frame_zero[1] - receiver.frame_zero[0] == rx.SLOTS_PER_FRAME + 4
    assert receiver.confirmed and receiver.misses == 0
    assert result.registers[0x18] & 0xF == 1 | rx.FINE << 1
    assert result.registers[0x20] == 332


@functools.cache
def whole_frame():
    """A whole frame and the start of the next, with t = 0 at slot 639."""
    rng = np.random.default_rng(32)
    symbols = gen_cases.first_frame(rng, tx.SYMBOLS)
    channel = tx.Channel(slots=gen_cases.LEAD_IN + tx.FRAME_LENGTH + 64, level=gen_cases.LEVEL,
                         snr_db=gen_cases.SNR_DB, seed=32)
    return tx.receive(symbols, channel)


def test_run_cleared_at_a_frame_start_drops_the_last_symbol():
    re, im, valid = whole_frame()
    running = rx.Config(ctrl=0x2F1)
    stopped = rx.Config(ctrl=0x2F0)
    overrun = {(0, 74): 1000}
    kept = rx.Receiver(running, overrun=overrun)
    kept_result = kept.run(re, im, valid)
    dropped = rx.Receiver(running, commits=[(100000, stopped)], overrun=overrun)
    dropped_result = dropped.run(re, im, valid)

    # compare with the output up to the window close of symbol 75
    close = 639 + rx.symbol_start(75) + rx.GUARD_LENGTH - rx.ADVANCE + rx.USEFUL_LENGTH - 1
    before = rx.Receiver(running, overrun=overrun)
    before_result = before.run(re[:, :close], im[:, :close], valid[:, :close])
    assert len(before_result.beats) == 73 * 1536 + 1000
    assert before.frame_zero == dropped.frame_zero[:1] and len(dropped.frame_zero) == 2

    # send symbol 75 while running, and drop it whole once run is cleared
    assert len(kept_result.beats) == 74 * 1536 + 1000
    assert kept_result.beats[:len(before_result.beats)] == before_result.beats
    assert kept_result.registers[0x38] == 1536
    assert dropped_result.beats == before_result.beats
    assert dropped_result.registers[0x38] == 1000
    assert dropped_result.registers[0x18] & 0x1F == rx.IDLE << 1
    assert all(np.array_equal(a, b) for a, b in zip(dropped.prev_c, before.prev_c))
    assert dropped_result.symbols[-1] == dict(frame=0, symbol=75, kind="DATA", angle=None, state="ACQ", beats=0)

    # settle a record that ends before the frame start as that frame start will
    end = close + 10
    for config, beats in ((running, 74 * 1536 + 1000), (stopped, 73 * 1536 + 1000)):
        result = rx.Receiver(running, commits=[(100000, config)], overrun=overrun).run(
            re[:, :end], im[:, :end], valid[:, :end])
        assert len(result.beats) == beats


def test_other_load_at_a_frame_start_keeps_the_last_symbol_in_its_frame():
    re, im, valid = whole_frame()
    running = rx.Config(ctrl=0x2F1)
    plain = rx.Receiver(running).run(re, im, valid)
    for changed in (rx.Config(ctrl=0x2B1), rx.Config(ctrl=0x2F1, soft=11), rx.Config(ctrl=0x211, soft=4)):
        result = rx.Receiver(running, commits=[(100000, changed)]).run(re, im, valid)
        assert result.beats == plain.beats
        assert result.registers[0x18] & 0x1F == 1 | rx.FINE << 1


def frames_with_three_misses(seed):
    """Frame 0, three frames without a null symbol, and frame 4 up to data symbol 3."""
    rng = np.random.default_rng(seed)
    symbols = gen_cases.first_frame(rng, tx.SYMBOLS)
    for frame in range(1, 5):
        start = gen_cases.LEAD_IN + frame * tx.FRAME_LENGTH
        part = tx.frame_symbols(rng, start, 0, 5 if frame == 4 else tx.SYMBOLS + 1, previous=symbols[-1].carriers)

        # fill the null symbol of frames 1 to 3 so that no null end is found there
        if frame < 4:
            part[0].carriers = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, 1536) + 1))
        symbols += part
    channel = tx.Channel(slots=symbols[-1].start + tx.SYMBOL_LENGTH, level=gen_cases.LEVEL,
                         snr_db=gen_cases.SNR_DB, seed=seed)
    return tx.receive(symbols, channel)


def test_third_miss_drops_the_phase_reference_in_progress():
    # With track cleared L stays 0, so the rotator phase of both runs agrees.
    config = rx.Config(ctrl=0x0F1)
    re, im, valid = frames_with_three_misses(33)
    receiver = rx.Receiver(config)
    result = receiver.run(re, im, valid)
    results = [entry for entry in result.symbols if entry["kind"] == "PRS"]
    assert len(receiver.frame_zero) == 5 and len(results) == 4
    assert result.registers[0x18] & 0xF03F == 4 << 12 | rx.ACQ << 1
    assert result.registers[0x1C] == 0

    # keep PEAK, PEAK_PWR0 to PEAK_PWR3 and peak_count from frame 2 through the third miss
    third = receiver.frame_zero[3]
    views = []
    for end in (third + 3999, third + 40000):
        stop = rx.Receiver(config)
        views.append(stop.run(re[:, :end], im[:, :end], valid[:, :end]).registers)
        if end < third + 4000:
            assert stop.misses == 2 and stop.window["info"][2] == rx.PRS
        else:
            assert stop.state == rx.SEARCH and stop.window is None and stop.t is None
    peak_registers = [[registers[offset] for offset in (0x20, 0x28, 0x2C, 0x30, 0x34)] for registers in views]
    assert peak_registers[0] == peak_registers[1]
    assert [registers[0x18] >> 12 & 0xF for registers in views] == [3, 3]
    assert views[0][0x18] >> 1 & 7 in (rx.FINE, rx.TRACK) and views[1][0x18] >> 1 & 7 == rx.SEARCH

    # acquire frame 4 as a receiver that starts in its lead-in does
    start = (receiver.frame_zero[4] - 640) // rx.BLOCK * rx.BLOCK
    fresh = rx.Receiver(config)
    fresh_result = fresh.run(re[:, start:], im[:, start:], valid[:, start:])
    assert fresh.frame_zero[0] + start == receiver.frame_zero[4]
    assert len(fresh_result.beats) == 3 * 1536
    assert result.beats[-len(fresh_result.beats):] == fresh_result.beats
    for offset in (0x1C, 0x20, 0x28, 0x2C, 0x30, 0x34, 0x38):
        assert result.registers[offset] == fresh_result.registers[offset]
