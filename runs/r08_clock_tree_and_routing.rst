.. ==========================================================================
.. r08_clock_tree_and_routing.rst
.. Clock tree, routing and the first final layouts
.. ==========================================================================

===============================================
r07 to r18: clock tree, routing and GDS
===============================================

1 Routing capacity
==================

Run r07 routed globally with capacity held back on met1 to met4 (0.45,
0.35, 0.1 and 0.1), as is usual for a flat sky130 block, and overflowed in
6,440 gcells. A flat cut of 0.2 left 1,825, cuts of 0.1 on met1 and met2
left 36, and no cut left none. The hot spots were the read hub, the mouth
of the channel between rows 1 and 2, and the strip west of bank 2. The
flow therefore holds back no capacity, and the detailed router still ends
with no violation.

2 Clock tree
============

Run r08 built the first tree and passed setup and hold in the functional
mode, but failed in shift mode, because both clock ports carried one
shift clock and the reg_clk tree arrived 3 ns before clk's. The sign-off
report read:

.. code-block:: text

   fail hold/shift/ss_100C_1v60: -2.5332 ns, u_reg_port.req_q$_DFFE_PP0P_/Q
        to u_regs.u_req_sync.sync_stage1$_DFF_PP0_/D
   fail port_skew/shift/ss_100C_1v60/shift_clk: 3.2713 ns (at most 1.5)

The shift constraints now give each port its own shift clock, and the
reg_clk tree is delayed to clk's mean arrival. Run r15 places the root
gates at their groups' sink centroids, with the trunk from the clk pin,
and passed the sign-off slack and clocks subsets (setup +0.631 ns at
ss_100C_1v60, hold +0.110 ns at ff_n40C_1v95, clock skew 0.452 ns, port
skew 0.240 ns, clock-pin slew 106 ps).

3 Edge strips
=============

Runs r16 and r17 added the design's transition limit to the constraints
and rebuilt the layout in the project's own build folder. Both left one
gcell of the strip west of bank 2 a track over capacity after repair, even
after a whole second route:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:13 usage:14 congestion:1
   bbox = (13.8000, 1662.9000) - (20.7000, 1669.8000)

The nets were those from the read hub to the lane band. Run r18 widened
both edge strips from 20 to 30 um, taking the width from the central
channel (122 to 102 um), and routed with no overflow and no router
violation. Utilization is 44.88%.

4 Results
=========

The figures of the final runs are given in the following table.

==========================  ===========  ===========
Figure                      r15          r18
==========================  ===========  ===========
Setup WNS, flow (ns)        +0.498       -0.113
Hold WNS, flow (ns)         +0.129       +0.132
Global route overflow       0            0
Router violations           0            0
Utilization                 45.39%       44.88%
Latest insertion (ns)       3.958        3.925
==========================  ===========  ===========

The setup miss of r18 is a recovery check on an asynchronous reset, by
0.113 ns, in the flow's own estimate before extraction.

5 Not met
=========

Clock insertion delay is over the 3.5 ns limit in every tree built. The
latest path of r15 adds 0.53 ns for the port driver and root buffer,
0.58 ns for four trunk stages, 0.39 ns for the root gate and 2.08 ns for
nine group-tree stages. A tree aimed at 220 ps of register slew reached a
3.47 ns mean, but left 37 clock pins over 150 ps at the typical corner.
