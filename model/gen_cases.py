#!/usr/bin/env python3
"""Test case generator."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fixed_point as fx  # noqa: E402
import receiver as rx  # noqa: E402
import transmitter as tx  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

LEAD_IN = 640
LEVEL = 640.0
FULL_SCALE_LEVEL = 4096.0
SNR_DB = 15.0
HZ_PER_UNIT = tx.SAMPLE_RATE / 2 ** 24
CTRL_RUN = 0x001
CTRL_MASK_ALL = 0x0F0
CTRL_ACQ_GI = 0x100
CTRL_TRACK = 0x200
CTRL_MASK_ODD = 0x0A0
CTRL_MASK_LOW = 0x030
CTRL_MASK_HIGH = 0x080

# host word of 8 kHz, which turns the rotator phase a full turn in 256 slots
HOST_FREQ = 0x010000

# check these registers at the end of a case, under these masks
STATUS_MASK = 0x0000F03F
CHECKS = [
    (0x18, STATUS_MASK),
    (0x1C, 0x00FFFFFF),
    (0x20, 0x01FF07FF),
    (0x28, 0xFFFFFFFF),
    (0x2C, 0xFFFFFFFF),
    (0x30, 0xFFFFFFFF),
    (0x34, 0xFFFFFFFF),
    (0x38, 0x000007FF),
    (0x3C, 0xFFFFFFFF),
    (0x40, 0xFFFFFFFF),
]


def lead_in_symbol(rng):
    """Tail of the previous frame's last symbol, so the null detector has a mean."""
    carriers = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, 1536) + 1))
    return tx.Symbol(LEAD_IN - tx.SYMBOL_LENGTH, tx.SYMBOL_LENGTH, carriers)


def first_frame(rng, symbols):
    """Lead-in, null symbol, phase reference and data symbols 1..symbols-1."""
    return [lead_in_symbol(rng)] + tx.frame_symbols(rng, LEAD_IN, 0, symbols + 1)


def short_frame(rng, count):
    """One block of lead-in, then `count` symbols from a null symbol of 21 blocks."""
    lead = rx.BLOCK
    frame_start = lead + 21 * rx.BLOCK - tx.NULL_LENGTH
    carriers = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, 1536) + 1))
    symbols = [tx.Symbol(lead - tx.SYMBOL_LENGTH, tx.SYMBOL_LENGTH, carriers)]
    return symbols + tx.frame_symbols(rng, frame_start, 0, count)


def frame_offset(config, channel, symbols):
    """Slot at which the model's frame time is 0, from a trial run."""
    re, im, valid = tx.receive(symbols, channel)
    receiver = rx.Receiver(config)
    receiver.run(re, im, valid)
    return receiver.frame_zero


def end_of_window(frame_zero, symbol):
    """Last slot before the window after data symbol `symbol`: every beat has left by then."""
    next_window = rx.symbol_start(symbol + 1) + rx.GUARD_LENGTH - rx.ADVANCE
    return frame_zero + next_window - 8


def build(name, config, channel, symbols, end_symbol, frames=0, overrun=None):
    channel.slots = symbols[-1].start + tx.SYMBOL_LENGTH
    zero = frame_offset(config, channel, symbols)
    offset = zero[0]
    channel.slots = end_of_window(zero[frames], end_symbol)
    re, im, valid = tx.receive(symbols, channel)
    result = rx.Receiver(config, overrun=overrun).run(re, im, valid)
    return dict(name=name, config=config, channel=channel, re=re, im=im, valid=valid,
                result=result, offset=offset)


def write_case(case, root=CASES):
    folder = root / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    re, im, valid = case["re"], case["im"], case["valid"]

    # write samples, branch 3 in the top bits
    lines = []
    for n in range(re.shape[1]):
        value = 0
        for b in range(4):
            field = (int(valid[b, n]) << 24) | ((int(re[b, n]) & 0xFFF) << 12) | (int(im[b, n]) & 0xFFF)
            value |= field << (25 * b)
        lines.append(f"{value:025x}")
    (folder / "samples.hex").write_text("\n".join(lines) + "\n")

    config = case["config"]
    (folder / "config.hex").write_text(
        "".join(f"{v:08x}\n" for v in (config.ctrl, config.freq & 0xFFFFFF, config.soft, config.null)))

    beats = case["result"].beats
    (folder / "soft.hex").write_text(
        "".join(f"{(s << 16) | ((u & 0xFF) << 8) | (v & 0xFF):05x}\n" for s, u, v in beats))

    registers = case["result"].registers
    (folder / "expect.hex").write_text(
        "".join(f"{offset:02x}{registers[offset] & 0xFFFFFFFF:08x}\n" for offset, _ in CHECKS))
    (folder / "mask.hex").write_text("".join(f"{mask:08x}\n" for _, mask in CHECKS))

    # write the limit counts of a case that must reach some of them
    if "required" in case:
        (folder / "saturations.txt").write_text(saturation_lines(case))


