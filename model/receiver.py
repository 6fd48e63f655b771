"""Slot-level receiver model of dab_sync."""

from dataclasses import dataclass, field

import numpy as np

import fixed_point as fx
from fixed_point import rnd, sat, wrap
from prs_reference import carrier, phase_table

SLOTS_PER_FRAME = 196608
NULL_LENGTH = 2656
SYMBOL_LENGTH = 2552
GUARD_LENGTH = 504
USEFUL_LENGTH = 2048
ADVANCE = 32
SYMBOLS = 76
NULL_END_T = 2688
CONFIRM_RANGE = 64
MISS_T = 4000
BLOCK = 64
BLOCK_ID = 0xDAB50002
FULL_SCALE = (-2048, 2047)

IDLE, SEARCH, ACQ, FINE, TRACK = range(5)
STATE_NAMES = ["IDLE", "SEARCH", "ACQ", "FINE", "TRACK"]
PRS, DATA, GUARD = 1, 2, 3
WINDOW_NAMES = {PRS: "prs", DATA: "data", GUARD: "guard"}

# map output positions to carriers and bins
POSITIONS = np.arange(1536)
CARRIERS = np.array([carrier(p) for p in POSITIONS])
BIN_INDEX = fx.bitrev11(CARRIERS % 2048)
PHASE = np.array(phase_table())
NEIGHBOUR_BEFORE = np.where(POSITIONS == 768, 2, 1)
NEIGHBOUR_AFTER = np.where(POSITIONS == 767, 2, 1)


@dataclass
class Config:
    ctrl: int = 0xF0
    freq: int = 0
    soft: int = 8
    null: int = 4

    @property
    def run(self):
        return self.ctrl & 1

    @property
    def mask(self):
        return (self.ctrl >> 4) & 0xF

    @property
    def acq_gi(self):
        return (self.ctrl >> 8) & 1

    @property
    def track(self):
        return (self.ctrl >> 9) & 1

    @property
    def shift(self):
        return self.soft & 0x1F

    @property
    def thr(self):
        return self.null & 0xF


def symbol_start(l):
    return NULL_LENGTH + SYMBOL_LENGTH * l


def frame_windows(state, acq_gi):
    """(start t, last t, kind, symbol, sent) of every window in a frame."""
    guard_frame = state == ACQ and acq_gi
    windows = []
    for l in range(SYMBOLS):
        if l == 0:
            start = symbol_start(0) + GUARD_LENGTH - ADVANCE
            windows.append((start, start + USEFUL_LENGTH - 1, PRS, l, False))
        elif guard_frame and l in (1, 3):
            continue
        elif guard_frame and l == 2:
            start = symbol_start(l)
            windows.append((start, start + SYMBOL_LENGTH - 1, GUARD, l, False))
        else:
            # the data symbols of a guard frame have no valid reference, so none is sent
            start = symbol_start(l) + GUARD_LENGTH - ADVANCE
            windows.append((start, start + USEFUL_LENGTH - 1, DATA, l, not guard_frame))
    return windows


def complex_weight(x_re, x_im, w_re, w_im, shift, bits, tally=None, key=None):
    """sat(rnd(X * conj(W), shift), bits) for each part."""
    out_re = sat(rnd(x_re * w_re + x_im * w_im, shift), bits, tally, key)
    out_im = sat(rnd(x_im * w_re - x_re * w_im, shift), bits, tally, key)
    return out_re, out_im


def clip_counts(re, im, valid):
    """Valid samples of each branch with either part at full scale."""
    full = np.isin(re, FULL_SCALE) | np.isin(im, FULL_SCALE)
    return [int(np.count_nonzero(full[b] & valid[b])) for b in range(4)]


class NullDetector:
    def __init__(self):
        self.mean = None
        self.low_run = 0

    def block(self, energy, thr):
        """Feed one block energy, return True on a null end."""
        if self.mean is None:
            self.mean = energy
            self.low_run = 0
            return False
        if 16 * energy < self.mean * thr:
            self.low_run += 1
            return False
        self.mean = self.mean + (energy - self.mean) // 8
        found = self.low_run >= 20
        self.low_run = 0
        return found


