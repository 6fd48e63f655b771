DAB diversity synchronizer
==========================

The block takes four DAB transmission mode I antenna branches and turns them
into one stream of soft bits for the channel decoder. Each branch is processed
by the partition ``dab_branch``, which is placed four times (``u_branch0`` to
``u_branch3``). The top level ``dab_sync`` keeps the frame timebase, aligns the
four branches in time and frequency from their shared impulse peak, adds their
weighted carriers, demodulates the sum differentially against the previous
symbol and hands soft bits to the decoder. A 32-bit AXI4-Lite slave gives the
host its registers.

You will find the floorplan, the clocking and the power grid in the
floorplan and clocking plan, and the ports and registers in the interface
specification. The reference model in ``model/`` implements this page bit for
bit, and the testbench compares the RTL with it.

Numbers
-------

============================ =========================================
Quantity                     Value
============================ =========================================
Core clock ``clk_core``      116.736 MHz, period 8.566 ns
AXI clock ``clk_axi``        58.368 MHz, period 17.132 ns, rising edges
                             on every other core rising edge
Scan shift clock             25 MHz, period 40 ns
Sample rate                  2.048 MS/s, one sample in 57 core cycles
Useful part of a symbol      2,048 samples, 116,736 cycles
Guard interval               504 samples, 28,728 cycles
Symbol                       2,552 samples, 145,464 cycles
Null symbol                  2,656 samples, 151,392 cycles
Frame                        null symbol and 76 symbols, 196,608 samples
Carriers                     1,536, k = -768..768 without k = 0
Window advance ``A``         32 samples
============================ =========================================

Notation
--------

All datapath values are two's complement integers. Two operators define all
rounding and all limits:

- ``rnd(x, s)`` is ``floor((x + 2**(s-1)) / 2**s)`` for ``s`` of 1 or more
  (round half up), and ``x`` for ``s`` of 0.
- ``sat(x, n)`` limits ``x`` to the range ``-2**(n-1)`` to ``2**(n-1) - 1``.

A complex value ``x`` has parts ``x.re`` and ``x.im``. ``conj`` negates the
imaginary part. A product ``a * b`` of complex values is formed at full
precision, and rounding applies to each part of the sum.

Twiddle table
^^^^^^^^^^^^^

Both the transform engine and the frequency rotator use one table of 513
values ``q(k) = floor(32767 * cos(pi * k / 1024) + 0.5)`` for ``k = 0..512``,
generated into the RTL by ``scripts/gen_twiddle.py``. For an index ``a`` of 11
bits, with quadrant ``u = a >> 9`` and ``r = a & 511``:

===== =============== ===============
``u`` ``C(a)``        ``S(a)``
===== =============== ===============
0     ``q(r)``        ``q(512 - r)``
1     ``-q(512 - r)`` ``q(r)``
2     ``-q(r)``       ``-q(512 - r)``
3     ``q(512 - r)``  ``-q(r)``
===== =============== ===============

``C(a)`` and ``S(a)`` are ``32767 cos(2 pi a / 2048)`` and
``32767 sin(2 pi a / 2048)``. The forward twiddle is ``Wf(a) = C(a) - j S(a)``
and the inverse twiddle ``Wi(a) = C(a) + j S(a)``.

Frame timing
------------

Sample slots
^^^^^^^^^^^^

The top counts core cycles in slots of 57. After a core reset, the first
sample strobe of any enabled branch starts slot 0, and slots then follow each
other without a gap. Each branch keeps the last sample whose strobe reached it
in the current slot and takes it at the end of the slot. A slot in which a
branch saw no strobe gives that branch a zero sample and pulses its
``sts_missed``. The timing of each branch therefore does not slip, even when
a strobe is lost (design review DR-13).

Frame time
^^^^^^^^^^

The frame time ``t`` counts slots within a frame, with ``t = 0`` at the first
slot of the null symbol. Symbol ``l`` (0 to 75, symbol 0 is the phase
reference) starts at ``t = 2656 + 2552 l``. Its guard takes the first 504
slots and its useful part the last 2,048.

=========== ====================================== ==========
Window kind Starts at                              Slots
=========== ====================================== ==========
PRS (1)     ``3128 + 2552 l`` for ``l = 0``        2,048
Data (2)    ``3128 + 2552 l`` for ``l = 1..75``    2,048
Guard (3)   ``2656 + 2552 l`` for ``l = 2`` in ACQ 2,552
=========== ====================================== ==========

