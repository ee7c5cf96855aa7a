.. ==========================================================================
.. r86_release_1_4_change.rst
.. Release 1.4 change made in metal on the four layouts
.. ==========================================================================

===============================================================
r86: release 1.4 change made in metal on the four layouts
===============================================================

1 Run
=====

Run r86 made the change of release 1.4 (``FLAGS[1]`` ``INTERVAL_LOST`` and
``ID[7:4]`` ``REVISION``, specification, section 16) in metal on the four
release 1.3 layouts of the working build, whose final DEFs carry the
digests of ``eco/base_digests.txt`` (those of the fresh-clone run r85), and
signed off the changed layouts. The commands, by configuration, were the
following. Each sign-off of the four release 1.4 configurations ran once
on the final change lists.

::

   make flag-sources flag-synth flag flag-eco flag-paths flag-pictures
   signoff run signoff/sorsogon_acq_flag.toml --record --out build/signoff/sorsogon_acq_flag
   signoff run signoff/sorsogon_acq_eco_flag.toml --record --out build/signoff/sorsogon_acq_eco_flag
   make check-insertion, scan-sim, xcheck and idle-power on each changed layout
   make check-metal-refusals

The project's checks were called one by one, with the arguments that
``make signoff-flag`` gives them, and ``make signoff-flag`` itself was not
run. Sign-off runs went side by side, up to three at once.

2 Versions of the change
========================

The first version of the change lists was routed and signed off in part,
and changed twice. The review of the specification (design review,
finding H6) found that on one lane the held write data bit 1 drove the
select of a spare ``mux2`` whose data inputs were both high between
accesses, so that an edge from the asynchronous register port could
glitch the clear. Both lists were rewritten so that the held data and the
address reach the clear only through gates that the write pulse holds,
and the sign-off runs of the first version were stopped. The first
one-lane sign-off of the second version then failed its electrical check
on the FLAGS select:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 221 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst _050225_/Y 3.483 ns (at most 1.473), spare_51_nand2_b/B 3.483 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _050225_/Y 74.11 fF (at most 29.31)

Its driver, a ``nor3_1`` beside its one load, had taken 282 um of new
branches. The final one-lane list takes the select from its ``buf_1`` copy
into the spare ``buf_4`` of cluster 51, which carries it to both clusters.
The figures below are those of the final lists. In one first routing of
the second one-lane version, global routing left one gcell one track over
its capacity beside cluster 51, and the stage stopped; the two spare
inverters were swapped, and it routed.

3 Changes
=========

The change lists are ``eco/flag_sorsogon_acq.txt`` and
``eco/flag_sorsogon_acq_dual.txt``. Each ECO revision took its base's
list. The stage's reports gave the following.

====================  ===========  ===========  =========  ==========  =========
Layout                Lines        Cells        Nets        Antenna     Router
                      applied      before and   routed      rounds      violations
                                   after        again
====================  ===========  ===========  =========  ==========  =========
one lane              40           177,899      21          0           0
one-lane ECO          40           177,930      21          0           0
two lanes             46           217,377      23          0           0
two-lane ECO          46           217,369      23          0           0
====================  ===========  ===========  =========  ==========  =========

The spare cells taken, the nets joined and the slack of every changed
driver before and after are given in specification, sections 16.2 and
16.3. The pictures ``r86_flag_change.png``, ``r86_eco_flag_change.png``,
``r86_dual_flag_change.png`` and ``r86_dual_eco_flag_change.png`` mark the
taken cells in red and the change's wires in green on the die plan, and
the ``_zoom`` pictures show the register bank's area of each lane count.

4 Sign-off
==========

The sign-off runs gave the following.

.. code-block:: text

   SIGNOFF PASS sorsogon_acq_flag: 31 passed; not applicable: rebuilt, levels, record
   exit 0 1759 s
   SIGNOFF PASS sorsogon_acq_dual_flag: 31 passed; not applicable: rebuilt, levels, record
   exit 0 2058 s
   SIGNOFF PASS sorsogon_acq_eco_flag: 31 passed; not applicable: rebuilt, levels, record
   exit 0 2053 s
   SIGNOFF PASS sorsogon_acq_dual_eco_flag: 31 passed; not applicable: rebuilt, levels, record
   exit 0 2335 s

Their ``frozen`` figures, worst slacks and other figures are given in the
following table. ``nets_rerouted`` counts every net whose wires differ
from the base, which includes neighbours that the router moved.

==============================  ============  ============  ============  ============
Figure                          One lane      Two lanes     One-lane ECO  Two-lane ECO
==============================  ============  ============  ============  ============
``cells_added``                 0             0             0             0
``cells_removed``               0             0             0             0
``cells_resized``               0             0             0             0
``cells_moved``                 0             0             0             0
``nets_rerouted``               90            43            90            43
setup slack, ss_100C_1v60       +0.748 ns     +0.381 ns     +0.748 ns     +0.241 ns
hold slack, ff_n40C_1v95        +0.134 ns     +0.147 ns     +0.134 ns     +0.147 ns
power at full load              99.72 mW      113.03 mW     99.72 mW      113.03 mW
lines and branches covered      98.9%, 98.4%  99.1%, 98.6%  98.9%, 98.4%  99.1%, 98.6%
mutants caught, all, control    29/30, 19/20  29/30, 19/20  29/30, 19/20  29/30, 19/20
planted faults caught           3 of 3        3 of 3        3 of 3        3 of 3
==============================  ============  ============  ============  ============

The ECO revisions are judged at their ECO budgets, and the two-lane ECO's
setup slack is that of its base, r83.

The worst setup and hold paths of each layout are those of its base,
outside the register bank. The mutant survivors are those of release 1.3
(``u_corner.sampled_valid`` and ``u_ctrl.en_corner`` never reset, and lane
1's ``merged_c``), now proved in functional mode by ``make formal``.

5 Project checks
================

Clock insertion delay and balance, scan shift through every chain with
the taken register in its place, and unknown outputs after reset (on the
patched RTL and on each changed netlist) passed on all four changed
layouts. The latest clock pin is 3.123 ns on one lane and 3.276 ns on two,
as on the bases. The ECO revisions' constraint check and cell check
passed (34 of at most 1,574 and of at most 1,911 cells touched against the
bases). The idle power check reads the frozen bench's ``idle`` and
``workload`` runs on the changed netlists, with each sign-off's
extraction:

.. code-block:: text

   one lane   aim: ratio 12.33% against 11% (missed), workload 40.8443 mW against 40.751 mW (missed)
              IDLE POWER PASS
   two lanes  aim: ratio 12.64% against 13.4% (met)
              IDLE POWER PASS
   one-lane ECO  aim: ratio 12.33% against 11% (missed), workload 40.8457 mW against 40.751 mW (missed)
              IDLE POWER PASS
   two-lane ECO  aim: ratio 12.64% against 13.4% (met)
              IDLE POWER PASS

Both are within the limit of 15%, and within 0.01 point of their bases.

6 Not run or open
=================

- ``make signoff`` was not run as one target, and not from a fresh clone,
  so release 1.4 is not declared. No ``signoff run --release`` was run on
  the four new configurations.
- The project's own equivalence chain to the patched RTL was not built.
  Equivalence rests on the sign-off's ``equiv`` (the resynthesized patched
  RTL against each changed netlist) and ``rtl`` (the patched RTL) checks,
  both passing.
- No layer comparison of the GDS below ``mcon`` was made; the base check
  compares DEF digests only.
