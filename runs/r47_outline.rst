.. ==========================================================================
.. r47_outline.rst
.. Layout on the 45% outline of RTL freeze
.. ==========================================================================

==================================
r47 to r53: the 45% outline
==================================

1 Outline
=========

The outline of RTL freeze (specification, section 8.2) is 3,304 sites by
838 rows from a core origin of (10.12, 10.20) um, with a die of 1,540.08
by 2,299.76 um (3,541,814 um2). The floor planner moves the core's origin
up to a whole row (10.88 um), so run r47 had 837 rows and a top margin of
12.24 um. Runs r48 to r51 made the rows again from 10.20 um but kept the
planner's core, which cut their first and last rows (836 rows, sides of
1.4962). From run r52 on the core is made again with its rows, and the
floorplan check passes on core area, die area and sides.

Across, the core leaves 109.5 um for the central channel between the two
macro columns, 8.3 um less than on the first outline.

2 Cause
=======

A congestion map was built from the global routes of r47, gcell by gcell
(6.9 um) and layer by layer. The central channel is 16 gcells wide and
holds about 290 vertical routes (12.4 met2 and 5.9 met4 tracks a gcell
after the grid and the pins). At mid-height of rows 2, 3 and 4, 250, 240
and 273 routes crossed it on met2 and met4, and met4 was full (85 to 119
routes for about 95 tracks) and met2 at 70 to 87%.

Of those routes, 207, 217 and 216 belong to nets with a pin on a cell
placed in the channel, and only 23 to 57 pass through. Beside row 2 about
130 of them are the pipeline buses of the keystone interpolator, beside
row 3 the register bank's counters and shadow registers and the lane's
input registers, and beside row 4 the lane rotators. The tightest gcells
lie where the channels between rows meet the central channel, which the
port 0 write buses of banks 2 and 3 and of both surfaces leave there for
their pins on the edges facing the channel between rows 3 and 4, beside
the aligned keystone data into the lane.

The overflow follows the segment of the central channel that the placer
fills most. The lines below are from the congestion reports of r52 (at
the mouth of the channel between rows 3 and 4, beside ``u_bank2``) and
r53 (beside row 3, whose channel segment was placed at 59.2%, with 303
routes across it, 278 of them local)::

    r52  comment: capacity:29 usage:30 congestion:1
         bbox = (696.9000, 1683.6000) - (703.8000, 1690.5000) on Layer -
    r53  comment: capacity:18 usage:19 congestion:1
         bbox = (738.3000, 1338.6000) - (745.2000, 1345.5000) on Layer -

3 Runs
======

r48, central channel at 30%
  Partial blockages held the channel beside rows 2 to 4 to 26 to 29%.
  The keystone moved into the gap between the row 1 macros and into the
  transform's region (61.8%), and its routes crossed the mouths instead
  of the channel. After the first repair the incremental route overflowed
  in 5 gcells, and 7.4% of the die was over what detailed routing can
  fill, against 3.8% for r47. The blockages were taken out.

r49 and r51, room for the clock trunk
  On the placement of r50, 12 met4 tracks (three for each of four trunk
  branches at double width and spacing) were kept from signal routes over
  the central channel, then only in its middle clear of the keep-outs.
  The first route overflowed in 41 and 40 gcells, in the columns along
  the edges of the reserved area. Neither reservation was kept.

r50, r47's settings on 836 rows
  The first route had no overflow (4.4% over 100%), and the flow reached
  its final stage.

r52, the planned rows
  With 838 rows from 10.20 um the first route overflowed in 2 gcells at
  the mouth of the channel between rows 3 and 4 (6.5% over 100%).

r53, write channels of 52.7 um
  The channels between rows 1 and 2 and between rows 3 and 4 were raised
  by one macro grid step, from the transform and lane bands. The mouth no
  longer overflowed, but the channel beside row 3 was placed at 59.2%,
  and the first route overflowed in 1 gcell there (6.0% over 100%).

The figures before and after are given in the following table. Slack is
that of the legal placement.

=====  ===========  ==========================  ===============  ===========  =========
Run    Rows         Densest central segment     Over 100%        Overflow     Slack
=====  ===========  ==========================  ===============  ===========  =========
r47    837          57.2%, row 2                3.8%             0            +0.498 ns
r48    836          29.0%, row 3                7.4%             5            +1.026 ns
r49    836          55.9%, row 2                4.1%             41           +0.495 ns
r50    836          55.9%, row 2                4.4%             0            +0.495 ns
r51    836          55.9%, row 2                4.3%             40           +0.495 ns
r52    838          54.4%, row 2                6.5%             2            +0.498 ns
r53    838          59.2%, row 3                6.0%             1            +0.539 ns
=====  ===========  ==========================  ===============  ===========  =========

4 Result
========

The flow keeps the outline of r52 and the write channels of r53. Its
global route overflows in one gcell, so the planned outline did not reach
detailed routing. Runs r47 and r50, one and two rows shorter, routed with
no overflow, no routing violation and no antenna violation. On r50 the
final stage read +0.550 ns of setup slack at ss_100C_1v60, +0.120 ns of
hold at ff_n40C_1v95 and a routed utilization of 47.52%, and 37 SRAM
address and mask pins stood over their 0.10 ns transition aim.

The central channel has no room for the clock trunk as placed: the 12
tracks that the trunk needs overflowed 40 gcells even on a placement that
routes without them. Untried are a density for the channel between the
30% of r48 and the 55% that routed, regions for the keystone and the
register bank, and fewer met4 straps in the channel. Sign-off, insertion
delay and idle power were not run on any of these layouts.
