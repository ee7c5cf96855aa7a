.. ==========================================================================
.. r78_release_1_2.rst
.. Release 1.2 built and judged from a fresh clone
.. ==========================================================================

====================================================
r78: release 1.2 built and judged from a fresh clone
====================================================

1 Run
=====

Run r78 is a fresh clone of commit ``a538922`` into an empty folder, with
the locked limits beside it, built and judged by the commands that a new
user runs, with an empty ``HOME``:

::

   make signoff
   signoff run signoff/sorsogon_acq.toml --release
   signoff run signoff/sorsogon_acq_eco.toml --release
   signoff run signoff/sorsogon_acq_dual.toml --release
   signoff run signoff/sorsogon_acq_dual_eco.toml --release

``make signoff`` built all four layouts, ran the whole sign-off of all
four configurations and every project check on each layout, and exited 0
after 7,295 s. Each release run was started once its layout was built,
beside the rest of ``make signoff``, each with its own ``--out``, so the
times below are those of a loaded machine.

The layouts are those of the working build: the synthesized netlist, the
final DEF and the ECO DEF of each configuration are byte for byte the
files of r71 and r72 (one lane) and of r75 and r76 (two lanes). Commit
``a538922`` changed the reader of the global router's congestion report
in the global route, route repair and ECO stages (section 4), and left
every layout unchanged.

2 Lines of make signoff
=======================

One lane, first revision and ECO revision:

.. code-block:: text

   FAULT INPUTS PASS: 17 files of signoff/sorsogon_acq.toml
   PASS  faults       10 of 10 items passed, 142 s
   SIGNOFF PASS sorsogon_acq: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow       9296 pins  latest 3.003 ns  limit 3.500
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 4.7301 mW, workload 39.8789 mW, ratio 11.86% (limit 15%)
   FAULT INPUTS PASS: 15 files of signoff/sorsogon_acq_eco.toml
   PASS  faults       2 of 2 items passed, 64 s
   SIGNOFF PASS sorsogon_acq_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   insertion  slow       9296 pins  latest 3.003 ns  limit 3.500
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 4.7304 mW, workload 39.8796 mW, ratio 11.86% (limit 15%)

Two lanes, first revision and ECO revision:

.. code-block:: text

   FAULT INPUTS PASS: 17 files of signoff/sorsogon_acq_dual.toml
   PASS  faults       10 of 10 items passed, 184 s
   SIGNOFF PASS sorsogon_acq_dual: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow      10900 pins  latest 3.177 ns  limit 3.500
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.7139 mW, workload 42.2117 mW, ratio 13.54% (limit 15%)
   FAULT INPUTS PASS: 15 files of signoff/sorsogon_acq_dual_eco.toml
   PASS  faults       2 of 2 items passed, 155 s
   SIGNOFF PASS sorsogon_acq_dual_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1911 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   insertion  slow      10900 pins  latest 3.177 ns  limit 3.500
   idle standard-cell power 5.7139 mW, workload 42.2118 mW, ratio 13.54% (limit 15%)
   make signoff: exit 0 after 7,295 s

3 Release runs
==============

=========================  ========  ============  =======================  ========
Configuration              Checks    Faults        Verdict                  Time
=========================  ========  ============  =======================  ========
``sorsogon_acq``           32        12 of 12      ``SIGNOFF PASS``         2,113 s
``sorsogon_acq_eco``       32        5 of 5        ``SIGNOFF PASS``         1,062 s
``sorsogon_acq_dual``      32        12 of 12      ``SIGNOFF PASS``         2,793 s
``sorsogon_acq_dual_eco``  32        4 of 5        ``SIGNOFF FAIL``         1,737 s
``sorsogon_acq_dual_eco``  32        5 of 5        ``SIGNOFF PASS``         1,616 s
=========================  ========  ============  =======================  ========

The first release run of the derivative's ECO revision failed on one of
its release-only faults, whose case had been written for the one-lane
limit:

