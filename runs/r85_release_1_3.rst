.. ==========================================================================
.. r85_release_1_3.rst
.. Release 1.3 built and judged from a fresh clone
.. ==========================================================================

====================================================
r85: release 1.3 built and judged from a fresh clone
====================================================

1 Run
=====

Run r85 is a fresh clone of commit ``42f4312`` into an empty folder, with
the locked limits beside it, built and judged by the commands that a new
user runs, with an empty ``HOME``:

::

   make signoff
   signoff run signoff/sorsogon_acq.toml --release
   signoff run signoff/sorsogon_acq_eco.toml --release
   signoff run signoff/sorsogon_acq_dual.toml --release
   signoff run signoff/sorsogon_acq_dual_eco.toml --release
   make handoff

``make signoff`` built all four layouts, ran the whole sign-off of all
four configurations and every project check on each layout, and exited 0
after 8,930 s. At most two whole sign-off runs stood side by side on
the machine: one of ``make signoff`` beside a release run or the
metal-only trial's sign-off on the working build (run r84), and at the
end two release runs beside CI. Each release run had its own ``--out``,
and the times below are those of a loaded machine.

The layouts are those of the working build: the synthesized netlist, the
final DEF and the ECO DEF of each configuration are byte for byte the
files of r80 and r81 (one lane) and of r82 and r83 (two lanes), and
``make signoff`` left ``runs/signoff.csv`` unchanged. An earlier attempt
at commit ``dd62efb`` gave ``SIGNOFF PASS`` on three configurations before
it was cut off when the machine ran out of memory with five sign-off runs
at once; it is not counted here.

2 Lines of make signoff
=======================

One lane, first revision and ECO revision:

.. code-block:: text

   FAULT INPUTS PASS: 17 files of signoff/sorsogon_acq.toml
   PASS  faults       10 of 10 items passed, 130 s
   SIGNOFF PASS sorsogon_acq: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow       9440 pins  latest 3.123 ns  limit 3.500
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.0334 mW, workload 40.8427 mW, ratio 12.32% (limit 15%)
   FAULT INPUTS PASS: 15 files of signoff/sorsogon_acq_eco.toml
   PASS  faults       2 of 2 items passed, 74 s
   SIGNOFF PASS sorsogon_acq_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   insertion  slow       9440 pins  latest 3.123 ns  limit 3.500
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.0343 mW, workload 40.8440 mW, ratio 12.33% (limit 15%)

Two lanes, first revision and ECO revision:

.. code-block:: text

   FAULT INPUTS PASS: 17 files of signoff/sorsogon_acq_dual.toml
   PASS  faults       10 of 10 items passed, 220 s
   SIGNOFF PASS sorsogon_acq_dual: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow      11058 pins  latest 3.276 ns  limit 3.500
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.3979 mW, workload 42.7192 mW, ratio 12.64% (limit 15%)
   FAULT INPUTS PASS: 15 files of signoff/sorsogon_acq_dual_eco.toml
   PASS  faults       2 of 2 items passed, 280 s
   SIGNOFF PASS sorsogon_acq_dual_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1911 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   insertion  slow      11058 pins  latest 3.276 ns  limit 3.500
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.3981 mW, workload 42.7196 mW, ratio 12.64% (limit 15%)
   make signoff: exit 0 after 8,930 s

3 Release runs
==============

=========================  ===========  ========  ============  ==================  ========
Configuration              Commit       Checks    Faults        Verdict             Time
=========================  ===========  ========  ============  ==================  ========
``sorsogon_acq``           ``42f4312``  32        11 of 12      ``SIGNOFF FAIL``    2,066 s
``sorsogon_acq_eco``       ``42f4312``  32        5 of 5        ``SIGNOFF PASS``    1,646 s
``sorsogon_acq``           ``ec6b3e2``  32        12 of 12      ``SIGNOFF PASS``    1,922 s
``sorsogon_acq_dual``      ``ec6b3e2``  32        12 of 12      ``SIGNOFF PASS``    3,058 s
``sorsogon_acq_dual_eco``  ``ec6b3e2``  32        5 of 5        ``SIGNOFF PASS``    1,831 s
``sorsogon_acq_eco``       ``ec6b3e2``  32        5 of 5        ``SIGNOFF PASS``    1,184 s
=========================  ===========  ========  ============  ==================  ========

