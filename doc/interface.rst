Interface specification
=======================

``dab_sync`` takes the samples of four antenna branches, sends soft bits to
the channel decoder on a valid/ready stream and gives the host its registers
through an AXI4-Lite slave. Each of its four ``dab_branch`` partitions
processes one branch. You will find the function behind the ports in the
design specification.

Clocks and timing reference
---------------------------

All ports except the clocks, the resets and ``scan_*`` are synchronous. Inputs
are sampled at the rising edge of their clock and outputs change after it.
``clk_axi`` runs at half the rate of ``clk_core`` with a fixed phase. Each
rising edge of ``clk_axi`` coincides with a rising edge of ``clk_core``. Port
budgets count from the mean clock arrival at the block's registers.

Top-level ports
---------------

================================ ===== ===== ========== =====================================
Port                             Dir   Width Clock      Function
================================ ===== ===== ========== =====================================
``clk_core``                     in    1                core clock, 116.736 MHz
``clk_axi``                      in    1                AXI clock, 58.368 MHz
``scan_clk``                     in    1                scan shift clock, 25 MHz
``rst_core_n``                   in    1     clk_core   core reset, low active
``rst_axi_n``                    in    1     clk_axi    AXI reset, low active
``smpN_i``, ``smpN_q``           in    12    clk_core   sample of branch N (0 to 3), signed
``smpN_valid``                   in    1     clk_core   sample strobe of branch N
``sb_data``                      out   16    clk_core   two signed soft values, real part in
                                                        [15:8]
``sb_valid``                     out   1     clk_core   ``sb_data`` holds a beat
``sb_ready``                     in    1     clk_core   sink takes the beat
``sym_strobe``                   out   1     clk_core   beat carries output position 0
``s_axi_awaddr``                 in    8     clk_axi    write address (byte)
``s_axi_awvalid``, ``_awready``  in,   1     clk_axi    write address handshake
                                 out
``s_axi_wdata``                  in    32    clk_axi    write data
``s_axi_wstrb``                  in    4     clk_axi    byte enables
``s_axi_wvalid``, ``_wready``    in,   1     clk_axi    write data handshake
                                 out
``s_axi_bresp``                  out   2     clk_axi    write response
``s_axi_bvalid``, ``_bready``    out,  1     clk_axi    write response handshake
                                 in
``s_axi_araddr``                 in    8     clk_axi    read address (byte)
``s_axi_arvalid``, ``_arready``  in,   1     clk_axi    read address handshake
                                 out
``s_axi_rdata``                  out   32    clk_axi    read data
``s_axi_rresp``                  out   2     clk_axi    read response
``s_axi_rvalid``, ``_rready``    out,  1     clk_axi    read data handshake
                                 in
``scan_en``                      in    1     static     scan shift enable
``scan_mode``                    in    1     static     scan mode (clock muxes, reset bypass)
``scan_in``, ``scan_out``        in,   8     scan_clk   scan chains
                                 out
================================ ===== ===== ========== =====================================

In the functional mode ``scan_en`` and ``scan_mode`` are 0. In ``shift``
both are 1 and all flops shift on ``scan_clk``.

Sample inputs
^^^^^^^^^^^^^

A branch's sample is taken at a rising edge of ``clk_core`` at which its
``smpN_valid`` is high. Strobes are expected every 57 cycles, all branches at
a fixed phase to each other. After a core reset the first strobe of any
enabled branch starts slot 0, and each later slot of 57 cycles takes the last
sample that arrived in it. A missing strobe gives a zero sample for that slot
and sets the branch's ``missed`` flag. A second strobe in one slot replaces the
first sample.

Soft-bit stream
^^^^^^^^^^^^^^^

