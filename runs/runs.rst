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
r07    route capacity cuts         global route     +0.140     0.0          n/a     6,440     n/a    n/a
r08    first clock tree and route  final            +0.306     0.0          +0.139  0         0      0.641 mm2
r15    tree at group centroids     final            +0.498     0.0          +0.129  0         0      0.642 mm2
r16    design transition limit     global route     n/a        n/a          n/a     63        n/a    n/a
r18    30 um edge strips           final            -0.113     -0.225       +0.132  0         0      0.635 mm2
r22    25 um edge strips           final            -1.256     -12.800      +0.109  0         0      0.646 mm2
r23    30 um strips, new resets    global route     n/a        n/a          n/a     7         n/a    n/a
r24    repair after each reroute   global route     n/a        n/a          n/a     1         n/a    n/a
r25    routing aim 0.85            final            +0.276     0.0          +0.125  0         0      0.647 mm2
r26    placement density 0.55      global route     n/a        n/a          n/a     114       n/a    n/a
r27    slew margin 10%             final            +0.229     0.0          +0.130  0         0      n/a
r28    antenna margin 75%          final            +0.328     0.0          +0.128  0         0      n/a
r29    diode gate area dropped     final            +0.267     0.0          +0.121  0         0      0.646 mm2
r30    npc.2 padding               global route     n/a        n/a          n/a     9         n/a    n/a
r31    routing aim 0.80            final            +0.704     0.0          +0.142  0         0      0.646 mm2
r32    70 um row 1 gap             final            +0.634     0.0          +0.130  0         0      0.653 mm2
r33    strips blocked              global route     n/a        n/a          n/a     1         n/a    n/a
r34    strips blocked, aim 0.80    global route     n/a        n/a          n/a     15        n/a    n/a
r35    blocked 22 um strips        global route     n/a        n/a          n/a     n/a       n/a    n/a
r36    blocked 20 um strips        global route     n/a        n/a          n/a     2         n/a    n/a
r37    25 um strips, 70 um gap     global route     n/a        n/a          n/a     12        n/a    n/a
r38    22 um strips, 70 um gap     final            +0.589     0.0          +0.126  0         0      0.645 mm2
r39    22 um strips, 80 um gap     global route     n/a        n/a          n/a     8         n/a    n/a
r40    and2_0 padded both sides    global route     n/a        n/a          n/a     1         n/a    n/a
r41    and2_0 swap on routes       final            +0.586     0.0          +0.128  0         0      0.645 mm2
r42    tree of strong cells        clock tree       n/a        n/a          n/a     n/a       n/a    n/a
r43    tree clusters 24 / 60 um    clock tree       n/a        n/a          n/a     n/a       n/a    n/a
r44    tree clusters 40 / 120 um   clock tree       n/a        n/a          n/a     n/a       n/a    n/a
r45    strong cells, clusters 40   clock tree       n/a        n/a          n/a     n/a       n/a    n/a
r46    tree of x8 and x16 cells    clock tree       n/a        n/a          n/a     n/a       n/a    n/a
r47    45% outline, row origin     final            +0.667     0.0          +0.124  0         0      0.643 mm2
r48    central channel at 30%      global route     n/a        n/a          n/a     5         n/a    n/a
r49    12 met4 tracks for trunk    global route     n/a        n/a          n/a     41        n/a    n/a
r50    as r47, rows cut at ends    final            +0.550     0.0          +0.120  0         0      0.652 mm2
r51    trunk tracks off keep-outs  global route     n/a        n/a          n/a     40        n/a    n/a
r52    rows from the met1 track    global route     n/a        n/a          n/a     2         n/a    n/a
r53    write channels of 52.7 um   global route     n/a        n/a          n/a     1         n/a    n/a
r54    buf_8 beside SRAM pins      final            +0.408     0.0          +0.142  0         0      0.648 mm2
r55    own trunk, six taps         final            -0.540     -0.540       +0.131  0         0      n/a
r56    four taps a group           final            +0.276     0.0          +0.142  0         0      n/a
r57    45% outline, merged         global route     n/a        n/a          n/a     1         n/a    n/a
r58    mouth blockages, met4       final            -3.087     -62.525      +0.131  0         0      n/a
r59    antenna diodes alone        final            -0.552     -4.904       +0.128  0         0      n/a
r60    ECO, result bus north       ECO final        +0.586     0.0          +0.128  0         0      0.645 mm2
r61    row 1 gap left out          swap stage       +0.406     0.0          n/a     1         n/a    n/a
r62    west side of the gap        swap stage       +0.180     0.0          n/a     1         n/a    n/a
r63    no and2_0, port names       final            +0.089     0.0          +0.132  0         0      n/a
r64    sign-off of r63             sign-off         -0.198     n/a          +0.131  0         0      n/a
r65    repair on routes            sign-off         +0.623     0.0          +0.131  0         0      0.624 mm2
r66    ECO on r65                  sign-off         +0.623     0.0          +0.131  0         0      0.624 mm2
r67    fresh clone, both releases  release          +0.623     0.0          +0.131  0         0      0.624 mm2
r68    inverter runs to sub-taps   clock tree       n/a        n/a          n/a     n/a       n/a    n/a
r69    tree below buffer heads     final            +0.399     0.0          +0.159  0         0      n/a
r70    free tree clusters          final            +0.467     0.0          +0.154  0         0      n/a
r71    no rule on gated trees      sign-off         +0.934     0.0          +0.145  0         0      0.629 mm2
r72    ECO on r71                  sign-off         +0.934     0.0          +0.145  0         0      0.629 mm2
r73    fresh clone, both releases  release          +0.934     0.0          +0.145  0         0      0.629 mm2
r74    two lanes, first placement  placement        +0.580     0.0          n/a     n/a       n/a    0.754 mm2
r75    two lanes, fixed outline    sign-off         +0.418     0.0          +0.153  0         0      0.753 mm2
r76    two-lane ECO on r75         sign-off         +0.418     0.0          +0.153  0         0      0.753 mm2
r77    one lane after the change   final            +0.833     0.0          +0.155  0         0      0.629 mm2
r78    fresh clone, four layouts   release          +0.934     0.0          +0.145  0         0      0.629 mm2
r79    spare placement rules       global route     +0.217     0.0          n/a     0         n/a    n/a
r80    one lane with 82 clusters   sign-off         +0.748     0.0          +0.133  0         0      0.645 mm2
r81    ECO on r80                  sign-off         +0.748     0.0          +0.133  0         0      0.645 mm2
r82    two lanes, 100 clusters     sign-off         +0.381     0.0          +0.147  0         0      0.774 mm2
r83    two-lane ECO on r82         sign-off         +0.241     0.0          +0.147  0         0      0.774 mm2
r84    metal-only trial, spares    sign-off         +0.748     0.0          +0.133  0         0      0.645 mm2
r85    fresh clone, four layouts   release          +0.748     0.0          +0.133  0         0      0.645 mm2
r86    release 1.4 in metal        sign-off         +0.748     0.0          +0.134  0         0      0.645 mm2
r87a   port reset, 1 lane, anew    final            +0.508     0.0          +0.153  0         0      n/a
r87a   port reset, 2 lanes, anew   global route     n/a        n/a          n/a     1         n/a    n/a
r87b   rst_n variant, 2 lanes      global route     n/a        n/a          n/a     3         n/a    n/a
r87    register port in metal      sign-off         +0.748     0.0          +0.133  0         0      0.645 mm2
r88    withdrawn request, metal    sign-off         +0.748     0.0          +0.133  0         0      0.645 mm2
=====  ==========================  ===============  =========  ===========  ======  ========  =====  =============

