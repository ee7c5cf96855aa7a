.. ==========================================================================
.. r84_metal_eco_trial.rst
.. Metal-only stage tried on the one-lane base with spares
.. ==========================================================================

==============================================================
r84: metal-only stage tried on the one-lane base with spares
==============================================================

1 Run
=====

Run r84 tried the metal-only stage (``flow/metal_eco.tcl``, integration
notes, section 9) on a copy of the one-lane base layout with 82 spare
clusters, the final layout of run r80. The trial change keeps the logic
equivalent: the spare ``buf_4`` of cluster 72 is put into net
``_001032_`` as a repeater for one of its two loads.

::

   make metal
   make metal-load-paths
   make check-metal-changes check-metal-refusals
   make signoff-metal

The stage was first run on the first build of r80, before route repair ran
its second round (run record r80, section 1), and its sign-off then failed
only on that build's own slew and capacitance misses (section 5). On the
final r80 the stage applied the same change with the same three nets routed
again, and ``make signoff-metal`` gave ``SIGNOFF PASS`` with 31 checks in
1,463 s on the working build, beside one other sign-off run. The figures
of sections 2 to 4 are those of the final r80; the first build gave the
same change report, ``frozen`` figures and path slacks.

2 Change
========

The change list is ``tests/cases/metal_eco/repeater.txt``:

.. code-block:: text

   repeater spare_72_buf _001032_ _047686_/B1

Net ``_001032_`` is driven by ``_047684_`` (``nand2_1``) and loads
``_047685_/A`` and ``_047686_/B1``, all within 8.6 um of the spare. Its
worst setup slack on the base was 8.361 ns, against the first-spare figure
of 1.293 ns that the specification, section 15.5, charges a spare
``buf_4`` at 150 um. The stage's
report (``build/flow/metal/final/metal.txt``) gave:

.. code-block:: text

   applied           line 7: repeater spare_72_buf _001032_ _047686_/B1
   cells             177899 before and after
   nets rerouted     3
   rerouted          _001032_
   rerouted          spare_72_buf_out
   rerouted          spare_72_lo
   antenna rounds    0
   router violations 0

The stage ran again after a comment line was added to the list, and wrote
the same DEF byte for byte. The spare's input left the cluster's tie net ``spare_72_lo``, which was
routed again with the two nets of the repeater. The incremental global
route left no gcell edge at its capacity, and detailed routing ended with
no violation and no antenna violation, so no jumper was needed.

3 Frozen figures
================

The sign-off run's ``frozen`` check, against the base's final DEF, gave
the figures of the following table.

==================  =====
Figure              r84
==================  =====
``cells_added``     0
``cells_removed``   0
``cells_resized``   0
``cells_moved``     0
``nets_rerouted``   3
==================  =====

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 250 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes

The router moved no neighbouring wire: the three nets that the stage
routed again are the three that ``frozen`` counts.

4 Timing
========

The following table gives the worst slack of the paths through the two
loads of ``_001032_`` on the base and after the change, each from the
flow's own extraction of its layout (``make metal-load-paths``).

==========================  ========  ==========  ==========
Path                        Corner    Base (ns)   r84 (ns)
==========================  ========  ==========  ==========
setup via ``_047686_/B1``   ss        8.661       8.407
setup via ``_047685_/A``    ss        8.361       8.332
hold via ``_047686_/B1``    ff        0.403       0.481
hold via ``_047685_/A``     ff        0.425       0.431
==========================  ========  ==========  ==========

The repeater costs the moved load 0.254 ns of setup slack, within the
1.293 ns that the change was charged. The driver, the spare and the loads
stand within 8.6 um, far closer than the 150 um of the figure. The
sign-off run's worst slacks are those of the base r80:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 136 s
   setup_slack_ns=0.74796 hold_slack_ns=0.1332

5 Sign-off
==========

The whole sign-off run on the final r80 (``make signoff-metal``, with the
locked limits beside the working tree) passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  frozen       4 of 4 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  routing      6 of 6 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  lvs          11 of 11 items passed, 971 s
   PASS  rtl          7 of 7 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1268 s
   PASS  faults       2 of 2 items passed, 194 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sorsogon_acq_metal: 31 passed; not applicable: rebuilt, levels, record

The antenna check passed on the router's own wiring. The figures are the
``sorsogon_acq_metal`` rows of ``runs/signoff.csv``; they equal the base's
but for the wire length (3.26999e+06 um against the base's row).

On the first build of r80 the same run ended in ``SIGNOFF FAIL`` on
``electrical`` alone (three slew pins and one capacitance pin of the base,
more than 1,200 um from cluster 72, the same four items that ``signoff run
signoff/sorsogon_acq.toml --only electrical`` gave on that base), and on
``record``, since ``runs/signoff.csv`` had no row for the configuration
then. Route repair's second round on the final r80 cleared those misses
(run record r80, section 1), and ``make signoff-metal`` runs with
``--record``.

6 Planted faults
================

Both registered faults were caught by ``frozen``:

.. code-block:: text

   metal_spare_resized  caught by frozen:base_layers: 2 changes: spare_72_buf
     (sky130_fd_sc_hd__buf_4 gone from 911.26 132.6 MX), spare_72_buf
     (sky130_fd_sc_hd__buf_2 new at 911.26 132.6 MX)
   metal_spare_moved    caught by frozen:base_layers: 2 changes: spare_72_buf
     (sky130_fd_sc_hd__buf_4 gone from 911.26 132.6 MX), spare_72_buf
     (sky130_fd_sc_hd__buf_4 new at 911.72 132.6 MX)

The change list reader refused all nine of its bad inputs (``make
check-metal-changes``), and the stage refused all six changes of ``make
check-metal-refusals`` on the final r80 without writing a layout. With the
clock net test taken out of the stage, the clock net case stopped on
another test, and the refusal test failed, as it must.

7 Not checked
=============

- A frozen run with ``layers = ["li1", "met5", "via4"]`` kept met5 and
  via4, and failed li1 on the two new ``L1M1_PR`` vias of the spare's
  pins (``spare_72_buf_out`` at 913.2, 133.11 um and ``spare_72_lo`` at
  896.31, 130.73 um). A via's li1 shape lies on the cell's li1 pin. A
  KLayout comparison of both GDS files in 6 um windows round the two vias
  found no li1 difference, and mcon and met1 differences as expected. That
  comparison was a one-off look, not a project check, and the rest of the
  die was not compared.
- The antenna repair with jumpers did not run, since no violation arose,
  and the sign-off antenna check passed on the router's own wiring.
- Only the ``repeater`` change was tried on the base. ``net``,
  ``connect`` and ``disconnect`` were tried only on a small scratch layout
  outside the project, and no functional change was tried.
- The project's own checks (scan shift, unknown outputs, idle power,
  insertion delay and the equivalence chain) were not run on the changed
  layout.
- On the first build of r80 the layout stage ran on 4 threads, where the
  committed flow sets 8; on the final r80 it ran from ``make metal`` on 8.
