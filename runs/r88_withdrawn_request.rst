.. ==========================================================================
.. r88_withdrawn_request.rst
.. Register port change mended for requests lowered early
.. ==========================================================================

==============================================================
r88: register port change mended for requests lowered early
==============================================================

1 Run
=====

On the layouts of run r87 the front end was reset with the main domain,
so after a main reset it took again a request that had been answered
before the reset and was still high. When the requester lowered that
request before the repeated access was answered, ``req_q`` fell at once
and the front end took the next request while the old acknowledge was
still on its way. The next request was then answered with that
acknowledge and its read data, and ``reg_ack`` could fall while the next
request was still high. A requester that held its request 7 to 11
``reg_clk`` cycles past ``reg_ack`` met it with a reset between.

Run r88 mends it in the RTL patch of the register port change and in
metal on the four layouts of release 1.3, and signs them off again. Its
commands, by configuration, were the following, on the working build,
whose four bases carry the DEF digests of release 1.3
(``eco/base_digests.txt``).

::

   make change change-eco change-paths change-pictures
   make signoff-change

The two configurations' ``make signoff-change`` ran side by side, each
with its first revision's and its ECO revision's sign-off one after the
other, and exited 0 after 3,373 s (one lane) and 3,966 s (two lanes).

2 Mend
======

The RTL patch (``eco/port_reset_rtl.patch``) now keeps ``req_q`` raised
until the synchronized acknowledge is high, also when ``reg_req`` falls
first, and adds ``held_q``, which is set when a request is taken and
cleared when ``reg_req`` falls. Only a request with ``held_q`` set is
answered. Acceptance is unchanged, so the next request is taken only once
the acknowledge of the access taken again has come and gone. The logic
and its mapping onto the spares are given in specification, section
17.1.

A new layout from the patched RTL was not tried again, because the two
lanes did not close on a new layout for the first part of the change
(run r87, section 2). The mend needs one register on ``reg_clk``, and
each layout holds two spare registers on that clock in one cluster
(cluster 72 on one lane, 79 on two; specification, section 15.4), so it
fits in metal.

3 Changes
=========

The change lists ``eco/port_reset_sorsogon_acq.txt`` and
``eco/port_reset_sorsogon_acq_dual.txt`` keep the reset lines of run r87
and add 28 lines on five cells of the ``reg_clk`` cluster and four cells
of the front end. Each ECO revision took its base's list. The stage's
reports gave the following.

====================  =======  ===========  ======  =======  ==========
Layout                Lines    Cells        Nets    Antenna  Router
                      applied  before and   routed  rounds   violations
                               after        again
====================  =======  ===========  ======  =======  ==========
one lane              34       177,899      17      0        0
one-lane ECO          34       177,930      17      0        0
two lanes             34       217,377      17      0        0
two-lane ECO          34       217,369      17      0        0
====================  =======  ===========  ======  =======  ==========

The flow's worst slacks after the stage are those of each base (setup
+0.645 ns and +0.402 ns, hold +0.160 ns and +0.165 ns), and the paths
through the change keep at least 6.879 ns of setup and 0.333 ns of hold
slack (specification, section 17.2, from ``make change-paths``). The
pictures ``r88_port_reset_change.png`` and
``r88_dual_port_reset_change.png`` mark the taken cells in red and the
change's connections in green on the die plan, and the ``_zoom`` pictures
show the register port. On one lane the ``reg_clk`` cluster lies about
180 um from the front end, so six nets of the change are about 180 to
220 um long.

4 Sign-off
==========

The sign-off runs gave the following.

.. code-block:: text

   SIGNOFF PASS sorsogon_acq_port_reset: 31 passed; not applicable: rebuilt, levels, record
   1621 s
   SIGNOFF PASS sorsogon_acq_eco_port_reset: 31 passed; not applicable: rebuilt, levels, record
   1350 s
   SIGNOFF PASS sorsogon_acq_dual_port_reset: 31 passed; not applicable: rebuilt, levels, record
   1873 s
   SIGNOFF PASS sorsogon_acq_dual_eco_port_reset: 31 passed; not applicable: rebuilt, levels, record
   1532 s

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
``nets_rerouted``               19            34            19            34
setup slack, ss_100C_1v60       +0.748 ns     +0.381 ns     +0.748 ns     +0.241 ns
hold slack, ff_n40C_1v95        +0.133 ns     +0.147 ns     +0.133 ns     +0.147 ns
power at full load              99.72 mW      113.03 mW     99.73 mW      113.03 mW
lines and branches covered      98.9%, 98.4%  99.1%, 98.6%  98.9%, 98.4%  99.1%, 98.6%
mutants caught, all, control    29/30, 19/20  29/30, 19/20  29/30, 19/20  29/30, 19/20
planted faults caught           3 of 3        3 of 3        3 of 3        3 of 3
==============================  ============  ============  ============  ============

The ECO revisions are judged at their ECO budgets. The worst setup and hold
paths of each layout are those of its base, outside the register port, and
the mutant survivors are those of release 1.3. The bench of the change,
with ``main_reset_withdraw`` (verification, section 8.2), ran in the
``bench``, ``coverage``, ``mutants`` and ``gatesim`` checks of every run,
on the patched RTL and on both netlists. The ``equiv`` check passed with
``held_q`` of the resynthesized patched RTL held by a spare register of
another name.