class Branch:
    def __init__(self, index, tally=None):
        self.index = index
        self.tally = {} if tally is None else tally
        self.null = NullDetector()
        self.weight_re = np.zeros(1536, dtype=np.int64)
        self.weight_im = np.zeros(1536, dtype=np.int64)
        self.previous = None
        self.current_taps = None
        self.completed = False
        self.peak_prev = None
        self.peak_pos = 0
        self.peak_pwr = 0
        self.first_pos = 0
        self.f2f = (0, 0)
        self.reference_bins = None
        self.weighted = None

    def prs_window_start(self):
        """A PRS window starts: the taps of the last one are the previous frame only if it completed here."""
        self.previous = self.current_taps if self.completed else None
        self.completed = False

    def prs(self, y_re, y_im, slope, win_shift):
        """Phase reference: products, weights, weighted carriers, impulse response."""
        x_re, x_im = fx.forward(y_re, y_im, self.tally)
        bx_re = x_re[BIN_INDEX]
        bx_im = x_im[BIN_INDEX]
        self.reference_bins = (bx_re, bx_im)

        # turn by -m quarter turns, negations saturated
        def neg(v):
            return sat(-v, 16, self.tally, "phase_reference")

        p_re = np.select([PHASE == 0, PHASE == 1, PHASE == 2], [bx_re, bx_im, neg(bx_re)], neg(bx_im))
        p_im = np.select([PHASE == 0, PHASE == 1, PHASE == 2], [bx_im, neg(bx_re), neg(bx_im)], bx_re)

        # form weights from this frame's products alone
        before_re = np.concatenate(([p_re[0]], p_re[:-1]))
        before_im = np.concatenate(([p_im[0]], p_im[:-1]))
        after_re = np.concatenate((p_re[1:], [p_re[-1]]))
        after_im = np.concatenate((p_im[1:], [p_im[-1]]))
        c_m, s_m = fx.cos_sin((NEIGHBOUR_BEFORE * slope) % 2048)
        c_p, s_p = fx.cos_sin((NEIGHBOUR_AFTER * slope) % 2048)
        r_minus_re = rnd(before_re * c_m + before_im * s_m, 15)
        r_minus_im = rnd(-before_re * s_m + before_im * c_m, 15)
        r_plus_re = rnd(after_re * c_p - after_im * s_p, 15)
        r_plus_im = rnd(after_re * s_p + after_im * c_p, 15)
        self.weight_re = sat(rnd(r_minus_re + 2 * p_re + r_plus_re, 2), 10, self.tally, "weighting")
        self.weight_im = sat(rnd(r_minus_im + 2 * p_im + r_plus_im, 2), 10, self.tally, "weighting")
        wc = complex_weight(bx_re, bx_im, self.weight_re, self.weight_im, 6, 16, self.tally, "readout")

        # transform the products to the impulse response
        prod_re = np.zeros(2048, dtype=np.int64)
        prod_im = np.zeros(2048, dtype=np.int64)
        prod_re[BIN_INDEX] = p_re
        prod_im[BIN_INDEX] = p_im
        h_re, h_im = fx.inverse(prod_re, prod_im, self.tally)
        peak, power = fx.peak_search(h_re, h_im)
        first = fx.first_path(h_re, h_im, peak, power)
        taps = (np.roll(h_re, 64 - peak)[:128].copy(), np.roll(h_im, 64 - peak)[:128].copy())

        # form the frame-to-frame product at the peak
        f2f = (0, 0)
        if self.previous is not None:
            j = 64 + peak + win_shift - self.peak_prev
            if 0 <= j <= 127:
                prev_re, prev_im = self.previous
                a_re, a_im = int(taps[0][64]), int(taps[1][64])
                b_re, b_im = int(prev_re[j]), int(prev_im[j])
                f2f = (sat(a_re * b_re + a_im * b_im, 32, self.tally, "phase_reference"),
                       sat(a_im * b_re - a_re * b_im, 32, self.tally, "phase_reference"))
        self.current_taps = taps
        self.completed = True
        self.peak_prev = peak
        self.peak_pos = peak
        self.peak_pwr = power
        self.first_pos = first
        self.f2f = f2f
        return wc

    def data(self, y_re, y_im, count):
        x_re, x_im = fx.forward(y_re, y_im, self.tally)
        bx_re = x_re[BIN_INDEX[:count]]
        bx_im = x_im[BIN_INDEX[:count]]
        self.weighted = complex_weight(bx_re, bx_im, self.weight_re[:count], self.weight_im[:count], 6, 16,
                                       self.tally, "readout")
        return self.weighted

    def guard(self, y_re, y_im):
        a_re, a_im = y_re[2048:], y_im[2048:]
        b_re, b_im = y_re[:504], y_im[:504]
        g_re = int(np.sum(a_re * b_re + a_im * b_im))
        g_im = int(np.sum(a_im * b_re - a_re * b_im))
        return sat(rnd(g_re, 10), 32, self.tally, "guard"), sat(rnd(g_im, 10), 32, self.tally, "guard")


