.. ==========================================================================
.. r74_dual_floorplan.rst
.. First placement and floorplan of the two-lane derivative
.. ==========================================================================

=====================================================
r74 and r75: floorplan of the two-lane derivative
=====================================================

1 First placement
=================

Run r74 placed the derivative (``DESIGN=sorsogon_acq_dual``, 63,733 cells
from its first synthesis) on a provisional core of 1,698 um by 2,548 um,
the plan's estimate, with five macro rows and channels of 130, 52, 90, 52,
100 and 60 um from the south edge. It placed 753,867 um2 of cells and taps
(45.28%) with +0.580 ns of setup slack on estimated wires, and the outline
of specification section 14.2 was fixed from that area. Three regions were
over the 60% limit, all of them the transform's or the corner turn's:

.. code-block:: text

   row1_logic        66.3%       167643       252746
   channel0          62.8%       133365       212533
   spine2            62.2%        69357       111424
   channel2          38.1%        45323       119061
   channel3          28.7%        17349        60485

The read hub and the channels above it were half full, so the transform
band was raised to 170 um, taken from the channel between rows 4 and 5
and the north band. On the fixed outline that placed every region under
60% (spine2 59.6%) with +0.465 ns.

2 Steps to a routed layout
==========================

Every step below is on the fixed outline. Each was taken through the flow
until a stage stopped it, and the following table gives the result, the
cause found in the reports and the change that the next step took.
Overflow counts gcells over their capacity after global routing.

======  ==========================================  ==============================================
Step    Result                                      Cause and next change
======  ==========================================  ==============================================
r75a    channels 170, 52, 87, 52, 82, 45 um:        Both lanes' root gates fell into one group,
        trunk 4.68 ns at the tree stage, 2 gcells   since the group name did not match the
        over at (331, 2029) between rows 4 and 5    escaped lane names, and lane 0's gate stayed
                                                    on ``clk``. Each lane is now a group.
r75b    trunk 0.74 ns, latest 3.10 ns; global       The pin placer packed the scan inputs and the
        route clean, detailed route 0 violations;   unread ``reg_wdata`` bits into the south-east
        the repair on routes left one gcell over    corner, whose wires ran up the east strip.
        at (1,690, 138)                             South ports keep 22 um from the corners.
r75c    1 gcell over at (1,035, 1,587), channel     22 tracks, 23 wires at the end of the channel
        between rows 3 and 4                        between rows 3 and 4, under lane 1's logic.
                                                    That channel one grid step higher (59 um).
r75d    channels 163, 52, 87, 59, 82, 45 um: 15     The antenna round's repair crowded the
        gcells over by two tracks between rows 1    channel between rows 1 and 2 at both ends of
        and 2                                       ``u_delay``. That channel 59 um too, from the
                                                    lane channel (75 um).
r75e    placement density target 0.55 in place of   Lower target, denser regions (61.5%), since
        0.60: 2 gcells over after the second        the routability mode then raised the target
        repair round, channel0 at 61.5%             itself. Target kept at 0.60.
r75f    channels 163, 59, 87, 59, 75, 45 um and a   Routed: setup +0.387 ns, hold +0.153 ns, but
        soft blockage at the mouth of the channel   spine2 at 63.6% and channel0 at 62.3%, since
        between rows 1 and 2                        the blockage pushed the transform's cells out
                                                    of the crossing. Blockage dropped.
r75     r75f without that blockage                  Regions at most 59.4%, global route clean
                                                    (2.3% of the die above 100%); the repair on
                                                    routes left three edges at their adjusted
                                                    capacity with free tracks (section 3).
======  ==========================================  ==============================================

Placement variants from r75, each taken to global routing and not kept,
are given in the following table.

==============================================  ==============================================
Variant                                         Result
==============================================  ==============================================
read hub channel 80 um, transform band 170 um   44 gcells over at the east strip beside
                                                ``u_codespec`` (172%)
placement density target 0.57                   row1_logic at 61.9%
placement density target 0.58                   spine5 west half at 62.6%
placement density target 0.59                   4 gcells over at the east strip beside
                                                ``u_codespec``
routability target density held at 0.60         3 gcells over at the read hub's west end
the same, and a 30 um east strip in row 1       global route clean, but one net detoured to
                                                6.1 ns of buffer delay (setup -5.99 ns)
no blockage at the mouth of the lane channel    lane region at 61.3%, setup -0.645 ns at
                                                global route
partial blockages at 55% beside rows 4 and 5    the SRAM address drivers found no free site
==============================================  ==============================================

The density of a region moves by one to three points between such
variants, and the congestion moves between the ends of the narrow
channels and the east strip beside ``u_codespec``. Run r75 is the one
that met both the region limit and clean global routing, so it was
routed.

3 Repair on routes
==================

The repair on the routed layout of r75 reroutes 736 nets by incremental
global routing. That route reported three gcell edges at 2 of 2, 3 of 3
and 2 of 2 tracks of their adjusted capacity, with free tracks, which the
stage's check counted as overflow. The check now stops the stage only
where an edge holds more wires than its capacity, and reads the capacity
and usage of every entry (an entry that it cannot read stops it too). The
entries' markers are cleared from the database, since the ECO's route
had reported them as its own. The detailed route that follows ended with 0
violations, and the final layout has setup +0.392 ns and hold +0.160 ns on
the flow's extraction, with no electrical miss.

4 Figures
=========

The following table compares the first placement with r75.

=================================  ==============  ==============
Figure                             r74             r75
=================================  ==============  ==============
Core                               1,697.9 x       1,699.2 x
                                   2,545.9 um      2,548.6 um
Utilization at placement           45.28%          44.53%
Worst region at placement          66.3%           59.4%
Setup at placement                 +0.580 ns       +0.509 ns
Gcells above 100% at global route  n/a             2.3%
Setup, final, flow extraction      n/a             +0.392 ns
Hold, final, flow extraction       n/a             +0.160 ns
=================================  ==============  ==============
