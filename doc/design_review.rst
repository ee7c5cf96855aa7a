.. ==========================================================================
.. design_review.rst
.. Sorsogon-ACQ design review findings and their cover
.. ==========================================================================

================================
Sorsogon-ACQ design review
================================

1 Findings on the plan
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing
case. The table gives the case, its severity, the fix that the
specification now holds, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Row 1 held 611 um of logic and two 479.78 um macros in a 1,571 um
       core, so a used pin edge of ``u_delay`` or ``u_codespec`` faced
       the other macro or the core edge.
     - critical
     - About 500 um of logic, ``u_delay``, a 60 um channel, then
       ``u_codespec`` 20 um from the east edge.
     - Floorplan check (used-pin edges face 20 um or more); global route
       overflow.
   * - R2
     - Threshold 0 qualifies 4,096 cells, and the search overruns 8,192
       cycles. A long ``res_ready`` low overruns at any count.
     - major
     - Per-lane cap (at most 255), largest cell first, the report drains
       during the next capture, and the next Doppler phase waits.
     - Bench runs ``cap`` and ``backpressure``; ``search_cycles`` of the
       workload.
   * - R3
     - The result group's root gate stops the clock with a record on the
       bus, and the record is taken again on every cycle.
     - critical
     - The result path is not gated at the root.
     - In-order record compare of every run (a repeated record fails);
       ``backpressure`` run ends a dwell with ``res_ready`` low.
   * - R4
     - A register-port reset after the main domain sampled a write lands
       the write without an acknowledge, and a stale acknowledge can
       answer the next request.
     - major
     - A sampled request completes in the main domain. The front end
       accepts no request until the synchronized acknowledge is low,
       and its acknowledge synchronizer resets to 1.
     - Bench run ``reg_reset``.
   * - R5
     - A replica load during capture feeds replica samples into a
       pipeline holding sample blocks and rewrites the code memory while
       later blocks read it.
     - major
     - The command is accepted only in idle, and is otherwise refused and
       flagged. The load flushes the pipeline before it writes.
     - Bench run ``replica``.
   * - R6
     - A leaf clock gate with a write-strobe enable holds its registers
       while the chain shifts.
     - major
     - Leaf gates are ``sdlclkp`` too, and every gate takes ``scan_en``.
     - Scan shift simulation of the final netlist, every chain shifted
       with the functional enables idle: passed on r65 and r66.
   * - R7
     - SRAM address and mask pins cannot meet 0.04 ns of transition at the
       slow corner.
     - major
     - A strong buffer beside each pin, an SDC limit of 0.10 ns, and
       ``[[timing.macro_pin]]`` entries with the reason.
     - Electrical check of the sign-off run: passed on r65 and r66 (pin
       slew 0.084 ns at ss_100C_1v60 on r54).
   * - R8
     - Moving result registers from rows 4 and 5 to the north edge in the
       ECO leaves them on a frozen clock leaf with 200 to 340 ps of slew.
     - major
     - Result pins and registers stand within 100 um of the north-east
       corner in the first revision.
     - Floorplan check (pin edge and corner distance); the ECO sign-off
       run on r66: ``SIGNOFF PASS``, 32 checks with ``--release``, port
       slack of the result bus +3.069 ns at the ECO budget.
   * - R9
     - About 0.2 mm2 of transform cells in a 0.26 mm2 region gives 75% to
       89% before the tree and repair.
     - major
     - Density is planned per region, at most 60% before the tree. The
       transform also takes the channel between rows 1 and 2.
     - Floorplan check (region density); placement congestion map.
   * - R10
     - In capture the pipeline advances once every four cycles, so row 7
       reaches its bank about 1,000 cycles into the search.
     - minor
     - The search begins with a flush at one sample a cycle, which the
       replica load also uses.
     - ``search_cycles`` of the workload.
   * - R11
     - The unit estimates summed to 40,400 cells against 39,000.
     - minor
     - The table sums to 39,000 with two lanes. The count at first
       synthesis decides ``LANES``.
     - First synthesis run record.

2 Points settled by the specification
=====================================

The following points were raised without a failing case. The table gives
the rule that the specification settles and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Point
     - Rule
     - Covered by
   * - Keystone taps outside rows 0 to 7
     - Taken as zero, and the bank is not read (specification 3.7).
     - Keystone unit test; every bench case with a non-zero slope.
   * - Per-word and per-row exponents
     - Each word carries the exponent in force, each row keeps its final
       exponent, and readers align to the largest (3.5, 3.6).
     - Row writer unit test; bench case ``scale``.
   * - Surface power on one fixed scale
     - Power is shifted by ``2 R - POWER_SHIFT`` with saturation (3.8).
     - Lane unit test; every bench case.
   * - Shadowed configuration
     - Copied to the active set at the start of a dwell, and to report
       copies at its end (2.3).
     - Bench case ``workload`` (threshold written during dwell 0).
   * - Interval alignment after a main reset
     - The sample count restarts with the reset (6.2).
     - Bench run ``main_reset``.
   * - Root gate enable one cycle early
     - Group enables are registered and set one cycle before the group's
       first cycle (7.2, 9).
     - Every bench run (a late enable loses the first word of a phase).
   * - ``scan_en`` between shift and capture
     - Clock gates pass the clock while ``scan_en`` is high. Capture
       cycles use the functional enables.
     - Scan shift simulation of the final netlist: shift passed on r65
       and r66. Capture cycles are not simulated.
   * - Insertion delay of the longest trunk
     - Planned at 3.2 ns against the 3.5 ns limit (9).
     - Clock insertion script after the clock tree and after routing:
       3.003 ns on r71 and r72, within the planned 3.2 ns (r65: 3.416 ns).
       A planted delay cell in front of one tap fails it (fault
       ``late_tap``).
   * - Channel between rows 3 and 4
     - About 94 horizontal wires against about 106 tracks, so the channel
       height is set from the congestion map.
     - Global route overflow: one gcell at the channel's west mouth on r57,
       and none on r65 with the mouth blockages.
   * - Macro edges on the routing grid
     - Macro edges are placed 0.8 um above a multiple of 6.9 um.
     - Floorplan script; global route.