@dataclass
class Result:
    beats: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)
    log: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    saturations: dict = field(default_factory=dict)


class Receiver:
    """Whole block, run over a sample record slot by slot.

    config is committed before the first strobe, commits lists later
    (slot, Config) commits, and overrun gives {(frame, symbol): carriers read}
    for readouts that the sink cuts short. run() takes int arrays re and im and
    a bool array valid, each of shape (4, slots).
    """

    def __init__(self, config, commits=(), overrun=None):
        self.committed = config
        self.shadow = config
        self.pending = False
        self.commits = sorted(commits, key=lambda c: c[0])
        self.overrun = overrun or {}
        self.result = Result()
        self.branches = [Branch(b, self.result.saturations) for b in range(4)]
        self.state = SEARCH if config.run else IDLE
        self.t = None
        self.frame_count = 0
        self.loop = 0
        self.phi = [0, 0, 0, 0]
        self.confirmed = False
        self.null_expected = NULL_END_T
        self.misses = 0
        self.move_next = 0
        self.win_shift = 0
        self.slope = ADVANCE
        self.shared_peak = 0
        self.timing = 0
        self.move = 0
        self.peak_count = 0
        self.last_fourth = None
        self.pending_updates = []
        self.prev_c = (np.zeros(1536, dtype=np.int64), np.zeros(1536, dtype=np.int64))
        self.valid_positions = 1536
        self.carriers = 0
        self.overrun_flag = 0
        self.missed = 0
        self.window = None
        self.windows = []
        self.last_symbol = None
        self.slot = 0
        self.frame_zero = []
        self.clips = [0, 0, 0, 0]

    # frame control

    def enter_search(self):
        self.state = SEARCH
        self.t = None
        self.loop = 0
        self.slope = ADVANCE
        self.win_shift = 0
        self.move_next = 0
        self.pending_updates = []
        self.last_fourth = None
        self.window = None
        self.misses = 0

    def reference_branch(self):
        for b in range(4):
            if self.shadow.mask >> b & 1:
                return b
        return None

    def load(self):
        self.shadow = self.committed
        self.pending = False
        if not self.shadow.run:
            self.state = IDLE
            self.t = None
            self.loop = 0
            self.window = None
            self.pending_updates = []
        elif self.state == IDLE:
            self.enter_search()

    def frame_start(self):
        self.frame_count += 1
        self.win_shift = self.move_next
        self.null_expected -= self.move_next
        self.move_next = 0
        self.confirmed = False
        if self.state == ACQ:
            self.state = FINE
        elif self.state == FINE and self.last_fourth is not None and abs(self.last_fourth) <= 653:
            self.state = TRACK
        if self.pending:
            self.load()
        if self.state in (ACQ, FINE, TRACK):
            self.windows = frame_windows(self.state, self.shadow.acq_gi)
        if self.last_symbol is not None:
            self.send_last_symbol(self.state in (ACQ, FINE, TRACK))

    def apply_updates(self, symbol):
        keep = []
        for target, kind, angle in self.pending_updates:
            if target != symbol:
                keep.append((target, kind, angle))
                continue
            step = None
            if kind == "guard" and self.state == ACQ:
                step = rnd(angle, 3)
            elif kind == "fourth":
                if self.state == TRACK and abs(angle) > 2612:
                    self.state = FINE
                if self.state in (ACQ, FINE):
                    step = rnd(angle * 822, 16)
            elif kind == "peak" and self.state == TRACK:
                step = rnd(angle * 43, 16)
            # with track cleared L holds, but the update still counts as applied
            if step is not None:
                if self.shadow.track:
                    self.loop = wrap(self.loop + step, 24)
                if kind == "fourth":
                    self.last_fourth = angle
            self.result.log.append(dict(frame=self.frame_count, symbol=symbol, kind=kind, angle=angle,
                                        step=step if self.shadow.track else None,
                                        loop=self.loop, state=STATE_NAMES[self.state]))
        self.pending_updates = keep

    def null_end(self):
        if self.state == SEARCH:
            self.state = ACQ
            self.t = NULL_END_T
            self.null_expected = NULL_END_T
            self.frame_zero.append(self.slot - NULL_END_T)
            self.confirmed = True
            self.misses = 0
            self.windows = frame_windows(ACQ, self.shadow.acq_gi)
            return
        if self.state in (ACQ, FINE, TRACK) and abs(self.t - self.null_expected) <= CONFIRM_RANGE:
            self.confirmed = True
            self.null_expected = self.t

    def miss_check(self):
        if self.confirmed:
            self.misses = 0
            return
        self.misses += 1
        if self.misses >= 3:
            self.enter_search()

    # windows

    def enabled(self):
        return [b for b in range(4) if self.shadow.mask >> b & 1]

    def close_window(self):
        start, last, kind, symbol, sent = self.window["info"]
        y = self.window["y"]
        enabled = self.enabled()
        if kind == PRS:
            wc = [self.branches[b].prs(y[b][0], y[b][1], self.slope, self.win_shift) for b in enabled]
            c = self.combine(wc)
            self.prev_c = c
            self.valid_positions = 1536
            self.shared(enabled)
            s_re = sum(self.branches[b].f2f[0] for b in enabled)
            s_im = sum(self.branches[b].f2f[1] for b in enabled)
            self.estimate(2, "peak", s_re, s_im)
            self.result.symbols.append(dict(frame=self.frame_count, symbol=0, kind="PRS",
                                            peaks=[self.branches[b].peak_pos for b in enabled],
                                            first=[self.branches[b].first_pos for b in enabled],
                                            shared=self.shared_peak, timing=self.timing, move=self.move))
        elif kind == GUARD:
            g_re = g_im = 0
            for b in enabled:
                gr, gi = self.branches[b].guard(y[b][0], y[b][1])
                g_re += gr
                g_im += gi
            angle = self.estimate(symbol + 2, "guard", g_re, g_im)
            self.result.symbols.append(dict(frame=self.frame_count, symbol=symbol, kind="GUARD", angle=angle))
        else:
            count = self.overrun.get((self.frame_count, symbol), 1536)
            if not sent:
                self.result.symbols.append(dict(frame=self.frame_count, symbol=symbol, kind="DATA", angle=None,
                                                state=STATE_NAMES[self.state], beats=0))
                return
            wc = [self.branches[b].data(y[b][0], y[b][1], count) for b in enabled]

            # The last symbol is read out after the frame start, so hold it with
            # its own frame's soft_shift until the load there has been taken.
            if symbol == SYMBOLS - 1:
                self.last_symbol = dict(wc=wc, count=count, shift=self.shadow.shift, state=self.state,
                                        frame=self.frame_count)
            else:
                self.demodulate(wc, count, symbol, self.shadow.shift, self.state, self.frame_count)

    def send_last_symbol(self, running):
        held = self.last_symbol
        self.last_symbol = None
        if running:
            self.demodulate(held["wc"], held["count"], SYMBOLS - 1, held["shift"], held["state"], held["frame"])
        else:
            self.result.symbols.append(dict(frame=held["frame"], symbol=SYMBOLS - 1, kind="DATA", angle=None,
                                            state=STATE_NAMES[held["state"]], beats=0))

    def combine(self, wc):
        s_re = sum(w[0] for w in wc)
        s_im = sum(w[1] for w in wc)
        tally = self.result.saturations
        return sat(rnd(s_re, 2), 16, tally, "combiner"), sat(rnd(s_im, 2), 16, tally, "combiner")

    def demodulate(self, wc, count, symbol, shift, state, frame):
        c_re, c_im = self.combine(wc)
        p_re = self.prev_c[0][:count]
        p_im = self.prev_c[1][:count]
        z_re = c_re * p_re + c_im * p_im
        z_im = c_im * p_re - c_re * p_im
        u = sat(rnd(z_re, shift), 8, self.result.saturations, "soft")
        v = sat(rnd(z_im, shift), 8, self.result.saturations, "soft")
        zero = POSITIONS[:count] >= self.valid_positions
        u[zero] = 0
        v[zero] = 0
        for p in range(count):
            self.result.beats.append((1 if p == 0 else 0, int(u[p]), int(v[p])))
        self.carriers = count
        new_re = self.prev_c[0].copy()
        new_im = self.prev_c[1].copy()
        new_re[:count] = c_re
        new_im[:count] = c_im
        self.prev_c = (new_re, new_im)
        self.valid_positions = count
        if count < 1536:
            self.overrun_flag = 1

        # sum the fourth power over the sent beats
        a = u * u - v * v
        b = 2 * u * v
        f_re = int(np.sum(a * a - b * b))
        f_im = int(np.sum(2 * a * b))
        angle = None
        if 1 <= symbol <= 73:
            angle = self.estimate(symbol + 2, "fourth", -f_re, -f_im)
        self.result.symbols.append(dict(frame=frame, symbol=symbol, kind="DATA", angle=angle,
                                        state=STATE_NAMES[state], beats=count))

    def shared(self, enabled):
        powers = [self.branches[b].peak_pwr for b in enabled]
        reference = enabled[int(np.argmax(powers))]
        ref_peak = self.branches[reference].peak_pos
        sums = np.zeros(128, dtype=np.int64)
        for b in enabled:
            branch = self.branches[b]
            taps_re, taps_im = branch.current_taps
            power = taps_re * taps_re + taps_im * taps_im
            for offset in range(-64, 64):
                j = (ref_peak + offset - branch.peak_pos + 64) % 2048
                if j < 128:
                    sums[offset + 64] += power[j]
        best = int(np.argmax(sums)) - 64
        tap = (ref_peak + best) % 2048
        self.shared_peak = tap - 2048 if tap >= 1024 else tap

        # time the windows from the first path when it lies before the shared peak
        early = (self.branches[reference].first_pos - self.shared_peak) % 2048
        early = early - 2048 if early >= 1024 else early
        self.timing = self.shared_peak + early if early < 0 else self.shared_peak
        if self.confirmed or self.state == ACQ:
            self.move_next = sat(self.timing - ADVANCE, 9)
        else:
            self.move_next = 0
        self.move = self.move_next
        self.slope = (self.shared_peak - self.move_next) % 2048
        self.peak_count = (self.peak_count + 1) % 16

    def estimate(self, target, kind, x, y):
        """Queue an update for the first slot of symbol target; a zero input gives none."""
        if x == 0 and y == 0:
            return None
        angle = fx.cordic_angle(x, y)
        self.pending_updates.append((target, kind, angle))
        return angle

    # slot loop

    def run(self, re, im, valid):
        slots = re.shape[1]
        self.clips = [(c + n) % 65536 for c, n in zip(self.clips, clip_counts(re, im, valid))]
        re = np.where(valid, re, 0).astype(np.int64)
        im = np.where(valid, im, 0).astype(np.int64)
        blocks = slots // BLOCK
        energy = (re[:, :blocks * BLOCK] ** 2 + im[:, :blocks * BLOCK] ** 2).reshape(4, blocks, BLOCK).sum(axis=2)
        commits = list(self.commits)

        n = 0
        while n < slots:
            # take commits and loop updates at the slot start
            while commits and commits[0][0] == n:
                self.committed = commits.pop(0)[1]
                self.pending = True
                if self.state in (IDLE, SEARCH):
                    self.load()
            if self.state in (ACQ, FINE, TRACK):
                for l in range(2, SYMBOLS):
                    if self.t == symbol_start(l):
                        self.apply_updates(l)
                        break
            w = (self.shadow.freq + self.loop) & 0xFFFFFF

            # open a window
            if self.state in (ACQ, FINE, TRACK) and self.window is None:
                for info in self.windows:
                    if info[0] == self.t:
                        self.window = dict(info=info, y=[[[], []] for _ in range(4)])
                        if info[2] == PRS:
                            for branch in self.branches:
                                branch.prs_window_start()
                        break

            # rotate and store up to the next event
            end = self.next_event(n, slots)
            length = end - n
            for b in range(4):
                if self.shadow.mask >> b & 1 and not valid[b, n:end].all():
                    self.missed |= 1 << b
                phase = (self.phi[b] + w * np.arange(length, dtype=np.int64)) & 0xFFFFFF
                if self.window is not None:
                    c, s = fx.cos_sin(phase >> 13)
                    x_re = re[b, n:end]
                    x_im = im[b, n:end]
                    y_re = rnd(x_re * c + x_im * s, 12)
                    y_im = rnd(x_im * c - x_re * s, 12)
                    self.window["y"][b][0].append(y_re)
                    self.window["y"][b][1].append(y_im)

                    # count enabled samples at the port limits, and rotator results beyond 16 bits
                    if self.shadow.mask >> b & 1:
                        tally = self.result.saturations
                        key = "samples_" + WINDOW_NAMES[self.window["info"][2]]
                        parts = np.concatenate((x_re, x_im))
                        tally[key] = tally.get(key, 0) + int(np.count_nonzero((parts == -2048) | (parts == 2047)))
                        fx.count_beyond(np.concatenate((y_re, y_im)), 16, tally, "rotator")
                self.phi[b] = (self.phi[b] + w * length) & 0xFFFFFF
            last = end - 1
            self.slot = last
            if self.t is not None:
                self.t += length - 1

            # close windows and null detector blocks at the stretch end
            if self.window is not None and self.t == self.window["info"][1]:
                for b in range(4):
                    self.window["y"][b] = [np.concatenate(self.window["y"][b][0]),
                                           np.concatenate(self.window["y"][b][1])]
                self.close_window()
                self.window = None
            if last % BLOCK == BLOCK - 1 and last // BLOCK < blocks:
                reference = self.reference_branch()
                for b in range(4):
                    found = self.branches[b].null.block(int(energy[b, last // BLOCK]), self.shadow.thr)
                    if found and b == reference:
                        self.null_end()
            if self.state in (ACQ, FINE, TRACK) and self.t == MISS_T:
                self.miss_check()

            # step the frame time
            if self.t is not None:
                if self.t == SLOTS_PER_FRAME - 1:
                    self.t = -self.move_next
                    self.frame_zero.append(end + self.move_next)
                    self.frame_start()
                else:
                    self.t += 1
            n = end

        # settle a held last symbol as the load at the coming frame start will
        if self.last_symbol is not None:
            self.send_last_symbol(not self.pending or self.committed.run)
        self.result.registers = self.registers()
        return self.result

    def next_event(self, n, slots):
        """First slot after n at which something happens, exclusive end of the stretch."""
        end = min(slots, (n // BLOCK + 1) * BLOCK)
        if self.commits:
            later = [c[0] for c in self.commits if c[0] > n]
            if later:
                end = min(end, min(later))
        if self.t is None:
            return end
        marks = [SLOTS_PER_FRAME - 1, MISS_T]
        marks += [symbol_start(l) for l in range(2, SYMBOLS)]
        for info in self.windows:
            marks += [info[0], info[1]]
        for mark in marks:
            if mark >= self.t:
                # event slots are processed alone, the stretch stops before or on them
                if mark == self.t:
                    end = min(end, n + 1)
                else:
                    end = min(end, n + (mark - self.t))
        return end

    def registers(self):
        status = (1 if self.state in (FINE, TRACK) else 0) | (self.state << 1)
        status |= self.pending << 4
        status |= self.overrun_flag << 5
        status |= self.missed << 6
        status |= self.peak_count << 12
        regs = {
            0x00: BLOCK_ID,
            0x18: status,
            0x1C: self.loop & 0xFFFFFF,
            0x20: (self.shared_peak & 0x7FF) | ((self.move & 0x1FF) << 16),
            0x38: self.carriers,
            0x3C: self.clips[0] | self.clips[1] << 16,
            0x40: self.clips[2] | self.clips[3] << 16,
        }
        for b in range(4):
            regs[0x28 + 4 * b] = self.branches[b].peak_pwr
        return regs
