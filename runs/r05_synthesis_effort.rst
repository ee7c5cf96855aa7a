.. ==========================================================================
.. r05_synthesis_effort.rst
.. Synthesis effort against placed slack
.. ==========================================================================

=======================================
r05: synthesis at high effort
=======================================

1 Cause
=======

The worst paths of run r04 were arithmetic of the lane and the transform,
built by synthesis from the smallest full adders and gates. Synthesis at
its default effort spends the time left on a path on area, so those paths
reached placement with little slack, and repair at placement could not
win back 0.4 ns through 30 cells.

2 Fix
=====

Run r05 is r04 with synthesis at high effort, which builds each netlist
twice and keeps the better one. The synthesis takes about 2.3 minutes in
place of 35 seconds.

3 Results
=========

The figures before and after the change are given in the following
table, at ss_100C_1v60 with estimated wires and ideal clocks.

=============================  ===========  ===========
Figure                         r04          r05
=============================  ===========  ===========
Synthesized cells              53,956       52,239
Placed cells and taps (um2)    623,706      625,415
Utilization                    44.07%       44.19%
WNS (ns)                       -0.408       +0.606
TNS (ns)                       -3.830       0.0
=============================  ===========  ===========

The worst path of r05 is a lane rotator multiply with 0.606 ns to spare:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.in_cos[12]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.g_rotator[1].u_rotator.shared[19]$_DFFE_PP_
             0.606   slack (MET)

4 Not checked
=============

The slack has no clock tree, skew or routed wire in it.
