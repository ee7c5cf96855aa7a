.. ==========================================================================
.. r71_clock_distribution.rst
.. Redesigned clock distribution of release 1.1
.. ==========================================================================

==============================================
r68 to r72: clock distribution of release 1.1
==============================================

1 Cause
=======

Layout r65 met the 3.5 ns insertion limit at 3.416 ns, over the plan's
aim of 3.2 ns, and its idle power was 13.67% of full load. Its parts table
showed where the time and the power went. The latest pin was a ``reg_clk``
register, because delay cells at the ``reg_clk`` port brought that tree to
the ``clk`` mean. The trunk took 0.92 ns through four inverters. Each
gated tap's root gate drove a ``clkinv_16`` head, whose 38 fF input cost
the gate 0.48 ns. The flow's inverter runs took up to 0.51 ns to a tap,
and the tree builder then took 1.0 to 1.3 ns below the tap for the
transform, up to seven levels deep where a tap spread over 1,300 um. The
four free taps were padded to the latest tap by 0.9 to 1.8 ns of head and
delay cells, and their branches and trees drew 2.559 mW in idle.

Every run started from the placement of r65, rebuilt from the release
1.0.1 commit, whose insertion report it repeated exactly. Figures are late arrivals at ss_100C_1v60 from
``make check-insertion``, on placement estimates at the tree stage and on
the flow's extraction after routing.

2 Attempts
==========

Three attempts were made, each judged at the tree stage and then routed.
The following table gives each step, with its cause and the change that
the next step took.

======  ==========================================  ==============================================
Run     Result                                      Cause and next change
======  ==========================================  ==============================================
r68     inverter runs ending in one inverter per    An extra inverter at each sub-tap added two
        sub-tap: 3.599 ns; the run's last stage     stages. With the last stage split, a sub-tap
        split instead: 3.289 ns                     of 96 loads joined two channels and its tree
                                                    went six levels deep (0.30 ns of spread in
                                                    ``corner_tap0``). Runs and sub-taps dropped.
r69     tree builder below ``clkbuf_16`` heads:     The builder balances branch and local tree as
        3.139 ns; trunk without run inverters:      one tree. A ``clkinv_16`` head inverts, and
        2.950 ns; one free tap behind a gate copy:  the builder keeps that polarity, so the heads
        2.990 ns, routed 3.034 ns, setup            are buffers. Setup repair to 0.45 ns at the
        +0.399 ns, idle 12.52%; with the tree       tree stage took the twiddle multipliers to
        stage's setup margin +0.810 ns              +0.810 ns. One tap a group took the
                                                    transform's tree to 2.12 ns (3.547 ns).
r70     free tree in its own call with clusters     Twelve gated trees with the builder's
        of 40 registers within 200 um: routed       non-default rule crowded the central channel
        2.931 ns, setup +0.467 ns, six slew and     beside the read hub, and three signal nets of
        capacitance misses after the repair on      160 to 215 um were routed over 2.2 to 3.1 mm.
        routes                                      No rule on the gated trees.
r71     gated trees without the rule: routed        ``SIGNOFF PASS`` (section 3).
        3.003 ns, setup +0.833 ns, hold
        +0.155 ns, no electrical miss
======  ==========================================  ==============================================

The following variants were routed beside the attempts and not taken.

======  ==========================================  ==============================================
Run     Change                                      Result
======  ==========================================  ==============================================
r70a    no rule on any tree                         3.053 ns, +0.838 ns, ungated tap 1.889 mW in
                                                    idle against 1.822 mW with the rule (flow's
                                                    extraction)
r70b    the rule on the gated trees' roots only     the repair on routes overflowed 2 gcells
r70c    free tree's rule on its root only           3.011 ns, +0.798 ns
r71a    gate copy's scan enable on ``scan_en``      3.027 ns, +0.541 ns
r71b    free tree's ``clkinv_16`` cells taken to    free tree latest at 3.034 ns, and repair added
        ``clkinv_8``                                67 cells to it (1.96 mW estimate at the tree
                                                    stage, against 1.73 mW)
======  ==========================================  ==============================================

3 Layout r71
============

The routed layout r71 keeps the outline, macros, pins and placement of
r65. Its insertion report (``make check-insertion
INSERTION_STAGE=final``) reads:

