.. ==========================================================================
.. r01_first_synthesis.rst
.. First synthesis and the choice of LANES
.. ==========================================================================

=====================================
r01, r02: first synthesis and LANES
=====================================

1 Runs
======

The whole RTL was synthesized at ss_100C_1v60 and 12.218 ns, with
registers kept, clock gates inferred and the SRAM views last, once with
two rate lanes and once with one. The counts are given in the following
table.

=======  ======  =========  =============  ===============  ==========
LANES    Cells   Registers  Area with      Standard-cell    WNS (ns)
                            macros (um2)   area (um2)
=======  ======  =========  =============  ===============  ==========
2        65,356  10,875     3,286,812      628,996          -2.18
1        53,956  9,274      2,607,785      519,131          -2.02
=======  ======  =========  =============  ===============  ==========

2 Decision
==========

The plan expects 39,000 cells. One lane comes nearest, at 53,956, so
``LANES`` is 1. The count is still 38% over the plan. The units were
also synthesized alone, with the counts of the following table.

=================  ======  =====
Unit               Cells   Plan
=================  ======  =====
``acq_fft``        20,911  14,000
``acq_code``       3,785   3,000
``acq_keystone``   3,669   5,000
``acq_corner``     2,318   1,500
``acq_lane``       9,765   6,500
``acq_result``     1,154   700
``acq_regs``       779     1,200 with the port
``acq_reg_port``   157
``acq_ctrl``       406     600
=================  ======  =====

The transform is the largest excess. Its three twiddle multipliers take
about 7,400 cells and its delay lines about 6,600 (4,256 flip-flops with
their read multiplexers). The lane holds nine multipliers, eight squarers
and four shifters for its rate of one code phase every two cycles. No
function was cut or padded to reach a size.

3 Not checked
=============

The synthesis slack is before any repair, with ideal clocks, and is not a
measure of placed timing. The unit counts come from separate runs of
each unit, so they do not add up exactly to the whole.
