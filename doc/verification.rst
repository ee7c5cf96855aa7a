.. ==========================================================================
.. verification.rst
.. Sorsogon-ACQ testbench, coverage, mutants and known gaps
.. ==========================================================================

==============================
Sorsogon-ACQ verification
==============================

1 Reference model and cases
===========================

The reference model is bit-exact to the specification's arithmetic and
sequencing at interval level. Its self-test checks 38 properties with
exact expectations (an impulse, a single tone, forward then inverse
transform, keystone identity at slope 0, the DFT of a constant, record
packing). The case generator writes the testbench's inputs and expected
records from synthetic code, Doppler, rate, range migration and noise, and
its check mode fails when a committed case differs from a fresh one. Every
case file begins with the command that writes it (``python3
model/gen_cases.py``). A case can send its samples file several times and
at a spacing other than four cycles a sample, and its counts file gives both.
The sign-off run's rebuilt check compares the committed tables package and
cases with the ones that ``make generated`` writes under ``build/generated``.

The cases are given in the following table.

================  =====  =======  ======================================
Case              Pairs  Records  Purpose
================  =====  =======  ======================================
``workload``      4      32       two dwells of two intervals, threshold
                                  written during dwell 0 for dwell 1
``single``        1      17       one dwell, default cap reached
``cap``           1      4        threshold 0 with a cap of 3
``backpressure``  3      15       ``res_ready`` low across an interval,
                                  one interval lost
``scale``         1      5        rows 0 to 3 and 4 to 7 on different
                                  exponents, strong correlation peak
``long_dwell``    6      30       two dwells of three intervals,
                                  ``KS_SLOPE`` of -2048, then -1 written
                                  during dwell 0 for dwell 1
``saturation``    66     33       one pair sent 66 times at one sample a
                                  cycle, every second pair lost,
                                  threshold 0 and cap 0
================  =====  =======  ======================================

2 Testbench
===========

The self-checking testbench is written from the specification and the
interface document alone. It compares every record in order with the
model's, so a missing, extra, changed or repeated record fails, and it
asserts that ``res_data`` holds while a record waits. Its runs are given
in the following table.

=================  ==============================================================
Run                Content
=================  ==============================================================
``workload``       sustained dwells, random ``res_ready``, ``search_cycles`` figure
``idle``           clock running, registers accessed, no capture
``registers``      reset values, access types, saturation, scan-mode reset bypass
``replica``        replica load, dropped samples, refusal in capture and search
``main_reset``     ``rst_n`` in mid-capture and mid-report, access right after
``reg_reset``      ``reg_rst_n`` before and after the main domain samples a write
``cap``            threshold 0 with the cap reached
``backpressure``   a lost interval
``scale``          rows on different exponents
``disable``        ``ENABLE`` cleared mid-dwell, record held while going idle
``long_dwell``     ``DWELL_LEN`` of 3, negative ``KS_SLOPE``, ``DWELL_INDEX`` traced
``saturation``     samples at one a cycle, 33 lost intervals, ``CAPPED`` saturated
=================  ==============================================================

The twelve runs are the most that the sign-off bench takes. Together they
simulate the RTL in 7.2 to 10.5 s (sign-off figure ``rtl_simulation_s`` in
four sign-off calls on a shared machine), within the 40 s that the bench
allows. The ten runs before ``long_dwell`` and ``saturation`` took 4.8 to
6.8 s in four calls.

Each memory wrapper asserts that no address is read and written in one
cycle.

2.1 Unit testbenches
--------------------

Each unit also has a unit testbench under ``tests/unit``, given in the
following table. All but the sequencer's read their expectations from the
committed cases, which the generators in ``tests/unit`` write from the
model.

=================  ===============================  ===================  =======
Testbench          Unit                             Cases                LANES
=================  ===============================  ===================  =======
``acq_code_tb``    code unit                        ``unit_acq_code``    none
``acq_corner_tb``  corner-turn unit and keystone    ``unit_acq_corner``  none
``acq_ctrl_tb``    sequencer                        none                 1 and 2
``acq_fft_tb``     transform pipeline               ``unit_acq_fft``     none
``acq_lane_tb``    Doppler lane                     ``unit_acq_lane``    none
``acq_regs_tb``    register port and bank           ``unit_acq_regs``    1 and 2
``acq_result_tb``  report sequencer                 ``unit_acq_result``  1 and 2
=================  ===============================  ===================  =======

``make unit`` runs every testbench in the simulator on the committed cases,
once for each ``LANES`` value in the table, and CI runs it on every landing.
It writes no case. Each of the ten runs writes its log under
``build/unit``, and the target fails unless every run ends with exit 0
within 300 s, reads all of its case files, and prints its pass line and no
fail line. When the target was added, the ten runs took 0.1 to 0.5 s each
and the CI step 5 s.

``tests/unit_faults.sh`` runs the target on three planted faults, each in
its own copy of the tree, and CI runs it after ``make unit``. The faults
are an expected ``LOST`` of 4 (wrapped) after 65,540 events, one changed
output word of the transform, and a removed case file of the code unit.
Each fault failed only the runs that read the damaged case (both register
runs, the transform run, and the code run for an unread file), and the
script passed in 13 s.

3 Coverage and mutants
======================

All runs together cover 98.9% of the RTL's lines (1,234 of 1,248) and
98.4% of its branches (562 of 571), in the coverage check of the CI
sign-off call with all twelve runs. The ``long_dwell`` and ``saturation``
runs leave both figures as they were. Of the drawn mutants, the runs catch
29 of 30 over all modules and 19 of 20 in control logic. Both survivors
remove a reset that the design makes redundant. Formal proofs show that
neither changes an output in functional mode once ``rst_n`` has been low,
so no test can kill them (section 3.1).

- ``u_corner.sampled_valid`` never reset. Its only reader is
  ``captured_valid``, which keeps its reset. The corner group's clock runs
  while the group's reset is held, so the mutant takes ``bank_read_en``,
  which is 0, before the reset ends.
- ``u_ctrl.en_corner`` never reset. The register keeps the corner group's
  clock running during a reset. The mutant falls at the first edge of the
  reset, because the sequencer is then idle, so the group takes at most
  one clock edge in reset. Its registers with a reset are cleared without
  a clock, and the others keep values that the design would have replaced
  in reset. None of those values reaches an output.

3.1 Proofs of the reset survivors
---------------------------------

