"""DAB mode I transmitter and a four-branch channel."""

from dataclasses import dataclass, field

import numpy as np

from prs_reference import carrier, phase_table

SAMPLE_RATE = 2048000.0
NULL_LENGTH = 2656
SYMBOL_LENGTH = 2552
GUARD_LENGTH = 504
USEFUL_LENGTH = 2048
FRAME_LENGTH = 196608
SYMBOLS = 76

BINS = np.array([carrier(p) % 2048 for p in range(1536)])
PRS_CARRIERS = np.exp(1j * np.pi / 2 * np.array(phase_table()))


@dataclass
class Symbol:
    start: int
    length: int
    carriers: np.ndarray = None


def frame_symbols(rng, start, first=0, count=SYMBOLS + 1, previous=None):
    """Symbols of one frame from its null symbol on (index 0 is the null symbol).

    first/count select a part of the frame; previous is the carrier vector that
    precedes symbol 1 when the phase reference is not included.
    """
    symbols = []
    current = previous
    for index in range(first, first + count):
        if index == 0:
            symbols.append(Symbol(start, NULL_LENGTH))
            continue
        at = start + NULL_LENGTH + SYMBOL_LENGTH * (index - 1)
        if index == 1:
            current = PRS_CARRIERS.copy()
        else:
            if current is None:
                current = np.exp(1j * np.pi / 2 * rng.integers(0, 4, 1536))
            current = current * np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, 1536) + 1))
        symbols.append(Symbol(at, SYMBOL_LENGTH, current))
    return symbols


@dataclass
class Channel:
    slots: int
    gains: tuple = (1.0, 0.8, 0.6, 0.9)
    phases: tuple = (0.0, 1.1, -2.0, 2.7)
    delays: tuple = (3.0, 5.25, 2.5, 7.75)
    drift: float = 0.0
    frequency: float = 0.0
    ramp: float = 0.0
    level: float = 512.0
    snr_db: float = 30.0
    dropped: list = field(default_factory=list)
    echoes: tuple = ()
    silent: tuple = ()
    seed: int = 1


def receive(symbols, channel):
    """Samples of the four branches as 12-bit integers and their strobes."""
    rng = np.random.default_rng(channel.seed + 1000)
    n = channel.slots
    amplitude = channel.level / np.sqrt(1536)
    time = np.arange(n) / SAMPLE_RATE
    rotation = np.exp(2j * np.pi * (channel.frequency * time + 0.5 * channel.ramp * time ** 2))
    noise_rms = channel.level * 10 ** (-channel.snr_db / 20)
    k = np.fft.fftfreq(USEFUL_LENGTH, 1.0 / USEFUL_LENGTH)
    re = np.zeros((4, n), dtype=np.int64)
    im = np.zeros((4, n), dtype=np.int64)

    # each echo is (delay after the first path, gain, phase), relative to the first path
    paths = ((0.0, 1.0, 0.0),) + tuple(channel.echoes)
    for b in range(4):
        signal = np.zeros(n, dtype=complex)
        for symbol in symbols:
            if symbol.carriers is None:
                continue
            for path_delay, path_gain, path_phase in paths:
                delay = channel.delays[b] + path_delay + channel.drift * symbol.start
                spectrum = np.zeros(USEFUL_LENGTH, dtype=complex)
                spectrum[BINS] = symbol.carriers
                spectrum *= np.exp(-2j * np.pi * k * delay / USEFUL_LENGTH)
                wave = np.fft.ifft(spectrum) * USEFUL_LENGTH * path_gain * np.exp(1j * path_phase)
                first = int(np.ceil(symbol.start + delay))
                last = int(np.ceil(symbol.start + symbol.length + delay))
                first_clip, last_clip = max(first, 0), min(last, n)
                if first_clip >= last_clip:
                    continue
                index = np.arange(first_clip, last_clip)
                signal[index] += wave[(index - symbol.start - GUARD_LENGTH) % USEFUL_LENGTH]
        signal *= amplitude * channel.gains[b] * np.exp(1j * channel.phases[b]) * rotation

        # leave noise alone in the silent stretches, each (first slot, end slot)
        for first_slot, end_slot in channel.silent:
            signal[max(first_slot, 0):min(end_slot, n)] = 0

        noise = noise_rms / np.sqrt(2) * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
        signal += noise
        re[b] = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
        im[b] = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    valid = np.ones((4, n), dtype=bool)
    for branch, slot in channel.dropped:
        valid[branch, slot] = False
        re[branch, slot] = 0
        im[branch, slot] = 0
    return re, im, valid
