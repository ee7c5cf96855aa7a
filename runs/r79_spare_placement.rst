.. ==========================================================================
.. r79_spare_placement.rst
.. First placements and global routes with spare clusters
.. ==========================================================================

==================================================
r79: first placements and global routes with spares
==================================================

1 Cause and fix
===============

Release 1.3 inserts spare clusters after global placement (specification
section 15). Run r79 is the series of placements and global routes that
set the placement rules of the clusters, on both configurations, before
the bases r80 and r82 were routed. Each step was judged at placement or
at the first global route. The last step of the series is the flow of
commit c501b63, which built r80 and r82.

The first placement of the derivative with 100 clusters at the 60%
placement target put its densest region (lane 1 beside row 4) over the
limit. Two grid clusters stood in it, and repair added 0.5% on top, as on
r75.

.. code-block:: text

   spine4            60.0%        67229       111999
   worst             60.0%  (limit 60%)

Clusters of gates alone in that region left it at 60.1% (67,283 um2),
because repair then added more buffers there. A placement target of 59%
held every region under 58.4%, but the first global route overflowed at
the mouth of the column east of the code spectrum on every later try,
whatever the clusters nearby did:

.. code-block:: text

   [WARNING GRT-9016] 7 gcell edges exceed the adjusted capacity by 7 tracks, ...
       the tightest area is near (1669.8, 179.4) um.
   Error: global_route.tcl, 43 global routing overflows in 5 gcells

The nets there were the register port's read data, whose multiplexers the
placer had put into that column, and the transform's twiddle logic at the
east end of the south band. A soft blockage over the column routed clean
but cost 1.2 ns of setup on the code multiply (-1.024 ns after repair on
routes) and took the south band to 60.3%. A control run without spares at
the 59% target overflowed at the same place (4 gcell edges), so the lower
target, and not the clusters, caused it. A target of 59.5% overflowed one
gcell edge beside the row 1 gap.

The one-lane layout at its 60% target overflowed one gcell edge at the read
hub, where two clusters stood in the mouth of the channel between rows 2
and 3 under its soft blockage.

.. code-block:: text

   [WARNING GRT-9016] 1 gcell edges exceed the adjusted capacity by 1 tracks, ...
       the tightest area is near (800.4, 1283.4) um.

The rules that came out of the series are these:

- the channel mouths under soft blockage hold no cluster;
- the row 1 gap and the column east of the code spectrum hold no cluster,
  nor does the channel 60 um in front of their ends and 30 um to their
  sides, and their rows are left out of the 150 um rule;
- a region at 58.5% or more at global placement holds no cluster, and its
  rows are left out of the rule (on the derivative, lane 1 beside row 4);
- both configurations keep the 60% placement target.

2 Steps
=======

The steps of the series are given in the following table. Density is the
worst region on the legal placement, and setup is the flow's figure after
repair on the global routes.

====  ==================================  ===========  ===============  =============
Step  Change                              Density      Global route     Setup
====  ==================================  ===========  ===============  =============
1     100 and 82 clusters, 60% target     60.03%       6 and 1 gcells   n/a
2     gates alone in dense regions        60.1%        not run          n/a
3     two lanes at 59%, mouths kept       58.2%        7 gcell edges    n/a
4     clusters 30 um off the column       58.4%        5 gcell edges    n/a
5     column under soft blockage          60.3%        clean            -1.024 ns
6     control, no spares, 59%             57.3%        4 gcell edges    n/a
7     two lanes at 59.5%                  58.2%        1 gcell edge     n/a
8     60% target, dense regions empty     59.7%        clean            +0.217 ns
====  ==================================  ===========  ===============  =============

Step 8 is the derivative's base r82. The one-lane flow with the same rules
placed at 58.5% and routed clean (+0.723 ns after repair on the global
routes), and became the base r80.

3 Not run
=========

The steps were judged at placement and the first global route alone, and
none but step 8 and the one-lane flow was routed in detail. The control
run of step 6 and the target of step 7 ran in a scratch copy of the flow,
which was not committed.