The mutant checks of ``signoff run signoff/sorsogon_acq.toml --only
mutants --out build/signoff/mutants_one`` and of the same call on
``signoff/sorsogon_acq_dual.toml`` (``build/signoff/mutants_dual``) list
these survivors as mutants 4 (``rtl/acq_corner.sv``, line 298) and 109
(``rtl/acq_ctrl.sv``, line 538) of the one-lane draw and mutant 5, the same
as 4, of the two-lane draw. Both checks passed, each with 29 of 30 and
19 of 20 caught, in 301 s and 288 s on four cores. The sign-off command's
own proof does not replace the survivors, so its draw still counts them. The top-level
testbench is frozen. A unit testbench could show either mutant only with a
reset during which the group takes no clock edge, which the design never
gives it, and it does not count for the draw. Each mutant is therefore
answered by a proof.

Each proof claims that the design with the mutant gives the same outputs
as the design in every cycle, for every input sequence, from every start
state that both share, with the mutated register free in the mutant. The
specification gives no minimum width of the ``rst_n`` pulse, so ``rst_n``
is low only in the first step of a job (half a clock period) and free after
it, and later resets of any length are covered as well. The corner group's
own synchronizer releases its reset two main clock edges after the
sequencer's, so the group takes clock edges in reset however short the
pulse is. ``scan_mode`` is low in every step, because scan mode bypasses
the synchronizers, and the other scan inputs are free.

``make formal`` runs the jobs of the following table besides those of
section 6.6. The times are those of one ``make formal`` call on a machine
running other jobs, which took 70 s for all six jobs (exit 0).

============================  =============================================  ======================  =====
Job                           Claim                                          Method                  Time
============================  =============================================  ======================  =====
``sampled_valid_reset``       the one-lane top level with mutant 4 equals    k-induction, 12 steps   8 s
                              the design                                     (6 cycles)
``sampled_valid_reset_dual``  the same on the two-lane top level (mutant 5)  k-induction, 12 steps   7 s
                                                                             (6 cycles)
``en_corner_reset``           the one-lane top level with mutant 109 equals  k-induction, 4 steps    30 s
                              the design, given the result of                (2 cycles)
                              ``interpolator_reset``
``interpolator_reset``        two interpolators whose clocks differ only     k-induction, 4 steps    14 s
                              in reset, with the same start and loads,
                              give the same results
============================  =============================================  ======================  =====

Each top-level job reads the top level with the sequencer, the reset
synchronizers, the root clock gates, the code unit and the corner group
(corner and keystone units) as written. The transform, the code unit's
complex multiplier, the result and register units, the register port, the
lanes and every SRAM macro are cut, so their outputs are free at every
step. ``tests/formal/reset_mutants.py`` writes the mutated RTL at every
run, and fails unless the register is assigned exactly twice, once with
its reset value. For mutant 4 it writes the corner unit with
``sampled_valid`` taken at every clock edge. For mutant 109 it adds a
never-reset copy of ``en_corner`` to the sequencer, and fails if the
sequencer reads ``en_corner``, so that the sequencer with the copy on its
port is the mutant.