A PRS or data window starts ``A = 32`` samples before the end of the guard, so
that a late first path does not reach into the next symbol. A guard window
covers the whole symbol.

At ``t = 196607`` the next slot gets ``t = -D``, where ``D`` is the window
move computed from this frame's phase reference (zero if there is none). A
positive ``D`` lengthens the null symbol and moves all windows of the next
frame ``D`` samples later. The window therefore moves only at a frame start,
across the null symbol, and not between two differentially linked symbols
(DR-4). ``D`` is limited to -256..255.

States
^^^^^^

========= ========================================================================
State     Meaning
========= ========================================================================
IDLE      ``run`` is 0. No windows, no output, loop correction held at 0.
SEARCH    Waits for the end of a null symbol from the reference branch, which is the
          lowest-numbered enabled branch.
ACQ       The rest of the frame in which the null end was found. The phase reference
          gives timing and weights. With ``acq_gi`` set, symbol 2 is a guard window,
          symbols 1 and 3 have no window, and symbols 4 to 75 are processed but
          send no soft bits. Otherwise symbols 1 to 75 are data.
FINE      Frames after ACQ. Every data symbol is sent, and the fourth-power estimate
          steers the frequency.
TRACK     As FINE, but the frame-to-frame phase of the shared peak steers the
          frequency.
========= ========================================================================

SEARCH gives the last slot of the detecting block of the null detector the
frame time ``t = 2688`` (the null end is taken in the middle of the block) and
enters ACQ. ACQ becomes FINE at the next frame start. FINE becomes TRACK at a
frame start when the last applied fourth-power angle was within 653 (2 Hz),
and TRACK returns to FINE when a fourth-power angle exceeds 2,612 (8 Hz).

In ACQ, FINE and TRACK, a null end from the reference branch with
``|t - N| <= 64`` confirms the frame and sets ``N = t``. The expected null end ``N`` is
2688 at the detection and moves by ``-D`` at each frame start, with the
windows. A frame thus stays confirmed when the windows follow a path other
than the one that ends the null symbol for the detector. A frame without a
confirmation by ``t = 4000`` counts as a miss. Three misses in a row, or
``run`` cleared, return the block to SEARCH (IDLE). Frame lock is reported in
FINE and TRACK.

A return to SEARCH or IDLE drops any window in progress and any pending loop
update. A dropped window gives no result: its impulse results reach neither
PEAK, PEAK_PWR0 to PEAK_PWR3, PRS_CYCLES nor ``peak_count``, and a branch
still processing it ends that work at the next PRS window start. A load that
clears ``run`` at a frame start ends the output there. The last symbol of the
old frame is read out and not sent.

Branch partition
----------------

Frequency rotator
^^^^^^^^^^^^^^^^^

The rotator keeps a 24-bit phase ``phi``, 0 after reset. At the end of each
slot it turns the slot's sample ``x`` (12-bit parts) by ``a = phi >> 13``
and then adds the frequency word ``w`` (``ctl_freq``) to ``phi``, modulo
``2**24``::

   y.re = rnd(x.re * C(a) + x.im * S(a), 12)
   y.im = rnd(x.im * C(a) - x.re * S(a), 12)

``y`` has 16-bit parts and does not saturate. The word turns the signal by
``-2 pi w / 2**24`` a sample, which makes one unit 0.1221 Hz.

Null-symbol detector
^^^^^^^^^^^^^^^^^^^^

The detector works on the raw samples ``x`` of each slot, in blocks of 64
slots counted from slot 0. For each block it forms
``E = sum(x.re**2 + x.im**2)`` and compares it with the running mean ``M``:

- The first block sets ``M = E``.
- A block is low when ``16 E < M * thr`` (``thr`` from ``ctl_null_thr``,
  default 4).
- A block that is not low updates ``M = M + floor((E - M) / 8)``.
- A block that is not low after at least 20 low blocks in a row pulses
  ``sts_null_end`` in its last slot.

Symbol writer
^^^^^^^^^^^^^

``ctl_win_start``, high with ``ctl_slot``, marks the end of the first slot of
a window, and ``ctl_sym_kind`` gives its kind. Slot ``n`` of a PRS or data
window (``n = 0..2047``) writes sample ``y`` to sample index ``n``. Index
``n`` lives in word ``n >> 1``, lane ``n & 1``. A word holds ``{im1, re1, im0,
re0}`` from bit 63 down, 16 bits each. Word ``v`` lies in bank ``parity(v)``
(the exclusive OR of its ten bits) at address ``v >> 1``. The banks are the
two 512x64 SRAMs ``sym0`` and ``sym1``.