Cell area is the standard-cell area, with taps from placement on. From
run r08 on, slack is the flow's own figure at the final stage, with
propagated clocks and estimated wires. The WNS of r18 is a recovery
check of an asynchronous reset. From run r22 on, the final stage reads
its own extraction of the routed wires. The ECO run r60 starts from
the final database of r41 and is timed at its own budgets, where the
sign-off run read 0.491 ns on the ``res_ready`` input. Runs r61 and r62
stopped at the swap stage and give the slack of global routing. Overflow counts
gcells; r35 stopped at the first route with the router's own congestion
error.
Synthesis slack is the synthesis tool's own figure, with ideal clocks and
wire loads from fan-out, before any repair. Runs r75 and r76 give the sign-off
run's slack. Run r77 is the first revision rebuilt by the flow after the
configuration change, whose synthesized netlist and final and ECO DEFs
are byte for byte those of release 1.1, so its figures are r71's. Run
r78 built all four layouts from a fresh clone, byte for byte those of
r71, r72, r75 and r76; its row gives the one-lane figures, and the
two-lane figures are r75's. Run r79 gives the derivative's last step at
global route, after repair on the routes. Runs r80 to r84 give the sign-off
run's slack, the ECO revisions r81 and r83 at the ECO's budgets. Run r84
is the metal-only trial on the final one-lane base r80. Run r85 built all
four layouts of release 1.3 from a fresh clone, byte for byte those of r80
to r83; its row gives the one-lane figures, and the two-lane figures are
r82's. Runs r87a and r87b laid the register port change out anew from
the patched RTL and were not kept; r87a's one-lane figures are the
route repair stage's. Run r87 made the change in metal on the four
release 1.3 layouts; its row gives the one-lane figures, and the two-lane
ones (+0.381 ns, +0.147 ns) are in its record. Run r88 mended the change for
requests lowered early and signed the four layouts off again, with the
same figures.