def saturation_lines(case):
    """One line a limit, `name count required`, the transform stages first."""
    counts = case["result"].saturations
    names = [f"{kind}_{stage}" for kind in ("forward", "inverse") for stage in range(fx.STAGES)]
    names += ["rotator", "phase_reference", "weighting", "readout", "combiner", "soft", "guard",
              "samples_prs", "samples_guard", "samples_data"]
    return "".join(f"{name} {counts.get(name, 0)} {int(name in case['required'])}\n" for name in names)


def summary(case):
    result = case["result"]
    registers = result.registers
    loop = fx.wrap(registers[0x1C], 24)
    peak = registers[0x20]
    shared = fx.wrap(peak & 0x7FF, 11)
    move = fx.wrap((peak >> 16) & 0x1FF, 9)
    status = registers[0x18]
    return (f"{case['name']}: {case['re'].shape[1]} slots, t = 0 at slot {case['offset']}, "
            f"{len(result.beats)} beats, state {rx.STATE_NAMES[(status >> 1) & 7]}, "
            f"L = {loop} ({loop * HZ_PER_UNIT:.2f} Hz), s = {shared}, D = {move}, "
            f"missed {(status >> 6) & 0xF:04b}")


def workload(data_symbols=8):
    rng = np.random.default_rng(11)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_TRACK)
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, frequency=40.0, seed=11,
                         delays=(3.0, 5.5, 1.75, 7.25), phases=(0.9, -2.1, 1.6, -0.3))
    return build("workload", config, channel, first_frame(rng, data_symbols + 2), data_symbols)


def freq_offset(data_symbols=18):
    rng = np.random.default_rng(12)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_TRACK)
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, frequency=40.0, seed=12,
                         delays=(4.0, 2.5, 6.75, 3.5), phases=(0.4, -1.3, 2.2, 0.9))
    return build("freq_offset", config, channel, first_frame(rng, data_symbols + 2), data_symbols)


def first_path(data_symbols=2):
    rng = np.random.default_rng(17)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_TRACK, soft=12)

    # An echo 100 samples late at 2.2 times the first path. The null detector
    # takes the first path's blocks as low and ends the null symbol on the
    # echo, so the first path lies before the window's first tap and its tap
    # number has its high bits set. A soft_shift of 12 sets the shift's bit 2,
    # which no other case of the sign-off runs sets.
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, frequency=40.0, seed=17,
                         delays=(3.0, 5.0, 2.0, 7.0), phases=(0.9, -2.1, 1.6, -0.3),
                         echoes=((100.0, 2.2, 0.7),))
    return build("first_path", config, channel, first_frame(rng, data_symbols + 2), data_symbols)


def gi_acq():
    rng = np.random.default_rng(13)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_ACQ_GI | CTRL_TRACK)

    # Split branch 0 and branch 3 over two taps each. The two best sums of
    # the shared peak (taps 35 and 36) then lie 378 apart, so bit 2 of the
    # imaginary part of a tap that branch 0 stores decides the result.
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, frequency=150.0, seed=16,
                         delays=(2.5, 6.5, 4.25, 9.5), phases=(-0.7, 1.9, 0.3, -2.6))
    return build("gi_acq", config, channel, first_frame(rng, 6), 3)


