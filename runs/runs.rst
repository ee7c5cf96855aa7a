.. ==========================================================================
.. runs.rst
.. Sorsogon-ACQ table of deciding runs
.. ==========================================================================

===================
Sorsogon-ACQ runs
===================

1 Run table
===========

Each run that decided something is listed in the following table, with
its record. Slack is at ss_100C_1v60 with 5% OCV and 370 ps of setup
uncertainty. Placement slack uses estimated wires and ideal clocks.

=====  ==========================  ===============  =========  ===========  ======  ========  =====  =============
Run    Change                      Stage reached    WNS (ns)   TNS (ns)     Hold    Overflow  DRC    Cell area
=====  ==========================  ===============  =========  ===========  ======  ========  =====  =============
r01    first synthesis, 2 lanes    synthesis        -2.18      -581.5       n/a     n/a       n/a    0.629 mm2
r02    first synthesis, 1 lane     synthesis        -2.02      -377.1       n/a     n/a       n/a    0.519 mm2
r03    five rows, lane 1 free      placement        +0.430     0.0          n/a     n/a       n/a    0.637 mm2
r04    four rows and two bands     placement        -0.408     -3.830       n/a     n/a       n/a    0.624 mm2
r05    synthesis at high effort    placement        +0.606     0.0          n/a     n/a       n/a    0.625 mm2
=====  ==========================  ===============  =========  ===========  ======  ========  =====  =============

Cell area is the standard-cell area, with taps from placement on.
Synthesis slack is the synthesis tool's own figure, with ideal clocks and
wire loads from fan-out, before any repair.