A guard window stores slots 0 to 503 in the same way and then, over slots 2048
to 2551, correlates each sample with the stored one 2,048 slots earlier::

   G = sum over n = 2048..2551 of y(n) * conj(y(n - 2048))
   cir_gi_re = sat(rnd(G.re, 10), 32)
   cir_gi_im = sat(rnd(G.im, 10), 32)

``cir_gi_done`` pulses when both values are valid. A guard window runs no
transform.

A PRS or data window start that the branch takes (``ctl_enable`` high) ends
whatever the branch is still doing for an older window: a forward transform,
a wait for ``ctl_rd_start``, a readout or the phase-reference processing. The
ended window gives no result, and the new window is stored whole from its
first slot. Only an ended wait or an unfinished readout pulses
``sts_overrun``. A guard window start ends only a data symbol's wait or
readout, never the phase-reference processing. A guard window that
starts while the banks still hold a phase reference stores nothing and gives
no result, because its first 504 samples would overwrite the reference.

Transform engine
^^^^^^^^^^^^^^^^

The engine transforms the 2,048 samples in place, radix 2, and scales by one
half in each of its 11 stages.

The forward transform is a decimation in frequency on samples in natural
order. Stage ``s`` (0 to 10) pairs index ``n`` and ``n + h``, with
``h = 2**(10 - s)`` and bit ``10 - s`` of ``n`` clear, and uses
``W = Wf((n & (h - 1)) << s)``::

   d    = a - b
   a'   = rnd(a + b, 1)
   b'.re = sat(rnd(d.re * W.re - d.im * W.im, 16), 16)
   b'.im = sat(rnd(d.re * W.im + d.im * W.re, 16), 16)

Frequency bin ``f`` (0 to 2047) then lies at index ``bitrev11(f)``. Carrier
``k`` is bin ``k mod 2048``.

The inverse transform is a decimation in time on that bit-reversed order.
Stage ``s`` pairs ``n`` and ``n + h`` with ``h = 2**s`` and uses
``W = Wi((n & (h - 1)) << (10 - s))``::

   p.re = rnd(b.re * W.re - b.im * W.im, 15)
   p.im = rnd(b.re * W.im + b.im * W.re, 15)
   a'   = sat(rnd(a + p, 1), 16)
   b'   = sat(rnd(a - p, 1), 16)

Tap ``n`` of the impulse response then lies at index ``n``.

With ``BFLY_COUNT = 1`` each stage reads the two words of a pair in
consecutive cycles, the even-parity word first, and the reads alternate banks
from cycle to cycle. Results return to the same addresses an odd number of
cycles later, which keeps a read and a write out of the same bank. A stage on
index bit 0 finds both samples in one word and still reads the words in pairs
of opposite banks. A stage starts reading only after the previous stage's last
write. Each stage takes 1,024 cycles plus the pipeline.

With ``BFLY_COUNT = 2`` one pass applies two consecutive stages to four words
whose addresses differ in two bits, two words in each bank: stages 0 and 1,
2 and 3, up to 8 and 9, and stage 10 alone. Each stage inside a pass uses the
arithmetic above unchanged, and both settings give identical results. An
assertion in the engine checks the bank and ordering rules in each run.

Phase-reference unit
^^^^^^^^^^^^^^^^^^^^