3 Findings of the second review
===============================

A second review of the plan gave the following cases. Each held for the
plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Rows 0 to 3 at exponent 5 and rows 4 to 7 at exponent 6 give a DFT
       bin 0 of 2,400 in place of 102,400, and a step between rows puts
       false power into the odd bins.
     - major
     - Every reader aligns all words to the largest final exponent of the
       eight rows, before the interpolator and before the DFT, and the
       results carry that one exponent (3.6).
     - Bench case ``scale``.
   * - S2
     - A threshold written for dwell N + 1 is applied to the report of
       dwell N, which runs during the first capture of dwell N + 1.
     - major
     - Threshold and caps are copied into report registers when the
       dwell's last Doppler phase ends (2.3).
     - Bench case ``workload``.
   * - S3
     - An exponent step inside an inverse row mixes scales in the delay
       lines, and 70,000 and -10,000 come out as 50,000 and 10,000.
     - major
     - Stage shifts are chosen per block from the input format and held
       for the block. The running exponent acts only in the row writer,
       after the last butterfly (3.3, 3.5).
     - Transform unit test at full-scale inverse input; bench case
       ``scale``.
   * - S4
     - A report that drains 100 cycles before the next capture leaves it
       open whether the waiting interval or the next one is lost.
     - major
     - A waiting Doppler phase must start before the next capture begins.
       Otherwise the interval is lost, counted, and not counted towards
       the dwell (2.4).
     - Bench case ``backpressure``.
   * - S5
     - A register-port reset between the two synchronizer stages clears
       the address and data of a write that the main domain then
       performs.
     - major
     - The front end's address, direction and write-data registers have
       no reset (6.2).
     - Bench run ``reg_reset``.

4 Review of the one-lane floorplan
==================================

The plan was reviewed again after the first synthesis set ``LANES`` to 1
and moved the macros to four rows. The findings and their fixes are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The corner-turn unit and keystone had no region. The space left to
       them, 0.195 mm2, holds 0.117 mm2 at 60% against about 0.15 mm2 of
       their cells.
     - major
     - They take the channels between rows 1 and 2 and rows 2 and 3 and
       the central channel beside rows 2 and 3 (8.4).
     - Floorplan check (region density) on run r04: at most 56.9%.
   * - L2
     - An outline sized from an estimated 0.60 mm2 gives 45.06% with no
       margin, and any repair area exceeds 45%.
     - minor
     - The outline is sized from the placed area of run r03 and snapped to
       the site grid (8.2).
     - Floorplan check (utilization) on run r04: 44.07%.
   * - L3
     - Mirrored banks 2 and 3 put their write ports on the channel between
       rows 3 and 4, not between rows 1 and 2.
     - minor
     - The table now gives the bank 2 and 3 write buses to that channel.
     - Global route overflow: none on r65.
   * - L4
     - The inverse bounds omitted the twiddle, and a stage-1 case reaches
       1,447, over the stated 1,024.
     - minor
     - The bounds include the twiddle (1,449, 4,099, 11,594, 23,188). The
       words are unchanged.
     - Transform unit test at full-scale inverse input.
   * - L5
     - The ``CAP`` reset value contradicted the one-lane rule.
     - minor
     - The reset value is given for each lane count.
     - Bench run ``registers``.
   * - L6
     - A count of 0 during a report seemed to block the capture, against
       the back-pressure rule.
     - minor
     - The states that block a capture are listed, and a report blocks
       none (2.2).
     - Bench case ``backpressure``.
   * - L7
     - Clearing ``ENABLE`` in the Doppler wait had two outcomes.
     - minor
     - With ``ENABLE`` clear no capture is due, so the wait runs to the
       Doppler phase (2.4).
     - Bench run ``disable``. Its second part holds the first report,
       clears ``ENABLE`` while the next interval waits for its Doppler
       phase, and checks the wait state, ``LOST`` at 0, two dwells and
       both intervals' records against the model. Passed in the sign-off
       bench check of r65.
   * - L8
     - Three cases of a few cycles had no rule.
     - minor
     - The outcome is left free within stated windows (2.6).
     - None; the bench avoids the windows.

5 Review of the revised clock, floorplan and ECO plan
=====================================================