The faults check took 686 s on the first revision, 60 s on its ECO
revision (at both commits), 1,419 s on the derivative and 146 s on its ECO
revision. The time of the ECO revision's run at ``42f4312`` is that of its
log file, from its creation to its last line, since a queue script
started it.

The first release run of the first revision, at ``42f4312``, failed on one
of its release-only faults, whose patch no longer applied:

.. code-block:: text

   ERROR faults       11 of 12 items passed, 638 s
         error idle_runs_workload: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL sorsogon_acq (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The idle power fault's patch turns the idle simulation into the workload's
in the ``idle-power`` recipe of the ``Makefile``. Release 1.3 added the
spare report to that recipe, so the patch's context was stale; the
non-release runs of ``make signoff`` do not plant that fault, so only the
release run saw it. Commit ``ec6b3e2`` rebased the patch on the new recipe
and added a check that every registered fault patch applies
(``scripts/fault_needs.py --patches``, in CI and in the fault input check
that ``make signoff`` runs), seen to fail on a stale case. It changes no
layout or sign-off input of the four configurations.

The release runs of all four configurations were then made at
``ec6b3e2`` in a second fresh clone with an empty ``HOME``, whose build
folders were copies of the r85 clone's: ``make final``, ``make eco``,
``make final DESIGN=sorsogon_acq_dual`` and ``make eco
DESIGN=sorsogon_acq_dual`` there ran each stage again, since the stages'
input hashes name the clone's own paths, and wrote final and ECO DEFs byte
for byte those of r85, and ``make generated`` wrote the generated files
anew. All four passed. ``make signoff`` itself was not run again at
``ec6b3e2``.

The figures line of the first revision's release run:

.. code-block:: text

   figures: bench_search_cycles=5208 synth_cells=52497 die_area_um2=3.5418e+06
   core_area_um2=3.4643e+06 cell_area_um2=6.449e+05 wire_length_um=3.27e+06
   power_mw=99.72 period_ns=12.218 setup_slack_ns=0.74796 hold_slack_ns=0.1332
   SIGNOFF PASS sorsogon_acq: 32 passed; not applicable: frozen, levels

and those of the derivative's two release runs:

.. code-block:: text

   figures: bench_search_cycles=5208 synth_cells=63723 die_area_um2=4.4174e+06
   core_area_um2=4.3308e+06 cell_area_um2=7.7401e+05 wire_length_um=3.9372e+06
   power_mw=113.03 period_ns=12.218 setup_slack_ns=0.38127 hold_slack_ns=0.14697
   SIGNOFF PASS sorsogon_acq_dual: 32 passed; not applicable: frozen, levels

   figures: bench_search_cycles=5208 synth_cells=63723 die_area_um2=4.4174e+06
   core_area_um2=4.3308e+06 cell_area_um2=7.7401e+05 wire_length_um=3.9361e+06
   power_mw=113.03 period_ns=12.218 setup_slack_ns=0.24103 hold_slack_ns=0.14697
   eco_cells_touched=34
   SIGNOFF PASS sorsogon_acq_dual_eco: 32 passed; not applicable: rebuilt, levels

The ECO revisions' slack is read at the ECO's budgets.

CI, the README's test command, passed 17 of 17 steps from a clean clone
of ``ec6b3e2`` with an empty ``HOME`` in 829 s, beside two release runs.

4 Hand-off
==========

``make handoff`` ran in the r85 clone after ``make signoff`` and wrote
the views of all four layouts (14 files each: GDS, LEF, Liberty and SPEF
at three corners, netlist and the constraints of both modes) in 74 s.
The views were not read by a top-level timing run.

5 Not run
=========

The metal-only trial (``make signoff-metal``) is outside ``make signoff``
and the release runs, and was signed off on the working build (run r84).
The direct equivalence job of an ECO netlist against the RTL (``make
equivalence-eco-direct``) was not run.
