.. ==========================================================================
.. r75_dual_signoff.rst
.. Sign-off of the two-lane derivative and its ECO revision
.. ==========================================================================

===================================================
r75 to r77: two-lane sign-off, ECO and first revision
===================================================

1 Closure
=========

Layout r75 (record ``r74_dual_floorplan.rst``) was the first routed layout
of the derivative that kept every region under 60% with clean global
routing, and it met timing on the flow's extraction (setup +0.392 ns,
hold +0.160 ns). No later change to the layout was needed. A sign-off
run of its layout, timing and logic checks alone came first, while the
two-lane bench was written, and passed its 21 checks in 988 s. ``make
signoff-design DESIGN=sorsogon_acq_dual`` then ran the whole sign-off
with ``--record``, the project's checks, the ECO stage (r76) and its
sign-off, and exited 0 after 2,909 s.

The following lines are from that run.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 166 s
   PASS  faults       10 of 10 items passed, 193 s
   SIGNOFF PASS sorsogon_acq_dual: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow      10900 pins  latest 3.177 ns  limit 3.500
   balance    slow     spread of group means 0.123 ns  limit 0.300
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.7139 mW, workload 42.2117 mW, ratio 13.54% (limit 15%)
   aim: ratio 13.54% against 11% (missed)
   PASS  faults       2 of 2 items passed, 142 s
   SIGNOFF PASS sorsogon_acq_dual_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1911 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout

The main figures of the two layouts against the first revision's r71
are given in the following table.

=================================  ==============  ==============  ==============
Figure                             r71, one lane   r75, two lanes  r76, ECO
=================================  ==============  ==============  ==============
Setup, ss_100C_1v60                +0.934 ns       +0.418 ns       +0.418 ns
Hold, ff_n40C_1v95                 +0.145 ns       +0.153 ns       +0.153 ns
Insertion delay, latest            3.003 ns        3.177 ns        3.177 ns
Group means, spread                0.147 ns        0.123 ns        0.123 ns
Idle against full load             11.86%          13.54%          13.54%
Power at full load, tt             98.9 mW         112.6 mW        112.6 mW
Static IR drop                     0.04%           0.04%           0.04%
Cell area                          628,806 um2     752,639 um2     752,639 um2
Die                                3,541,814 um2   4,417,413 um2   frozen
=================================  ==============  ==============  ==============

Idle power rose with the ungated tap, whose tree reaches the register bank
and sequencer beside the read hub, the sample counter in the south band
and the result path beside row 5 (2.614 mW in idle against 1.838 mW on
r71). The ratio stays under the 15% limit, and the 11% aim of the first
revision is missed, as review finding D2 expected.

2 First revision
================

The configuration change (the lane define, the design file's defines in
synthesis, the plan by configuration, and the repair on routes) was
checked on the first revision by rebuilding it with the flow (run r77).
Its synthesized netlist, its final DEF and its ECO DEF are byte for byte
those of release 1.1 (layouts r71 and r72), so its figures and sign-off
are unchanged.

3 Not run
=========

The release runs (``signoff run --release``) of the derivative's two
configurations were not run on r75 and r76 in this record. ``make
handoff`` was not run on the derivative.
