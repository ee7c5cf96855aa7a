.. ==========================================================================
.. r66_eco_north_pins.rst
.. ECO revision on layout r65: result bus on the north edge
.. ==========================================================================

============================================
r66: ECO revision on layout r65
============================================

1 Run
=====

``make signoff`` built the ECO stage on the final database of layout r65,
at the 45% outline, and ran its sign-off configuration and the project's
checks on it. The stage and the scripts are those of run r60 on layout
r41, unchanged, and the port buffers are now named after their ports, so
the frozen check lists them as ``port_res_*``. The sign-off run ended in
``SIGNOFF FAIL`` on one item, a pending row that nothing failed under any
more:

::

   FAIL  goals        3 of 4 items passed
         fail pending/die_area_um2: nothing fails under the pending row
         sorsogon_acq_eco:goals:die_area_um2: remove the row

The die area goal is met (3,541,814 um2), so the row was removed, and the
release run of section 4 judged the ECO again.

The layout picture of the ECO revision is ``runs/r66_eco.png``.

2 Change
========

The following table lists what the ECO changed, from ``make
check-eco-cells`` and the sign-off frozen check.

==============================  ============
Item                            r66
==============================  ============
Cells added                     0
Cells removed                   0
Cells moved                     34
Cells resized                   0
Limit (3% of 52,497)            1,574
Registers moved                 0
Nets routed again               71
Router violations               0
Wire length                     3,130,563 um
==============================  ============

3 Port slack
============

Setup slack of the port paths at ss_100C_1v60 is given in the following
table, at the ECO budgets, from ``make eco-ports`` with the sign-off
extraction of each layout.

================  ==============  ==============
Interface         r65 at ECO      r66 at ECO
                  budgets (ns)    budgets (ns)
================  ==============  ==============
Samples in        3.247           3.247
``res_ready`` in  1.370           1.214
Result out        3.353           3.069
================  ==============  ==============

4 Checks
========

The sign-off report and the project's checks on the ECO layout gave the
lines below (``make signoff``, run r66).

.. code-block:: text

   PASS  slack        42 of 42 items passed (setup +0.623 ns, hold +0.131 ns)
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1574 cells touched, 0 registers moved, every register on its clock net and chain position
   PASS insertion, balance and port skew (3.416 ns, means within 0.120 ns)
   SCAN PASS
   XCHECK PASS rtl, XCHECK PASS netlist

The idle power check on the ECO layout read 5.573 mW in idle against
40.753 mW at full load, 13.68%.

The project's own equivalence job on the routed ECO netlist (``make
equivalence-eco``) ended undecided (exit 2) after its 600 s budget, where
it had passed in 26 s on the ECO of layout r41 (run r60). The clock tree of
r65 gives each tap after the first its own copy of the group's root gate,
and the checker paired none of the nine copies:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate
     g_lane[0].u_gate_lane.u_cell_tap1, ... and 5 more
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
     relation used up its share at 538 s; no-reset ...

A job that allows copies of clock gates (``tools/equivalence_routed.yaml``)
ended the same way, and pairing the registers one to one was refused,
because the reference's unknown delay-line reads need free registers. The
miss stands in ``signoff/pending``. The sign-off run's equiv and rtl checks
pass on the same netlist.