The job binds a second corner group into the top level, with the group's
own inputs and reset. For mutant 4 it holds the mutated corner unit and
takes the design's clock and keystone outputs. For mutant 109 it holds
both units, clocked by a root clock gate on the never-reset copy. The
copy's bank read data is taken equal to the design's in the cycle after a
read. This is sound because the job asserts that both sets of banks take
the same accesses, and that an edge taken by only one group finds every
bank port deselected. Registers without a reset start from the design's values.
Registers that load at every edge (the capture registers and the
keystone's slot registers) start free and are compared only behind their
valid flags. The job asserts that every output of the group is equal in
every step, as are the group's other registers, and that the mutated
register agrees once the group's reset has ended.

The interpolator's multipliers in two copies made ``en_corner_reset`` take
84 to 213 s in trial runs, so that job cuts both interpolators and assumes
the result of ``interpolator_reset``. It asserts that job's premises, which are equal
clocks outside reset, no load in reset, and the same loads and inputs.
An interpolator's outputs are registers, so its result in a cycle rests
only on premises of earlier cycles. Up to any cycle in which both designs
have taken the same inputs, the group's outputs are the only place where
they can differ, and the job shows that they are equal in the next cycle,
so the designs agree at every port.

``make formal-faults`` runs each job on a planted fault, as in section
6.6.3, with the results of the following table. It passed in 31 s with
all eight fault runs (exit 0).

==========================  ==========================================  ============================================
Fault                       Planted in the copy                         Result
==========================  ==========================================  ============================================
``corner_clock_stopped``    ``en_corner`` reset to 0, so the corner     both ``sampled_valid_reset`` jobs
                            group takes no edge in reset                ``DONE (FAIL, rc=2)``, ``sampled_valid``
                                                                        differs after the reset in step 9
``interpolator_free_load``  the interpolator's coefficient and sample   ``DONE (FAIL, rc=2)``, the coefficients or
                            registers load at every edge                samples differ in step 1
``inverse_free_load``       the corner's inverse read data loads at     ``en_corner_reset`` ``DONE (FAIL, rc=2)``,
                            every edge                                  ``inv_im`` differs in step 1
==========================  ==========================================  ============================================

Nothing is claimed in scan mode. With ``scan_mode`` free, the induction of
``sampled_valid_reset`` does not close, and ``en_corner_reset`` fails in
step 1 on its own ``clock_latch`` assertion. Whether either mutant can show
at a port in scan mode was not decided.

4 Known gaps
============

4.1 Gaps closed
---------------

The cases of normal use in the following table are exercised by the run
named with each. Every record and counter of these runs is compared with
the model.

=============================  ===================  ============================================
Case                           Run                  Outcome checked
=============================  ===================  ============================================
Negative ``KS_SLOPE``          ``long_dwell``       every record of a dwell at -2048 and of a
                                                    dwell at -1
``DWELL_LEN`` above 2          ``long_dwell``       ``DWELL_INDEX`` 0, 1 and 2 in the captures
                                                    of each dwell, ``DWELLS`` of 2, the slope
                                                    written in interval 1 held until dwell 1
Samples at one a cycle         ``saturation``       33 captures and their peak records
Saturation of ``CAPPED``       ``saturation``       65,535 after 33 reports of 2,047 capped
                                                    cells each (67,551 unsaturated)
Saturation of ``LOST``         register unit        65,535 after 65,540 events
                               testbench
Wrap of ``DWELLS``             register unit        2 after 65,538 events
                               testbench
=============================  ===================  ============================================

The slope of -1 gives a scale of 4,095 for bins 1 to 127, where the scale's
shift rounds toward minus infinity. The model gives other records for
dwell 1 when that shift truncates toward zero, and for both dwells when
the slope is taken as unsigned, so the run catches either fault.

In ``saturation`` a search outlasts the uncaptured half of its pair but
ends before the next pair, so every second pair is lost (``LOST`` is 33).
The case sends one pair of samples 66 times, and the model runs all 66
pairs.

Both runs were seen to fail on altered copies of their cases.
``long_dwell`` failed with one expected record changed and with an
expected ``DWELLS`` of 3, and ``saturation`` with an expected ``CAPPED``
of 67,551 or of the wrapped 2,015, and with an expected ``LOST`` of 32.

``LOST`` and ``DWELLS`` cannot reach 65,535 in the top-level bench. A lost
interval needs a count of 0, which comes at most every 4,096 cycles, and a
dwell needs a capture and a search, at most one every 8,192 cycles at one
sample a cycle. Either count would take at least 268 million cycles, about
45 minutes at the 100,000 cycles a second of the ``saturation`` run,
against 40 s for all runs. The counters are read-only and have no preset,
and the bench may not reach inside the design, so no shorter way exists at
the top level. The register unit testbench drives the counter events of
the register bank directly instead, with the number of events and the
expected values written from the model
(``tests/cases/unit_acq_regs/counters.hex``, by ``python3
tests/unit/gen_acq_regs.py``). It passed for ``LANES`` of 1 and 2, and it
failed when the file gave ``LOST`` a wrapped value and ``DWELLS`` a
saturated one.

4.2 Open gaps
-------------

The following cases are not exercised, and are listed so that they are
not taken as covered.

- The outcomes that the specification leaves free (section 2.6). The
  testbench avoids their windows.
- A ``FLAGS`` write in the same cycle as a refusal (covered only by the
  register unit testbench).
- ``reg_ack`` falling within 3 cycles of ``rst_n`` is monitored but never
  provoked.
- Saturation of ``LOST`` and the wrap of ``DWELLS`` through the whole
  engine. Only the register bank's counters are checked at these values,
  by the register unit testbench in CI (section 4.1).
- The stale-acknowledge check of ``reg_reset`` finds a fault only while
  the main domain still holds its acknowledge at the next request.
- The keystone's interpolator coefficients sum to 255 or 257 at 22 of the
  64 phases, a gain ripple of about 0.4% that the specification accepts.

5 Checks of the layout
======================

Beside the sign-off command, the project runs its own checks of the
layout, each of which fails on a missing input, an unread report or a
time-out:

- the floorplan check (utilization as the specification defines it,
  keep-outs, pin edges, macro orientations, pin edges facing a channel,
  routing layers, region density, scan chains), run in CI against five
  planted faults (macro orientation, keep-out, pin edge, utilization and
  scan chain), each of which it catches;
- the flow's own checks through global placement, run in CI against
  seven planted faults;
- equivalence with the RTL: the global placement's netlist against the
  RTL, run in CI, and a chain of links from there to the routed netlist of
  each revision (section 5.3);
- the scan shift simulation, which flushes a pattern through every chain
  of the final netlist;
- the four-state simulation in which no control output is unknown after
  reset, on the RTL and on the final netlist;
- the clock insertion delay, group balance and port register report on the
  final layout;
- idle against sustained standard-cell power, from the final netlist with
  the sign-off extraction and the activity of the ``idle`` and
  ``workload`` runs;
- for the ECO revision, its constraint check and its check of touched
  cells, clock nets and chain positions.

From release 1.3 every layout holds spare clusters. The equivalence jobs
read them as logic that no output observes: the placed netlists of r80 and
r82, with 82 and 100 clusters, were proved equal to the RTL, and the
routed links of both chains passed. The scan shift simulation flushes the
spare registers with the rest of their chains, the insertion report counts
their clock pins, and the idle check books the spare registers on the
ungated tap and ``reg_clk`` as a part of their own, from the spare report
of global placement, which it needs. The flow fails at placement when a
free row outside the areas without a cluster lies more than 150 um from
one. The metal-only stage has its own checks: the change list reader runs
on good and refused lists in CI (``make check-flow``), and ``make
check-metal-refusals`` runs the stage on the base with six changes that it
must refuse. The trial change of run r84 on the final r80 passed the
whole sign-off of its own configuration (``make signoff-metal``), whose
``frozen`` check caught both of its planted faults; the project's own
checks were not run on that changed layout.

5.1 Planted faults
------------------

Each own check is also run on planted faults by the faults check of the
sign-off command. A fault is planted in a copy of the project and its
build, by a patch or by a script under ``tests/faults`` that damages one
built file. The check must pass on a clean copy and fail on the fault with
the message given. The registered faults of the first revision are listed
in the following table, with the message seen and the time that the check
took on the fault in the run named in each row's source: layout r41 for
the first four and the floorplan and equivalence rows, and the faults run
of run r73 (release 1.1) for ``late_tap`` and ``free_gate_enable``.

======================  ===============  ================================  ==============================  ========
Fault                   Check            Planted fault                     Message seen                    Time
======================  ===============  ================================  ==============================  ========
``short_chain``         scan shift       chain 3 one register too short    686 mismatches                  1 s
                                         in the chains report
``unknown_output``      unknown outputs  ``res_valid`` driven with x in    ``res_valid`` unknown in 644    1 s
                                         the final netlist                 samples
``idle_runs_workload``  idle power       the idle run simulates the        ratio 100.00%                   13 min
                                         workload
``clock_gates_open``    idle power       enables of every root gate and    ratio 89.63%                    4 min
                                         gate copy tied high
``late_tap``            insertion        a ``clkdlybuf4s50_2`` in front    3.792 ns over 3.500 ns, the     7 s
                                         of the head of tap ``fft_tap2``   cell's 0.942 ns in the delay
                                                                           column
``macro_orientation``   floorplan        bank 0 flipped                    ``macro_orientation`` fails     5 s
``keepouts_dropped``    floorplan        hard keep-outs removed            ``keepouts`` fails              5 s
``pin_on_south_edge``   floorplan        ``res_valid`` on the south edge   ``pin_edges`` fails             6 s
``utilization_over``    floorplan        60,000 extra buffers              160.34% over 50.00%             8 s
``scan_chain_cut``      floorplan        one scan data pin unconnected     ``scan_chains`` fails           6 s
``swapped_gate``        equivalence      one AND gate of the global        difference at a data input of   75 s
                                         placement made an OR              the code spectrum macro
``free_gate_enable``    routed           the ungated tap's gate copy on    undecided (exit 2), data of     89 s
                        equivalence      the lane's enable in the final    ``g_lane[0].u_rst_lane.``
                                         layout                            ``reset_stage1`` differs
======================  ===============  ================================  ==============================  ========

The ECO configuration registers five faults: a 45% result budget in its
constraints, three cell cases of its cell check (cells over the limit, a
register on another clock net, a register at another chain position), and
``eco_swapped_gate``, one AND gate of the ECO layout made an OR, which the
last link of the equivalence chain finds (``EQUIVALENCE CHAIN FAIL at
equivalence-eco``).

The idle power check takes about four minutes on a quiet machine (220 s
on layout r41), and longer beside other runs, so its two faults are
planted only in a release run, as are the three cell cases of the ECO.
The cell-limit case moves 1,600 cells, over the one-lane limit of 1,574;
the derivative, whose limit is 1,911, has its own case of 1,900
(``tests/cases/eco_cells/over_limit_sorsogon_acq_dual.txt``), since the
first release run of its ECO revision (r78) found the one-lane case under
its limit and the fault not caught.
In the fault's copy the sign-off outputs are absent, and the idle power
check there reads the final netlist without parasitics, its estimate
(13.33% on the clean copy, against 14.22% with the sign-off extraction on
r41). Each command marks its layout input as built (``make -o``). The stage
hashes name the constraints by absolute path, which differs in the copy,
and make would otherwise rebuild every stage. make passes no ``-o`` to a
sub-make, so the equivalence chain hands its three layouts to each link
itself.

A build folder over 3 GB is copied into a fault's tree without its built
files of over 1 MB, so each entry names the large files that its check
reads (``needs``). ``make signoff`` takes every file named there as a
prerequisite of each sign-off run, and ``scripts/fault_needs.py`` fails
the target on any that is missing (its two cases run in CI). Release 1.0
lacked this. Its sign-off run started before any check had written the
final netlist, which three faults read, and from a fresh clone the
``unknown_output`` fault failed to build. The fault scripts now stop with
the missing file's name. The same script also dry-runs every registered
fault patch against the checkout (``--patches`` in CI, and with
``--check`` before each sign-off run of ``make signoff``), since in
release 1.3 the idle power fault's patch no longer applied to the
``Makefile`` whose recipe it plants, and only the first release run of
r85 found it (its case of a stale and a good patch runs in CI).

The planted clock fault ties every root gate's enable high, since the
clock tree copies each root gate once for every tap after the first. The
insertion fault is timed without wire on the delay cell's new net, which
the final extraction lacks. Up to release 1.0.1 the report's parts table
booked that cell to the trunk. It now walks back from each head to the
trunk and books every cell on the way to its part, so the fault's cell
shows in the delay column. The link fails on ``free_gate_enable``
undecided rather than with a counterexample, and the check counts that as
a failure. The flow's own checks through global placement keep their
seven planted faults in CI (``make check-flow``) and are not registered.
The same target runs the reader of the global router's congestion report,
which the global route, route repair and ECO stages share, on nine cases
(``tests/congestion_faults.sh``, reports in ``tests/cases/congestion``): a
missing report and a report of edges at capacity pass where each stage
allows them, and an edge over its capacity, a line of unknown form, an
entry without its capacity and usage, and an empty report each stop it
with their own message. Before the reader was shared, the route repair
stage counted entries without reading the lines between them, and the
other two counted only entry headers, so a report of an unknown form read
as no overflow.

``make check-faults`` still runs the first three cases of the table on
the sign-off outputs, with parasitics. On layout r41 each check failed
with its own message (686 shift mismatches, ``res_valid`` unknown in 644
samples, idle power 100% of full load).

5.2 Release runs
----------------

Run r85 built the four layouts of release 1.3 from a fresh clone with
``make signoff`` and ran each of the four configurations with
``--release``. The first release run of the one-lane first revision
stopped on the idle power fault, whose patch no longer applied (section
5.1); at ``ec6b3e2`` each registered fault was caught: 12 of 12 of the
one-lane first revision in 686 s, 5 of 5 of its ECO revision in 60 s,
12 of 12 of the two-lane first revision in 1,419 s and 5 of 5 of its ECO
revision in 146 s. All four runs ended in ``SIGNOFF PASS`` (32 checks
each).

Run r78 built the four layouts of release 1.2 from a fresh clone with
``make signoff`` and ran each of the four configurations with
``--release``. Each registered fault was caught: 12 of 12 of the
one-lane first revision in 945 s, 5 of 5 of its ECO revision in 74 s,
12 of 12 of the two-lane first revision in 1,504 s and 5 of 5 of its ECO
revision in 165 s. All four runs ended in ``SIGNOFF PASS`` (32 checks
each). The ECO revision's run passed at commit ``ce10849``, after its
first run had missed the cell-limit fault (section 5.1).

Run r73 built both revisions of release 1.1 from a fresh clone with
``make signoff`` and then ran both configurations with ``--release``,
which plants every registered fault, the release-only ones included. Each
was caught: 12 of 12 faults of the first revision in 1,052 s, and 5 of 5
of the ECO revision in 62 s. Both runs ended in ``SIGNOFF PASS`` (32
checks each). Run r67 had done the same for release 1.0.1 (11 of 11 and
5 of 5), and the release runs of release 1.0, on layouts r65 and r66, had
caught 10 of 10 and 4 of 4, but were made in the working checkout
(section 5.1).

5.3 Equivalence of the routed netlists
--------------------------------------

The routed netlists are proven equal to the RTL by a chain of three
equivalence jobs, each of which must end in a proof:

============================  ================================  ===========================================
Link                          Golden and candidate              Claim
============================  ================================  ===========================================
``make equivalence``          RTL and global placement          registers free, the RTL's unknown
                                                                delay-line reads taken as any value
``make equivalence-routed``   global placement and first        registers paired one to one, copies of a
                              revision's final layout           root clock gate allowed, clock gates read
                                                                as enables
``make equivalence-eco``      first revision's final layout     as the link before
                              and ECO layout
============================  ================================  ===========================================

``make equivalence-eco-chain`` runs the three links, and ``make
signoff-eco`` runs it. Every link holds the scan inputs at 0 and leaves
the pulse rule off, since the design has two clocks, so glitches and
crossings are left to the sign-off checks. The paired links take copies of
a clock gate to power up alike. Since release 1.1 the ungated tap starts
from a copy of a root gate whose enable is tied high, which has no partner
in the placed netlist, so the paired links read every library clock gate
as the enable of its registers. The copy then stands for an enable tied
high, and a copy on another enable fails the link (fault
``free_gate_enable``). On layouts r65 and r66 the links took 21 s, 29 s
and 4 s. The ECO's netlist is the same file as the first revision's,
since the ECO only moves cells. A swapped gate in the ECO layout fails
the last link (fault ``eco_swapped_gate``).

A single job of the ECO netlist against the RTL stays undecided. The
clock tree gives each tap after the first its own copy of the group's root
gate, and the checker pairs none of the nine copies with the free
registers that the RTL's unknown reads need. The attempts, all on the
netlist of r66 of release 1.0.1, are given in the following table. The
ECO netlist of release 1.1 has ten copies and was not tried.

===  ===============================================  ===========================================
No.  Job                                              Result
===  ===============================================  ===========================================
1    the placed netlist's job                         undecided at its 600 s budget (538 s of
                                                      search)
