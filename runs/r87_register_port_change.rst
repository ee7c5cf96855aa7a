.. ==========================================================================
.. r87_register_port_change.rst
.. Register port change made in metal on the four layouts
.. ==========================================================================

==============================================================
r87: register port change made in metal on the four layouts
==============================================================

1 Run
=====

A main reset alone cleared the register bank's half of the register port
handshake and not the ``reg_clk`` front end. An acknowledge already in the
front end's synchronizer then answered its request with read data that
the reset had cleared, and after a reset of one to four ``clk`` cycles the
bank took the still-high request as a new access, whose acknowledge
answered the next request. Run r87 mends it by a patch of the RTL, made
in metal on the four layouts of release 1.3, and signs off the four
changed layouts. Its commands, by configuration, were
the following, on the working build, whose four bases were rebuilt from
the tree and carry the DEF digests of release 1.3 (``eco/base_digests.txt``).

::

   make final eco
   make change-sources change change-eco change-synth change-paths change-pictures
   make signoff-change

The two configurations' ``make signoff-change`` ran side by side, each
with its first revision's and its ECO revision's sign-off one after the
other, beside the CI run of section 6, and exited 0 after 4,548 s (one
lane) and 5,092 s (two lanes).

2 Laid out again
================

The patch (``eco/port_reset_rtl.patch``) feeds the front end's reset
synchronizer with ``reg_rst_n`` ANDed with the main synchronizer's output.
It was first laid out as a new release of both configurations from the
patched RTL, with the results of the following table. The flow's figures
are its own, with extraction.

======  ===================================  ================================================
Run     Change                               Result
======  ===================================  ================================================
r87a    patched RTL, one lane                final and ECO stages reached, setup +0.508 ns,
                                             hold +0.153 ns at route repair, floorplan
                                             checks passed
r87a    patched RTL, two lanes               64,387 cells synthesized against 63,733 for
                                             release 1.3; placed regions spine2 63.6% and
                                             channel0 60.3% over the 60% limit; global
                                             route one gcell edge over (26 wires on 25
                                             tracks) at the mouth of the channel between
                                             rows 1 and 2, beside bank 0, with 3.4% of the
                                             die above 100%
r87b    ``rst_n`` in place of the            64,033 cells; regions within 60%; first global
        synchronized reset, two lanes        route clean, but the repair on routes left 3
                                             gcells over near (1048.8, 621.0) um
======  ===================================  ================================================

Synthesis restructures the design by hundreds of cells for a change of
one gate, and the two-lane floorplan met its region limit and clean
routing on one placement in several (run r75), so a new two-lane layout
is not a fix. The change is made in metal on each delivered layout
instead, where every cell keeps its place. The RTL and testbench stay
those of release 1.3, and the patches are applied to copies, as for the
release 1.4 change.

3 Changes
=========

The change lists are ``eco/port_reset_sorsogon_acq.txt`` and
``eco/port_reset_sorsogon_acq_dual.txt``. Each takes one spare ``a22o``
beside the front end's reset synchronizer, whose B inputs stay on the
cluster's tie low, and no reset pin moves. Each ECO revision took its
base's list. The stage's reports gave the following.

====================  =======  ===========  ======  =======  ==========
Layout                Lines    Cells        Nets    Antenna  Router
                      applied  before and   routed  rounds   violations
                               after        again
====================  =======  ===========  ======  =======  ==========
one lane              6        177,899      4       0        0
one-lane ECO          6        177,930      4       0        0
two lanes             6        217,377      4       0        0
two-lane ECO          6        217,369      4       0        0
====================  =======  ===========  ======  =======  ==========

The spares taken, the nets joined with their lengths, and the recovery
slack through each driver before and after are given in specification,
section 17.2. The pictures ``r87_port_reset_change.png`` and
``r87_dual_port_reset_change.png`` mark the taken cell in red and the
change's wires in green on the die plan, and the ``_zoom`` pictures show
the south edge beside the register port.

4 Sign-off
==========

The sign-off runs gave the following.

.. code-block:: text

   SIGNOFF PASS sorsogon_acq_port_reset: 31 passed; not applicable: rebuilt, levels, record
   2028 s
   SIGNOFF PASS sorsogon_acq_eco_port_reset: 31 passed; not applicable: rebuilt, levels, record
   1871 s
   SIGNOFF PASS sorsogon_acq_dual_port_reset: 31 passed; not applicable: rebuilt, levels, record
   2267 s
   SIGNOFF PASS sorsogon_acq_dual_eco_port_reset: 31 passed; not applicable: rebuilt, levels, record
   2049 s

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
``nets_rerouted``               4             15            4             15
setup slack, ss_100C_1v60       +0.748 ns     +0.381 ns     +0.748 ns     +0.241 ns
hold slack, ff_n40C_1v95        +0.133 ns     +0.147 ns     +0.133 ns     +0.147 ns
power at full load              99.72 mW      113.03 mW     99.72 mW      113.03 mW
lines and branches covered      98.9%, 98.4%  99.1%, 98.6%  98.9%, 98.4%  99.1%, 98.6%
mutants caught, all, control    29/30, 19/20  29/30, 19/20  29/30, 19/20  29/30, 19/20
planted faults caught           3 of 3        3 of 3        3 of 3        3 of 3
==============================  ============  ============  ============  ============