The clock tree, floorplan and ECO sections were revised after the first
layout missed the insertion delay (4.241 ns) and kept a core 1.2% larger
than the 45% outline, and were reviewed again. The findings and their
cover are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Buffer stages of about 0.42 ns on a 2.9 mm branch, a root gate and a
       local tree of 1.3 ns added up to 3.4 to 3.6 ns at the tree stage and
       more after routing.
     - critical
     - Trunk and branches of ``clkinv_16`` runs built by the flow, root
       gates at the distribution point each driving one inverter, groups
       split into up to four taps, inverter roots in the local trees (9).
     - Insertion report by part at the tree stage and after routing:
       3.384 ns (r63) and 3.416 ns (r65), ``runs/r55_clock_trunk.rst``.
   * - C2
     - The frozen outline leaves 153.9 um across for the two edge strips and
       the central channel, 8 um less than the first layout, which already
       had 2.8% of its gcells over capacity.
     - critical
     - Outline of 3,304 sites by 838 rows, wider write channels, mouth
       blockages 20 um into the channels, met4 straps at 54.28 um, and a
       region table (8.2 to 8.4).
     - Global routing with no overflow and the floorplan check with its
       planted core and die faults, runs r47 to r53 and r57 to r65.
   * - C3
     - The transform could fill its row 1 area over 60% on the smaller
       outline.
     - major
     - No change beyond the region table.
     - Floorplan check at placement: worst region 57.6% (r63).
   * - C4
     - An ungated trunk and branches could raise idle power over 15% of
       full load, since stages removed below the root gates lower only the
       full load.
     - major
     - Root gates at the distribution point, so that only the trunk and the
       free branches run in idle. The idle report sums the trunk, the free
       branches and the gated branches separately.
     - Idle power check in the same run as the tree: 13.67% with the
       trunk at 0.112 mW and the free branches at 2.559 mW (r65).

6 Review of the redesigned clock distribution
=============================================