2    as 1, copies of clock gates allowed              undecided, the same
3    as 2, registers paired                           refused, since the RTL's unknown reads
                                                      need free registers
4    as 2, clock gates read as enables, both resets   undecided at 1,273 s of a 1,500 s budget:
     named and held 4 cycles                          a reset counted in cycles needs one clock
                                                      to drive every register
===  ===============================================  ===========================================

A fifth attempt counted the reset in one tick of each clock
(``settle_on: two_clocks``, reset held 1 cycle) and was undecided at
1,090 s, with no relation found between the registers. ``make
equivalence-eco-direct`` runs the fourth job, outside sign-off. On the
working build of layout r66 it ended undecided again after 1,273 s.

6 Two-lane bench
================

The two-lane build is the same RTL with ``LANES`` of 2, which the define
``ACQ_LANES`` of its design file selects. The testbench takes ``LANES``
from the same define, and 1 when the define is absent, so one testbench
and the same twelve runs serve both builds. With two lanes it reads each
case from a folder named with ``_lanes2`` (``tests/cases/cap_lanes2``, for
example). The case generator writes these folders from the model with two
lanes, with the inputs of the one-lane cases, whose files stay unchanged.
Its check mode compares both sets.

6.1 Checks and cases
--------------------

With two lanes every record of both lanes is compared in order with the
model's. This checks the lane field, each lane's rate from the ``RATE``
fields, each lane's cap from the ``CAP`` fields, and lane 0's records
before lane 1's. ``LOST`` and ``CAPPED`` are compared at the end of each
case. In both builds a monitor also holds every report to its order from
the record fields alone: the peaks of the lanes in lane order, then the
threshold records of lane 0, then those of lane 1. The reset runs
(``main_reset`` and ``reg_reset``, each reset alone, in mid-traffic and
with an access right after it) run unchanged with two lanes.

