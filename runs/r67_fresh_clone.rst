.. ==========================================================================
.. r67_fresh_clone.rst
.. Release 1.0.1 rebuilt from a fresh clone
.. ==========================================================================

==============================================
r67: release 1.0.1 rebuilt from a fresh clone
==============================================

1 Run
=====

Run r67 is a fresh clone of commit ``1ac7f89`` into an empty folder, with
the locked limits beside it, built and judged by the commands that a new
user runs, with an empty ``HOME``:

::

   make signoff
   signoff run signoff/sorsogon_acq.toml --release
   signoff run signoff/sorsogon_acq_eco.toml --release

``make signoff`` exited 0 after 2,873 s. Both release runs ended in
``SIGNOFF PASS``. The layouts are those of r65 and r66: the final DEF of
each revision is byte for byte the file of the working build, and
``--record`` wrote ``runs/signoff.csv`` back unchanged. The later commits
change no input of these runs. ``9023743`` changes what the fault input
listing prints where the sign-off configurations are absent, which ``make
signoff`` never meets, and removes ``signoff/pending``, whose one row was
the project's own and was read by no check. The rest are documents.

2 Changes since release 1.0
===========================

Release 1.0 did not repeat from its own checkout. In a fresh clone the
sign-off run started before any project check had written the final
netlist, which three planted faults read, and the faults check failed:

.. code-block:: text

   ERROR faults       7 of 8 items passed, 98 s
           error unknown_output: the fault's build failed, which is no catch (...):
           tests/faults/unknown_output.sh: line 9: [: : integer expression expected

Every file that a registered fault lists under ``needs`` is now a
prerequisite of the sign-off step of its revision, the final netlist has
a rule of its own, and ``scripts/fault_needs.py`` fails the target on any
missing one. The first fresh clone after that change still stopped at this
check, since make had expanded the list before it was defined, which the
working build had hidden. The fault scripts name a missing input.

The routed netlists are now proven equal to the RTL through a chain of
equivalence jobs (``doc/verification.rst``, section 5.3), and
``signoff/pending`` lost its one row. Two faults were registered: a delay
cell in front of one tap for the insertion check, and a swapped gate in
the ECO layout for the chain. None of this changes the layout.

3 Figures
=========

The main figures of r67 are given in the following table against those of
release 1.0.

===================================  ==================  ==================
Figure                               r65 and r66         r67
===================================  ==================  ==================
Setup slack, ss_100C_1v60            +0.62279 ns         +0.62279 ns
Hold slack, ff_n40C_1v95             +0.13086 ns         +0.13086 ns
Die area                             3,541,814 um2       3,541,814 um2
Synthesized cells                    52,497              52,497
Clock insertion delay (both)         3.416 ns            3.416 ns
Idle power, first revision           13.67%              13.67%
Idle power, ECO revision             13.68%              13.68%
Power at tt_025C_1v80                99.6 mW             99.6 mW
ECO cells touched                    34                  34
===================================  ==================  ==================

4 Checks
========

The following lines are from ``make signoff``.

.. code-block:: text

   FAULT INPUTS PASS: 17 files of signoff/sorsogon_acq.toml
   PASS  faults       9 of 9 items passed, 120 s
   SIGNOFF PASS sorsogon_acq: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow  9296 pins  latest 3.416 ns  limit 3.500
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.5718 mW, workload 40.7512 mW, ratio 13.67% (limit 15%)
   FAULT INPUTS PASS: 15 files of signoff/sorsogon_acq_eco.toml
   PASS  faults       2 of 2 items passed, 58 s
   SIGNOFF PASS sorsogon_acq_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   PASS insertion, balance and port skew (3.416 ns)
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 5.5734 mW, workload 40.7532 mW, ratio 13.68% (limit 15%)
   make signoff exit 0 after 2873 s

The release runs gave:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 830 s
   SIGNOFF PASS sorsogon_acq: 32 passed; not applicable: frozen, levels
   PASS  faults       5 of 5 items passed, 66 s
   SIGNOFF PASS sorsogon_acq_eco: 32 passed; not applicable: rebuilt, levels

The release runs took 1,763 s and 1,010 s.

5 Not run
=========

``make handoff`` ran after the release runs on the same build and wrote
the views of both revisions in 31 s. They were not compared with those of
release 1.0. The direct equivalence job of the ECO netlist
against the RTL, which stays undecided, ran on the working build (layout
r66), not in r67: ``make equivalence-eco-direct`` ended after 1,273 s with
``budget-exhausted``.
