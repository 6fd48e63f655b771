#!/usr/bin/env python3
"""Long test case generator."""

import argparse
import dataclasses
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases as cases  # noqa: E402
import receiver as rx  # noqa: E402
import transmitter as tx  # noqa: E402

REG_CTRL = 0x04
REG_FREQ = 0x08
REG_SOFT = 0x0C
REG_NULL = 0x10
REG_COMMIT = 0x14
REG_STATUS = 0x18
REG_PEAK = 0x20
REG_PEAK_PWR = (0x28, 0x2C, 0x30, 0x34)

# STATUS state and peak_count
STATUS_STATE_COUNT = 0x0000F00E

CTRL_FOUR = cases.CTRL_RUN | cases.CTRL_MASK_ALL | cases.CTRL_TRACK
CTRL_THREE = cases.CTRL_RUN | 0x070 | cases.CTRL_TRACK
CTRL_MIDDLE = cases.CTRL_RUN | 0x060 | cases.CTRL_TRACK

# commit well inside the ACQ or FINE frame, after its phase reference
COMMIT_T = 20000
COMMIT_MARGIN = 60


class TracingReceiver(rx.Receiver):
    """Receiver that notes the window of every symbol it sends and registers at chosen slots."""

    def __init__(self, config, commits=(), checkpoints=()):
        super().__init__(config, commits)
        self.checkpoints = sorted(checkpoints)
        self.snapshots = {}
        self.sent_windows = []
        self.held_window = None
        self.frame_ends = []

    def close_window(self):
        info = self.window["info"]
        if info[2] == rx.DATA and info[3] == rx.SYMBOLS - 1:
            self.held_window = self.slot
        super().close_window()

    def demodulate(self, wc, count, symbol, shift, state, frame):
        self.sent_windows.append(self.held_window if symbol == rx.SYMBOLS - 1 else self.slot)
        super().demodulate(wc, count, symbol, shift, state, frame)

    def frame_start(self):
        self.frame_ends.append(self.slot)
        super().frame_start()

    def next_event(self, n, slots):
        # Take the registers once every slot up to a checkpoint has run, and
        # end a stretch after each checkpoint so that none is passed over.
        while self.checkpoints and self.checkpoints[0] < n:
            self.snapshots[self.checkpoints.pop(0)] = self.registers()
        end = super().next_event(n, slots)
        if self.checkpoints and n <= self.checkpoints[0] < end - 1:
            end = self.checkpoints[0] + 1
        return end


def frames(rng, whole, tail, start=cases.LEAD_IN):
    """Lead-in, `whole` whole frames, then the null symbol and `tail` - 1 symbols of the next."""
    symbols = [cases.lead_in_symbol(rng)]
    for k in range(whole + 1):
        count = tx.SYMBOLS + 1 if k < whole else tail
        if count > 0:
            previous = symbols[-1].carriers
            symbols += tx.frame_symbols(rng, start + k * tx.FRAME_LENGTH, 0, count, previous=previous)
    return symbols


def commit_plan(config, writes):
    """Model commits (slot, Config) from timed register writes (slot, offset, value)."""
    registers = {REG_CTRL: config.ctrl, REG_FREQ: config.freq, REG_SOFT: config.soft, REG_NULL: config.null}
    commits = []
    for slot, offset, value in writes:
        if offset == REG_COMMIT:
            commits.append((slot, rx.Config(registers[REG_CTRL], registers[REG_FREQ], registers[REG_SOFT],
                                            registers[REG_NULL])))
        else:
            registers[offset] = value
    return commits


def trial_zero(config, channel, symbols, slots, writes=()):
    """Slots at which the model's frame time is 0, from a trial run of `slots` slots."""
    channel = dataclasses.replace(channel, slots=slots)
    re, im, valid = tx.receive(symbols, channel)
    receiver = rx.Receiver(config, commit_plan(config, writes))
    receiver.run(re, im, valid)
    return receiver.frame_zero


def window_symbol(symbols, last_slot):
    """Index of the transmitted symbol that a window ending at `last_slot` takes."""
    first = last_slot - rx.USEFUL_LENGTH + 1
    starts = np.array([s.start + rx.GUARD_LENGTH - rx.ADVANCE if s.carriers is not None else -10 ** 9
                       for s in symbols])
    return int(np.argmin(np.abs(starts - first)))


def decisions(symbols, channel, sent_windows):
    """Transmitted quadrant of every beat, {valid, re < 0, im < 0} as one hex digit."""
    digits = []
    for last in sent_windows:
        index = window_symbol(symbols, last)
        current = symbols[index]
        previous = symbols[index - 1] if index > 0 else None
        first = last - rx.USEFUL_LENGTH + 1
        silent = any(first < end and start <= last + 1 for start, end in channel.silent)
        if (previous is None or previous.carriers is None or current.carriers is None or silent
                or previous.start + previous.length != current.start):
            digits += ["0"] * 1536
            continue
        step = current.carriers * np.conj(previous.carriers)
        digits += [f"{4 | (2 if z.real < 0 else 0) | (1 if z.imag < 0 else 0):x}" for z in step]
    return digits