The two-lane cases are given in the following table.

================  =======  ====  ======  ==============  ==============
Case              Records  LOST  CAPPED  Rates, lane 0   Caps, lane 0
                                         and 1           and 1
================  =======  ====  ======  ==============  ==============
``workload``      63       0     0       1 and 9         40 and 40
``single``        34       0     28      0 and 5         16 and 16
``cap``           10       0     4,086   2 and 0         3 and 5
``backpressure``  37       1     0       1 and 7         16 and 16
``scale``         11       0     0       0 and 3         16 and 16
``long_dwell``    63       0     56      1 and 0         16 and 16
``saturation``    66       33    65,535  0 and 0         0 and 0
================  =======  ====  ======  ==============  ==============

With two lanes ``CAPPED`` saturates at the 17th of the 33 reports of
``saturation``, and its unsaturated sum of 135,102 would wrap to 4,030.

Both lanes must write their surfaces in the same cycles. The top-level
testbench may not reach inside the design, so the unit testbench
``acq_surfaces_tb`` checks it. It runs the whole engine with two lanes on
the four pairs of the ``workload`` case of the two-lane build, and logs
every write of the four surface macros at the macro's own gated clock.
Each surface must be written 2,048 times, in the cycles and at the
addresses of lane 0's surface a, and lane 1 (rate 9) must write other data
than lane 0 (rate 1). The run took 0.4 s.

6.2 Results
-----------

The function checks of both builds were run with the following commands,
each on four cores of a shared machine:

- ``signoff run signoff/sorsogon_acq_dual.toml --only
  lock,design,bench,coverage,mutants --out build/signoff/bench_dual``
- ``signoff run signoff/sorsogon_acq.toml --only
  lock,design,bench,coverage,mutants --out build/signoff/bench_one``

Every check of both calls passed. Their figures are given in the
following table. No coverage exclusion was needed.

============================  =========================  =========================
Figure                        One lane                   Two lanes
============================  =========================  =========================
Runs passed                   12 of 12                   12 of 12
RTL simulation, all runs      6.8 s                      7.2 s
Lines covered                 98.9% (1,234 of 1,248)     99.1% (1,237 of 1,248)
Branches covered              98.4% (562 of 571)         98.6% (563 of 571)
Mutants caught, all modules   29 of 30                   29 of 30
Mutants caught, control       19 of 20                   19 of 20
``search_cycles``             5,208                      5,208
============================  =========================  =========================

The two-lane draw leaves two survivors.

- ``u_corner.sampled_valid`` never reset, as in the one-lane draw
  (section 3).
- The condition that loads ``merged_c`` in lane 1 inverted. The mutant
  is proved equal to the lane at every output, under a premise on the
  lane's surface writes that is itself proved on the two-lane top level
  for every input sequence (section 6.6). The sign-off command's own proof
  of the mutant, on the whole design, stays undecided within its time
  limit, so its draw still counts the mutant as a survivor.

6.3 Checks seen to fail
-----------------------

The new checks were run on altered copies of the tree, and each failed as
given in the following table.

================  ======================================  ==============================================
Run               Fault                                   Message seen
================  ======================================  ==============================================
``cap``           expected ``CAPPED`` of ``cap_lanes2``   ``register 0a CAPPED: expected 00000ff5, got
                  set to 4,085                            00000ff6``
``backpressure``  expected ``LOST`` of                    ``register 09 LOST: expected 00000000, got
                  ``backpressure_lanes2`` set to 0        00000001``