.. code-block:: text

   FAIL  faults       4 of 5 items passed, 180 s
         fail eco_cells_over_limit: the command exited with 0 and did not print 'cells touched, over 1911'
   SIGNOFF FAIL sorsogon_acq_dual_eco (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The planted layout moved 1,600 cells, which with the ECO's own 34 made
1,634 against the one-lane limit of 1,574 but under the derivative's
1,911, so the cell check rightly passed it (``ECO CELLS PASS: 1634 of at
most 1911 cells touched``). Commit ``ce10849`` gave the derivative its own
case of 1,900 moved cells, which fails the check with ``1934 cells
touched, over 1911``, also in ``tests/eco_faults.sh`` with the inputs of
``make check-eco-faults DESIGN=sorsogon_acq_dual`` (4 caught, 0 missed,
on the r78 build). It changes the fault's case and configuration
and no layout or sign-off input of the other three configurations. The
second release run of the derivative's ECO revision was made in the same
clone at ``ce10849`` and passed:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 165 s
   SIGNOFF PASS sorsogon_acq_dual_eco: 32 passed; not applicable: rebuilt, levels

The first three release runs and ``make signoff`` were not made again at
``ce10849``, which changes none of their inputs.

The figures line of the first revision's release run:

.. code-block:: text

   figures: bench_search_cycles=5208 synth_cells=52497 die_area_um2=3.5418e+06
   core_area_um2=3.4643e+06 cell_area_um2=6.2881e+05 power_mw=98.883
   period_ns=12.218 setup_slack_ns=0.93449 hold_slack_ns=0.14499
   SIGNOFF PASS sorsogon_acq: 32 passed; not applicable: frozen, levels

and that of the derivative's:

.. code-block:: text

   figures: bench_search_cycles=5208 synth_cells=63723 die_area_um2=4.4174e+06
   core_area_um2=4.3308e+06 cell_area_um2=7.5264e+05 power_mw=112.56
   period_ns=12.218 setup_slack_ns=0.41838 hold_slack_ns=0.15318
   SIGNOFF PASS sorsogon_acq_dual: 32 passed; not applicable: frozen, levels

The worst transition of each design at ss_100C_1v60, in the electrical
check of the release runs, is an SRAM address pin: 0.08189 ns on
``u_corner.u_bank2.u_macro/addr1[1]`` (one lane, both revisions) and
0.08306 ns on ``g_lane[0].u_lane.u_surfb.u_macro/addr1[8]`` (two lanes,
first revision; the same figure in the sign-off of r75 and r76), within the flow's aim of 0.10 ns for the SRAM address and mask
pins.

4 Congestion report reader
==========================

The global route, route repair and ECO stages now read the router's
congestion report with one reader (``flow/congestion.tcl``), line by
line. Before, the global route and ECO stages counted entry headers and
the route repair stage counted capacity lines against headers, so a report
of an unknown form read as no overflow. ``tests/congestion_faults.sh``, in
``make check-flow``, runs the reader on nine cases; the first version of
the script named a check that does not exist, and the six cases of that
check failed, as a check that cannot run must. Every stage of r78 passed
the reader, and the only report written was that of the two-lane route
repair (three edges at capacity, as in r75).

5 Views without the input driving cell
======================================

A top that reads the block's Liberty views drives its pins with cells of
its own. Views written from constraints without ``set_driving_cell`` were
compared with those of ``make handoff`` (written from ``func.sdc``, which
drives every input with a buf_2), on layout r71 at tt_025C_1v80 and
ff_n40C_1v95: the files were byte for byte equal, so the timing model does
not count the input driving cell into its arcs, and the hand-off script
was left as it is.

6 Not run
=========

``make handoff`` ran in the r78 clone after the release runs and wrote
the views of all four layouts (14 files each) in 37 s. Each corner's view
is written in a session of its own; the first clock-to-output entry of
``res_valid`` is 3.566 ns in the ss_100C_1v60 view and 1.294 ns in the
ff_n40C_1v95 view of the first revision. The views were not read by a
top-level timing run.
The direct equivalence job of an ECO netlist against the RTL (``make
equivalence-eco-direct``) was not run on r72 or r76.