5 Project checks
================

Clock insertion delay and balance, scan shift through every chain, and
unknown outputs after reset (on the patched RTL and on each changed
netlist) passed on all four changed layouts. The latest clock pin is 3.123
ns on one lane and 3.276 ns on two, as on the bases. The ECO revisions'
constraint check and cell check passed (34 of at most 1,574 and of at most
1,911 cells touched against the bases). The idle power check gave the
following, with each sign-off's extraction.

.. code-block:: text

   one lane      idle standard-cell power 5.0390 mW, workload 40.8479 mW, ratio 12.34% (limit 15%)
   two lanes     idle standard-cell power 5.4007 mW, workload 42.7217 mW, ratio 12.64% (limit 15%)
   one-lane ECO  idle standard-cell power 5.0399 mW, workload 40.8492 mW, ratio 12.34% (limit 15%)
   two-lane ECO  idle standard-cell power 5.4009 mW, workload 42.7221 mW, ratio 12.64% (limit 15%)

The one-lane ratio is 12.34%, against 12.32% in run r87. The change adds
wire to six nets of the ``reg_clk`` domain and puts a spare register to
use, and the two were not told apart.

6 Bench
=======

``main_reset_withdraw`` failed 207 of its 2,010 sequences alone and 205
chained after ``main_reset`` and ``main_reset_transfer`` on the RTL of
run r87, on both lane counts, and none on the mended RTL (verification,
section 8.3). For example, on the RTL of run r87:

.. code-block:: text

   BENCH FAIL at 176673.700 ns: reg_ack rose 50.0 ns after the request could be taken in the write of 04 held 7 cycles (rst_n low 2.3 ns after reg_ack for 1 cycles, then a write of 08, phase 0)
   BENCH FAIL at 176693.700 ns: reg_ack fell while reg_req was high in the write of 04 held 7 cycles (...)
   BENCH FAIL at 176713.700 ns: reg_ack rose twice for one request in the write of 04 held 7 cycles (...)
   BENCH FAIL at 211443.700 ns: read of 0e held 8 cycles (rst_n low 7.4 ns after reg_ack for 1 cycles, then a read of 08, phase 0): POWER_SHIFT read returned 534f0001, expected 00000020
   main_reset_withdraw: 2010 sequences, 207 failed (67, 74 and 66 by phase), 699 answered again, 207 writes withdrawn

7 Release 1.4
=============

The release 1.4 patches apply after the mended patches without fuzz (the
bench patch moved its hunks only), and the four design files' bench checks
passed 16 of 16 items with ``main_reset_withdraw`` chained in. The release
1.4 change lists, applied after this change's on both bases (``make change
CHANGE=flag``), were applied in full (74 and 80 lines) and routed with no
router violation, at flow setup slacks of +0.646 ns and +0.402 ns and hold
slacks of +0.160 ns and +0.165 ns. Those stacked layouts were not signed
off.

8 Release runs, CI and fresh clone
==================================

``signoff run --release`` on the four configurations of the change, at
commit ``288f9a6`` on the working build (the layouts of section 4), two at
a time, gave the following.

.. code-block:: text

   SIGNOFF PASS sorsogon_acq_port_reset: 32 passed; not applicable: rebuilt, levels            1665 s
   SIGNOFF PASS sorsogon_acq_dual_port_reset: 32 passed; not applicable: rebuilt, levels       1884 s
   SIGNOFF PASS sorsogon_acq_eco_port_reset: 32 passed; not applicable: rebuilt, levels        1263 s
   SIGNOFF PASS sorsogon_acq_dual_eco_port_reset: 32 passed; not applicable: rebuilt, levels   1664 s

Each caught its 3 of 3 planted faults.

CI from a clean clone of commit ``288f9a6`` with an empty ``HOME``, beside
the first two release runs, failed 1 of 23 steps: the mutant check of the
release 1.3 two-lane configuration stopped with ``the bench did not start:
prlimit: failed to execute ... test=cap.sh: Text file busy``, an error
of the sign-off command in starting a bench script that it had just
written, and the other 22 passed. The cause was not found further. A clean clone of commit ``81ae237`` (a wording change of
the specification since) passed 23 of 23 steps in 1,152 s, beside two
sign-off runs.

A fresh clone of commit ``81ae237``, with the locked limits beside it
and an empty ``HOME``, built the four bases in 358 s (``make final eco``
for both configurations side by side), whose DEFs carry the release 1.3
digests, and then ran ``make signoff`` as one target. It exited 0 after
6,281 s, with ``SIGNOFF PASS`` on all four configurations and every
project check passing. Its changed DEFs and patched netlists are byte for
byte those of the working build, and the figures that it recorded equal
the working build's.

9 Not run or open
=================

- The project's own equivalence chain to the patched RTL was not built.
  Equivalence rests on the sign-off's ``equiv`` and ``rtl`` checks, both
  passing.
- The bench bounds the answer of the next request but does not see when
  it is taken, and its limits follow from the synchronizer stages at the
  nominal clock periods (verification, section 8.4).
- ``REVISION`` does not tell the changed layouts from those of release
  1.3, nor the layouts of this run from those of run r87.