``cap``           lane field of every threshold record    ``record 2: expected 0000010b, got 4000010b``
                  inverted in the RTL
``cap``           as before, with the expected records    ``record 00000149 of lane 0 follows lane 1``
                  altered to match the fault
``acq_surfaces``  lane 1's Doppler inputs registered      every write of lane 1 one cycle late, 4,096
                  one cycle more in the RTL               errors
case check        one record of ``cap_lanes2`` changed,   ``cap_lanes2/records.hex differs`` and
                  one file of ``scale_lanes2`` removed    ``scale_lanes2/ready.hex missing``
================  ======================================  ==============================================

6.4 Misses and open items
-------------------------

- Both lanes of ``saturation`` have rate 0 and give the same peaks, so
  only the other cases tell the lanes' rates apart.
- The order monitor does not count threshold records against each lane's
  cap. Only the comparison with the model's records checks the caps.
- ``make unit`` runs ``acq_surfaces_tb`` with the other unit testbenches,
  and each tree of the unit faults (``tests/unit_faults.sh``) carries the
  two-lane workload case that it reads.

6.5 Project checks on the derivative
------------------------------------

``make signoff-design DESIGN=sorsogon_acq_dual`` runs the project checks
of section 5 on the derivative's layouts r75 and r76, with the two-lane
testbench for the idle power check, and registers their planted faults in
the derivative's sign-off configurations, with the configuration named in
each make call. The sign-off run of r75 caught its 10 faults (two more
are planted only at a release), and that of r76 its 2. The sign-off
``gatesim`` check ran the twelve runs of the two-lane testbench on the
derivative's synthesized and final netlists (24 of 24 items). The CI
flow of the derivative keeps the seven planted faults of the flow's own
checks and the seven of the floorplan check.

6.6 Proof of the ``merged_c`` survivor
--------------------------------------

Mutant 93 of the two-lane draw inverts the condition that loads lane 1's
``merged_c`` (``rtl/acq_lane.sv``, line 499). The mutant loads the
register in every cycle but an odd surface write, so in the cycle after an
odd write, the only cycle in which ``done`` and ``peak_c`` read it, it
holds the code phase of the word written one cycle earlier. It differs
from the lane only when that word belongs to another code phase. The
proofs below show that this never happens, so no test can kill the
mutant. The inputs that could have broken the order of the words
(``ENABLE`` cleared, a start while a read runs, back-pressure on the
result bus, a reset of either domain in mid-read, the scan inputs) are
all free inputs of the first proof.

The premise is stated as follows. In every cycle of a lane's clock in
which the lane writes an odd surface word (``write_en`` with
``write_addr[0]``), ``write_addr[8:1]`` equals its value in the lane's
previous clock cycle.

``make formal`` runs the two proofs of the following table
(``scripts/formal.sh``, jobs in ``tests/formal``) with SymbiYosys and
Yosys. A job passes only when its base case and its induction both pass
within 120 s. A failed base case, an induction that does not close, an
error and a time-out each fail it. The times are those of ``make formal``
at commit ``04019ea``, on four cores of a machine running other jobs
(exit 0).

===================  ========================================  ===========================  =====
Job                  Claim                                     Method                       Time
===================  ========================================  ===========================  =====
``doppler_premise``  the premise holds for both lanes of the   k-induction, 8 steps (4      2 s
                     two-lane top level                        cycles of the main clock)
``lane_miter``       the lane with the mutant equals the lane  k-induction, 24 cycles       7 s
                     at every output, under the premise
===================  ========================================  ===========================  =====

6.6.1 Premise
~~~~~~~~~~~~~

The premise job reads the top level of the two-lane build with the
sequencer, the corner unit, the root clock gates, the reset synchronizers
and both lanes as written. The transform, code, keystone, result and
register units, the row writer and align registers of the corner unit, the
datapath units of the lanes (rotators, DFT and power scale) and every SRAM
macro are cut out, so their outputs are free at every step. Every port of
the top level is free, the scan inputs and both resets included, except
that ``rst_n`` is low in the first step. The main clock toggles at every
step. Each root clock gate is modeled by the function of its kit cell (a
latch open while the clock is low, then an AND), so the gated clocks of
the corner unit and of each lane run as in the design.

The invariant counts the cycles of the main clock from ``dop_start``. In
the ``DOPPLER`` state after its entry cycle, every register of the read
path is a function of that phase, and outside it the path is empty. The
main phases are given in the following table.

=================================================  ======================
Event                                              Phase
=================================================  ======================
``dop_start``                                      0
reader active, index = phase - 1                   1 to 512
word w on ``dop_c`` and ``dop_half``               w + 5
surface write of word w in each lane               w + 15
``merged_valid`` after odd word w                  w + 16
``done`` of both lanes, last cycle of ``DOPPLER``  528
=================================================  ======================

Besides these, the job asserts that the start pulse comes only in
``DOPPLER`` after its entry cycle, that no inverse start and no lane
done flag is set in that state, that the corner and lane clock enables are
high in it, and how the stages of the lane and corner reset synchronizers
relate to the sequencer state. The job holds 77 assertions, the premise
of each lane among them, and all of them pass together.

6.6.2 Mutant against the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miter job reads the lane (``u_reference``) and a copy of it whose
load condition of ``merged_c`` is inverted (``u_mutant``), with the same
inputs. ``tests/formal/prepare.py`` writes the copy from
``rtl/acq_lane.sv`` at every run, and fails when the condition is not
found exactly once. The premise is assumed on the writes of
``u_reference``, and ``rst_n`` is low in the first cycle.

The surface macros are cut out. The mutant's surfaces return the read
data of the reference's, which is sound because the job asserts that both
surfaces take the same write and read accesses in every cycle. The script
then merges every register that both lanes share. Seven registers stay in
two copies (``merged_c``, ``done``, ``peak_value``, ``peak_c``,
``peak_b``, ``report_pipe`` and ``report_sel``), because they differ
between the lanes or sit on a loop of their own. Both copies of each start
from the same value (``done`` from the reset), and each merged register
starts from one value, so the lanes start from the same state. The job asserts that all six outputs of the lane are
equal, that the surface accesses are equal, that the registers which can
hold a value across many cycles (``low_re``, ``low_im`` and the ``early``
values) are equal, that the mutant's
``merged_c`` equals ``write_addr[8:1]`` at every odd write, and that both
``merged_c`` agree whenever ``merged_valid`` is high.

