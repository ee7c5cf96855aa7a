# Sorsogon-ACQ

Sorsogon-ACQ is the FFT acquisition engine of a LEO navigation receiver. It
captures 4-bit complex samples at 20.46 Msps in coherent intervals of eight
256-sample blocks, correlates each block with the code spectrum through a
256-point transform with block floating point, corrects range migration with
a keystone resampler, and accumulates code-phase by Doppler power surfaces for
one Doppler-rate hypothesis (`LANES = 1`), or two in the derivative
`sorsogon_acq_dual` (`LANES = 2`, ten macros). Peaks leave on a 32-bit
valid/ready result bus. The block is hardened flat as `sorsogon_acq` in
sky130 (sky130hd cells and the kit's SRAM macros) at 81.84 MHz.

![Routed layout with spare clusters, run r80](runs/r80_final.png)

The delivered layouts are the four layouts of release 1.3 (commit
`ec6b3e2`), the one-lane product `sorsogon_acq` and its two-lane
derivative `sorsogon_acq_dual`, each in two revisions (the first revision
with the result bus on the east edge, and the ECO revision with the result
bus on the north edge), with the register port change made in metal
(specification, section 17). The change resets the register port's
`reg_clk` front end with the main reset, and keeps a request that the
front end has taken raised to the main domain until its acknowledge has
come, answering it only if `reg_req` has held it since. A transfer in
flight across `rst_n` is therefore never answered with read data that the
reset cleared or with another access's acknowledge and data, also when the
requester lowers an answered request late (interface, section 4.2). It
takes six spare cells a layout (an `a22o` for the reset, and a register,
`nor2`, `a22o`, `a21oi` and inverter of the `reg_clk` cluster) and adds,
removes, resizes and moves no cell. The RTL and testbench stay those of
release 1.3; the change is a patch in `eco/` that make applies to copies
of them, and the changed layouts are proven against the patched copies.
`make signoff` builds the four release 1.3 bases, stops unless each
base's final DEF carries its release 1.3 digest, applies the change and
signs off the four changed layouts with every project check. What stands,
from run r88:

| Target | Limit | One lane | Two lanes | One-lane ECO | Two-lane ECO |
|---|---|---|---|---|---|
| Sign-off of the changed layout | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks, faults 3 of 3 | `SIGNOFF PASS`, 31 checks, faults 3 of 3 | `SIGNOFF PASS`, 31 checks, faults 3 of 3 | `SIGNOFF PASS`, 31 checks, faults 3 of 3 |
| Frozen base layers | 0 cells added, removed, resized or moved | 0, 0, 0, 0; 19 nets rerouted | 0, 0, 0, 0; 34 nets rerouted | 0, 0, 0, 0; 19 nets rerouted | 0, 0, 0, 0; 34 nets rerouted |
| Setup at ss_100C_1v60, 370 ps and 5% OCV | positive | +0.748 ns | +0.381 ns | +0.748 ns | +0.241 ns at the ECO budgets |
| Hold, every corner and mode | positive | +0.133 ns | +0.147 ns | +0.133 ns | +0.147 ns |
| Recovery slack through the reset gate (flow) | positive | +9.364 ns | +7.551 ns | not timed apart | not timed apart |
| Setup and hold through the request's spares (flow) | positive | +7.922 ns, +0.333 ns | +8.308 ns, +0.352 ns | not timed apart | not timed apart |
| Clock insertion delay | at most 3.5 ns | 3.123 ns | 3.276 ns | 3.123 ns | 3.276 ns |
| Scan shift, unknown outputs after reset | pass | pass | pass | pass | pass |
| Idle standard-cell power | at most 15% of full load | 12.34% | 12.64% | 12.34% | 12.64% |
| ECO constraint and cell checks | pass, at most 3% | | | 34 of 1,574 cells | 34 of 1,911 cells |

The four sign-off runs took 1,621 s, 1,873 s, 1,350 s and 1,532 s, two
side by side, and `make signoff-change` of each configuration exited 0
after 3,373 s (one lane) and 3,966 s (two lanes). `signoff run --release`
gave `SIGNOFF PASS` (32 checks, faults 3 of 3) on all four configurations
at commit `288f9a6`, and a fresh clone of commit `81ae237` with the locked
limits beside it and an empty `HOME` built the bases and ran `make
signoff` as one target, which exited 0 with the same layouts byte for
byte and the same figures (run record r88, section 8). The bench of the change
fails 152 of the 450 sequences of `main_reset_transfer` on the release
1.3 RTL, and 207 of the 2,010 sequences of `main_reset_withdraw` on the
RTL of run r87, which lacked the mend of the request; both pass on the
patched RTL on both lane counts (verification, section 8). The change was
first laid out as a new release, but the two-lane placement went over its
60% region limit and global routing overflowed (run record r87, section
2), so it is made in metal on the delivered layouts. Route repair reads
the router's report after every route of every pass and stops on any
violation, and the four bases that it builds are byte for byte those of
release 1.3.

Release 1.4, which adds `FLAGS[1]` `INTERVAL_LOST` and `ID[7:4]`
`REVISION` in metal (specification, section 16; interface, section 5.1),
is deferred. Its patches and change lists stay in `eco/` and are applied
after the register port change's (`make change CHANGE=flag`); its
patched bench runs in CI, and its stacked layouts route, but they are not
signed off. Its sign-off figures of run r86 were taken on the release 1.3
layouts without the register port change, at commit `084edef`.

Release 1.3 changed no RTL, constraint, outline, pin or macro place. What
moved from release 1.2 and why:

- Every layout holds spare clusters of 15 cells (two inverters, two
  `nand2`, two `nor2`, `a21oi`, `o21ai`, `a22o`, `xor2`, `mux2`, `buf_4`,
  two scan registers and a tie), 82 on one lane and 100 on two, placed
  after global placement so that every free row outside three listed
  areas lies within 150 um of one. The spare registers are on the clock
  tree and in the scan chains of the registers around them (runs r79, r80
  and r82, and the tables of specification, sections 15.7 and 15.8).
- Setup fell from +0.934 ns to +0.748 ns on one lane and from +0.418 ns
  to +0.381 ns on two, and the latest clock pin rose from 3.003 ns to
  3.123 ns and from 3.177 ns to 3.276 ns, since logic moves aside for the
  fixed clusters and the spare registers are clock sinks. Idle power went
  from 11.86% to 12.32% on one lane, with 12 spare registers on the
  ungated tap and `reg_clk`, and from 13.54% to 12.64% on two (run record
  r80, section 3).
- Route repair runs again while rerouted nets break a slew or capacitance
  limit, since one detoured net beside the read hub did on r80.
- A metal-only ECO stage (`make metal`) applies a change list on spare
  cells in metal alone, and was tried on a copy of the one-lane base with
  a spare buffer put into one net (run r84).
- The surviving two-lane mutant (lane 1's `merged_c` load condition
  inverted) is proved equivalent under a premise that is itself proved
  (`make formal`, `doc/verification.rst`, section 6.6).
- The derivative's die area goal now stands in its locked limits.

Release 1.2 is commit `b5fe00d`, from which its layouts without spares
can still be rebuilt, release 1.1 is commit `16dd4cc` and release 1.0.1
is commit `8d8ca3c`. The RTL is frozen at commit `c0c471f`
(specification, section 13); after freeze an RTL change needs a reason
from a report, a review or a failing test, and the only change since,
which reads the lane count from the design file, is named there. The
tools' versions and the step that each runs are in `tools/README.rst`.

## Targets and results

The targets of the specification are listed against the measured results
of the release 1.3 bases in the following table, with the run that gave
each figure. The changed layouts keep these figures except where the
table above gives their own. Runs are recorded in
`runs/` (`runs/runs.rst` lists them; `runs/r80_spare_bases.rst` and
`runs/r85_release_1_3.rst` hold excerpts of the reports of release 1.3).

| Target | Limit | First revision | Run | ECO revision | Run | Two lanes | Run | Two-lane ECO | Run |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks; release run 32 checks, faults 12 of 12 | r80, r85 | `SIGNOFF PASS`, 31 checks; release run 32 checks, faults 5 of 5 | r81, r85 | `SIGNOFF PASS`, 31 checks; release run 32 checks, faults 12 of 12 | r82, r85 | `SIGNOFF PASS`, 31 checks; release run 32 checks, faults 5 of 5 | r83, r85 |
| Equivalence with the RTL | proven | chain of two jobs, spares read as unobserved | r80 | chain of three jobs | r81 | chain of two jobs | r82 | chain of three jobs | r83 |
| Main clock, setup | 81.84 MHz (12.218 ns), 370 ps uncertainty | +0.748 ns at ss_100C_1v60 | r80 | +0.748 ns | r81 | +0.381 ns | r82 | +0.241 ns | r83 |
| Hold, every mode and corner | no negative slack | +0.133 ns at ff_n40C_1v95 | r80 | +0.133 ns | r81 | +0.147 ns | r82 | +0.147 ns | r83 |
| Port budgets | samples 40%, result 45%, registers 45% (ECO: samples 50%, result 55%) | met in the slack check | r80 | met in the slack check | r81 | met in the slack check | r82 | met in the slack check | r83 |
| Search of one interval | at most 8,192 cycles | 5,208 cycles | bench workload | same RTL | | 5,208 cycles | bench workload | same RTL |  |
| Cells | about 39,000 planned, 78,000 locked with a bar of 1.5 times | 52,497 synthesized (`LANES = 1`), 1,230 spare cells at most | r80 | 34 touched, at most 1,574 | r81 | 63,723 synthesized (`LANES = 2`), 1,500 spare cells at most | r82 | 34 touched, at most 1,911 | r83 |
| Outline | 3:2 at 45%, die at most 3,543,000 um2 (two lanes: 4,419,000 um2) | die 1,540.08 x 2,299.76 um, 3,541,814 um2 | r80 | frozen | r81 | die 1,719.48 x 2,569.04 um, 4,417,413 um2 | r82 | frozen | r83 |
| Region density before the tree, spares counted | at most 60% | 58.5% | r80 | frozen | | 59.7% | r82 | frozen |  |
| Spare reach | every free row within 150 um of a cluster, outside the listed areas | 143.4 um (row 1 gap 308.9 um, east of the code spectrum 276.7 um) | r80 | frozen | | 145.6 um (row 1 gap 285.6 um, east of the code spectrum 279.3 um, spine beside row 4 339.7 um) | r82 | frozen | |
| Clock insertion delay | at most 3.5 ns at ss_100C_1v60, 3.2 ns planned | 3.123 ns | r80 | 3.123 ns | r81 | 3.276 ns | r82 | 3.276 ns | r83 |
| Group means and port registers | within 300 ps | 0.167 ns and 0.233 ns | r80 | 0.167 ns and 0.233 ns | r81 | 0.042 ns and 0.046 ns | r82 | 0.042 ns and 0.046 ns | r83 |
| SRAM address and mask pin slew | 0.10 ns (flow's aim) | 0.084 ns at ss_100C_1v60 | r80 | same wires | r81 | 0.084 ns | r82 | same wires | r83 |
| Static IR drop | at most 3% a rail | 0.04% | r80 | 0.04% | r81 | 0.04% | r82 | 0.04% | r83 |
| Idle standard-cell power | at most 15% of full load (aims: 11% one lane, 13.4% two lanes) | 12.32% (5.033 of 40.843 mW) | r80 | 12.33% | r81 | 12.64% (5.398 of 42.719 mW) | r82 | 12.64% | r83 |
| Power at full load | no limit | 99.7 mW at tt_025C_1v80 | r80 | 99.7 mW | r81 | 113.0 mW at tt_025C_1v80 | r82 | 113.0 mW | r83 |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | r80 | same RTL and bench | | 99.1% and 98.6% | r82 | same RTL and bench |  |
| DRC, LVS, antenna | clean | clean | r80 | clean | r81 | clean | r82 | clean | r83 |

Figures that rest on the SRAM views are estimates, because those views are
typical only. The sign-off DRC does not check density. The layouts of the
fresh-clone run r85 are byte for byte those of r80 to r83.

The following items are still open. None of them fails a check.

- `ID.REVISION` reads the same on the changed layouts as on those of
  release 1.3 and of run r87, since the register port change adds no
  field, so software cannot tell them apart.
- The register port change takes one of the two spare registers on
  `reg_clk`, which sit in one cluster on each layout, so a later change
  in that domain has one spare register left.
- `rst_n` clears `reg_ack` and `reg_rdata` asynchronously to `reg_clk`,
  so a requester that samples within a few nanoseconds after `rst_n` falls
  can see either value (design review, J3). The bench does not model that
  window, and its other weaknesses are listed in the verification
  document, section 8.4.
- The project's own equivalence chain to the patched RTL is not built;
  equivalence of the changed layouts rests on the sign-off's `equiv` and
  `rtl` checks.

- Three areas hold no spare cluster: the row 1 gap and the column east of
  the code spectrum on both layouts, where global routing overflowed with
  clusters beside them, and on two lanes the spine beside row 4 (lane 1),
  which stood at 58.9% before repair (run r79). Their rows lie up to
  308.9 um (one lane) and 339.7 um (two lanes) from a cluster, and the
  specification prices spare gates there at 350 um.
- A spare gate costs a path 1.29 to 2.05 ns of setup slack at 150 um, the
  driver's longer wire and the next gate's slew included (specification,
  section 15.5), so many endpoints cannot take one; their counts are in
  sections 15.7 and 15.8.
- Spare registers gather where their clock group is dense, so some
  groups have registers far from a spare register of their own clock: on
  r80, 261 of the 646 ungated registers, 42 of the 63 `reg_clk`
  registers and 331 of the 1,335 corner turn registers lie more than
  150 um from one (up to 1,540.9 um), and on r82, 839 of lane 1's 1,561
  registers do (specification, sections 15.7 and 15.8; review F4). A
  change that needs such a register there is not fixable in metal.
- The metal-only trial r84 on the final base r80 passed its own sign-off
  (`make signoff-metal`, `SIGNOFF PASS` with 31 checks). Its antenna
  cure relies on layer jumpers, since a diode would add a cell, and no
  change so far has needed one (runs r84 and r86).
- The derivative's clock insertion delay is 3.276 ns, within 3.5 ns but
  over the 3.2 ns aim. The one-lane idle power, 12.34% (run r88), is over
  its 11% aim.
- The `reg_clk` tree is not delayed to `clk`'s mean, so a capture cycle
  with one tester clock on both ports must mask the register port's
  crossings (specification, section 11). Capture is not a sign-off mode
  and is not simulated.
- A single equivalence job of a routed netlist against the RTL ends
  undecided (`make equivalence-eco-direct`, on layout r66 of release
  1.0.1, not tried since), so the routed netlists are proven through the
  chain, whose routed links read clock gates as enables
  (`doc/verification.rst`, section 5.3).
- The locked `cells = 78000` is read by sign-off as the plan, with a bar
  of 1.5 times it (117,000 cells), as its comment now states. The design is
  well under it.

## Use

The test command, which CI runs on every landing, is:

    make ci

It checks the model and its generated files, runs the unit testbenches
(`make unit`) and their planted faults, runs the formal proofs of the
mutants that no test reaches (`make formal`, about 70 s) and their
planted faults (`make formal-faults`), runs the testbench on the RTL with
the register port change and the unit testbenches and testbench on the
RTL with release 1.4 made after it (`make change-sources`, `make
change-unit CHANGE=flag`, and `signoff run --only lock,design,bench` of
both configurations of each), checks the fault input check on its cases
and that every planted fault's patch applies to the checkout,
runs `signoff run --only
lock,design,bench,coverage,mutants` for both configurations, takes the flow
of each configuration through global placement with its floorplan and
scan checks and their planted faults (those of route repair among them),
proves each placed netlist equivalent to the RTL, and runs `signoff run
--early` on each placed DEF. CI passed 23 of 23 steps in 1,152 s from a
clean clone of commit `81ae237` with an empty `HOME`, beside two sign-off
runs (run r88).

Every flow and check target builds the one-lane first revision by
default, and the two-lane derivative with `DESIGN=sorsogon_acq_dual`
(for example `make final DESIGN=sorsogon_acq_dual`), into `build/flow` and
`build/dual/flow`. The configuration chooses the design file, the plan's
outline, macro rows and pins, and the sign-off configurations
(`signoff/sorsogon_acq.toml` and `signoff/sorsogon_acq_dual.toml`, each
with its `_eco` revision).

`make signoff` rebuilds every result of both configurations and both
revisions of each from a clean checkout (synthesis, floorplan, placement,
clock tree, routing, the repair on routes, GDS, then the ECO stage and its
GDS), stops unless each base's final DEF carries its release 1.3 digest,
applies the register port change in metal to the four layouts, and runs
the whole sign-off of each changed layout with `--record` and the
project's own checks on it: clock insertion delay and balance, scan
shift, unknown outputs after reset and idle power, and for the ECO
revisions also their constraint and cell count checks. From a fresh clone
with the bases built it exited 0 after 6,281 s, with the same layouts
byte for byte and the same figures (commit `81ae237`, run r88). The
bases' own sign-off stands on release 1.3 and is run by `make
signoff-bases`, which took 8,930 s from a fresh clone (run r85). `make
signoff-change DESIGN=...` and `make signoff-design DESIGN=...` run one
configuration, and `CHANGE=flag` takes release 1.4 in place of the
register port change (`eco/change.mk`). The planted faults of these checks are registered with the
sign-off run (`[[fault]]`), and `make check-faults` and `make
check-eco-faults` run them by hand. `make handoff` then writes the
hand-off views of the four changed layouts (GDS, LEF, Liberty and SPEF by
corner, netlist, constraints by mode) into `port_reset/handoff` and
`eco_port_reset/handoff` under each build folder, and `make handoff-bases` those
of the bases. Each stage keeps a database, and runs again only when the
content of its inputs changes.

The ECO revision moves the result bus to the north edge at the budgets of
the specification's section 12. It is a stage on the first revision's
final database (`make eco`, into `build/flow/eco`), with its own
constraints (`constraints/eco`) and sign-off configuration
(`signoff/sorsogon_acq_eco.toml`, and `signoff/sorsogon_acq_dual_eco.toml`
for the derivative).

A metal-only change reconnects spare cells on the first revision's final
database and routes only the touched nets again (`make metal`, into
`build/flow/metal`, from a change list given in the integration notes,
section 9). Its trial, a spare buffer put into one net, is judged by
`make signoff-metal` with `signoff/sorsogon_acq_metal.toml`, which `make
signoff` and the release runs leave out (run r84).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD,
KLayout, Verilator, Python 3 and Tcl. Synthesis, the router, the simulator and
the equivalence checker are named, with their versions and the steps that
each runs, in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, floorplan
- `doc/interface.rst`: ports, registers, records and reset outcomes
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: cases, coverage, survivors, gaps and own checks
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs
