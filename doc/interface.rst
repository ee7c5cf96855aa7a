.. ==========================================================================
.. interface.rst
.. Sorsogon-ACQ ports, registers and results
.. ==========================================================================

==============================
Sorsogon-ACQ interface
==============================

1 Ports
=======

The block has the ports of the following table. Every port is timed by
the clock in its row. Budgets are shares of that clock's period, counted
from the mean clock arrival at the block's registers.

==================  =====  =====  ========  ======  =====================================
Port                Dir    Width  Clock     Budget  Function
==================  =====  =====  ========  ======  =====================================
``clk``             in     1                        main clock, 81.84 MHz
``rst_n``           in     1                        main reset, active low
``reg_clk``         in     1                        register port clock, 50 MHz
``reg_rst_n``       in     1                        register port reset, active low
``smp_valid``       in     1      clk       40%     sample strobe
``smp_i``           in     4      clk       40%     sample in-phase part
``smp_q``           in     4      clk       40%     sample quadrature part
``rep_valid``       in     1      clk       40%     replica strobe
``rep_data``        in     2      clk       40%     replica sample
``res_valid``       out    1      clk       45%     record valid
``res_data``        out    32     clk       45%     record
``res_ready``       in     1      clk       45%     record accepted
``reg_req``         in     1      reg_clk   45%     register request
``reg_we``          in     1      reg_clk   45%     write when high, read when low
``reg_addr``        in     8      reg_clk   45%     register word address
``reg_wdata``       in     32     reg_clk   45%     write data
``reg_ack``         out    1      reg_clk   45%     register acknowledge
``reg_rdata``       out    32     reg_clk   45%     read data
``scan_en``         in     1                        scan shift enable
``scan_mode``       in     1                        scan mode, reset bypass
``scan_in``         in     8                        scan chain inputs
``scan_out``        out    8                        scan chain outputs
==================  =====  =====  ========  ======  =====================================

In scan shift every port but the clocks is timed at 40% of the 50 ns
shift period. Every input is driven by ``sky130_fd_sc_hd__buf_2`` and
every output is loaded with 20 fF.

2 Sample and replica inputs
===========================

``smp_valid`` is high for one cycle with each sample, and ``smp_i`` and
``smp_q`` are sampled in that cycle as two's-complement values. The
nominal rate is one sample every four cycles, which the search budget
assumes. The engine accepts up to one sample a cycle. Every valid sample
advances the sample counter, whether it is captured or not.

``rep_valid`` and ``rep_data`` follow the same rules. ``rep_data`` is a
two's-complement value from -2 to 1. Replica samples are used only during
a replica load and are otherwise dropped and counted.

3 Result bus
============

A record is transferred on each rising edge of ``clk`` at which
``res_valid`` and ``res_ready`` are both high. While ``res_valid`` is high
and ``res_ready`` is low, ``res_data`` holds its value. ``res_valid`` may
rise whatever the value of ``res_ready``, and does not fall until the
record is taken, except at a main reset. Every record is transferred
exactly once. ``res_ready`` may stay low for any time. The record format
is given in the following table.

=======  ========  ========================================================
Bits     Field     Meaning
=======  ========  ========================================================
31       peak      1 for the largest cell of a lane, 0 for a threshold cell
30       lane      rate lane
29:27    bin       Doppler bin
26:19    phase     code phase
18:16    dwell     number of the dwell, modulo 8
15:0     power     accumulated power of the cell
=======  ========  ========================================================

The dwell number counts completed dwells from 0 after a main reset, so
the records of the first dwell carry 0. The order of the records is
given in the specification (section 3.9).

4 Register port
===============

4.1 Transfers
-------------

A transfer is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid and holds
all four until ``reg_ack`` is high. It then lowers ``reg_req``, and
``reg_ack`` falls. A new request may be raised once ``reg_ack`` is low.
``reg_rdata`` is valid while ``reg_ack`` is high. It holds the value of
the addressed register before the access, for a write as for a read. With
both domains out of reset, ``reg_ack`` rises within 12 ``reg_clk`` cycles
of ``reg_req``.

A request is taken on the first ``reg_clk`` edge at which ``reg_req`` is
high and the previous acknowledge, synchronized to ``reg_clk``, is low, at
most 6 ``reg_clk`` cycles after ``reg_ack`` falls with both domains out
of reset. A request raised at once after ``reg_ack`` falls is usually
taken on the fourth edge after that fall. The ``clk`` domain samples the
request through a two-stage synchronizer on the first ``clk`` edge after
the edge that takes it (E1), or on E1 + 1 when the first stage misses E1.
A write takes effect two ``clk`` edges after that sample, on E1 + 2 or
E1 + 3. Edges are counted at the registers. At the ports the ``clk``
tree's insertion delay exceeds the ``reg_clk`` tree's, so each window
counted from E1 may open one ``clk`` edge earlier.