def full_scale():
    """gi_branch3 at 6.4 times the level, clipped at the port limits on I and Q."""
    rng = np.random.default_rng(18)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_HIGH | CTRL_ACQ_GI | CTRL_TRACK)
    channel = tx.Channel(slots=0, level=FULL_SCALE_LEVEL, snr_db=SNR_DB, frequency=-120.0, seed=18,
                         delays=(3.0, 5.0, 2.0, 6.25), phases=(0.2, -0.8, 1.4, 2.3))
    symbols = short_frame(rng, 6)
    channel.slots = symbols[-1].start + tx.SYMBOL_LENGTH
    zero = frame_offset(config, channel, symbols)[0]

    # end 64 slots after the update at the start of symbol 4
    channel.slots = zero + rx.symbol_start(4) + 64
    re, im, valid = tx.receive(symbols, channel)
    result = rx.Receiver(config).run(re, im, valid)
    return dict(name="full_scale", config=config, channel=channel, re=re, im=im, valid=valid,
                result=result, offset=zero, required=("samples_prs", "samples_guard"))


def full_scale_data():
    """Four branches at 6.4 times the level, clipped at the port limits, through data symbol 2."""
    rng = np.random.default_rng(19)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_TRACK, soft=16)
    channel = tx.Channel(slots=0, level=FULL_SCALE_LEVEL, snr_db=SNR_DB, frequency=40.0, seed=19,
                         delays=(4.0, 6.5, 2.25, 8.0), phases=(1.1, -0.6, 2.5, -1.9))
    symbols = short_frame(rng, 5)
    case = build("full_scale_data", config, channel, symbols, 2)
    case["required"] = ("samples_prs", "samples_data", "weighting", "soft")
    return case


def gi_branch3():
    """Guard acquisition with branch 3 alone and a null symbol of 21 blocks."""
    rng = np.random.default_rng(18)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_HIGH | CTRL_ACQ_GI | CTRL_TRACK)
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, frequency=-120.0, seed=18,
                         delays=(3.0, 5.0, 2.0, 6.25), phases=(0.2, -0.8, 1.4, 2.3))
    symbols = short_frame(rng, 6)
    return build("gi_branch3", config, channel, symbols, 3)


def missed_strobe():
    """Three data symbols for the sink and reset run, with a null symbol of 21 blocks."""
    rng = np.random.default_rng(14)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_TRACK)
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, seed=14,
                         delays=(5.0, 3.75, 8.5, 1.25), phases=(1.5, 0.2, -1.0, -2.2))
    symbols = short_frame(rng, 6)
    channel.slots = symbols[-1].start + tx.SYMBOL_LENGTH
    offset = frame_offset(config, channel, symbols)[0]

    # drop one strobe of branch 2 in the middle of data symbol 2's window
    window = rx.symbol_start(2) + rx.GUARD_LENGTH - rx.ADVANCE
    channel.dropped = [(2, offset + window + 1000)]
    case = build("missed_strobe", config, channel, symbols, 3)
    case["dropped"] = channel.dropped
    return case


def window_move():
    rng = np.random.default_rng(15)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ALL | CTRL_TRACK)

    # send a whole first frame, then the second frame up to data symbol 5
    symbols = first_frame(rng, tx.SYMBOLS)
    last = symbols[-1].carriers
    second = tx.frame_symbols(rng, LEAD_IN + tx.FRAME_LENGTH, 0, 7, previous=last)
    symbols += second
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, seed=15, drift=20e-6,
                         delays=(12.0, 14.5, 10.25, 16.75), phases=(2.1, -0.5, 1.2, -1.8))
    return build("window_move", config, channel, symbols, 4, frames=1)


def prs_freq():
    rng = np.random.default_rng(16)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_ODD | CTRL_TRACK, freq=HOST_FREQ)
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=SNR_DB, frequency=HOST_FREQ * HZ_PER_UNIT, seed=16,
                         gains=(1.0, 0.7, 0.6, 1.0), delays=(4.0, 2.0, 6.0, 9.0), phases=(0.6, -1.4, 2.4, 0.8))

    # Shorten the null symbol to 21 blocks, one more than the detector
    # needs, so that the case reaches the end of the phase reference early.
    symbols = short_frame(rng, 2)
    return build("prs_freq", config, channel, symbols, 0)


