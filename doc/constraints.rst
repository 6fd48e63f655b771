Timing constraints
==================

Each level has one constraint file for each mode. The functional mode times
``clk_core`` and ``clk_axi`` with the scan controls held low, and the shift
mode times ``scan_clk`` with both held high. Sign-off reads all four. How
the layout flow uses them is given under Repair in the layout flow.

========================================= ============== ==========================
File                                      Level          Mode
========================================= ============== ==========================
``constraints/dab_branch.func.sdc``       ``dab_branch`` ``func``
``constraints/dab_branch.shift.sdc``      ``dab_branch`` ``shift``
``constraints/dab_sync.func.sdc``         ``dab_sync``   ``func``
``constraints/dab_sync.shift.sdc``        ``dab_sync``   ``shift``
========================================= ============== ==========================

Clocks
------

============ ========= ======================== ==========================
Clock        Period    Source                   Modes
============ ========= ======================== ==========================
``clk_core`` 8.566 ns  top port ``clk_core``,   ``func``
                       partition port ``clk``
``clk_axi``  17.132 ns top port ``clk_axi``     ``func``
``scan_clk`` 40 ns     top port ``scan_clk``,   ``shift``
                       partition port ``clk``
============ ========= ======================== ==========================

All clocks have a setup uncertainty of 0.26 ns and a hold uncertainty of 0.05
ns, and all cell and net delays are derated by 5% early and late. ``clk_core``
and ``clk_axi`` are created on their ports with rising edges at 0. The timer
therefore treats them as the synchronous pair that the chip supplies and times
each crossing between them at 8.566 ns. The partition has a single clock port,
which carries ``clk_core`` in ``func`` and ``scan_clk`` in ``shift``.

Port budgets count from the mean clock arrival at the level's registers. Each
file sources sign-off's SDC procedures and takes the clock argument of each
port delay from ``at_mean_arrival``, which names the clock alone before the
clock tree exists and adds the reference pin after it. Source the file again
after clock tree synthesis, with ``clock_tree_built`` set, so that the budgets
follow the tree. The hand-off SDC of each mode is written from these files by
the timer on the routed layout (``make handoff-sdc``), with each reference pin
named, so it needs none of these procedures.

Top port budgets
----------------

The top's budgets are the specification's targets. The scan ports have a
shift budget only, and in ``func`` they get the budget of the soft-bit
stream, because the first and last flop of each chain are functional
registers there.

================================== ======== ====== ========= =========
Ports                              Clock    Mode   Input max Output max
================================== ======== ====== ========= =========
``smp*``                           clk_core func   3.4 ns
``sb_data``, ``sb_valid``,         clk_core func             4.3 ns
``sym_strobe``
``sb_ready``                       clk_core func   4.3 ns
``s_axi_*``                        clk_axi  func   7.7 ns    7.7 ns
``scan_in``, ``scan_out``          clk_core func   4.3 ns    4.3 ns
``scan_in``, ``scan_out``          scan_clk shift  10 ns     10 ns
every other signal port            scan_clk shift  10 ns     10 ns
================================== ======== ====== ========= =========

The minimum delays are 0 ns throughout. Each input is driven by
``sg13g2_buf_2``, and each output drives a load of 20 fF.

Partition port budgets
----------------------

Apart from ``rst_n``, each signal port of ``dab_branch`` is registered next
to its pin inside the partition and meets a ``clk_core`` register at the
top. Each side of such a path therefore holds one register, a buffer or
two and the wire to the partition edge. The top's side is the longer one,
because its registers sit in the cross up to about 0.5 mm from the
partition's pin group (the combiner at the centre, the alignment unit in the
north half of the vertical arm). A register's clock to output of about
0.3 ns at the slow corner, the buffered wire and the 0.26 ns uncertainty fit
in 2 ns there. The partition's side, an input buffer and a short wire to the
first row of registers, needs under 1 ns. Half the period on each side leaves
both more than 2 ns of margin, and each budget is therefore half the period,
rounded to 4.3 ns.

``rst_n`` fans out to every flop of the partition (about 4,000), which needs
a buffer tree of several levels. Its source is the core synchronizer at the
south end of the vertical arm, about 1.3 mm of wire from the farthest
partition pin group. Because the recovery check at the far flops is the
critical one, the input side gets 3.0 ns and the partition keeps
8.566 - 3.0 - 0.26 = 5.3 ns for its reset tree and the recovery time.

The minimum input delay is 0.1 ns, a little under the 0.12 ns clock to output
of ``sg13g2_dfrbpq_1`` at the fast corner. The pin registers of the partition
then meet hold against the fastest top register with no wire at all. The
minimum output delay is 0 ns.

In ``shift`` all paths run between two scan flops, and half the 40 ns period
on each side is ample. Each port therefore gets 20 ns each way.

