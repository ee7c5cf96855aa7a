.. ==========================================================================
.. r55_clock_trunk.rst
.. Clock trunk and root gates at the distribution point
.. ==========================================================================

==========================================
r55 to r56, r63, r65: the clock trunk
==========================================

1 Cause
=======

The tree builder alone gave 4.241 ns of insertion delay at ss_100C_1v60
on layout r41, through 15 stages, and five of its option sets gave 3.64
to 4.18 ns at the tree stage (runs r42 to r46). Reading the stage delays
of r41 showed where the time went. Every ``clkbuf_16`` stage took 0.35 to
0.48 ns at the slow corner, its local trees ran to six or seven levels
with ``clkbuf_16`` roots, and the ungated group was padded to the slowest
gated one.

2 Structure
===========

The trunk, the root gates and the branches are now built by
``flow/clock_tree.tcl`` and ``flow/clock_trunk.tcl`` (specification,
section 9). A ``clkinv_4`` and a ``clkinv_16`` beside the pin drive two
``clkinv_16`` stages to the distribution point in the central channel at
the read hub. Each group is split by k-means on its loads into at most four
taps. Each gated tap has its own root gate at the distribution point on the
group's enable, and a ``clkinv_16`` head after it. Inverter runs on
double-width, double-spacing met3 and met4 lead to each tap, and the tree
builder builds only the local trees, with inverter roots. Early taps get
delay cells in front of their head.

Run r55 built the trunk on the placement of r41 (first outline) in five
steps, each judged at the tree stage with the project's insertion report,
and was then routed. Run r56 changed the tap count. The following table
lists them.

=====  ===============================================  ==========  ==========
Run    Tree                                             Tree stage  Routed
=====  ===============================================  ==========  ==========
r41    tree builder from the clock pin                  4.024 ns    4.241 ns
r55    ``clkbuf_16`` pin driver and heads, 6 taps       3.83 ns     not routed
r55    ``clkbuf_16`` pin driver into one at the hub     4.25 ns     not routed
r55    ``clkinv_4`` and ``clkinv_16`` at the pin        3.65 ns     not routed
r55    inverter roots of the local trees                3.356 ns    not routed
r55    inverters inside the local trees too             3.316 ns    3.408 ns
r56    at most four taps a group                        3.283 ns    3.376 ns
=====  ===============================================  ==========  ==========

Run r55 met 3.5 ns after routing but missed setup by 0.54 ns. Its six
fft taps ran six branches along the 46 um channel between the first two
macro rows, and a read-data net of ``u_delay`` detoured round them (a
``buf_1`` at 4.58 ns). With four taps a group (r56) the same placement
routed at +0.276 ns of setup and 0 violations.

3 On the 45% outline
====================

On the layout of the 45% outline the tree was built unchanged, and its
branch to the south-east transform tap crossed the first macro row in the
gap between its macros. That crowded the gap's south mouth, where a 60 um
net of the code multiplier was routed over 1.9 mm (run r59, -0.55 ns).
With the gap left out, the branch went round by the east strip, and the
insertion delay rose to 3.742 ns at the tree stage (run r61). Keeping the
branch to the west side of the gap routed at +0.18 ns at global routing
with 3.379 ns at the tree stage (run r62).

The routed layout r65 has the following insertion delay at ss_100C_1v60
(``make check-insertion INSERTION_STAGE=final``):

::

  insertion  slow       9296 pins  latest 3.416 ns  limit 3.500
  group      lane0      1565 pins  mean 3.134 ns  latest 3.350 ns
  group      corner     1343 pins  mean 3.059 ns  latest 3.389 ns
  group      fft        5679 pins  mean 3.179 ns  latest 3.389 ns
  group      free        646 pins  mean 3.103 ns  latest 3.291 ns
  balance    slow     spread of group means 0.120 ns  limit 0.300
  ports      slow     clk        58 registers  mean 3.149 ns  furthest 0.143 ns

Its parts, as late arrivals at the slow corner, are tabled in section 9
of the specification. At the tree stage of r63, whose tree r65 keeps, the
latest register was at 3.384 ns, so routing added 0.03 ns. The design has
no leaf clock gates, so the local tree ends at the registers.

4 Idle power
============

The idle power check ran in the same ``make signoff`` as the sign-off of
layout r65 (``make idle-power`` on sign-off's netlist and typical
extraction, with the activity of the bench runs ``idle`` and
``workload``). Standard-cell power was 5.572 mW in idle against 40.751 mW
at full load, 13.67% against the limit of 15% (r41: 14.22%). The clock
cells of each part of the tree are summed separately in the following
table. Register clock pins are not in these sums.

==================================  =====  ==========  ==========
Part                                Cells  Idle        Workload
==================================  =====  ==========  ==========
Trunk, pin to distribution point    4      0.112 mW    0.112 mW
Free branches and their trees       92     2.559 mW    2.559 mW
Root gates, gated branches, trees   688    0.040 mW    10.351 mW
==================================  =====  ==========  ==========

The free branches carry the balancing delay cells of the four free taps,
and they are most of what the tree draws in idle.

5 Open
======

The limit of 3.5 ns is met, but the aim of 3.2 ns after routing is not:
the trunk takes 0.92 ns, a root gate 0.31 to 0.48 ns, and the local trees
of the transform's taps (1,079 to 1,755 loads) 1.0 to 1.3 ns. Balancing
pads every tap to within 0.2 ns of the latest one, so the free taps carry
0.9 to 1.8 ns of head and delay cells.
