.. ==========================================================================
.. r41_signoff.rst
.. Whole sign-off run on layout r41
.. ==========================================================================

===================================
r41: whole sign-off run
===================================

1 Run
=====

``make signoff`` on layout r41 (the flow of the commit that records this
run, from synthesis to GDS), in both modes (``func``, ``shift``) and at
the three corners. The last line of the sign-off command read::

   SIGNOFF PASS sorsogon_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout picture is ``r41_final.png``. Its figures stand in
``signoff.csv``, which the run wrote.

2 Excerpts
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed
      setup/func/ss_100C_1v60     0.57744 ns, u_keystone.u_interpolator.low_im[0][0]
                                  to u_keystone.u_interpolator.pair_im[0][17]
      recovery/func/ss_100C_1v60  2.697 ns, g_lane[0].u_rst_lane.reset_stage2
                                  to g_lane[0].u_lane.pairs_second RESET_B
      hold/func/ff_n40C_1v95      0.117 ns
   PASS  clocks       16 of 16 items passed
      port_skew/func/ss_100C_1v60/clk      0.134 ns (at most 0.5), mean 4.015 ns
      port_skew/func/ss_100C_1v60/reg_clk  0.024 ns (at most 0.6), mean 3.812 ns
      slew/func/tt_025C_1v80               122.8 ps (at most 150)
      clock skew 0.443 ns
   PASS  electrical   19 of 19 items passed
      slew/func/ss_100C_1v60  0 pins over; worst u_surfb addr0[8] 0.167 ns (at most 1.5)
   PASS  antenna      1 of 1 items passed (0 nets break an antenna rule)
   PASS  drc          3 of 3 items passed (236 KLayout rules, 0 markers)
   PASS  lvs          11 of 11 items passed (185,558 instances, 63,532 nets, 145 ports)
   PASS  routing      6 of 6 items passed (0 violations, 0 opens, 0 shorts, 3,216,928 um)
   PASS  ir           drop 0.042% on VGND and VPWR (at most 3%)
   PASS  power        99.6 mW on test=workload at tt_025C_1v80 (macros 59.3 mW)
   PASS  coverage     lines 98.878%, branches 98.424% (at least 90%)
   PASS  size         52,408 cells, buffers and ties aside
   PASS  rtl          7 of 7 items passed

3 What the run leaves out
=========================

The notes of the run, in short:

- The SRAM timing views are typical only, so paths through the macros
  are estimates, and their power and drop are what Liberty and the
  limits state.
- The macros are black boxes to DRC and LVS; DRC did not check density.
- Equivalence and the RTL comparison hold ``scan_en`` and ``scan_mode``
  at 0 and leave out ``scan_out``; in the RTL comparison 799 of 28,371
  compare points rest on 20,000 random cycles, not on a proof.
- Power comes from a run without cell delays, so glitch power is left
  out; the drop is static, with ideal supplies on the met5 pins.
- Two mutant survivors stand, as the verification notes describe.

4 Project checks on the same layout
===================================

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
Insertion delay        latest 4.241 ns at ss_100C_1v60 (limit 3.5)   fail
Group balance          spread of group means 0.151 ns (limit 0.3)    pass
Port registers         within 0.068 ns of the mean (limit 0.3)       pass
Scan shift             every chain flushed, no mismatch              pass
Unknown outputs        none after reset, RTL and netlist             pass
Idle power             5.741 of 40.363 mW, 14.22% (limit 15%)        pass
=====================  ============================================  =======

The insertion delay miss stands in ``signoff/pending``.