Together the two proofs cover the two-lane design with the mutant. Up to
any cycle in which both designs have taken the same inputs and shown the
same outputs of lane 1, lane 1 has written the same words in both, and
these meet the premise by the first proof. The second proof then gives
equal outputs of lane 1 in the next cycle. Lane 1's outputs are the only
place where the designs differ, so they agree at every port.

6.6.3 Proofs seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal-faults`` (``tests/formal_faults.sh``) runs each job on a
planted fault in its own copy of the tree, and passes only when the job
fails with the verdict and on the assertion given in the following table.
It passed in 6 s (exit 0) at commit ``04019ea``, and CI runs it after
``make formal``.

=================  ===============================================  ==============================================
Fault              Planted in the copy                              Result
=================  ===============================================  ==============================================
``false_premise``  the premise asserts the next code phase          ``DONE (UNKNOWN, rc=4)``, the induction fails
                   (``write_addr[8:1]`` equal to the previous       on the premise of both lanes
                   value plus 1)
``no_premise``     the miter without the premise and without the    ``DONE (FAIL, rc=2)``, ``out_peak_c`` differs
                   two ``merged_c`` asserts that rest on it         in step 13 of the base case
=================  ===============================================  ==============================================

The counterexample of ``no_premise`` sends two odd words in consecutive
cycles, of code phases 0 and 64, then raises ``last``. The lane reports a
peak at code phase 64 and the mutant at code phase 0.

7 Release 1.4 bench
===================

The fields of release 1.4 (interface, section 5.1) are tested by a patch to
the testbench and to the register unit bench, ``eco/flag_tb.patch``, which
``make change-sources CHANGE=flag`` applies with the RTL patch to copies
under ``build/flag/src``, after the patches of the register port change
(section 8). The frozen bench keeps testing release 1.3.

7.1 Checks and cases
--------------------

The checks sit inside the existing runs, since the design file allows
twelve. The cases of the following table are added.

==========================  ===================================================
Run                         Check
==========================  ===================================================
``registers``               ``ID`` reads 0x534F_0011 or 0x534F_0012
``backpressure``            a lost interval sets the flag, a write of
                            0xFFFF_FFFD keeps it, a write of 2 clears it,
                            ``LOST`` stays 1
``cap``, ``long_dwell``     records over the cap without a lost interval
                            leave the flag at 0
``scale``                   the flag reads 0 after a case without loss
``saturation``              a clear swept across each of 33 losses; outside
                            the free ``clk`` cycle the exact outcome, inside
                            it either; fails unless the edge before, in and
                            after the window are each hit
``main_reset``              a main reset in mid-search clears the flag, read
                            in the first cycle after the reset; ``ID``, also
                            in ``main_reset_transfer`` (section 8)
``reg_reset``               a register-port reset alone keeps the flag, read
                            in the first cycle after it; a later clear works
==========================  ===================================================

The register unit bench adds: set by a loss, kept by writes to bit 0 or of
0 to bit 1, cleared by bit 1 and set again by a later loss; each flag
cleared only by its own bit; ``capped`` pulses never set it; a loss one
cycle before, in and one cycle after the write strobe (0, 1, 1); a loss
with ``LOST`` saturated sets it; both resets; ``ID`` on both lane counts.
The top bench cannot reach a saturated ``LOST``, which takes about 537
million cycles, so that case rests on the unit bench alone.

7.2 Results
-----------

On the patched RTL, ``signoff run --only design,bench,coverage,mutants`` of
``signoff/sorsogon_acq_flag.toml`` and ``signoff/sorsogon_acq_dual_flag.toml``
passed every run, with 98.9% and 98.4% of lines and branches on one lane
and 99.1% and 98.6% on two. The mutant draw caught 29 of 30 and 19 of 20
on each lane count, with the survivors of release 1.3 (section 3). No
mutant was drawn in the new logic. ``make change-unit CHANGE=flag`` passed 11 of 11. The
same checks ran again in the sign-off runs of run r86, with the same
figures.

7.3 Checks seen to fail
-----------------------

Copies of the patched RTL with one fault each were run through all twelve
runs of the patched bench on one lane and the register unit bench on both
lane counts. The outcomes are given in the following table.

===========================================  ===================================  ===============
Fault                                        Patched bench                        Unit bench
===========================================  ===================================  ===============
flag set by ``lost`` or ``capped``           fails ``cap``, ``long_dwell``        fails
flag cleared by bit 0                        fails ``saturation``,                fails
                                             ``backpressure``, ``reg_reset``
flag cleared by the register-port reset      fails ``reg_reset``                  not wired there
``REVISION`` 0                               fails ``registers``, ``main_reset``  fails
clear from held address and direction        fails ``saturation``,                fails
                                             ``backpressure``
flag without the main reset                  fails 8 runs                         fails
clear wins over a loss in the same cycle     passes (inside the free window)      fails
set only below ``LOST``'s saturation         passes (saturation unreachable)      fails
release 1.3 RTL                              fails 5 runs                         fails
===========================================  ===================================  ===============

The last two faults pass the top bench and are caught only by the unit
bench. This is listed as a weakness of the top bench.

8 Register port change bench
============================

The register port change (specification, section 17) is tested by a patch
to the testbench, ``eco/port_reset_tb.patch``, which ``make
change-sources`` applies with the RTL patch to copies under
``build/port_reset/src``. The design files of the change run the tests
``main_reset_transfer`` and ``main_reset_withdraw`` after ``main_reset``
in one run, since the design file allows twelve runs. Each test of a run
starts from a reset of both domains.

8.1 Transfers across a main reset
---------------------------------

``main_reset_transfer`` takes three transfers (a read of ``ID``, a read of ``THRESHOLD``
holding 0x1001, and a write of 0x1002 to it) with the ``reg_clk`` edge
that takes the request in each third of the ``clk`` period. For each it
lowers ``rst_n`` 1 to 10 ``clk`` edges after that edge, for 1 to 5
``clk`` cycles, so 450 sequences in all. Each is followed at once by a
write of 0x59 to ``POWER_SHIFT`` (0x33 before the reset) and reads of
``ID``, ``POWER_SHIFT`` and ``THRESHOLD``, the last three holding their
request 0 to 2 cycles past the acknowledge. The checks are the following.

- ``ID`` always reads its value, and the ``THRESHOLD`` transfer returns
  0x1001 (taken before the reset) or 0xFFFF (performed again after it),
  and 0x1001 when its acknowledge was seen before ``rst_n`` fell.
- A write that returned 0xFFFF leaves 0x1002, and a read, or a write whose
  acknowledge was seen before the reset, leaves 0xFFFF.
