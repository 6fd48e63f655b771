#!/usr/bin/env python3
"""Frequency pull-in runs."""

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import receiver as rx  # noqa: E402
import transmitter as tx  # noqa: E402
from gen_cases import LEAD_IN, LEVEL, SNR_DB, lead_in_symbol  # noqa: E402

HZ_PER_UNIT = tx.SAMPLE_RATE / 2 ** 24
SETTLED_HZ = 2.0
ALIAS_SPACING_HZ = 10.4

RUNS = {
    "plus60": dict(frequency=60.0, ramp=0.0, acq_gi=False, frames=3, seed=31),
    "minus90": dict(frequency=-90.0, ramp=0.0, acq_gi=False, frames=3, seed=32),
    "doppler": dict(frequency=27.6, ramp=10.0, acq_gi=False, frames=6, seed=33),
    "gi150": dict(frequency=150.0, ramp=0.0, acq_gi=True, frames=3, seed=34),
}


def signal(frames, rng):
    symbols = [lead_in_symbol(rng)]
    previous = None
    for frame in range(frames):
        part = tx.frame_symbols(rng, LEAD_IN + frame * tx.FRAME_LENGTH, 0, tx.SYMBOLS + 1, previous=previous)
        previous = part[-1].carriers
        symbols += part
    return symbols


def run(name, frequency, ramp, acq_gi, frames, seed):
    print(f"{name}: {frequency:+.1f} Hz, ramp {ramp:.1f} Hz/s, acq_gi {int(acq_gi)}, {frames} frames",
          flush=True)
    started = time.time()
    rng = np.random.default_rng(seed)
    slots = LEAD_IN + frames * tx.FRAME_LENGTH
    channel = tx.Channel(slots=slots, level=LEVEL, snr_db=SNR_DB, frequency=frequency, ramp=ramp, seed=seed)
    re, im, valid = tx.receive(signal(frames, rng), channel)
    ctrl = 0x2F1 | (0x100 if acq_gi else 0)
    receiver = rx.Receiver(rx.Config(ctrl=ctrl))
    result = receiver.run(re, im, valid)
    zero = receiver.frame_zero

    # print the trajectory, one line per update
    residuals = []
    print("  frame symbol kind   state  angle  step   L (Hz)  true (Hz)  residual (Hz)")
    for entry in result.log:
        slot = zero[entry["frame"]] + rx.symbol_start(entry["symbol"])
        true = frequency + ramp * slot / tx.SAMPLE_RATE
        corrected = entry["loop"] * HZ_PER_UNIT
        residual = true - corrected
        residuals.append((entry["frame"], residual))
        step = "-" if entry["step"] is None else str(entry["step"])
        print(f"  {entry['frame']:5d} {entry['symbol']:6d} {entry['kind']:6s} {entry['state']:6s} "
              f"{entry['angle']:6d} {step:>5s} {corrected:8.2f} {true:10.2f} {residual:14.2f}")

    # judge the last frame
    last = [r for f, r in residuals if f == residuals[-1][0]]
    worst = max(abs(r) for r in last)
    final = residuals[-1][1]
    state = rx.STATE_NAMES[(result.registers[0x18] >> 1) & 7]
    locked = state in ("FINE", "TRACK")
    if ramp == 0:
        passed = locked and worst < SETTLED_HZ
        verdict = "settles on the true frequency" if passed else "does NOT settle on the true frequency"
    else:
        # a ramp leaves a lag, an alias would sit a whole multiple of 10.4 Hz away
        passed = locked and worst < ALIAS_SPACING_HZ / 2
        verdict = (f"follows the ramp with a lag of up to {worst:.2f} Hz, no alias" if passed
                   else "does NOT follow the ramp")
    print(f"  {name}: final residual {final:+.2f} Hz, worst in the last frame {worst:.2f} Hz, "
          f"end state {state}, {verdict} ({time.time() - started:.0f} s)", flush=True)
    return dict(name=name, final=final, worst=worst, passed=passed, state=state)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help=f"runs out of {', '.join(RUNS)} (default: all)")
    args = parser.parse_args()
    for name in args.runs:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
    summary = [run(name, **RUNS[name]) for name in (args.runs or RUNS)]
    print("summary")
    for item in summary:
        print(f"  {item['name']:8s} final {item['final']:+7.2f} Hz  worst last frame {item['worst']:6.2f} Hz  "
              f"{item['state']:6s} {'pass' if item['passed'] else 'FAIL'}")
    sys.exit(0 if all(item["passed"] for item in summary) else 1)


if __name__ == "__main__":
    main()