Accesses are word accesses. ``reg_addr`` is a word address. An address
not listed in section 5 reads 0 and ignores writes.

4.2 Resets and the register port
--------------------------------

The outcome of each reset for a transfer on the layouts with the register
port change (specification, section 17), which ``make signoff`` builds,
is given in the following table.

=================================  ==============================================
Case                               Outcome
=================================  ==============================================
``rst_n`` low                      The front end is reset with the main domain.
                                   ``reg_ack`` falls within a few nanoseconds and
                                   stays low until the main domain is out of
                                   reset. An access that the main domain
                                   performed before the reset is answered only if
                                   ``reg_ack`` was sampled high on a ``reg_clk``
                                   edge before ``rst_n`` fell. A request held
                                   across the reset is performed after it, and
                                   returns the register's value after the reset,
                                   if ``reg_req`` is still high 8 ``reg_clk``
                                   cycles after ``rst_n`` rises, even if it was
                                   answered before the reset. If ``reg_req``
                                   falls sooner, the request may or may not be
                                   performed after the reset. A request taken
                                   after the reset is answered only if
                                   ``reg_req`` is still high when its acknowledge
                                   arrives. If ``reg_req`` falls first, the
                                   access is performed without an answer. A
                                   request raised after the fall is taken at most
                                   8 ``reg_clk`` cycles, and answered within 12,
                                   after the later of the fall and the rise of
                                   ``rst_n``.
``reg_rst_n`` low before E1        The request is lost, with no effect.
``reg_rst_n`` low after E1 + 1     The access completes in the main domain with
                                   its own address and data. Its acknowledge is
                                   lost.
``reg_rst_n`` low between E1 and   Either of the two outcomes above.
E1 + 1
First request after a reset        Taken once the front end is out of reset and
                                   its synchronized acknowledge is low, at most 8
                                   ``reg_clk`` cycles after the later of
                                   ``rst_n`` and ``reg_rst_n`` rises. It is never
                                   answered by an acknowledge of an earlier
                                   request.
=================================  ==============================================

``reg_req`` is low while ``reg_rst_n`` is low. ``rst_n`` clears
``reg_ack`` and ``reg_rdata`` asynchronously to ``reg_clk``, so a
requester whose sampling edge falls within a few nanoseconds after
``rst_n`` falls can see either value. On the release 1.3 layouts without
the register port change, ``rst_n`` does not reset the front end, and a
transfer in flight across it can be answered with read data that the
reset cleared or be performed twice (integration notes, section 11).

5 Registers
===========

5.1 Register map
----------------

The registers are listed in the following table. RW registers read back
the written value. RO registers ignore writes. W1C bits are cleared by
writing 1. Registers marked shadowed take effect at the start of the next
dwell (specification, section 2.3).

=======  ==================  ======  =============  ==============================================
Address  Name                Access  Reset          Fields
=======  ==================  ======  =============  ==============================================
0x00     ``CTRL``            RW      0x0000_0000    [0] ``ENABLE``; [1] ``REPLICA_LOAD``, write 1
                                                    to issue the command, reads 0
0x01     ``STATUS``          RO      0x0000_0000    [3:0] ``STATE``; [4] ``REPORT_BUSY``;
                                                    [5] ``CODE_LOADED``; [11:8] ``DWELL_INDEX``,
                                                    the interval of the dwell in capture or
                                                    search, counted from 0; 0 in idle and
                                                    after a dwell's last interval, and kept
                                                    by a lost interval
0x02     ``FLAGS``           W1C     0x0000_0000    [0] ``REPLICA_REFUSED``; [1] ``INTERVAL_LOST``
                                                    from release 1.4