def run_case(name, config, channel, symbols, slots, writes=(), checkpoints=()):
    """Record and model result of a case."""
    channel = dataclasses.replace(channel, slots=slots)
    re, im, valid = tx.receive(symbols, channel)
    receiver = TracingReceiver(config, commit_plan(config, writes), checkpoints)
    result = receiver.run(re, im, valid)
    for slot, offset, _ in writes:
        near = [end for end in receiver.frame_ends if abs(slot - end) < COMMIT_MARGIN]
        if offset == REG_COMMIT and near:
            raise RuntimeError(f"{name}: commit in slot {slot} lies within {COMMIT_MARGIN} slots of a frame start")
    case = dict(name=name, config=config, channel=channel, re=re, im=im, valid=valid, result=result,
                offset=receiver.frame_zero[0], zero=receiver.frame_zero, writes=list(writes),
                snapshots=receiver.snapshots, hard=decisions(symbols, channel, receiver.sent_windows))
    return case


def signal_channel(seed, **changes):
    """Four branches at the cases' level and signal to noise ratio."""
    channel = tx.Channel(slots=0, level=cases.LEVEL, snr_db=cases.SNR_DB, frequency=20.0, seed=seed,
                         delays=(3.5, 6.0, 2.25, 5.5), phases=(0.3, -1.7, 2.6, 1.0))
    return dataclasses.replace(channel, **changes)


def load_in_acq(name, seed, config, offset, value):
    """ACQ frame with a commit after its phase reference, then the next frame to data symbol 2."""
    rng = np.random.default_rng(seed)
    channel = signal_channel(seed)
    symbols = frames(rng, 1, 5)
    zero = trial_zero(config, channel, symbols, cases.LEAD_IN + tx.FRAME_LENGTH + 3000)
    commit = zero[0] + COMMIT_T
    writes = [(commit - 1, offset, value), (commit, REG_COMMIT, 1)]
    return run_case(name, config, channel, symbols, cases.end_of_window(zero[1], 2) + 1, writes)


def load_soft():
    return load_in_acq("load_soft", 31, rx.Config(ctrl=CTRL_FOUR), REG_SOFT, 5)


def load_mask_off():
    return load_in_acq("load_mask_off", 32, rx.Config(ctrl=CTRL_FOUR), REG_CTRL, CTRL_THREE)


def load_mask_on():
    return load_in_acq("load_mask_on", 33, rx.Config(ctrl=CTRL_THREE), REG_CTRL, CTRL_FOUR)


def load_run_off():
    """Run cleared in FINE, loaded at the frame start, then set again in IDLE with all four branches."""
    rng = np.random.default_rng(34)
    config = rx.Config(ctrl=CTRL_MIDDLE)
    channel = signal_channel(34)
    symbols = frames(rng, 2, 5)
    zero = trial_zero(config, channel, symbols, cases.LEAD_IN + 2 * tx.FRAME_LENGTH + 1000)
    stop = zero[1] + COMMIT_T

    # set run again while symbol 75, taken by branches 1 and 2 alone, is still in its transform
    start = zero[2] + 60
    writes = [(stop - 1, REG_CTRL, CTRL_MIDDLE & ~cases.CTRL_RUN), (stop, REG_COMMIT, 1),
              (start - 1, REG_CTRL, CTRL_FOUR), (start, REG_COMMIT, 1)]
    zero = trial_zero(config, channel, symbols, cases.LEAD_IN + 2 * tx.FRAME_LENGTH + 6000, writes)
    return run_case("load_run_off", config, channel, symbols, cases.end_of_window(zero[-1], 2) + 1, writes)