::

  insertion  slow       9296 pins  latest 3.003 ns (late, g_lane[0].u_lane.g_power[0].u_power.power[25]$_DFFE_PP_/CLK)  limit 3.500
  aim        slow     latest 3.003 ns against the aim of 3.200: met
  balance    slow     spread of group means 0.147 ns  limit 0.300
  ports      slow     clk        58 registers  mean 2.698 ns  furthest 0.124 ns (u_keystone.scale[8]$_DFFE_PP_/CLK)  limit 0.300
  ports      fast     clk        58 registers  mean 1.102 ns  furthest 0.075 ns (u_keystone.scale[8]$_DFFE_PP_/CLK)  limit 0.300

The parts of the insertion delay before and after are given in the
following table. On r65 the delay cells were booked with the head, and
the branch run apart from the local tree. On r71 the tree builder builds
both together.

=====================================  ===================  ===================
Part                                   r65                  r71
=====================================  ===================  ===================
Trunk                                  0.92 ns              0.72 ns
Root gate or its copy                  0.31 to 0.48 ns      0.36 to 0.40 ns
Head and delay cells, gated taps       0.21 to 0.98 ns      0.30 to 0.88 ns
Head and delay cells, free taps        0.91 to 1.83 ns      0.35 ns
Branch run and tree, mean              0.50 to 1.75 ns      0.91 to 1.50 ns
Latest pin                             3.416 ns             3.003 ns
=====================================  ===================  ===================

The parts of idle power are given in the following table, from the idle
power check of ``make signoff`` on the sign-off netlist and typical
extraction.

=====================================  ===============  ===============
Part                                   r65              r71
=====================================  ===============  ===============
Trunk                                  0.112 mW         0.078 mW
Free taps, gates and trees             2.559 mW         1.838 mW
Root gates and gated trees             0.040 mW         0.039 mW
Rest of the standard cells             2.861 mW         2.775 mW
Idle, total                            5.572 mW         4.730 mW
Full load                              40.751 mW        39.879 mW
Idle against full load                 13.67%           11.86%
=====================================  ===============  ===============

The sign-off run on r71 (``make signoff``) ended:

::

  PASS  faults       9 of 9 items passed, 115 s
  SIGNOFF PASS sorsogon_acq: 31 passed; not applicable: frozen, levels, record
  EQUIVALENCE PASS (RTL against the global placement)
  EQUIVALENCE PASS (global placement against the final layout)
  SCAN PASS
  XCHECK PASS rtl, XCHECK PASS netlist
  idle standard-cell power 4.7301 mW, workload 39.8789 mW, ratio 11.86% (limit 15%)
  aim: ratio 11.86% against 11% (missed), workload 39.8789 mW against 40.751 mW (met)

Sign-off figures against r65 are given in the following table.

=====================================  ===============  ===============
Figure                                 r65              r71
=====================================  ===============  ===============
Setup slack, ss_100C_1v60              +0.623 ns        +0.934 ns
Hold slack, ff_n40C_1v95               +0.131 ns        +0.145 ns
Cell area                              624,139 um2      628,806 um2
Power at tt_025C_1v80                  99.56 mW         98.88 mW
Wire length                            3.130 m          3.126 m
=====================================  ===============  ===============

4 ECO revision r72
==================

``make signoff`` applied the ECO stage to layout r71 in the same run
(run r72), with r71's clock tree, macros and outline frozen. Its checks
ended:

::

  SIGNOFF PASS sorsogon_acq_eco: 31 passed; not applicable: rebuilt, levels, record
  ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
  ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, every register on its clock net and chain position
  EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
  insertion  slow       9296 pins  latest 3.003 ns (late, g_lane[0].u_lane.g_power[0].u_power.power[25]$_DFFE_PP_/CLK)  limit 3.500
  idle standard-cell power 4.7304 mW, workload 39.8796 mW, ratio 11.86% (limit 15%)

The ECO revision's sign-off figures equal r71's: setup +0.934 ns at
ss_100C_1v60, hold +0.145 ns at ff_n40C_1v95, 98.88 mW at tt_025C_1v80.
``make signoff`` took 2,657 s on the working build, both revisions
included.

5 Open
======

The idle aim of 11% is missed by 0.34 mW at r71's full load. Most of the
rest of idle power is the internal clock power of the 646 ungated
registers, and their tree spans the block, since the register bank and
the sequencer have registers from the south edge to the lane band. The
next step would place those registers in fewer regions, near the read hub
and the register port, so that the ungated tree gets shorter. The free
tree is balanced with the others by its own depth, which was set at the
slow corner. At the fast corner its mean (1.123 ns) lies within those of
the gated taps (1.083 to 1.197 ns). The reg_clk tree is no longer delayed, so
a capture cycle with one tester clock on both ports must mask the
register port's crossings (specification, section 11). Capture is not
simulated.
