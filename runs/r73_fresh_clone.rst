.. ==========================================================================
.. r73_fresh_clone.rst
.. Release 1.1 rebuilt from a fresh clone
.. ==========================================================================

============================================
r73: release 1.1 rebuilt from a fresh clone
============================================

1 Run
=====

Run r73 is a fresh clone of commit ``7a5f95b`` into an empty folder, with
the locked limits beside it, built and judged by the commands that a new
user runs, with an empty ``HOME``:

::

   make signoff
   signoff run signoff/sorsogon_acq.toml --release
   signoff run signoff/sorsogon_acq_eco.toml --release

``make signoff`` exited 0 after 3,299 s. Both release runs ended in
``SIGNOFF PASS``. The layouts are those of r71 and r72: the final DEF of
each revision is byte for byte the file of the working build, and
``--record`` wrote ``runs/signoff.csv`` back unchanged. The later commits
change documents and notes, and one comment of the clock tree script,
after which ``make final`` rebuilt the tree stage and its final DEF was
byte for byte r71's.

2 Checks
========

The following lines are from ``make signoff``.

.. code-block:: text

   FAULT INPUTS PASS: 17 files of signoff/sorsogon_acq.toml
   PASS  faults       10 of 10 items passed, 121 s
   SIGNOFF PASS sorsogon_acq: 31 passed; not applicable: frozen, levels, record
   EQUIVALENCE PASS (RTL against the global placement)
   EQUIVALENCE PASS (global placement against the final layout)
   insertion  slow       9296 pins  latest 3.003 ns  limit 3.500
   PASS insertion, balance and port skew
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 4.7301 mW, workload 39.8789 mW, ratio 11.86% (limit 15%)
   FAULT INPUTS PASS: 15 files of signoff/sorsogon_acq_eco.toml
   PASS  faults       2 of 2 items passed, 72 s
   SIGNOFF PASS sorsogon_acq_eco: 31 passed; not applicable: rebuilt, levels, record
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE CHAIN PASS: RTL, global placement, routed layout, ECO layout
   PASS insertion, balance and port skew (3.003 ns)
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist
   idle standard-cell power 4.7304 mW, workload 39.8796 mW, ratio 11.86% (limit 15%)
   make signoff rc=0 after 3299 s

The release runs gave:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 1052 s
   SIGNOFF PASS sorsogon_acq: 32 passed; not applicable: frozen, levels
   PASS  faults       5 of 5 items passed, 62 s
   SIGNOFF PASS sorsogon_acq_eco: 32 passed; not applicable: rebuilt, levels

The release runs took 2,192 s and 1,127 s.

3 Not run
=========

``make handoff`` ran on the working build of layouts r71 and r72 and wrote
the views of both revisions in 41 s. It was not run in r73, and the views
were not compared with those of release 1.0.1. The direct equivalence job
of the ECO netlist against the RTL (``make equivalence-eco-direct``) was
not run on r72.