def third_miss():
    """Noise alone from the middle of the ACQ frame, three misses, then a new frame right after them.

    The third miss falls at t = 4000 of frame 3, inside its PRS window. The
    new frame's null symbol ends so that its PRS window starts about 100
    slots after the end of the dropped window, while that window would
    still be processed.
    """
    rng = np.random.default_rng(35)
    config = rx.Config(ctrl=CTRL_FOUR)
    channel = signal_channel(35)
    old = frames(rng, 0, tx.SYMBOLS + 1)
    noise_from = cases.LEAD_IN + tx.FRAME_LENGTH // 2
    quiet = dataclasses.replace(channel, silent=((noise_from, 10 ** 7),))
    zero = trial_zero(config, quiet, old, cases.LEAD_IN + 3 * tx.FRAME_LENGTH + 6000)
    old_end = zero[3] + rx.symbol_start(0) + rx.GUARD_LENGTH - rx.ADVANCE + rx.USEFUL_LENGTH

    # place the new null symbol in the noise, ending before the PRS
    new_start = old_end + 100 - (rx.symbol_start(0) + rx.GUARD_LENGTH - rx.ADVANCE) + 1
    symbols = old + tx.frame_symbols(rng, new_start, 0, 6)
    channel = dataclasses.replace(channel, silent=((noise_from, new_start),))
    zero = trial_zero(config, channel, symbols, new_start + 8000)
    new_prs = zero[-1] + rx.symbol_start(0) + rx.GUARD_LENGTH - rx.ADVANCE
    print(f"third_miss: old PRS window ends at slot {old_end - 1}, new one starts at {new_prs}, "
          f"{new_prs - old_end} slots later", flush=True)

    # take registers before and after the third miss, and once the dropped window would have been processed
    checkpoints = [zero[3] + rx.MISS_T - 100, zero[3] + rx.MISS_T + 100, new_prs + 1000]
    case = run_case("third_miss", config, channel, symbols, cases.end_of_window(zero[-1], 3) + 1,
                    checkpoints=checkpoints)
    case["checks"] = [(slot, offset, mask) for slot in checkpoints
                      for offset, mask in [(REG_STATUS, STATUS_STATE_COUNT), (REG_PEAK, 0x01FF07FF)]
                      + [(offset, 0xFFFFFFFF) for offset in REG_PEAK_PWR]]
    return case


def two_path():
    """Static channel with a stronger second path, four whole frames."""
    rng = np.random.default_rng(36)
    draw = np.random.default_rng(360)

    # Put both paths on whole taps. A path between two taps splits its power,
    # and the weaker first path could then give the largest tap.
    first_delay = float(draw.integers(5, 8))
    echo_delay = float(draw.integers(250, 331))
    first_phase, echo_phase = (round(float(p), 2) for p in draw.uniform(-np.pi, np.pi, 2))
    freq = 0x001800
    config = rx.Config(ctrl=CTRL_FOUR, freq=freq)
    channel = tx.Channel(slots=0, level=512.0, snr_db=20.0, frequency=freq * cases.HZ_PER_UNIT, seed=36,
                         gains=(0.95,) * 4, phases=(first_phase,) * 4, delays=(first_delay,) * 4,
                         echoes=((echo_delay, 1.0 / 0.95, echo_phase - first_phase),))
    print(f"two_path: first path {first_delay} samples late, second {echo_delay} after it", flush=True)
    symbols = frames(rng, 4, 2)
    zero = trial_zero(config, channel, symbols, cases.LEAD_IN + 4 * tx.FRAME_LENGTH + 1000)
    end = zero[4] + rx.symbol_start(0) + rx.GUARD_LENGTH - rx.ADVANCE - 8
    return run_case("two_path", config, channel, symbols, end)


GENERATORS = {
    "load_soft": load_soft,
    "load_mask_off": load_mask_off,
    "load_mask_on": load_mask_on,
    "load_run_off": load_run_off,
    "third_miss": third_miss,
    "two_path": two_path,
}


def write_long_case(case, root):
    """The files of gen_cases, then timed writes, timed register checks and the transmitted quadrants."""
    cases.write_case(case, root)
    folder = root / case["name"]

    # write the optional files only where the case has lines for them
    for name in ("commits.hex", "checks.hex"):
        (folder / name).unlink(missing_ok=True)
    if case["writes"]:
        (folder / "commits.hex").write_text(
            "".join(f"{slot:08x}{offset:02x}{value & 0xFFFFFFFF:08x}\n" for slot, offset, value in case["writes"]))
    if case.get("checks"):
        (folder / "checks.hex").write_text(
            "".join(f"{slot:08x}{offset:02x}{case['snapshots'][slot][offset] & 0xFFFFFFFF:08x}{mask:08x}\n"
                    for slot, offset, mask in case["checks"]))
    (folder / "hard.hex").write_text("\n".join(case["hard"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", required=True, help="folder that receives one folder a case")
    args = parser.parse_args()
    root = pathlib.Path(args.out)
    for name in args.cases or list(GENERATORS):
        started = time.time()
        print(f"{name}: generating", flush=True)
        case = GENERATORS[name]()
        write_long_case(case, root)
        print(cases.summary(case), flush=True)
        print(f"{name}: {len(case['writes'])} timed writes, {len(case.get('checks', []))} timed register checks, "
              f"frame starts at slots {case['zero']}, written to {root / name} after {time.time() - started:.0f} s",
              flush=True)


if __name__ == "__main__":
    main()
