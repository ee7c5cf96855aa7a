.. ==========================================================================
.. r03_floorplan_one_lane.rst
.. Floorplan for one lane at 45% utilization
.. ==========================================================================

==========================================
r03, r04: floorplan for one rate lane
==========================================

1 Runs
======

Run r03 placed the one-lane netlist on the provisional two-lane outline of
1,571 x 2,357 um, with five macro rows and the places of the second lane's
surfaces left free for logic. Timing met at placement, but utilization was
39.4%, and no 3:2 outline around five macro rows reaches 45%. The rows
need 2,353 um of height, and a 3:2 core of that height holds 1.61 mm2 of
free area against 0.637 mm2 of cells and taps.

Run r04 placed the same netlist on four macro rows, with both surfaces of
the lane in row 4, a transform band of 306 um at the south edge and a lane
band of 160 um at the north edge. The outline, 1,528 x 2,293 um, is the 3:2
core that gives 45% for the cell area that r03 measured.

2 Results
=========

The placed figures at ss_100C_1v60, with estimated wires and ideal clocks,
are given in the following table.

==========================  ===========  ===========
Figure                      r03          r04
==========================  ===========  ===========
Core (um)                   1,571x2,357  1,528x2,293
Utilization                 39.40%       44.07%
Worst region density        53.6%        56.9%
WNS (ns)                    +0.430       -0.408
TNS (ns)                    0.0          -3.830
==========================  ===========  ===========

The worst paths of r04 are logic depth, not wire. The first ends in the
lane's power squarer:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.bin_im[44]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.g_power[3].u_power.power[25]$_DFFE_PP_
             -0.408   slack (VIOLATED)
   Startpoint: u_fft.u_stage3.g_twiddle.twiddle_im[2]$_DFFE_PP_
   Endpoint: u_fft.u_stage3.g_twiddle.u_twiddle.product_re_im[29]$_DFFE_PP_
             -0.377   slack (VIOLATED)

The squarer path runs through 30 cells, most of them full adders of the
smallest size, in 11.75 ns. The placement image is ``r04_place.png``.

3 Not checked
=============

Neither run has a clock tree or routing. The slack of r04 lies within the
5% of the period that placement allows (-0.61 ns), but it must turn
positive before the clock tree adds its skew.
