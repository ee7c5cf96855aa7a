.. ==========================================================================
.. r80_spare_bases.rst
.. Release 1.3 bases with spare clusters and their ECO revisions
.. ==========================================================================

=====================================================
r80 to r83: bases with spare clusters and their ECOs
=====================================================

1 Closure
=========

Layouts r80 (one lane) and r82 (two lanes) are the new bases of release
1.3, built by the flow of commit c501b63 with the placement rules of run
r79 (specification, section 15.3). Layouts r81 and r83 are their pin-move
ECO revisions, built by the ECO stage of release 1.2 unchanged. The RTL,
constraints, outline, pins and macro placement are those of release 1.2.

The first route repair of r80 left four slew and capacitance misses. A net
of the read hub that repair had buffered was routed again round the
crowded central channel, 2,348 um long between pins 90 um apart, and its
next stage read 0.47 pF and 2.08 ns against the 1.5 ns limit. Setup on the
flow's extraction fell from +0.723 ns at global route to +0.336 ns.

.. code-block:: text

   load_slew12271/X                        1.50    2.00   -0.50 (VIOLATED)
   load_slew12271/X                        0.35    0.47   -0.11 (VIOLATED)

Route repair now runs again on its own extraction while any slew or
capacitance limit fails, three rounds at most. The second round of r80
cleared them, and the flow's final figures were +0.645 ns of setup and
+0.160 ns of hold. The derivative needed one round (+0.402 ns, +0.164 ns).

.. code-block:: text

   route_repair: round 1 leaves 4 slew and capacitance violations
   route_repair: round 2 leaves 0 slew and capacitance violations

2 Sign-off
==========

``make signoff-design`` ran on the working build for each configuration,
the two side by side, with ``--record``. Every step passed. The following
lines are from those runs.

.. code-block:: text

   SIGNOFF PASS sorsogon_acq: 31 passed; not applicable: frozen, levels, record
   insertion  slow       9440 pins  latest 3.123 ns ...  limit 3.500
   aim        slow     latest 3.123 ns against the aim of 3.200: met
   balance    slow     spread of group means 0.167 ns  limit 0.300
   idle standard-cell power 5.0334 mW, workload 40.8427 mW, ratio 12.32% (limit 15%)
   SIGNOFF PASS sorsogon_acq_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, ...
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   SIGNOFF PASS sorsogon_acq_dual: 31 passed; not applicable: frozen, levels, record
   insertion  slow      11058 pins  latest 3.276 ns ...  limit 3.500
   balance    slow     spread of group means 0.042 ns  limit 0.300
   idle standard-cell power 5.3979 mW, workload 42.7192 mW, ratio 12.64% (limit 15%)
   aim: ratio 12.64% against 13.4% (met)
   SIGNOFF PASS sorsogon_acq_dual_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CELLS PASS: 34 of at most 1911 cells touched, 0 registers moved, ...

The equivalence checks of sign-off and both links of the project's chain
passed with the spare cells in the netlists, which they read as logic that
no output observes. The scan shift simulation passed through every chain,
the spare registers included.

The figures of release 1.2 and of release 1.3 are given in the following
table. Slack and power are the sign-off run's, and density is the worst
region of the legal placement.

=================================  ============  ============  ============  ============
Figure                             r71 (1.2)     r80           r75 (1.2)     r82
=================================  ============  ============  ============  ============
Spare clusters                     none          82            none          100
Setup, ss_100C_1v60                +0.934 ns     +0.748 ns     +0.418 ns     +0.381 ns
Hold, ff_n40C_1v95                 +0.145 ns     +0.133 ns     +0.153 ns     +0.147 ns
Insertion delay, latest            3.003 ns      3.123 ns      3.177 ns      3.276 ns
Group means, spread                0.147 ns      0.167 ns      0.123 ns      0.042 ns
Port skew                          0.124 ns      0.160 ns      0.121 ns      0.176 ns
Region density, worst              57.6%         58.5%         59.4%         59.7%
Idle against full load             11.86%        12.32%        13.54%        12.64%
Full load, standard cells          39.879 mW     40.843 mW     42.212 mW     42.719 mW
Power at full load, tt             98.9 mW       99.7 mW       112.6 mW      113.0 mW
Cell area                          628,806 um2   644,905 um2   752,639 um2   774,010 um2
SRAM address pin slew              0.082 ns      0.084 ns      0.083 ns      0.084 ns
Static IR drop                     0.04%         0.04%         0.04%         0.04%
=================================  ============  ============  ============  ============

The ECO revisions r81 and r83 touched 34 cells each, the port buffers of
the result bus, and moved no register. Their setup at the ECO's budgets is
+0.748 ns and +0.241 ns.

3 What moved and why
====================

Setup fell by 0.19 ns on one lane and 0.04 ns on two. The clusters are
fixed before legalization, and logic placed over them moves aside. The
worst path of r80 runs from the corner turner's aligned output to lane 0
along the central channel, where wires are longest.

The insertion delay rose by 0.12 ns and 0.10 ns. The spare registers are
sinks of the trees around them (144 on one lane and 158 on two), and the
tree builder placed them like any other register. The one-lane layout still
meets the 3.2 ns aim. The derivative misses it by 76 ps, within the 3.5 ns
limit.

Idle power rose on one lane from 11.86% to 12.32%. The ungated tap now
holds 10 spare registers and ``reg_clk`` 2, which draw 0.044 mW in idle,
and the ungated tree grew to reach them (2.090 mW against 1.838 mW on
r71). The derivative fell from 13.54% to 12.64%, because its placement put
the ungated registers closer together (2.219 mW in idle against 2.614 mW),
and it meets its own aim of 13.4%.

4 Later runs
============

Run r85 (run record r85) built the four layouts again from a fresh clone of
commit ``42f4312``, byte for byte those of r80 to r83, and ran the release
runs of all four configurations. The largest distance from each clock
group's registers to a spare register of the same group is tabled in
specification sections 15.7 and 15.8 from the legal placements of r80 and
r82.