A beat transfers at a rising edge of ``clk_core`` at which ``sb_valid`` and
``sb_ready`` are both high. ``sb_data`` and ``sym_strobe`` hold while
``sb_valid`` is high and ``sb_ready`` is low. ``sb_ready`` may change in any
cycle, and no beat is lost or repeated when it does. Each data symbol gives
1,536 beats in output position order, and ``sym_strobe`` is high on the first
of them. A soft value of 0 means that no decision is possible (a carrier lost
to an overrun in the previous symbol).

The sink must take the 1,536 beats of a symbol within about 17,000 cycles of
the symbol's first ``sb_valid`` (an average of one beat in 11 cycles). A sink
that is slower makes the branches overrun. The rest of that symbol is
dropped and ``STATUS.overrun`` is set, but the next symbol still starts with
``sym_strobe`` on its first beat.

AXI4-Lite slave
^^^^^^^^^^^^^^^

The slave has 32-bit data and 8-bit byte addresses, of which bits [1:0] are
ignored. It handles one write and one read at a time, each independently of
the other.

- ``awready`` and ``wready`` are high while the slave waits for a write. Each
  falls after its handshake. The write takes effect at the rising edge
  after the later of the two handshakes, and ``bvalid`` rises after that same
  edge. Both readies rise again in the cycle after the B handshake.
- ``arready`` is high while the slave waits for a read, and falls after the
  handshake. The register is sampled at the next rising edge, where
  ``rdata`` and ``rvalid`` are loaded. ``arready`` rises again in the cycle
  after the R handshake.
- ``bresp`` and ``rresp`` are OKAY (0) for an address in the register map and
  SLVERR (2) for any other, which is 0x44 and above (0x3C and above in
  release 1.1). A read of an unmapped address returns 0. A write to a
  read-only register is ignored and answered OKAY.
- ``wstrb`` selects the bytes written in each register with writable bits.

Register map
------------

============ =========== ======== ====== ============================================
Offset       Name        Access   Reset  Fields
============ =========== ======== ====== ============================================
0x00         ID          RO       see    [31:8] block code 0xDAB500, [7:0] revision
                                         0x02 (0x01 in release 1.1)
0x04         CTRL        RW       0xF0   [0] run, [7:4] branch_mask, [8] acq_gi,
                                         [9] track
0x08         FREQ        RW       0      [23:0] host frequency word, signed, 0.1221 Hz
                                         a unit
0x0C         SOFT        RW       8      [4:0] soft_shift
0x10         NULL        RW       4      [3:0] null threshold ``thr`` in sixteenths
0x14         COMMIT      WO       0      [0] write 1 to commit, reads 0
0x18         STATUS      RO, W1C  0      [0] frame_lock, [3:1] state, [4] load_pending,
                                         [5] overrun (W1C), [9:6] missed per branch
                                         (W1C), [15:12] peak_count
0x1C         LOOP        RO       0      [23:0] loop correction ``L``, signed
0x20         PEAK        RO       0      [10:0] shared peak tap ``s``, [24:16] window
                                         move ``D``, signed
0x24         PRS_CYCLES  RO       0      [15:0] cycles from the end of the last PRS
                                         window to the ``cir_done`` of the last
                                         branch that took it
0x28 - 0x34  PEAK_PWR0-3 RO       0      [31:0] ``cir_peak_pwr`` of branch 0 to 3
0x38         CARRIERS    RO       0      [10:0] beats sent since the last strobe
0x3C         CLIP01      RO       0      [15:0] clip count of branch 0, [31:16] clip
                                         count of branch 1
0x40         CLIP23      RO       0      [15:0] clip count of branch 2, [31:16] clip
                                         count of branch 3
============ =========== ======== ====== ============================================

The map is that of revision 0x02 (release 1.2). Revision 0x01 (release 1.1)
has no CLIP01 and CLIP23, and its map ends at CARRIERS. Bits that no field
defines read 0, and writes to them are ignored.

