.. ==========================================================================
.. r57_closure.rst
.. Closure on the 45% outline and its sign-off runs
.. ==========================================================================

==============================================
r57 to r65: closure on the 45% outline
==============================================

1 Runs
======

Runs r57 to r65 took the outline of run r53, the SRAM pin drivers of run
r54 and the clock trunk of run r56 together through routing and sign-off.
The following table gives the cause and fix of each step, with the flow's
own figures at global routing (GR) and at the final stage.

=====  =========================================  ===============================================
Run    Result                                     Cause and fix for the next run
=====  =========================================  ===============================================
r57    GR overflow, 1 gcell                       West mouth of the channel between rows 3 and 4
                                                  (x 697 um, y 1690 um), horizontal. Mouth
                                                  blockages reach 20 um into the channels, and
                                                  the met4 straps stand 54.28 um apart, since the
                                                  central channel's met4 was full (run r47).
r58    routed, setup -3.087 ns                    The antenna repair's repeaters rerouted a
                                                  50 um net of the code multiplier to 0.34 pF.
                                                  Diodes alone at global routing.
r59    routed, setup -0.552 ns, insertion         The transform branch down the east side of the
       3.346 ns                                   row 1 gap crowded its south mouth, and a 60 um
                                                  net there was routed over 1.9 mm.
r61    GR +0.406 ns, tree stage 3.742 ns          With the gap left out, the branch went by the
                                                  east strip. Cross on the west side of the gap.
r62    GR +0.180 ns, tree stage 3.379 ns, swap    Swapping and2_0 for and2_1 on the routed
       stage overflowed 1 gcell                   layout overflowed (also r61). and2_0 is kept
                                                  out of synthesis and repair.
r63    final +0.089 ns, hold +0.132 ns, 0 DRC,    Whole sign-off r64 failed: setup -0.198 ns and
       insertion 3.416 ns                         a scan enable net at 3.72 ns of slew.
r65    final +0.492 ns, insertion 3.416 ns        ``SIGNOFF PASS`` (section 2).
=====  =========================================  ===============================================

Sign-off run r64 on layout r63 failed two checks:

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 14 pins over; worst
          u_keystone.u_interpolator.pair_re[1][9]$_DFF_P_/SCE 3.72 ns (at most 1.5)
  FAIL  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.19811 ns,
          u_keystone.u_interpolator.coef_inner[1][0]$_DFFE_PP_/Q to ...low_re[1][12]

The slew was on a ``buf_2`` driving 0.48 pF of a scan enable net, whose
route from the central channel ran round by the east strip. The flow's
timer skipped it, because ``scan_en`` is held at 0 in ``func``. The setup
path read 0.29 ns less slack with sign-off's extraction than with the
flow's. The stage ``flow/route_repair.tcl`` now repairs the routed layout
before the final stage. It repairs design rules once more with ``scan_en``
free, and setup to a margin of 0.4 ns on the flow's own extraction. On r65
it resized 13 cells, added 6 buffers and routed 344 nets again, with no
routing violation, and the flow's setup slack rose from +0.090 ns to
+0.492 ns.

2 Sign-off of layout r65
========================

``make signoff`` on layout r65 ended in ``SIGNOFF PASS sorsogon_acq: 31
passed; not applicable: frozen, levels, record``. The record check wrote
``runs/signoff.csv`` rather than comparing with it. The main figures are
given in the following table, against r41 on the first outline.

=================================  ==============  ==============
Figure                             r41             r65
=================================  ==============  ==============
Die area                           3,584,020 um2   3,541,814 um2
Setup slack, ss_100C_1v60          +0.577 ns       +0.623 ns
Hold slack, ff_n40C_1v95           +0.117 ns       +0.131 ns
Clock insertion delay (project)    4.241 ns        3.416 ns
Clock skew (sign-off)              0.443 ns        0.327 ns
Port register skew (sign-off)      0.134 ns        0.183 ns
Clock slew                         122.8 ps        102.3 ps
Cells after synthesis              52,786          52,497
Cell area                          n/a             624,139 um2
Power at tt_025C_1v80              99.6 mW         99.6 mW
Static IR drop                     0.042%          0.042%
Wire length                        3.217 m         3.130 m
DRC, LVS, antenna                  clean           clean
=================================  ==============  ==============

The SRAM timing and power views are typical only, so every figure that
rests on them is an estimate. The sign-off DRC did not check density.

3 Release runs
==============

``signoff run --release`` on both configurations at commit ``40587ae``,
on the layouts that ``make signoff`` had built at commit ``dcb727d`` in the
working checkout, not a fresh clone. The later commits change documents,
the fault entries of the sign-off configurations, test scripts and the
ECO's equivalence job, and no input of a layout stage. Both release runs
passed:

::

  PASS  faults       10 of 10 items passed, 892 s
  SIGNOFF PASS sorsogon_acq: 32 passed; not applicable: frozen, levels
  PASS  faults       4 of 4 items passed, 16 s
  SIGNOFF PASS sorsogon_acq_eco: 32 passed; not applicable: rebuilt, levels

4 Not run
=========

The clock tree was not tried with more taps for the transform group on
the 45% outline, which could bring its local trees below 1 ns.
