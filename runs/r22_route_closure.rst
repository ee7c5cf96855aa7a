.. ==========================================================================
.. r22_route_closure.rst
.. Routing closure with per-group reset synchronizers
.. ==========================================================================

=========================================
r22 to r26: routing closure
=========================================

1 Starting point
================

Each clock group got its own reset synchronizer after the first whole
sign-off run (its recovery check missed by 0.253 ns at ss_100C_1v60 on
run r18). With that RTL and the 30 um edge strips of r18, the first
global route overflowed by 51 tracks in 7 gcells, the tightest area at
(662, 1670) um, 142% of what detailed routing can fill (run r23). The
whole flow, synthesis to GDS, takes about two minutes, so each of the
runs below was taken to the end.

2 Runs
======

r22, 25 um edge strips
  The central channel widened from 102 to 111 um and the first global
  route was clean. Repair on routed estimates met timing (+0.097 ns), but
  the incremental route after it left 436 tracks over, and the router's
  own reroute around them detoured other nets: a net whose pins lie
  within 300 um of each other was routed over 2,167 um. The final stage
  read -1.256 ns of setup slack, a 0.271 ns recovery miss and slews up to
  3.66 ns.

r24, repair after each reroute
  Repair ran again on the new routes, up to three rounds. Each round met
  timing on routed estimates, and each incremental route left an
  overflow again (436, 241 and 214 tracks), the last one in a gcell at
  (497, 690) um, beside the transform delay macro. The stage stopped.

r25, placement aimed at 85% of routing capacity
  Global placement was given a routing demand aim of 0.85 of capacity in
  place of 1.0, so that cells swell where routes crowd. With the repair
  rounds of r24, the third round ended with no overflow. The detailed
  route ended with no violation. Final stage (extracted wires, propagated
  clocks): setup +0.276 ns at ss_100C_1v60, hold +0.125 ns at
  ff_n40C_1v95, three pins at 1.54 ns against the 1.5 ns transition
  limit, utilization 45.74%. The legal placement read +0.769 ns with the
  worst region at 56.5%.

r26, placement density 0.55
  Lower placement density in place of the routing aim spread the
  transform band, but the first global route overflowed at the read hub,
  172% at (828, 1270) um, and the stage stopped.

3 Result
========

The flow keeps the 25 um strips of r22, the repair rounds of r24 and the
routing aim of r25. Run r25 is the layout of the second whole sign-off
run.
