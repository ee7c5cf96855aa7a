.. ==========================================================================
.. r27_signoff_fixes.rst
.. Fixes of the second whole sign-off run, and routing closure again
.. ==========================================================================

==================================================
r27 to r39: fixes of the second whole sign-off run
==================================================

1 Second whole sign-off run
===========================

The second whole sign-off run, on the layout of run r25, passed 26 checks
and failed three:

- antenna: 8 nets over their ratio, all on long met4 wires of the central
  channel, such as a met4 side-area ratio of 3,152 against an allowed
  2,952, three of them into data pins of the surface macros;
- electrical: three pins at 1.621 ns against the 1.5 ns transition limit
  and one output at 380 fF against 361 fF, at ss_100C_1v60;
- drc: three npc.2 markers (npc spacing under 0.27 um).

Its recovery and setup checks passed, with the per-group reset
synchronizers, at +0.473 ns of setup and +0.115 ns of hold. The project's
own checks on that layout: clock insertion delay 4.015 ns against 3.5 ns
(failed), idle power 14.27% of workload power against 15% (passed, with
extracted wires), scan shift and unknown outputs (passed).

2 Causes and fixes
==================

Transition
  The flow's final report read the same pins at 1.54 ns, sign-off's
  extraction at 1.62 ns. Repair on routed estimates now keeps 10% of
  margin on slew and capacitance (run r27: no pin over, sign-off's
  electrical check passed).

Antenna
  On run r27 the flow's checker read a met4 side-area ratio of 834 where
  sign-off read 3,115. The kit's cell LEF gives the diode's pin a gate
  area beside its diffusion area, so each diode on a net counted as gate.
  Repair with a 75% margin (run r28) added 479 diodes and still left three
  surface macro data pins over. The flow now reads a run-time copy of the
  cell LEF without that gate area, and checks and repairs antennas again
  on the detailed routes (run r29: sign-off's antenna check passed, with
  75 diodes and 40 repeaters placed at global route).

npc.2
  The three markers lay where and2_0 abutted o21ai_0. Abutting each pair
  of the 227 masters of the layout in the kit's cell layouts gave 13 pairs
  that break the rule: conb_1 beside five masters, and and2_0 to the
  right of eight. and2_0 got a site of room on its left, as conb_1 has on
  both sides, in every stage that legalizes cells.

3 Routing closure again
=======================

The padding moved enough cells for the first global route to overflow
at the gap between the row 1 macros (run r30). The hot spot then moved
with each change, from the east strip beside the east surface macro
(r31: a 26-pin net within 150 um routed over 2,741 um, 2.72 ns of slew),
to the central channel above banks 0 and 1 (r33), the mouth of the gap
between the row 1 macros (r35, r36) and the west strip (r37). Soft
blockages over the edge strips beside rows 2 to 4 keep logic out of them,
and with 22 um strips and a 70 um gap between the row 1 macros, 2.8% of
the die asked for more than the detailed router can fill after the first
route, against 3.4 to 7.2% on the other runs.

Run r38 routed with no overflow and no detailed-route violation: setup
+0.589 ns at ss_100C_1v60 and hold +0.126 ns at ff_n40C_1v95 in the
flow's final report, utilization 45.55%, and sign-off's antenna,
electrical, slack and routing checks passed. It is the layout of the
third whole sign-off run.

4 Third whole sign-off run
==========================

The third whole sign-off run, on layout r38, passed 28 checks and failed
drc alone: two npc.2 markers where and2_0 stood flipped, to the left of
o21ai_0. The detailed placer flips cells (about 6,000 each of FN and S),
which the pair study of section 2 had left out. Taken again with flipped
cells, it gave 56 abutments that break the rule, each with and2_0 or
conb_1 in it, and none with and2_1, which has the size and pins of
and2_0. Padding and2_0 on both sides made the global route overflow
again (run r40), so a stage after detailed routing swaps every and2_0 for
and2_1 and routes their nets again (run r41: 158 cells, 454 nets, no
routing violation, setup +0.586 ns and hold +0.128 ns in the flow's final
report).