========================================== ======== ====== ======== ========== ===========
Ports                                      Clock    Mode   Input    Output     Driver, load
========================================== ======== ====== ======== ========== ===========
``smp_*``, ``ctl_*``, ``cir_rd_en``,       clk_core func   0.1 to              ``sg13g2_buf_2``
``cir_rd_addr``, ``scan_in``                               4.3 ns
``wc_*``, ``cir_peak_*``, ``cir_f2f_*``,   clk_core func            0 to       20 fF
``cir_done``, ``cir_gi_*``,                                         4.3 ns
``cir_rd_data``, ``sts_*``, ``scan_out``
``rst_n``                                  clk_core func   0.1 to              ``sg13g2_buf_2``
                                                           3.0 ns
every signal port                          scan_clk shift  0.1 to   0 to       ``sg13g2_buf_2``,
                                                           20 ns    20 ns      20 fF
========================================== ======== ====== ======== ========== ===========

These budgets belong to the partition and are not locked. The partition's
sign-off configuration must list them as port entries, ``rst_n`` before the
others, or the constraint check finds no budget to hold the delays to.

Exceptions
----------

Each exception has its reason beside it in the file. There is no false path
between clocks and no multicycle path.

=============================== ============ ======================================
Exception                       Where        Reason
=============================== ============ ======================================
``scan_en``, ``scan_mode`` at 0 both levels, static in functional operation
                                ``func``
``scan_en``, ``scan_mode`` at 1 both levels, static while the tester shifts
                                ``shift``
``scan_clk`` at 0               top ``func`` the tester runs the shift clock in
                                             ``shift`` only
``clk_core``, ``clk_axi`` at 0  top          both root clock muxes select
                                ``shift``    ``scan_clk``, and the tester holds the
                                             functional clocks
``rst_n`` at 1                  partition    the top ORs ``scan_mode`` into the
                                ``shift``    synchronizer output, so the partition
                                             reset does not pulse while it shifts
``rst_core_n``, ``rst_axi_n``:  top, both    asynchronous pins that enter only the
``set_max_delay 4.0``           modes        two-flop synchronizer of their own
``-ignore_clock_latency``, hold              clock, so the delay to the first stage
cut                                          is bounded to half a core cycle and
                                             the synchronizer absorbs any phase
=============================== ============ ======================================

The reset pins also carry an input delay of 0 ns on the clock of their
synchronizer. It gives the timer a start point for the bound. Without it the
first synchronizer stage counts as an unconstrained endpoint. Like the other
port budgets, the input delay counts from the mean clock arrival at the
block's registers, and the 4.0 ns bound therefore covers that arrival as well
as the wire and buffer from the pin. In ``shift`` the arrival includes the
scan clock's port buffer and clock multiplexer, which leaves 0.40 ns of the
bound at the slow corner, against 0.67 ns in ``func`` (run r13).

Repair in the layout flow
-------------------------

The flow places both levels against the functional files. After clock tree
synthesis it repairs setup and hold in both modes at once, at the slow and
fast corners, and so does the repair after global routing. The partition's
shift clock enters at the same port and takes the same tree as ``clk_core``,
and freeing ``scan_en`` after the tree therefore times all shift paths of the
partition. The top frees ``scan_en``, ``scan_mode`` and ``scan_clk`` and reads
the shift file beside the functional one, without its case analysis and with
its port delays added to the functional ones. ``scan_clk`` is then logically
exclusive with ``clk_core`` and ``clk_axi``, and the paths between the core
and AXI trees in shift, which the functional file does not time, get repaired.
Sign-off still reads the file of each mode separately.

The hold margin of the repair is 0.15 ns. It covers what the flow's
parasitics miss against sign-off's extraction, which is largest on shift
paths between the core and the AXI tree, because their clock paths differ by
up to 1 ns of buffers and wire. The table gives the worst hold slack at
sign-off, at the fast corner, for the margins tried (run r17).

=========== ============== ================== ==================
Margin      Level          Worst hold         Lost to sign-off
=========== ============== ================== ==================
0.10 ns     ``dab_branch`` +0.074 ns          0.026 ns
0.10 ns     ``dab_sync``   +0.028 ns          0.072 ns
0.15 ns     ``dab_branch`` +0.103 ns          0.047 ns
0.15 ns     ``dab_sync``   +0.057 ns          0.093 ns
=========== ============== ================== ==================

With 0.15 ns the top keeps about half the hold uncertainty in hand above the
largest loss seen. A larger margin costs more hold buffers. At 0.15 ns the
partition takes 1,083 of them and the top 363, counted over the repairs
after the tree and after global routing (run r19). No run counted the hold
buffers at 0.10 ns.