After the forward transform of the phase reference, one pass in output order
``p = 0..1535`` (carrier ``k = p - 768`` for ``p < 768``, else ``p - 767``)
reads bin ``X`` and forms the product with the conjugate of the known
reference. The reference phase of carrier ``k`` is ``m(k) * pi / 2`` with
``m(k) = (h(i, k - k') + n) mod 4`` from the phase reference symbol tables of
ETSI EN 300 401, clause 14.3.2 (mode I). The product ``P`` is ``X`` turned by
``-m * 90`` degrees, each negation saturated to 16 bits::

   m = 0: P = ( X.re,  X.im)       m = 2: P = (-X.re, -X.im)
   m = 1: P = ( X.im, -X.re)       m = 3: P = (-X.im,  X.re)

``P`` is written back over ``X`` in its lane, and the 512 bins that carry no
carrier (``k = 0`` and ``|k| > 768``) are written with zero. The pass takes two
cycles a carrier, reads in even cycles and writes in odd ones.

The weight of carrier ``p`` is formed from this frame's products alone and
carries nothing over from earlier frames (review case 2 of the second review).
The neighbours are turned to remove the delay slope of the expected peak tap
``e`` (``ctl_slope``)::

   R- = rnd(P(p-1) * Wf(g- * e mod 2048), 15)
   R+ = rnd(P(p+1) * Wi(g+ * e mod 2048), 15)
   V  = R- + 2 P(p) + R+
   W(p) = sat(rnd(V, 2), 10)

``g-`` and ``g+`` are the carrier distances to the neighbours (2 across
``k = 0``, else 1). At ``p = 0`` and ``p = 1535`` the missing neighbour is
replaced by ``P(p)`` itself. Three weights share a word of the weight bank:
word ``p div 3``, bits ``21 j + 19`` down to ``21 j`` for ``j = p mod 3``,
``{W.im, W.re}`` with 10 bits each and the spare bits zero.

During the same pass the weighted reference carriers go to the top as for a
data symbol (below), one every other cycle.

The inverse transform then turns the products into the impulse response. Its
last stage searches for the tap with the largest power ``|h|**2``
(32 bits), and the lowest tap wins a tie. The 128 taps from ``peak - 64`` to
``peak + 63`` (modulo 2048) are copied to the impulse bank (256x32, word
``{h.im, h.re}``) at address ``{frame, j}``, where ``frame`` alternates
at every PRS window start, also in a disabled branch, and is 0 in the first
PRS window. A branch has a previous frame when it took the last PRS window and finished processing it.
The frame-to-frame product at the peak is
``h(64) * conj(hp(j'))`` with ``hp`` the previous frame's taps and
``j' = 64 + peak + D - peak_prev`` (``D`` from ``ctl_win_shift``). It is zero
when ``j'`` lies outside 0..127 or the branch has no previous frame, and each
part is saturated to 32 bits.

The unit also finds the first path. It scans the 512 taps from
``peak - 511`` to ``peak`` (modulo 2048) in that order, and the first tap
whose power is at least ``floor(|h(peak)|**2 / 8)`` is the first-path tap
``cir_peak_first``. The peak itself always qualifies. ``cir_done`` pulses
when ``cir_peak_pos``, ``cir_peak_pwr``, ``cir_peak_first``, ``cir_f2f_re``
and ``cir_f2f_im`` are valid.

Carrier weighting and readout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a forward transform, of a data symbol or of the phase reference, the
branch raises ``sts_xf_done`` and waits for ``ctl_rd_start``, which the top
gives when every branch that took the window is done. For a data symbol it then reads
the carriers in output order. ``ctl_rd_en`` counts from the second cycle
after ``ctl_rd_start``, and each cycle from then on in which it is high
issues one carrier. The branch sends::

   wc.re = sat(rnd(X.re * W.re + X.im * W.im, 6), 16)
   wc.im = sat(rnd(X.im * W.re - X.re * W.im, 6), 16)

``wc_first`` marks ``p = 0``. The readout of a symbol stops at the start of
the next window. A branch that stops before ``p = 1535`` pulses
``sts_overrun``, and the carriers it has not read are not sent.

Top level
---------

Combiner and differential demodulator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The four branches send in lockstep. The combiner adds the branches that took
the window (Configuration)::

   c = sat(rnd(sum of wc over enabled branches, 2), 16)

The previous-symbol memory (three 512x32 SRAMs) holds ``c`` of output
position ``p`` in bank ``p mod 3`` at address ``p div 3`` (DR-10). A PRS
writes it. A data symbol reads the previous ``c'`` and writes its ``c`` in
its place::

   z  = c * conj(c')
   sb_data[15:8] = sat(rnd(z.re, shift), 8)
   sb_data[7:0]  = sat(rnd(z.im, shift), 8)

``shift`` is the window's ``soft_shift`` (default 8). You choose it for your
input level as section Frequency loop describes. When a readout was cut short by an
overrun, the demodulator keeps the number of positions written and sends zero
soft values from that position on in the next symbol (DR-11).

Output stage
^^^^^^^^^^^^

Soft values and the symbol strobe pass through a 32-entry FIFO with a bypass
when it is empty. ``sb_valid``, ``sb_data`` and ``sym_strobe`` are registers
next to their pins, loaded when ``sb_valid`` is low or ``sb_ready`` is high.
``sb_ready`` is the one input that is not registered (DR-1). The readout
enable to the branches is withdrawn while fewer than 16 entries are free,
which covers the stall round trip of about 14 beats (DR-2). From a
partition's ``wc_`` output register to ``sb_data`` takes at most 8 cycles with
``sb_ready`` high, the same for every carrier.

Shared peak and window move
^^^^^^^^^^^^^^^^^^^^^^^^^^^

When every branch that took the PRS window has given ``cir_done`` after the
window's end, the top takes the branch with the largest ``cir_peak_pwr`` as
reference (the lowest index wins a tie), with peak tap ``R``. For each offset ``u = -64..63`` it adds the tap power of
every enabled branch at tap ``R + u``, read from its impulse history where the
tap lies within that branch's 128 stored taps. The shared peak ``s`` is
``R + u`` for the largest sum (the lowest ``u`` wins a tie), as a signed tap
of -1024..1023.

The windows follow the first path, so that its next symbol stays out of the
window when a later path is stronger. With ``F`` the reference branch's ``cir_peak_first`` and
``e = (F - s) mod 2048`` taken in -1024..1023, the timing tap is
``T = s + e`` when ``e < 0`` and ``T = s`` otherwise. The window move for the
next frame is ``D = sat(T - A, 9)`` when the frame is confirmed or in ACQ,
and 0 otherwise. ``ctl_slope`` for the next phase reference is
``(s - D) mod 2048``, and 32 after SEARCH. A first path below an eighth of
the reference branch's peak power is not taken, and the windows then follow
the strongest path.

Frequency loop
^^^^^^^^^^^^^^

The branches turn their samples by ``ctl_freq = FREQ + L``, where ``FREQ`` is
the host's word and ``L`` the loop correction (both 24 bits, added modulo
``2**24``). ``L`` is 0 after reset and in IDLE and SEARCH. One vectoring
CORDIC gives the angle ``a`` of a complex value ``(x, y)`` in units of
``2**-16`` turns:

1. Shift ``x`` and ``y`` right (arithmetic, by the same amount) by
   ``max(0, bitlen(max(|x|, |y|)) - 22)``.
2. If ``x < 0``, negate both and start with ``z = 32768``, else ``z = 0``.
3. For ``i = 0..15``: if ``y >= 0``, ``x, y = x + (y >> i), y - (x >> i)``
   and ``z = z + T(i)``, else ``x, y = x - (y >> i), y + (x >> i)`` and
   ``z = z - T(i)``, with arithmetic shifts and
   ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``
   (``floor(65536 atan(2**-i) / 2 pi + 0.5)``).
4. ``a`` is ``z`` taken modulo ``2**16`` as a signed 16-bit value.

============ =============================== ======================= ==============
Estimate     From                            Update of ``L``         Applied in
============ =============================== ======================= ==============
Guard        ``sum of cir_gi`` over enabled  ``rnd(a, 3)``           ACQ, symbol 2
             branches
Fourth power ``-sum of z**4`` over the       ``rnd(a * 822, 16)``    ACQ and FINE,
             symbol, with ``z`` the two soft                         data symbols
             values of each beat                                     1..73 that are
                                                                     sent
Peak phase   ``sum of cir_f2f`` over enabled ``rnd(a * 43, 16)``     TRACK
             branches
============ =============================== ======================= ==============

An estimate from the window of symbol ``l`` is applied at the first slot of
symbol ``l + 2``. An estimate whose CORDIC input is zero is discarded. A
single guard window is used because the phase reference still occupies the
symbol banks during symbol 1, and a second window would see the same offset
before the first update lands. The guard estimate is unambiguous to 500 Hz
(review case 1), the fourth-power one to 100 Hz and the peak phase to 5.2 Hz.
The fourth power of a soft pair ``(u, v)`` is formed without rounding as ``A =
u*u - v*v``, ``B = 2*u*v`` and ``z**4 = (A*A - B*B, 2*A*B)``. The block pulls
in from a residual of 100 Hz with ``acq_gi`` clear and 500 Hz with it set.
``track`` cleared holds ``L``.

The fourth power is formed from the soft values after their 8-bit limit.
Limited values compress the fourth-power angle, and the Hz figures of the
fourth-power estimate then do not hold. These are its 100 Hz range, the pull-in
above and the 2 Hz and 8 Hz thresholds between FINE and TRACK. Set
``soft_shift`` so that few soft values reach the limit (-128 or +127). At
450 rms on I and Q (about -13 dBFS), use 10. With the default of 8 at that
level, a step that should give angles beyond 2,612 can give less, and the block
stays in TRACK, where the peak phase aliases beyond 5.2 Hz.

Clip counts
^^^^^^^^^^^

Revision 0x02 of the top (release 1.2) counts, for each branch, the samples
that drive the converter to full scale, which the host's gain control needs
in every state and before the block has found a frame. Revision 0x01 (release
1.1) has no clip counts.

A branch's count advances by one for each sample taken with its
``smpN_valid`` high in which ``smpN_i`` or ``smpN_q`` is -2048 or +2047. A
sample with both parts at a limit counts once. The count is 16 bits wide and
wraps modulo 65,536. Every branch is counted in every state, IDLE included,
whether ``branch_mask`` enables it or not. The counts take the samples at the
pins rather than the slots' samples. A second sample in one slot therefore
counts as well, and the zero sample of a slot without a strobe does not.
Nothing but the core reset clears a count, and the host has no way to clear
or preset one.

One compare a branch sits beside the sample pin registers and registers a
clip strobe. A sample taken by the pin registers at core edge ``n`` sets its
branch's strobe at edge ``n + 1``, and the count advances at edge ``n + 2``.
The four strobes run to the counters beside the register file. The interface
specification, section Register map, gives the registers and how you read
them.

Configuration
^^^^^^^^^^^^^

The host writes its registers on ``clk_axi`` and then writes the commit bit,
which copies all configuration registers in one cycle into a committed set.
The core works from shadow copies. It loads them from the committed set when
a load is pending, at once in IDLE and SEARCH and otherwise at the next frame
start (``t = 0`` or ``-D``). A FREQ word loaded at a frame start is first
added at the end of slot ``t = -D``. A commit or a core reset sets the pending load,
and the load or an AXI reset clears it. A frame therefore runs on one whole
configuration, and a configuration that the host is still writing does not
reach the core (DR-5, review case 3).

Each PRS or data window keeps the ``branch_mask`` and ``soft_shift`` of its
start until its readout ends. The transform and readout of a frame's last
symbol fall after the next frame start, and that symbol is still combined over
the branches of its own frame and demodulated with its own frame's
``soft_shift``.

The clip counts use no configuration register. A commit or a load does not
affect them.

Cycle budgets
-------------

Counted from the end of the window's last slot, at ``BFLY_COUNT = 1``:

================== ==================================== ================ ==========
Window             Steps                                Cycles           Limit
================== ==================================== ================ ==========
Data               transform (11 x 1,024 + pipeline),   about 12,900,    28,728
                   readout of 1,536 carriers            plus sink stalls
Phase reference    transform, product pass              about 27,300     28,728
                   (2 x 1,536 + 512), inverse transform
                   with peak search, first-path scan of
                   512 taps, copy of 128 taps
================== ==================================== ================ ==========

The sink must therefore take a symbol's 1,536 soft-bit beats within about
17,000 cycles of the first ``sb_valid``, one beat in 11 cycles on average
(review case 4). The interface specification, section Soft-bit stream,
gives what a slower sink sees at the ports.

Resets
------

``rst_core_n`` and ``rst_axi_n`` pass, both edges, through two-flop
synchronizers clocked by their domain, so that all flops of a domain enter
and leave reset on a clock edge and recovery and removal checks time both
(review case 5). A domain is in reset from the second rising edge of its
clock at which its pin is sampled low until the second at which it is
sampled high. The partitions' ``rst_n`` is the core synchronizer's output,
held inactive while ``scan_mode`` is 1 (DR-12).

- A core reset alone flushes the datapath, the timebase and frame lock,
  clears the clip counts, holds ``sb_valid`` low, ignores sample strobes and
  sets a pending load. The AXI slave keeps answering, and status owned by the
  core, the clip counts included, reads as its reset value.
- An AXI reset alone returns the slave, the registers and the committed set
  to their reset values, holds all AXI ready and valid outputs low and clears
  a pending load. The core keeps running on its shadow copies, and the clip
  counts keep counting.

Scan and clock gating
---------------------

The design has full scan with 8 chains at the top pins. Each partition holds
2 chains, and the flops of the top form 8 segments, one ahead of each
partition chain (top chain ``c`` runs through branch ``c / 2``, chain
``c mod 2``). Chains are balanced within 10% and stitched by placement. No
chain ends on the first stage of a synchronizer. In ``shift`` both clock muxes
at the root select ``scan_clk``, and the reset synchronizers are bypassed.
Clock gates are ``clock_gate`` wrappers with the test enable on ``scan_en``.
Each partition gates its transform engine, phase-reference unit and weighting,
and synthesis infers register-level gates. The SRAMs are disabled while
``scan_en`` is high.