Section 9 of the specification was rewritten for release 1.1, after run
r65 left the latest clock pin at 3.416 ns against the aim of 3.2 ns and
idle power at 13.67%, and was reviewed against the requirements and the
rest of the specification before the layout was signed off. The findings
and their cover are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The plan changes only the ungated tree, and the rest of idle power
       (mostly the ungated registers' own clock power) leaves the 11% aim
       out of reach. Section 9 gave no idle budget.
     - major
     - An idle budget by part against r65 in section 9. The aim stays
       missed, and the README and run record say so with the figure.
     - Idle power check of ``make signoff`` on r71: 11.86% (4.730 of
       39.879 mW), ungated tap 1.838 mW against 2.559 mW on r65. Two
       further changes to the ungated tree raised its power (runs r70a
       and r71b).
   * - K2
     - Section 12 kept the first revision's scripts unchanged and the
       tree frozen, so the ECO revision of release 1.0.1 (on r65) and a
       rebuilt one both fit the text.
     - major
     - The ECO is applied to the first revision of the same release, and
       release 1.1 applies it to r71 (section 12).
     - ``make signoff`` rebuilds the ECO stage on r71 (run r72) with its
       sign-off, constraint, cell and equivalence checks.
   * - K3
     - The gate copy has no counterpart in the RTL, and the routed links
       read clock gates as enables. No planted fault showed that the
       links still find a fault in the clock gating.
     - major
     - Registered fault ``free_gate_enable``: the copy's enable moved to
       the lane's enable in the final layout. Verification section 5.3
       describes the reading.
     - The fault fails ``make equivalence-routed`` (undecided, exit 2, on
       ``g_lane[0].u_rst_lane.reset_stage1`` whose data differs), in the
       sign-off fault runs.
   * - K4
     - The copy's scan enable is tied low, against "every gate takes
       ``scan_en``", and the ungated registers were called "not gated".
     - minor
     - Text changed: every root gate takes ``scan_en``, the copy passes
       the clock through its enable, tied high, in every mode (6.3, 9).
       The layout keeps the copy as signed off. Its scan enable on
       ``scan_en`` was routed once (run r71a, setup +0.54 ns in the flow
       against +0.83 ns) and not taken.
     - Scan shift simulation of the final netlist, every chain (r71).
   * - K5
     - The 0.2 ns balance rule holds only at the tree stage; after
       routing three taps lie 0.23 to 0.25 ns early, and a delay step of
       0.2 ns overshoots.
     - minor
     - Section 9 states the rule as a tree-stage target and the routed
       limits as those of the check.
     - ``make check-insertion INSERTION_STAGE=final`` on r71: group means
       within 0.147 ns, port registers within 0.124 ns (slow) and
       0.075 ns (fast).
   * - K6
     - The ``reg_clk`` argument rested on the chains alone, while in
       shift the data inputs are still timed and one tester clock drives
       both ports, so the hold exception between the shift clocks needs
       its reason.
     - minor
     - Section 9 rests the exception on the floorplan check's chain test
       and the sign-off crossing check, section 11 gives the capture
       rule, and the shift hold stage's comment names both shift clocks.
     - Floorplan check ``scan_chains`` with its planted fault
       ``scan_chain_cut``; sign-off ``crossings`` on r71; shift timing of
       the sign-off run on r71.
   * - K7
     - The table gave 0.99 ns for the shortest gated tree; corner_tap2
       has 0.910 ns.
     - minor
     - Table corrected.
     - Parts table of the insertion report on r71.
   * - K8
     - Runs r68 to r71 had no record.
     - minor
     - Run records and rows in the run table.
     - ``runs/r71_clock_distribution.rst``.

7 Review of the two-lane derivative
===================================

The plan of the two-lane derivative (``sorsogon_acq_dual``) was reviewed
against its budgets before its layout, with the first revision's measured
floorplan, and gave D1 and D2. Section 14 of the specification, written
after the derivative's first placement (run r74), was then reviewed
against the requirements and the rest of the specification alone, and
gave V1 to V8. The findings and their cover are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the first revision's channel heights carried over, five rows
       leave about 290 um of height for the transform band, the new lane
       channel and the north band. The transform needs about 123 um of
       band at 60%, and lane 1 with the result path about 174 um of lane
       channel and band, so the north-east lane region would reach 61% to
       66%.
     - major
     - Each lane also takes its half of the channel between rows 3 and 4
       and the central channel beside row 3 where needed, and the
       specification tables the derivative's regions, the lane channel
       included, from its first placement (section 14.4).
     - Region table of r75: every region at most 59.4%, the lane halves
       at most 42.0%; global routing with no edge over; the floorplan
       check's ``region_density`` in CI.
   * - D2
     - The plan expected the idle ratio to fall with the gated second
       lane, but its clock runs in under 13% of the workload's cycles, so
       full load rises little, while the taller field lengthens the
       ungated tree.
     - minor
     - ``clk`` stands level with the distribution point, so the trunk
       runs straight east. The idle budget is set in lines from the
       derivative's own trunk and ungated tap, with no gain counted for
       the second lane (section 14.6).
     - Idle power check of ``make signoff`` on r75: 13.54% (5.714 of 42.212 mW), within 15%; trunk 0.087 mW, ungated tap 2.614 mW.
   * - V1
     - The lanes' regions in the text could not hold both lanes under
       60%: about 60,000 um2 more than the first revision sits in the
       regions given to the corner unit, so lane logic stood beside rows
       2 and 3, which the text and table did not show.
     - major
     - Registers by unit and region tabled for r75: about a fifth of the
       lanes' registers stand beside row 3, which the lanes now share
       (section 14.4). The half-cycle surface reads are met with that
       placement.
     - Region and unit tables of r75; sign-off slack of r75
       (+0.418 ns at ss_100C_1v60).
   * - V2
     - The idle lines summed to 5.34 mW, not 5.3 mW; full load was raised
       to 42 mW against the rule that the second lane is no gain; the 11%
       aim was not mentioned; the measured column was empty.
     - minor
     - Expected lines restated against the first revision's full load,
       the measured column filled from r75, and the aim's miss stated
       (section 14.6).
     - Idle power check on r75 (parts table of the check).
   * - V3
     - Keeping the south ports 22 um from the corners, counted from the
       die corner, does not clear the east strip (10.1 to 32.2 um from
       the corner), and the code spectrum's port 1, named as the cause,
       is not used.
     - minor
     - The ports lie between the strips' inner edges, 32.2 um from each
       die corner, as the flow places them, and the cause names the scan
       inputs' wires alone (section 14.4).
     - Floorplan check ``pin_edges`` on the derivative in CI and in the
       release runs.
   * - V4
     - The channel between rows 1 and 2 was labelled bank writes but
       given to the transform alone, which left the write registers of
       banks 0 and 1 without a region.
     - minor
     - The channel holds the transform's last stage and the corner
       unit's write registers of banks 0 and 1 (section 14.4).
     - Unit table of r75: transform 403 and corner 93 registers there.
   * - V5
     - "No gcell over" stood beside "123% of what detailed routing can
       fill" with no capacity model, and no routing violation count was
       given.
     - minor
     - The capacity model (every track, no adjustment) and the router's
       fill estimate are told apart, and the detailed route's count is
       given (section 14.4).
     - Global route and detailed route reports of r75: no edge over, 0
       violations; sign-off DRC of r75.
   * - V6
     - The clock table came from the flow's extraction, left 23 ps to the
       aim, and gave no macro clock pin arrival or group mean, so the
       300 ps balance could not be checked.
     - minor
     - Group means, the latest macro clock pin and the arrivals of both
       clocks at both corners are given from the insertion check of
       ``make signoff`` (sections 14.5 and the integration notes).
     - ``make check-insertion INSERTION_STAGE=final`` on r75:
       latest 3.177 ns, group means within 0.123 ns, port registers within 0.121 ns.
   * - V7
     - The outline was fixed after RTL freeze and was not shown as
       locked, the define change had no stated reason, and the cut to
       whole sites and rows puts the sizing area at 45.06%.
     - minor
     - The die area joins the derivative's locked limits at their next
       review, and the floorplan check holds the specification's figure
       until then; section 13 gives the define change its reason; the
       45.06% and the 50% check limit are stated (section 14.2).
     - Floorplan check ``die_area`` and ``core_area`` with their planted
       faults, on the derivative in CI.
   * - V8
     - Six small statements were wrong: one root gate for lane 1 (four
       taps), the register port in the ungated tap (it is on
       ``reg_clk``), the taller field for the trunk (the wider one), the
       north band of 39.5 um (39.4 um), the search cycles without a run,
       and two trunk figures for one wire.
     - minor
     - Each corrected in section 14.
     - Section 14 as committed with this table.

8 Review of the spare-cell plan
===============================

Section 15 of the specification adds spare clusters to every layout and a
stage of metal-only changes. Its plan was reviewed against the
requirements, the rest of the plan, the released layouts' figures and the
slow Liberty (ss_100C_1v60), and gave E1 to E5. The findings and their
cover are given in the following table, with the result of each run
that covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Clusters put into the layouts that section 14 calls released and
       rebuilt unchanged would leave their signed-off figures describing
       other layouts. Added by the pin-move ECO stage instead, about 900
       cells would take most of its allowance and add sinks to a frozen
       clock tree.
     - major
     - Release 1.3 is a new base for all four layouts, built and closed
       by the same flow with the clusters inserted in the base and never
       by the ECO stage. Release 1.2 can still be rebuilt from its own
       commit. Every figure is measured again, and the ECO's 3% is
       counted from the synthesized cells without spares (section 15).
     - Runs r80 (one-lane base), r81 (its ECO), r82 (two-lane base) and
       r83 (its ECO) gave SIGNOFF PASS at their own budgets, with every
       figure measured again (run record r80). The ECO cell checks of r81
       and r83 counted 34 of at most 1,574 and 1,911 cells, spares not
       counted.
   * - E2
     - A fix in the register port's front end needs a ``reg_clk``
       register. A ``clk`` spare there adds an unsynchronized crossing,
       and moving its clock pin in metal leaves a ``reg_clk`` register
       in a ``clk`` chain, whose shift hold fails without a lockup latch
       that metal cannot add.
     - major
     - A full cluster beside the ``reg_clk`` registers takes its spare
       registers on ``reg_clk``, stitched into chain 7 (section 15.4).
     - The spare tables of r80 and r82 (sections 15.7 and 15.8) show one
       ``reg_clk`` cluster each, its two registers in chain 7. The scan
       shift simulation and the crossing check passed on both.
   * - E3
     - The middle 116 um of each bank's outer edge lies more than 150 um
       from the channels, so the edge strips get no cluster by area, and
       clusters left free during global placement drift to the emptiest
       areas.
     - major
     - Clusters are inserted after global placement, first by a grid
       pass that brings every free row within 150 um of a cluster,
       strips and central channel included, then by area. They are
       fixed, their gates are ``dont_touch``, and the distance is
       measured on the legal placement (sections 15.2 and 15.3).
     - The reach reports of r80 and r82, which fail the flow when a free
       row outside the areas without a cluster lies beyond 150 um, gave
       143.4 um and 145.6 um.
   * - E4
     - By the slow Liberty, a drive-1 gate driving 150 um of met1 and a
       pin (30.42 fF) takes 0.418 ns (``inv_1``) to 1.046 ns
       (``mux2_1``), against the plan's estimate of well under 0.3 ns.
       One such gate uses up the derivative's setup slack of +0.418 ns
       (r75).
     - major
     - Spare gates are of drive 2. The specification tables each spare
       gate's delay and the slack that a path needs for it, and lists
       the paths that are not fixable in metal (sections 15.5 and 15.7).
     - The spare delay tables of ``make spare-delays``, rebuilt and
       compared by the sign-off. The counts of r80 and r82 of the
       endpoints below each first-spare figure (sections 15.7 and 15.8).
       The metal-only trial r84 on the final r80 (``SIGNOFF PASS``),
       whose frozen check against its base counts no cell added,
       removed, resized or moved.
   * - E5
     - The ECO cap was given as 1,583 from an older count of 52,786
       cells, where 3% of the 52,497 synthesized cells is 1,574, and the
       cluster was counted as 16 cells, not 15.
     - minor
     - The cap is 1,574 from the synthesized cells, spares not counted.
       The cluster's count and area come from the Liberty: 15 cells,
       161.4 um2 (section 15.1).
     - The cluster table of ``make spare-delays``. The ECO cell check of
       r81 (34 of at most 1,574).

9 Review of the spare-cell section
==================================

Section 15 as first written was reviewed against the requirements, the
rest of the specification, the flow's scripts and the slow Liberty, and
gave F1 to F7. The findings and their cover are given in the following
table. The questions raised without a failing case are answered in
section 15: the distance is measured to a cluster's bounding box, the
area pass's division is stated, spare registers are fixed but can be
resized, a short path after a change takes spare buffers as delay, and a
gates-only cluster holds 12 gates and the tie.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The slack figures priced only the spare gate driving 150 um back
       to a drive-1 pin. The design gate that drives the spare also
       takes on the wire and the spare's pin, and the spare then sees a
       slower slew. A ``nand2_1`` driver goes from 0.234 ns at about
       6 fF to 0.518 ns at 30.4 fF and gives 0.50 ns of slew, at which
       ``inv_2`` takes 0.398 ns, not 0.312 ns, so about 0.72 ns is added
       where the table gave 0.330 ns.
     - major
     - The slack table gives per spare gate a first-spare figure (the
       worst drive-1 driver's increase, the spare at that driver's slew
       and the next gate's slew penalty) and a further-spare figure for
       each other gate that a change chains in the same cluster, with
       the rule that adds them. The generator times every chain of two
       gates and fails if one exceeds its charged sum. The paths that
       are not fixable in metal are listed from the first-spare figures
       (section 15.5).
     - The slack table of ``make spare-delays``, rebuilt and compared by
       the sign-off. The counts of r80 and r82 from the first-spare
       figures. The trial r84 timed its repeater at 0.254 ns on the
       flow's extraction (``make metal-load-paths``), within the
       1.293 ns charged.
   * - F2
     - The row 1 gap, the column east of the code spectrum and, on the
       derivative, lane 1's half of the central channel beside row 4
       hold no cluster. Their rows lie up to 288 um (one lane, r79) and
       340 um (two lanes) from a cluster, but the 150 um figures were
       applied there.
     - minor
     - First- and further-spare figures at 350 um, charged for paths
       whose spares lie in those areas (sections 15.3 and 15.5).
     - The slack table at 350 um. The reach reports of r80 and r82 gave
       at most 308.9 um and 339.7 um in the areas without a cluster.
   * - F3
     - As raised, the exclusion of clusters from the channel mouths rests
       on soft blockages that only the derivative has. The flow places
       them over the mouths of the channels between rows 2 and 3 and
       between rows 3 and 4 on the one-lane layout as well, and the
       one-lane floorplan section did not say so.
     - minor
     - Section 8.3 states the one-lane mouth blockages, their extent and
       their reason.
     - Section 8.3 as committed with this table. The cluster table of
       r80 (section 15.7) places no cluster in either mouth.
   * - F4
     - Gates-only clusters and dense regions without a cluster can leave
       a clock group with no spare register in reach. Each layout has
       exactly one ``reg_clk`` cluster, with two registers in chain 7,
       and on the derivative no spare register lies within 150 um of
       lane 1's half of the central channel beside row 4, whose rows lie
       up to 339.7 um from a cluster.
     - major
     - Section 15.4 gives the ``reg_clk`` cluster of each layout, and
       states that a change needing more registers of a group than lie
       in reach is not fixable in metal. The layout tables of sections
       15.7 and 15.8 give, for every clock group, the largest distance
       from its registers to the nearest spare register of the group and
       the count beyond 150 um (``make spare-tables``), and name the
       groups that are short of spare registers.
     - The spare tables of r80 and r82 show two ``reg_clk`` registers in
       chain 7, and the group tables measure the gap: on r80, 261 of 646
       ungated registers, 42 of 63 ``reg_clk`` registers and 331 of
       1,335 corner turn registers lie more than 150 um from a spare
       register of their clock (up to 1,540.9 um); on r82, 839 of lane
       1's 1,561 registers do. The finding is measured, not fixed: the
       bases of release 1.3 keep it, and it stays open for the next base.
   * - F5
     - The rule by which a spare register takes its clock was not given
       for a cluster among registers of several groups.
     - minor
     - Section 15.4 gives the flow's rule: a vote of the clock roots of
       the 16 nearest scan registers, the ``reg_clk`` fallback to the
       full cluster nearest to the centroid of the ``reg_clk``
       registers, and no registers in a gates-only cluster.
     - The clock of every spare register in the tables of r80 and r82.
       The crossing check passed on both.
   * - F6
     - The density thresholds of section 15.3 were weighed against the
       one-lane region table of section 8.2 (``spine3`` at 59.2%), which
       predates the spares. The one-lane placement with spares of run
       r79 put ``spine3`` below 56%.
     - minor
     - The thresholds act on the density that the flow measures at
       global placement. The density of every region with the spares
       counted is given in the one-lane tables of section 15.7.
     - The region densities of r80 in section 15.7 (58.5% at most).
   * - F7
     - A metal-only change cannot add an antenna diode, and the clusters
       hold none.
     - minor
     - The clusters are not changed in this release. The metal-only
       stage relies on the router's own layer changes, and a change
       whose antenna violation needs a diode is not fixable in metal
       (section 15.6).
     - The antenna check of the sign-off on the trial r84 passed on the
       router's own wiring; no violation arose, so the layer changes
       were not exercised.

10 Review of the functional change in metal
===========================================

The plan of release 1.4, a functional change made in metal on all four
layouts of release 1.3, was reviewed with the requirements and the whole
plan, in ordinary operation, at resets and mode changes and against the
budgets. The findings and their cover are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The GDS writer stamps the time into its headers, so a rebuilt
       base never matches a GDS digest and the run would stop before
       the change.
     - major
     - The base check compares the SHA-256 of each final DEF, which
       holds every cell and place, with release 1.3's
       (``eco/base_digests.txt``). The GDS is not compared, since it is
       written with a time stamp (specification, section 16.5).
     - ``scripts/check_base_digests.sh`` passed on the four bases of the
       working build, whose DEFs equal those of the fresh-clone run r85,
       and failed on a copy with one spare moved by one site. The
       planted fault ``base_differs`` of each changed layout's
       configuration repeats that.
   * - G2
     - A spare gate budgeted by the Liberty estimate of section 15 can
       take more slack than the path has.
     - major
     - Changes are budgeted by the measured first- and further-spare
       figures of section 15.5, and a connection of over 150 um by the
       350 um figures.
     - The slack tables of specification, sections 16.2 and 16.3, from
       the extraction of each change (``make change-paths CHANGE=flag``, run r86).
   * - G3
     - A set term taken from a shared count would set the flag on a dwell
       with records over the cap and no lost interval.
     - major
     - The set term is the sequencer's interval-loss pulse, which
       ``LOST`` counts; ``CAPPED`` never sets the flag.
     - The patched bench's dwell with records over the cap and no loss,
       and the equivalence of each changed layout with the resynthesized
       patched RTL (sign-off ``equiv``, run r86).
   * - G4
     - A clear from the held address and direction holds the flag at 0
       until the next request; a clear from the ``reg_wdata`` port is an
       unregistered port into ``clk``.
     - major
     - The clear is the write pulse of an access with the FLAGS select
       and the held write data bit 1.
     - The patched bench's loss after a clear, the crossing check of
       each changed layout, and its equivalence with the patched RTL.
   * - G5
     - A loss within the synchronizer's uncertainty of a clear is kept
       or cleared, which the ports cannot tell apart, and the bench
       lacked a main reset in mid-traffic and an access right after each
       reset.
     - minor
     - The interface gives that window as an outcome left free, and the
       patched bench accepts either outcome in it and adds the reset
       cases.
     - The patched bench on the patched RTL (sign-off ``bench`` of the
       four configurations of release 1.4).
   * - G6
     - A layout left at release 1.3 would go unsigned in the release run.
     - minor
     - ``make signoff`` then signs off that layout's release 1.3
       configuration in the same run.
     - Not exercised: the change fitted on all four layouts, so no
       layout stays at release 1.3 and ``make signoff`` has no such
       branch.

11 Review of the change's specification
=======================================

Section 16 and the interface's new fields, as first written, were reviewed
by a reviewer who had only the requirements, the specification and the
interface, and gave H1 to H10. The findings and their cover are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The free window was given against the cycle in which the write
       takes effect, which the ports cannot see, so a testbench could not
       tell whether a loss lay inside it. Reaching ``LOST``'s saturation
       takes about 10^9 cycles.
     - major
     - The interface gives the latency of a set from the interval's
       first sample and of a clear from the ``reg_clk`` edge that takes
       the write, and the one free ``clk`` cycle between them. A loss
       under saturation is tested in the unit bench, since the top bench
       would need about 537 million cycles.
     - The patched bench's ``saturation`` run sweeps a clear across each
       of 33 losses and fails unless the edges before, in and after the
       window are each hit; the patched unit bench's loss one cycle
       before, in and after the write strobe, and its loss with ``LOST``
       saturated.
   * - H2
     - Connections of over 150 um were charged 150 um figures, the ID
       select's path to ``rdata[4]`` had no row, and the flag output's
       driver is not among those of section 15.5.
     - major
     - Every connection that adds over 150 um is named and charged its
       350 um figure; the tables now give every joined net's driver.
     - Specification, sections 16.2 and 16.3 (run r86). The sign-off
       slack check of each changed layout.
   * - H3
     - The slack before and after were taken at different endpoints, so
       the cost could not be read.
     - major
     - Each row now gives the worst slack through the same driver pin
       on the base and on the changed layout.
     - ``make change-paths CHANGE=flag`` (run r86).
   * - H4
     - Design nets that take long new branches (write pulse, held write
       data, ID select, reset, loss pulse, chain link) had no figure.
     - major
     - Every joined design net's driver is timed before and after, at
       setup and hold.
     - ``make change-paths CHANGE=flag`` (run r86). Slew and capacitance limits rest on
       the sign-off's electrical check.
   * - H5
     - No hold figure was given.
     - major
     - The tables give hold at ff_n40C_1v95 through every changed
       driver.
     - ``make change-paths CHANGE=flag`` (run r86), and the sign-off hold check at every
       corner and mode.
   * - H6
     - On one lane the held write data drove the select of a spare
       ``mux2`` whose two data inputs were high between accesses. A
       select edge from the asynchronous port can glitch a multiplexer
       and clear the flag at a ``clk`` edge.
     - major
     - The held data and the address now reach ``keep`` only through a
       gate that the write pulse holds (one lane: ``nand2``, ``inv``,
       ``nand2``; two lanes: the multiplexer is selected by the write
       term). The change lists were rewritten and routed again.
     - The change lists of run r86 and specification, section 16.1.
   * - H7
     - The two-lane section lacked its net lengths, and the ID select
       ORed into the read data register's next state could force bit 4
       while the register holds.
     - minor
     - Section 16.3 gives the longest added wires and states that the ID
       select of an access is the ID decode ANDed with the one-cycle
       access pulse, high only when the register loads.
     - Specification, section 16.3; the equivalence of the two-lane
       changed layout with the patched RTL (run r86).
   * - H8
     - The flag's reset source was not named.
     - minor
     - Section 16.1 names the main synchronizer and its scan-mode bypass,
       as for every register of the register bank.
     - The reset crossing check of each changed layout.
   * - H9
     - Sections 16.4 and 16.5 claimed equal timing for both ECO
       revisions, gave no order of the two changes and compared no
       masks.
     - minor
     - Section 16.4 states the order and that only the one-lane ECO
       revision was timed apart; 16.5 names the digest file and states
       that the GDS is not compared.
     - Open: no layer comparison of the GDS is made.
   * - H10
     - ``REVISION`` could be read as the pin-move revision, and the ID
       values were not listed.
     - minor
     - The interface lists the four ID values and defines ``REVISION``
       as the metal revision, the same on both pin revisions.
     - Interface, section 5.1.

12 Review of the register port change
=====================================

The register port's reset outcomes (specification, sections 6.2 and 6.4,
and interface, sections 4.1 and 4.2), as first rewritten for the register
port change of section 17, were reviewed by a reviewer who had only the
requirements, the specification and the interface, and gave J1 to J7. The
reviewer worked main resets before, at and after the edge that raises
``reg_ack``, resets of one to five ``clk`` cycles at each step of a
transfer, both resets together and overlapping, and the scan-mode bypass,
and found no stale acknowledge or repeated access in them. J8 was found
later, in a simulation of the patched RTL of run r87, with requests held
longer than the reviewer's cases held them. The findings and their cover
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A request raised after ``reg_ack`` fell, with a main reset of five
       ``clk`` cycles between, is taken on the seventh ``reg_clk`` edge,
       over the 6 cycles stated; a first request after ``reg_rst_n`` waits
       for a longer ``rst_n``; the bound after ``rst_n`` was counted from
       a release that the ports cannot see. The reviewer's figure left out
       the two stages of the acknowledge synchronizer, which restart from
       1 after the front end's reset.
     - major
     - The 6-cycle bound holds with both domains out of reset. The first
       request after a reset is taken at most 8 ``reg_clk`` cycles after
       the later of ``rst_n`` and ``reg_rst_n`` rises (main release by
       36.7 ns, front end release by two or three ``reg_clk`` edges more,
       then two edges of the acknowledge synchronizer and the taking
       edge).
     - Interface, sections 4.1 and 4.2. The bench's
       ``main_reset_transfer`` test allows 20 cycles more than
       ``ACK_CYCLES`` across a reset.
   * - J2
     - The new outcomes were stated for every layout, but only the
       layouts with the register port change have them. The release 1.3
       RTL, which make still builds, answers a transfer in flight across
       a main reset with cleared data. ``REVISION`` reads 0 on both.
     - major
     - The interface and specification name the register port change
       where they state the new outcomes, and the interface and the
       integration notes give the release 1.3 behaviour. ``REVISION`` is
       left as it is, because the change adds no field.
     - Interface, section 4.2; integration notes, section 11. Listed as
       open in the README.
   * - J3
     - ``rst_n`` clears ``reg_ack`` and ``reg_rdata`` asynchronously to
       ``reg_clk``. A reset that falls just before the edge that raises
       ``reg_ack`` leaves a pulse of a few nanoseconds, and one inside the
       requester's setup and hold window can show an acknowledge with
       part of its data cleared.
     - minor
     - An access counts as answered only when ``reg_ack`` was sampled
       high before ``rst_n`` fell, and the interface states the
       asynchronous clear. A ``reg_rdata`` reset by ``reg_rst_n`` alone
       would move 32 register reset pins, which a change in metal cannot
       do.
     - Interface, section 4.2. Listed as a weakness of the bench, which
       does not model the window.
   * - J4
     - The crossing list of section 9 named only the two synchronizers
       and two qualified buses, but the change adds the main reset into
       the front end's reset synchronizer.
     - minor
     - Sections 6.4 and 9 name the crossing. The sign-off configurations
       of the changed layouts list it with its reason.
     - The sign-off crossing check of each changed layout (run r87).
   * - J5
     - E1 was not placed against the ports. With the ``clk`` tree's
       insertion delay over the ``reg_clk`` tree's, a netlist run with
       delays can sample the request one edge earlier at the ports.
     - minor
     - Edges are counted at the registers, and each window may open one
       edge earlier at the ports.
     - Interface, section 4.1.
   * - J6
     - Section 6.2 said both halves restart together, and then that the
       front end leaves reset after the register bank.
     - minor
     - Both halves are cleared together; the release order stands.
     - Specification, section 6.2.
   * - J7
     - The list of outcomes left free in section 2.6 left out those of
       the replica load and the register port.
     - minor
     - Section 2.6 refers to them.
     - Specification, section 2.6.
   * - J8
     - Found after the review, by a sweep that lowers ``reg_req`` 1 to 20
       ``reg_clk`` cycles after ``reg_ack``. After a main reset the front
       end takes again a request that was answered before the reset and
       is still high. If the requester lowers it before that repeated
       access is answered, the front end drops its request, takes the
       next one while the old acknowledge is on its way, and answers it
       with that acknowledge and its read data. ``reg_ack`` can then fall
       under a held request. The reviewer's cases held each request at
       most 2 cycles past its acknowledge.
     - major
     - A taken request stays raised to the main domain until its
       acknowledge has come, and only a request that ``reg_req`` has held
       since it was taken is answered (``held_q``). The mend is part of
       the register port change, in metal with five spares of the
       ``reg_clk`` cluster.
     - Specification, sections 6.4 and 17; interface, section 4.2. The
       bench's ``main_reset_withdraw`` test, and the sign-off runs of run
       r88.