def readout_limit():
    """Branch 0 carriers a few units below the positive limit of the readout.

    Branches 0 and 1 see the same phase reference, whose carriers at the
    target positions are raised so that their weights reach the 10-bit limit.
    Data symbol 1 carries only the target carriers, tuned so that branch 0's
    weighted imaginary part lies in 32752..32763, and branch 1 receives them
    negated. The combined carrier is then near zero, and a readout that limits
    too early moves the soft values by tens of steps.
    """
    targets = [100, 420, 900, 1300]
    boost = 11.5
    low, high = 32752, 32763
    rng = np.random.default_rng(17)
    config = rx.Config(ctrl=CTRL_RUN | CTRL_MASK_LOW | CTRL_TRACK, soft=10)
    channel = tx.Channel(slots=0, level=LEVEL, snr_db=40.0, seed=17, gains=(1.0, 1.0, 0.6, 0.9),
                         delays=(3.0, 3.0, 5.0, 7.0), phases=(0.6, 0.6, -1.0, 2.0))

    # build a short null symbol, the phase reference and data symbol 1
    symbols = short_frame(rng, 3)
    symbols[2].carriers[targets] *= boost
    channel.slots = symbols[-1].start + tx.SYMBOL_LENGTH
    zero = frame_offset(config, channel, symbols)
    channel.slots = end_of_window(zero[0], 1)

    def record(data):
        symbols[3].carriers = data
        re, im, valid = tx.receive(symbols, channel)
        symbols[3].carriers = -data
        re_negated, im_negated, _ = tx.receive(symbols, channel)
        re[1], im[1] = re_negated[1], im_negated[1]
        receiver = rx.Receiver(config)
        return re, im, valid, receiver, receiver.run(re, im, valid)

    # measure the channel and the weights from the phase reference alone
    *_, receiver, _ = record(np.zeros(1536, dtype=complex))
    branch = receiver.branches[0]
    bins = branch.reference_bins[0][targets] + 1j * branch.reference_bins[1][targets]
    products = bins * np.exp(-0.5j * np.pi * rx.PHASE[targets])
    weights = branch.weight_re[targets] + 1j * branch.weight_im[targets]

    # scale each target until branch 0 reads it out inside the band
    size = (low + high) / 2 * 64 / np.abs(weights)
    for _ in range(16):
        data = np.zeros(1536, dtype=complex)
        data[targets] = 1j * weights / np.abs(weights) * size * boost / products
        re, im, valid, receiver, result = record(data)
        weighted = receiver.branches[0].weighted[1][targets]
        inside = (weighted >= low) & (weighted <= high)
        if inside.all():
            break
        size = np.where(inside, size, np.where(weighted > high, size * 0.998, size * (low + high) / 2 / weighted))
    print(f"readout_limit: branch 0 reads {[int(v) for v in weighted]} at positions {targets}")
    if inside.sum() < 2:
        raise RuntimeError("fewer than two target carriers inside the band")
    return dict(name="readout_limit", config=config, channel=channel, re=re, im=im, valid=valid,
                result=result, offset=zero[0])


def fft_vectors():
    """Inputs and outputs of the transform engine's unit testbench."""
    rng = np.random.default_rng(21)
    n = np.arange(2048)
    inputs = []

    # add an impulse and a constant
    impulse = np.zeros(2048, dtype=np.int64)
    impulse[0] = 16384
    inputs.append(("impulse", impulse, np.zeros(2048, dtype=np.int64)))
    inputs.append(("constant", np.full(2048, 12000, dtype=np.int64), np.full(2048, -7000, dtype=np.int64)))

    # add a full-scale tone on a bin and a tone between bins
    inputs.append(("tone_bin5", np.round(32767 * np.cos(2 * np.pi * 5 * n / 2048)).astype(np.int64),
                   np.round(32767 * np.sin(2 * np.pi * 5 * n / 2048)).astype(np.int64)))
    inputs.append(("tone_between", np.round(20000 * np.cos(2 * np.pi * 300.37 * n / 2048)).astype(np.int64),
                   np.round(-20000 * np.sin(2 * np.pi * 300.37 * n / 2048)).astype(np.int64)))

    # add random data at three levels
    inputs.append(("random_full", rng.integers(-32768, 32768, 2048), rng.integers(-32768, 32768, 2048)))
    inputs.append(("random_normal", np.clip(np.round(rng.normal(0, 4096, 2048)), -32768, 32767).astype(np.int64),
                   np.clip(np.round(rng.normal(0, 4096, 2048)), -32768, 32767).astype(np.int64)))
    inputs.append(("random_small", rng.integers(-64, 65, 2048), rng.integers(-64, 65, 2048)))

    # add extremes that reach every saturation
    extreme = np.where(rng.integers(0, 2, 2048) == 1, 32767, -32768)
    inputs.append(("extremes", extreme, -extreme - 1))

    # add phase-reference products in bin order, zero outside the carriers
    products_re = np.zeros(2048, dtype=np.int64)
    products_im = np.zeros(2048, dtype=np.int64)
    products_re[rx.BIN_INDEX] = rng.choice([-120, 120], 1536)
    products_im[rx.BIN_INDEX] = rng.choice([-120, 120], 1536)
    inputs.append(("products", products_re, products_im))

    # add all zero, where every tap ties and tap 0 wins
    inputs.append(("zero", np.zeros(2048, dtype=np.int64), np.zeros(2048, dtype=np.int64)))

    # add two equal peaks away from tap 0, where the lower one must win
    inputs.append(("tie",) + tie_input())
    return inputs


