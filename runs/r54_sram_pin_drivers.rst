.. ==========================================================================
.. r54_sram_pin_drivers.rst
.. Drivers beside the SRAM address and mask pins
.. ==========================================================================

==============================================
r54: drivers of the SRAM address and mask pins
==============================================

1 Cause
=======

The SRAM address and write-mask pins are held to 0.10 ns of transition in
the flow's run-time SRAM views. On layout r41, sign-off's electrical check
read them at up to 0.167 ns at ss_100C_1v60. Four of the 130 pins that
logic drives were over 0.10 ns, and 13 were over 0.08 ns. The other 42
address and mask pins are held by tie cells and do not switch. The four
worst pins are listed in the following table, with their drivers in the
r41 database.

==========================================  ==========  ===========  ==========
Pin                                         Driver      Distance     Transition
==========================================  ==========  ===========  ==========
``g_lane[0].u_lane.u_surfb`` ``addr0[8]``   buf_16      260.6 um     0.167 ns
``u_delay`` ``addr1[0]``                    buf_12      109.7 um     0.117 ns
``u_corner.u_bank0`` ``addr0[2]``           buf_12      166.3 um     0.113 ns
``u_code.u_codespec`` ``addr0[0]``          buf_16      121.8 um     0.104 ns
==========================================  ==========  ===========  ==========

Repair at placement met the 0.10 ns limit on estimated wires with no
margin. It left the pins 12 to 122 um from their drivers (62 buf_6, 52
inv_6 and 16 others), at up to 0.106 ns on estimated wires. Setup repair,
which sizes all cells together for slack and area, had replaced 112 of
these drivers with buffers of its own. On the global routes, the repair
with 10% of margin reported in each of its three rounds that four drivers,
among them ``load_slew7891``, stayed over the limit less the margin. It
had moved those drivers to the mouth of an edge strip or of the channel
between the row 1 and row 2 macros, 110 to 260 um from the pins.

2 Fix
=====

The placement stage now puts a buf_8 beside every address and write-mask
pin that logic drives, before repair. Each buffer takes the free site
nearest to the point just outside the 10 um keep-out, level with the pin,
and is locked there. The buffer and its net to the pin are marked
dont_touch, so later repair buffers only the wire up to the buffer. A pin
with no free site within 40 um stops the stage, as a trial with a reach
of 1 um showed.

A first trial on this layout left the buffers unlocked. The legalizer
trades distance for wire length and moved the buffers in the 12 um strips
beside the core edge up to 53 um along them (up to 0.092 ns on estimated
wires at placement). Locked, no buffer lies more than 20.6 um from its pin
after placement or in the final layout.

The plan's 44 ps for a buf_8 is its own transition with a sharp input.
The timer scales a transition by 4/3 at the pin, because the SRAM Liberty
measures slew from 10% to 90% and the cell library from 20% to 80%. The
worst buffer (``u_bank0`` ``addr1[0]``) had 0.76 ns at its input and gave
0.062 ns at its output, read as 0.083 ns at the pin. All SRAM timing views
are typical only, so these figures are estimates.

3 Results
=========

The figures before and after are listed in the following table. Those of
r41 come from its whole sign-off run, and those of r54 from
``signoff run --only electrical,slack`` on the r54 layout. Slack at the
SRAM pins is read by the layout tool on sign-off's parasitics.

============================================  ===========  ===========
Figure                                        r41          r54
============================================  ===========  ===========
Worst address or mask pin, ss_100C_1v60       0.167 ns     0.084 ns
Worst address or mask pin, tt_025C_1v80       0.106 ns     0.052 ns
Pins over 0.10 ns at ss_100C_1v60             4 of 130     0 of 130
Pins over 0.08 ns at ss_100C_1v60             13 of 130    10 of 130
Farthest driver                               260.6 um     20.6 um
Setup slack at the SRAM pins, ss_100C_1v60    +6.207 ns    +6.225 ns
Hold slack at the SRAM pins, ff_n40C_1v95     +0.209 ns    +0.337 ns
Setup slack, whole design, ss_100C_1v60       +0.577 ns    +0.468 ns
Hold slack, whole design, ff_n40C_1v95        +0.117 ns    +0.144 ns
Standard-cell area with taps                  0.645 mm2    0.648 mm2
============================================  ===========  ===========

Lines of the r54 sign-off run::

   PASS  electrical   19 of 19 items passed
      slew/func/ss_100C_1v60 0 pins over; worst u_corner.u_bank0.u_macro/addr1[0]
      0.08406 ns (at most 1.5), g_lane[0].u_lane.u_surfb.u_macro/addr0[5] 0.08317 ns
   PASS  slack        42 of 42 items passed
   figures: period_ns=12.218 setup_slack_ns=0.46799 hold_slack_ns=0.14432

Setup slack of the whole design fell by 0.11 ns on the path of r41, from
``u_keystone.u_interpolator.low_im[0][0]`` to ``pair_im[0][17]``, which
does not touch the SRAMs. On the new placement and tree its data path is
0.15 ns longer, and its clock skew, with reconvergence pessimism, 0.04 ns
better. This was not traced further.

4 What was not run
==================

Only the electrical and slack checks of sign-off were run on layout r54.
Its DRC, LVS, antenna, routing, power and clock checks, the scan shift
simulation and the idle power check were not. The router reported no
violation and no antenna fault. The project's insertion delay check read
4.147 ns against 3.5 ns (r41: 4.241 ns), which stays a miss.