The ECO revisions are judged at their ECO budgets. The worst setup and hold
paths of each layout are those of its base, outside the register port, and
the mutant survivors are those of release 1.3. The bench of the change
(verification, section 8) ran in the ``bench``, ``coverage``, ``mutants``
and ``gatesim`` checks of every run, on the patched RTL and on both
netlists.

5 Project checks
================

Clock insertion delay and balance, scan shift through every chain, and
unknown outputs after reset (on the patched RTL and on each changed
netlist) passed on all four changed layouts. The latest clock pin is
3.123 ns on one lane and 3.276 ns on two, as on the bases. The ECO
revisions' constraint check and cell check passed (34 of at most 1,574
and of at most 1,911 cells touched against the bases). The idle power
check gave the following, with each sign-off's extraction.

.. code-block:: text

   one lane   idle standard-cell power 5.0334 mW, workload 40.8427 mW, ratio 12.32% (limit 15%)
   two lanes  idle standard-cell power 5.3978 mW, workload 42.7192 mW, ratio 12.64% (limit 15%)
   one-lane ECO  idle standard-cell power 5.0343 mW, workload 40.8441 mW, ratio 12.33% (limit 15%)
   two-lane ECO  idle standard-cell power 5.3980 mW, workload 42.7196 mW, ratio 12.64% (limit 15%)

The release 1.4 change lists, applied after this change's on both bases
(``make change CHANGE=flag``), were applied in full (46 and 52 lines) and
routed with no router violation, at flow setup slacks of +0.646 ns and
+0.402 ns. Those stacked layouts were not signed off.

6 Route repair and CI
=====================

The bases were rebuilt with the route repair stage that reads the
router's report after every route and stops on electrical violations
left after its third pass. Its reports read 0 routing and antenna
violations and 0 slew and capacitance violations, after 2 passes on one
lane and 1 on two, and the four DEFs are byte for byte those of release
1.3. A fresh clone built the same four DEFs. The stage's planted faults
(``tests/route_repair_faults.sh``) pass, and four of them fail on the
previous stage script.

CI passed 23 of 23 steps in 1,522 s from a clean clone of commit
``909e167`` with an empty ``HOME``, beside the two sign-off runs, and in
1,358 s at commit ``c85735d``.

7 Fresh clone and release runs
==============================

A fresh clone of commit ``7c37dc2``, with the locked limits beside it and
an empty ``HOME``, built the four bases (``make final eco`` for both
configurations, about 8 minutes side by side), whose DEFs carry the
release 1.3 digests, and then ran ``make signoff`` as one target. It
exited 0 after 7,882 s, beside the release runs below, with ``SIGNOFF
PASS`` on all four configurations and every project check passing. Its
changed DEFs and patched netlists are byte for byte those of the working
build, and the figures that it recorded equal the working build's.

``signoff run --release`` on the four configurations of the change, at
commit ``c85735d`` on the working build, one after another, gave the
following.

.. code-block:: text

   SIGNOFF PASS sorsogon_acq_port_reset: 32 passed; not applicable: rebuilt, levels        1622 s
   SIGNOFF PASS sorsogon_acq_dual_port_reset: 32 passed; not applicable: rebuilt, levels   1641 s
   SIGNOFF PASS sorsogon_acq_eco_port_reset: 32 passed; not applicable: rebuilt, levels    1459 s
   SIGNOFF PASS sorsogon_acq_dual_eco_port_reset: 32 passed; not applicable: rebuilt, levels  1806 s

Each caught its 3 of 3 planted faults. The faults of the project's own
checks are registered in the bases' configurations, whose release runs
stand on release 1.3 (run r85).

8 Not run or open
=================

- The project's own equivalence chain to the patched RTL was not built.
  Equivalence rests on the sign-off's ``equiv`` (the resynthesized
  patched RTL against each changed netlist) and ``rtl`` (the patched RTL)
  checks, both passing.
- ``REVISION`` does not tell the changed layouts from those of release
  1.3.
- ``rst_n`` clears ``reg_ack`` and ``reg_rdata`` asynchronously to
  ``reg_clk``, and a requester sampling within a few nanoseconds of its
  fall can see either value (design review, J3); no simulation models it.