def tie_input():
    """An inverse-transform input whose largest taps tie at two places, neither of them tap 0."""
    for k in range(1, 200):
        re = np.zeros(2048, dtype=np.int64)
        im = np.zeros(2048, dtype=np.int64)
        re[fx.bitrev11(np.array([k]))[0]] = 8192
        re[fx.bitrev11(np.array([2048 - k]))[0]] = -8192
        h_re, h_im = fx.inverse(re, im)
        power = h_re * h_re + h_im * h_im
        peaks = np.flatnonzero(power == power.max())
        if len(peaks) > 1 and peaks[0] > 0:
            return re, im
    raise RuntimeError("no input with a tie found")


def words(re, im):
    re = np.asarray(re) & 0xFFFF
    im = np.asarray(im) & 0xFFFF
    out = []
    for v in range(1024):
        out.append(f"{int(im[2 * v + 1]):04x}{int(re[2 * v + 1]):04x}{int(im[2 * v]):04x}{int(re[2 * v]):04x}")
    return out


def write_fft(root=CASES):
    folder = root / "fft"
    folder.mkdir(parents=True, exist_ok=True)
    inputs = fft_vectors()
    files = {key: [] for key in ("input", "forward", "inverse", "roundtrip", "peak")}
    names = []
    for name, re, im in inputs:
        re = np.asarray(re, dtype=np.int64)
        im = np.asarray(im, dtype=np.int64)
        f_re, f_im = fx.forward(re, im)
        i_re, i_im = fx.inverse(re, im)
        r_re, r_im = fx.inverse(f_re, f_im)
        files["input"] += words(re, im)
        files["forward"] += words(f_re, f_im)
        files["inverse"] += words(i_re, i_im)
        files["roundtrip"] += words(r_re, r_im)
        for h_re, h_im in ((i_re, i_im), (r_re, r_im)):
            pos, pwr = fx.peak_search(h_re, h_im)
            files["peak"].append(f"{pos:03x}{pwr:08x}")
        names.append(name)
    for key, lines in files.items():
        # an all-ones word is the testbench's marker for a short file
        assert lines[-1] != "f" * len(lines[-1]), key
        (folder / f"{key}.hex").write_text("\n".join(lines) + "\n")
    (folder / "count.hex").write_text(f"{len(inputs):02x}\n")
    (folder / "names.txt").write_text("\n".join(names) + "\n")
    print(f"fft: {len(inputs)} vectors ({', '.join(names)})")


GENERATORS = {
    "workload": workload,
    "freq_offset": freq_offset,
    "gi_acq": gi_acq,
    "first_path": first_path,
    "gi_branch3": gi_branch3,
    "full_scale": full_scale,
    "full_scale_data": full_scale_data,
    "missed_strobe": missed_strobe,
    "window_move": window_move,
    "prs_freq": prs_freq,
    "readout_limit": readout_limit,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all, and fft)")
    args = parser.parse_args()
    selected = args.cases or list(GENERATORS) + ["fft"]
    for name in selected:
        if name == "fft":
            write_fft()
            continue
        print(f"{name}: generating", flush=True)
        case = GENERATORS[name]()
        write_case(case)
        print(summary(case), flush=True)
        if "required" in case:
            print(saturation_lines(case), end="", flush=True)


if __name__ == "__main__":
    main()