``state`` is 0 IDLE, 1 SEARCH, 2 ACQ, 3 FINE, 4 TRACK. ``peak_count``
counts shared-peak results modulo 16. PEAK_PWRn keeps its last value while
branch n is disabled. Choose ``soft_shift`` for your input level as the design
specification, section Frequency loop, describes. ``CARRIERS`` counts the
beats that have left the block since the last beat with ``sym_strobe``, that
one included, and reads 1,536 once a symbol is complete.

ID holds the block code 0xDAB500 in [31:8] and the revision in [7:0]. It
reads 0xDAB50002 in release 1.2 and 0xDAB50001 in release 1.1. A driver that
compares the whole word with 0xDAB50001 rejects release 1.2 and must compare
the block code only. The revision tells the driver whether CLIP01 and CLIP23
exist.

A clip count advances by one for each sample of its branch taken with
``smpN_valid`` high in which I or Q is -2048 (0x800) or +2047 (0x7FF). It
counts in every state and whether ``branch_mask`` enables the branch or not,
and wraps modulo 65,536. Only the core reset clears the counts. Writes to
CLIP01 and CLIP23 are ignored and answered OKAY. To measure clipping over an
interval, you read the register twice and take the difference of the two
counts modulo 65,536. The difference is exact while fewer than 65,536 counted
samples pass between the reads, which is about 32 ms for a branch clipped on
every sample.

A sample is taken by the pin registers at core edge ``n``, its clip strobe is
registered at edge ``n + 1`` and the count advances at edge ``n + 2``. A read
samples the count at the AXI edge after the address handshake, like the other
core-owned fields. The read includes the sample when that edge is core edge
``n + 3`` or later, and not when it is edge ``n + 2`` or earlier.

CTRL, FREQ, SOFT and NULL reach the core only through the commit described
in the design specification, section Configuration. ``load_pending`` shows a
commit that has not yet been loaded. A load at once takes place within one
core cycle of the commit in IDLE or SEARCH, or of the end of a core reset,
and clears ``load_pending``. STATUS, LOOP, PEAK, PRS_CYCLES, PEAK_PWR,
CARRIERS, CLIP01 and CLIP23 are owned by the core and read as their reset
values while the core is in reset.

Where requests meet
-------------------

============================================ ==========================================
Case                                         Outcome
============================================ ==========================================
A read and a write of one register complete  The read returns the value before the
their handshakes at the same edge            write.
A read of CLIP01 or CLIP23 samples a count   The read returns the count before the
at the edge at which the count advances      edge. The next read includes the sample.
A host write of 1 to a W1C bit in the cycle  The bit stays set. The update wins.
in which the core sets it
A commit and a frame start in the same core  The frame start loads the committed set as
cycle                                        it was before this commit, and the load
                                             stays pending for the next frame start.
A commit while a load is pending             The committed set is replaced, and the
                                             next load takes the newer set.
Configuration writes after a commit and      The pending load takes the committed set,
before the frame start                       not the new writes.
An AXI reset while a load is pending         The pending load is cleared. The core keeps
                                             its shadow copies.
A core reset while the host writes           The writes complete normally. The core
                                             loads the committed set at once after the
                                             reset.
``sb_ready`` falls in the cycle in which a   No beat is taken. ``sb_data`` holds.
beat is offered
The sink stalls for long                     The readout is withheld while fewer than
                                             16 FIFO entries are free. No beat is lost
                                             until the next window starts, which ends
                                             the symbol as an overrun.
A sample strobe is missing                   The slot's sample is zero, ``missed`` is
                                             set for the branch, and the timing of
                                             all branches is unchanged.
============================================ ==========================================

Resets at the ports
-------------------

Each reset pin is sampled at the rising edges of its clock. Its domain is
in reset from the second edge at which the pin is sampled low to the second
edge at which it is sampled high. Call the latter R. Each output of the
domain holds the value given below from the edge at which the domain enters
reset until the first edge after R, which is the earliest edge at which an
output can change.