2 Records
=========

==================================  ========================================
Record                              Runs
==================================  ========================================
``r01_first_synthesis.rst``         r01, r02: cell counts and the lane count
``r03_floorplan_one_lane.rst``      r03, r04: floorplan of one lane
``r05_synthesis_effort.rst``        r05: synthesis effort
``r08_clock_tree_and_routing.rst``  r07 to r18: clock tree, routing and GDS
``r22_route_closure.rst``           r22 to r26: routing closure
``r27_signoff_fixes.rst``           r27 to r41: fixes of the sign-off runs
``r41_signoff.rst``                 r41: whole sign-off run, SIGNOFF PASS
``r42_tree_options.rst``            r42 to r46: tree options
``r47_outline.rst``                 r47 to r53: 45% outline
``r54_sram_pin_drivers.rst``        r54: drivers of the SRAM address pins
``r55_clock_trunk.rst``             r55, r56: clock trunk and root gates
``r57_closure.rst``                 r57 to r65: closure on the 45% outline
``r66_eco_north_pins.rst``          r66: ECO revision on layout r65
``r60_eco_north_pins.rst``          r60: ECO revision, result bus north
``r67_fresh_clone.rst``             r67: release 1.0.1 from a fresh clone
``r71_clock_distribution.rst``      r68 to r72: clock distribution of release 1.1
``r73_fresh_clone.rst``             r73: release 1.1 from a fresh clone
``r74_dual_floorplan.rst``          r74, r75: floorplan of the two lanes
``r75_dual_signoff.rst``            r75 to r77: two-lane sign-off, ECO
``r78_release_1_2.rst``             r78: release 1.2 from a fresh clone
``r79_spare_placement.rst``         r79: placement rules of the spare clusters
``r80_spare_bases.rst``             r80 to r83: bases with spares and ECOs
``r84_metal_eco_trial.rst``         r84: metal-only stage on the spare base
``r85_release_1_3.rst``             r85: release 1.3 from a fresh clone
``r86_release_1_4_change.rst``      r86: release 1.4 change in metal
``r87_register_port_change.rst``    r87: register port change in metal
``r88_withdrawn_request.rst``       r88: requests lowered early, in metal
==================================  ========================================