0x03     ``DWELL_LEN``       RW      0x0000_0001    [3:0] accumulated intervals a dwell, shadowed
0x04     ``THRESHOLD``       RW      0x0000_FFFF    [15:0] report threshold, shadowed
0x05     ``CAP``             RW      0x0000_LL10    [7:0] lane 0 cap; [15:8] lane 1 cap, shadowed
0x06     ``KS_SLOPE``        RW      0x0000_0000    [11:0] keystone slope, signed, shadowed
0x07     ``RATE``            RW      0x0000_0000    [5:0] lane 0 rate; [13:8] lane 1 rate, shadowed
0x08     ``POWER_SHIFT``     RW      0x0000_0020    [6:0] power scale shift, shadowed
0x09     ``LOST``            RO      0x0000_0000    [15:0] lost intervals, saturating
0x0A     ``CAPPED``          RO      0x0000_0000    [15:0] records over a cap, saturating
0x0B     ``REP_DROPPED``     RO      0x0000_0000    [15:0] dropped replica samples, saturating
0x0C     ``DWELLS``          RO      0x0000_0000    [15:0] completed dwells, wrapping
0x0D     ``SEARCH_CYCLES``   RO      0x0000_0000    [15:0] cycles of the last search, saturating
0x0E     ``ID``              RO      0x534F_00RL    [3:0] ``LANES``; [7:4] ``REVISION``;
                                                    [31:16] 0x534F
=======  ==================  ======  =============  ==============================================

Bits not listed read 0. With one lane, the lane 1 fields of ``CAP`` and
``RATE`` read 0 and ignore writes, so ``CAP`` resets to 0x0000_0010 with one
lane (``LL`` is 00) and to 0x0000_1010 with two (``LL`` is 10). A
``DWELL_LEN`` of 0 acts as 1.

``REVISION`` (``R`` above) is the metal revision of the layout, the same
on both pin revisions, and never decreases. It reads 0 on the layouts of
release 1.3 and 1 on those of release 1.4, which add ``INTERVAL_LOST`` in
metal (specification, section 16). On release 1.3, ``FLAGS`` bit 1 reads 0
and ignores writes. ``ID`` therefore reads 0x534F_0001 (one lane) and
0x534F_0002 (two lanes) on release 1.3, and 0x534F_0011 and 0x534F_0012
on release 1.4.

``INTERVAL_LOST`` is set by every lost interval, the event that ``LOST``
counts, also while ``LOST`` stands at 65,535. A record over a cap, which
``CAPPED`` counts, never sets it. It is cleared by a write of 1 to bit 1,
and bit 0 is cleared only by a 1 in bit 0, so software clears each flag on
its own. A loss is set on the second ``clk`` edge after the edge that takes
in the interval's first sample. A write clears the flag when it takes
effect (section 4.1), and a set and a clear on the same edge leave the
flag set. A loss whose first sample is taken in on E1 is therefore kept
or cleared, an outcome left free, which spans one ``clk`` cycle
(12.218 ns). A loss taken in on an earlier edge is cleared, and one taken
in on E1 + 1 or later is kept. The main reset clears the flag, and a
register-port reset alone keeps it.

5.2 States
----------

``STATUS.STATE`` takes the values of the following table.

=====  ==================  ===================================================
Code   State               Meaning
=====  ==================  ===================================================
0      idle                no capture or search
1      replica             replica load, samples and flush
2      armed               ``ENABLE`` set, waiting for a count of 0
3      capture             capture of an interval
4      flush               flush of row 7
5      keystone            keystone phase
6      inverse             inverse phase with its flush
7      Doppler wait        waiting for a report to end
8      Doppler             Doppler phase
=====  ==================  ===================================================

5.3 Requests that meet
----------------------

The outcome of requests that meet on one register, memory or resource is
given in the following table.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Configuration write during a dwell              Shadow value changes. The dwell in progress and
                                                its report keep the active values.
Configuration write in the cycle that a         The copy takes the value before the write.
dwell starts                                    A write reaches the dwell whose count-0 sample
                                                is taken in on the ``clk`` edge before it
                                                takes effect (section 4.1) or later, that is
                                                on E1 + 1 or later, or E1 + 2 or later when
                                                the first synchronizer stage misses E1.
``REPLICA_LOAD`` outside idle                   Refused, ``FLAGS.REPLICA_REFUSED`` set
                                                (specification, section 2.5).
``REPLICA_LOAD`` and ``ENABLE`` in one write    In idle, the load runs first, then the engine
                                                arms.
``FLAGS`` write of 1 in the cycle a refusal     The flag stays set.
sets it
Counter write                                   Ignored, counters are read-only.
Report while ``res_ready`` is low               Records wait in order. The next Doppler phase
                                                waits, and an interval whose Doppler phase has
                                                not started at the next capture is lost
                                                (``LOST`` incremented).
``ENABLE`` cleared during a dwell               The interval in progress completes its search
                                                and, if last of its dwell, its report. No new
                                                capture.
Read and write of one macro address in          Never occurs (specification, section 5.3). Each
one cycle                                       memory wrapper asserts it.
Counter at 65,535                               Stays at 65,535, except ``DWELLS``, which wraps.
==============================================  ==================================================