============== ======================================= ======================================
Reset          During reset                            First cycle after
============== ======================================= ======================================
``rst_core_n`` ``sb_valid``, ``sym_strobe`` and        A strobe sampled at the first edge
               ``sb_data`` 0, strobes ignored, core    after R is taken and starts slot 0,
               status reads reset values, clip counts  and a clipped sample then counts.
               cleared and read 0, AXI keeps           ``sb_valid`` rises only with data.
               answering
``rst_axi_n``  ``awready``, ``wready``, ``arready``,   The readies rise after the first edge
               ``bvalid`` and ``rvalid`` low,          after R. A request present then
               ``bresp``, ``rresp`` and ``rdata`` 0,   completes its handshake at the second
               registers at reset values, the core     edge after R.
               and the clip counts keep running
============== ======================================= ======================================

A transfer in flight when its domain enters reset is dropped. A write whose
response has not been given may or may not have taken effect, and the host
must write it again.

Partition ports
---------------

``dab_branch`` is clocked by ``clk`` (``clk_core``, or ``scan_clk`` in shift).
All ports except ``clk`` and ``rst_n`` are registered inside the partition
next to their pins, and come from or go to a ``clk_core`` register at the top.

=================== ===== ====== ================================================
Port                Dir   Width  Function
=================== ===== ====== ================================================
``clk``, ``rst_n``  in    1      clock, and reset from the top's synchronizer
``smp_i``,          in    12     sample, signed
``smp_q``
``smp_valid``       in    1      sample strobe
``ctl_freq``        in    24     frequency word ``FREQ + L``
``ctl_enable``      in    1      branch enabled in ``branch_mask``
``ctl_slot``        in    1      last cycle of a slot
``ctl_win_start``   in    1      with ``ctl_slot``, marks a window's first slot
``ctl_sym_kind``    in    2      kind of that window: 1 PRS, 2 data, 3 guard
``ctl_slope``       in    11     expected peak tap ``e`` for the weights
``ctl_win_shift``   in    12     window move ``D`` at this frame start, signed
``ctl_null_thr``    in    4      null threshold ``thr``
``ctl_rd_start``    in    1      start the readout or product pass (pulse)
``ctl_rd_en``       in    1      readout may issue a carrier this cycle, counted
                                 from the second cycle after ``ctl_rd_start``
``wc_re``,          out   16     weighted carrier, signed
``wc_im``
``wc_valid``        out   1      ``wc_re`` and ``wc_im`` hold a carrier
``wc_first``        out   1      carrier at output position 0
``cir_peak_pos``    out   11     peak tap
``cir_peak_pwr``    out   32     peak power
``cir_peak_first``  out   11     first-path tap
``cir_f2f_re``,     out   32     frame-to-frame product at the peak, signed
``cir_f2f_im``
``cir_done``        out   1      the five values above are new (pulse)
``cir_gi_re``,      out   32     guard correlation, signed
``cir_gi_im``
``cir_gi_done``     out   1      guard correlation is new (pulse)
``cir_rd_en``,      in    1, 8   read of the impulse history at ``{frame, j}``
``cir_rd_addr``
``cir_rd_data``     out   32     ``{h.im, h.re}``, valid 4 cycles after the
                                 request at the pins and held until the next
``sts_null_end``    out   1      end of a null symbol (pulse)
``sts_xf_done``     out   1      forward transform done, waiting for
                                 ``ctl_rd_start``
``sts_overrun``     out   1      readout cut short (pulse)
``sts_missed``      out   1      slot without a strobe (pulse)
``scan_en``,        in    1      scan controls
``scan_mode``
``scan_in``,        in,   2      two scan chains
``scan_out``        out
=================== ===== ====== ================================================

The pulses last one cycle. The top reads the impulse history only between a
``cir_done`` and the next PRS window start.

While ``rst_n`` is low, every output of the partition is 0. A reset ends any
window in progress, and a window that a reset cuts short gives no result:
after the release, ``cir_gi_done`` pulses only for a guard window that
started after it.