- The ``POWER_SHIFT`` write returns exactly 0x20, and the reads return the
  ``ID`` value, 0x59 and the ``THRESHOLD`` value above.
- ``reg_ack`` never rises while ``reg_req`` is low, never falls while
  ``reg_req`` is high except within 3 ``reg_clk`` cycles of ``rst_n``
  falling, and ``reg_rdata`` holds while ``reg_ack`` is high.
- Each transfer and phase has sequences with the reset first and with the
  acknowledge seen first, and the taking edge lies in its third.

8.2 Requests lowered late
-------------------------

``main_reset_withdraw`` answers a read of ``ID`` or a write of
``THRESHOLD``, and the requester then holds ``reg_req`` for 1 to 20
``reg_clk`` cycles before lowering it. ``rst_n`` falls between the answer
and the lowering, for 1 to 6 ``clk`` cycles, at four points of the first
``reg_clk`` cycle after the answer with every reset length, and at one
point of every later cycle. At once after the lowering a read or write of
``POWER_SHIFT`` follows, held 0 to 3 cycles past its answer, and then
reads of ``POWER_SHIFT``, ``ID`` and ``THRESHOLD``. With three clock
phases as in section 8.1 this gives 2,010 sequences. The checks are the
following, besides the handshake checks of section 8.1.

- Every access returns the value of its register before the access, and
  a request held across the reset and answered again returns the value
  after the reset.
- ``THRESHOLD`` holds the withdrawn write exactly when the write was taken
  again, which it never is when lowered less than 5 cycles after ``rst_n``
  rises and always is when held past 8. Either value is accepted between.
- ``reg_ack`` rises at most once for a request between resets, and never
  within 4 ``reg_clk`` cycles of the request or of the end of a reset that
  it was held across.
- The next request is answered within 12 ``reg_clk`` edges of the later of
  the lowering and the rise of ``rst_n`` (interface, section 4.2).
- Every phase holds at least one write taken again after the reset and
  lowered before its answer.

8.3 Results
-----------

On the release 1.3 RTL the test failed 152 of 450 sequences alone and 151
of 450 in the run after ``main_reset``, on both lane counts, with resets 4
to 7 ``clk`` edges after the request was taken. Reads returned 0, and 8
sequences had the ``POWER_SHIFT`` write answered with another access's
data and ``reg_ack`` falling while ``reg_req`` was high, for example:

.. code-block:: text

   read of 0e (rst_n low 4 clk edges after it is taken, for 1 cycles, phase 0) returned 00000000, expected 534f0001
   reg_ack fell while reg_req was high in the read of 0e (...)

On the patched RTL of run r87 every sequence passed on both lane counts,
alone and after ``main_reset``. Of the 150 writes, 41 were answered with the value
before the reset and 109 were performed again after it. The twelve runs
passed, and ``signoff run --only lock,design,bench`` of
``signoff/sorsogon_acq_port_reset.toml`` passed 16 of 16 bench items. With
the release 1.4 patches applied after it, all twelve runs and the test
passed on both lane counts, and the same patched bench failed 146 of 450
sequences with the release 1.3 top level. Each check was seen to fail on a
copy of the bench with the port forced or the sweep cut short. In the
sign-off runs of run r87 the patched bench passed on the patched RTL and
on the synthesized and changed netlists of all four layouts, with 98.9%
and 98.4% of lines and branches on one lane and 99.1% and 98.6% on two,
and the mutant draw caught 29 of 30 and 19 of 20 on each, with the
survivors of section 3.

``main_reset_withdraw`` failed on the patched RTL of run r87, which lacks
the mend of the request, in 207 of 2,010 sequences alone and 205 in the
run after ``main_reset`` and ``main_reset_transfer``, on both lane counts
(67, 72 and 66 by phase in the chained run). With the fall in the first
cycle after the answer, the failing sequences had held the request 6 to
12 cycles, most of them 7 to 11. Of the 205, every one had ``reg_ack``
rise too soon after the next request, 128 had ``reg_ack`` fall under a
held request, 105 had the ``POWER_SHIFT`` access answered with another
access's data and 78 had a request answered twice. On the mended RTL none
failed, on both lane counts, alone and chained, and
``main_reset_transfer`` still passed all 450 sequences. With the release
1.4 patches after it, the four design files' bench checks
(``signoff run --only design,bench``) passed 16 of 16 items.

The worst wait was measured once with a probe of the front end that the
bench does not keep: over 408 withdrawn requests, the next request was
taken by the 8th rising ``reg_clk`` edge after the lowering and answered
by the 12th, the values that follow from the synchronizer stages. A bound
of 11 in a trial copy failed 100 sequences. The bench asserts 12. Each new
check was seen to fail, on the RTL of run r87, on a mutant of the front
end that never takes a held request again, or on copies of the bench with
the bound lowered, the holds cut short or ``reg_rdata`` forced. The twelve
runs took 12.6 s and 13.3 s of simulation on one and two lanes and 15.9 s
with the release 1.4 patches, against the limit of 40 s.
In the sign-off runs of run r88 the bench passed on the mended RTL and on
the synthesized and changed netlists of all four layouts, with the
coverage and mutant figures of run r87.

8.4 Weaknesses
--------------

The bench sees only ports. It places the reset by ``clk`` edges after the
taking edge, and that some resets fall between the access and the
acknowledge follows from the two synchronizer stages and the sweep check,
not from an observation. A write answered with the value before the
reset, whose acknowledge was seen only after ``rst_n`` fell, may leave
either value, and the bench accepts both. ``reg_rdata`` is compared only
at ``reg_clk`` edges. The engine is idle during the sweep, only
``THRESHOLD``, ``POWER_SHIFT`` and ``ID`` are accessed, ``rst_n`` and
``reg_rst_n`` are never low together, ``rst_n`` moves 1.3 ns and 1.7 ns
after a ``clk`` edge only, and synchronizer metastability is not modelled.

In ``main_reset_withdraw`` the taking of the next request is not seen at
the ports, so only its answer is bounded, and whether a read of ``ID`` was
taken again cannot be seen, so only writes of ``THRESHOLD`` count as
withdrawn. The bound of 12 edges, the 4-cycle minimum and the 5 and 8
cycle limits follow from the synchronizer stages at the nominal clock
periods and leave no margin. Falls after the first cycle have one reset
length each, and ``rst_n`` rises 1.7 ns after a ``clk`` edge only.

