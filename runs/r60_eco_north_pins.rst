.. ==========================================================================
.. r60_eco_north_pins.rst
.. ECO revision on layout r41: result bus on the north edge
.. ==========================================================================

============================================
r60: ECO revision, result bus on north edge
============================================

1 Run
=====

``make eco`` and ``make signoff-eco`` on the final database of layout r41,
with the ECO's constraints (55% on the result bus, 50% on samples and
replica) and its own sign-off configuration. The ECO stage took about two
minutes, with the GDS. The sign-off command ran every check in both modes at the
three corners (25 minutes), and its last line read::

   SIGNOFF FAIL sorsogon_acq_eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, record

The one failing item is the die area goal of the locked limits, which the
first revision's layout r41 misses too (3,584,020 um2 against 3,543,000)
and which the ECO cannot change, since it keeps the outline frozen. It is
listed in ``signoff/pending`` and will clear when the ECO reruns on the
first revision rebuilt on the smaller outline. No other item failed. The
check ``lock`` found no locked copy beside the work tree and was not
applicable. The three cell faults of the configuration are planted only
at a release and were not run by the sign-off command; they were run by
``make check-eco-faults`` (section 4).

2 Change
========

The 34 ports of the result bus (``res_valid``, ``res_data``,
``res_ready``) moved from the east edge to the north edge, each keeping
its distance from the north-east corner along the die edge (36 to 95 um),
on met2 tracks with the shape of the south edge pins. The 34 port buffers
(``buf_1``) moved into the top row beside their pins. The sizing rule
resized none, since every path through them had more than 0.2 ns of
estimated slack. The following table lists what the ECO changed.

==============================  ============  ===========================
Item                            r60           Source
==============================  ============  ===========================
Cells added                     0             ``make check-eco-cells``
Cells removed                   0             ``make check-eco-cells``
Cells moved                     34            ``make check-eco-cells``
Cells resized                   0             ``make check-eco-cells``
Limit (3% of 52,786)            1,583         ``make check-eco-cells``
Registers moved                 0             ``make check-eco-cells``
Nets routed again               68            ECO stage, sign-off frozen
Antenna repair rounds           0             ECO stage
Router violations               0             ECO stage
Wire length                     3,219,884 um  ECO stage (r41: 3,216,928)
==============================  ============  ===========================

The router rerouted the 68 nets of the moved pins and buffers and added
2,956 um of wire (212 um on met1, 1,354 on met2, 716 on met3, 675 on
met4). Its global pass found 3 antenna violations on the new routes and
cleared them with 3 layer jumpers, so no diode was needed. The detailed
route started from 1 violation and ended with none. The warning on 43 um
of non-default-rule wire written as taper stood in the first revision's
log too.

3 Port slack
============

Setup slack of the port paths at ss_100C_1v60 is given in the following
table, at the ECO budgets, from ``make eco-ports`` with the sign-off
extraction of each layout. Before is layout r41 timed with the ECO's
constraints.

================  ==============  ==============  ==============
Interface         r41 at r41      r41 at ECO      r60 at ECO
                  budgets (ns)    budgets (ns)    budgets (ns)
================  ==============  ==============  ==============
Samples in        4.255           3.033           3.033
``res_ready`` in  1.972           0.750           0.477
Result out        4.713           3.491           2.900
================  ==============  ==============  ==============

The ``res_ready`` input is now the worst setup path of the block
(0.491 ns in the sign-off run, against 0.577 ns for an inner path of
r41). Its port buffer drives the longer wire back to the result queue
beside the east edge, and lost 0.27 ns:

.. code-block:: text

   6.720   10.950 v input external delay
   0.114   11.064 v res_ready (in)
   0.335   11.399 v input7404/X (sky130_fd_sc_hd__buf_1)        0.019 pF, 0.223 ns slew
   0.771   12.170 v _053770_/Y (sky130_fd_sc_hd__nand2b_1)
   ...
          14.470   data arrival time
          14.947   data required time
           0.477   slack (MET)

4 Checks
========

The sign-off report and the project's ECO checks gave the lines below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
      setup/func/ss_100C_1v60   0.49064 ns, res_ready to u_result.u_queue.count[2]
      hold/func/ff_n40C_1v95    0.11708 ns
   PASS  clocks       port_skew/func/ss_100C_1v60/clk 0.1344 ns, 0 of 65 port registers over
   PASS  frozen       6 of 6 items passed (ports, netlist, clock_tree, placement, outline: 0 changes)
      note: placement: frozen.except allows 34 changes
   PASS  equiv        9283 of 9283 registers' next states proved equal
   PASS  routing      0 violations, 0 opens, 0 shorts
   PASS  drc          ran 236 KLayout rules
   PASS  lvs          compared 185580 instances, 63532 nets and 145 ports
   PASS  faults       eco_result_budget_45: exited with 1, 'is 45.0% of clk, under 55%'
   goals  eco_cells_touched 34 (at most 1583)

   ECO CONSTRAINTS PASS: 46 port budgets at clk period 12.218 ns, 34 result pins on the north edge within 100.0 um of the corner
   ECO CELLS PASS: 34 of at most 1583 cells touched, 0 registers moved, every register on its clock net and chain position
   EQUIVALENCE PASS (26 s and 16 s in two runs)

``make check-eco-faults`` caught all four planted faults: the result
outputs at 45% (``tests/cases/eco_func_45.sdc``), 1,600 cells moved, a
moved register on another clock leaf, and two registers with their scan
inputs swapped.

5 Not checked
=============

The scan shift simulation, the unknown-output check, the idle power check
and the insertion delay report were not run on the ECO layout. The ECO
changes no register, clock net or chain, which the cell check and the
frozen check confirm, so their results of r41 are expected to hold, but
that was not measured.
``make handoff-eco`` then wrote the ECO's hand-off views into
``build/flow/eco/handoff``. Its LEF places ``res_data[24]``, the pin
nearest the corner, at x = 1,511.26 um on the north edge.
