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

![Routed layout, run r71](runs/r71_final.png)

This README declares release 1.2: the one-lane product
`sorsogon_acq` and its two-lane derivative `sorsogon_acq_dual`, each in
two revisions (the first revision with the result bus on the east edge,
and the ECO revision with the result bus on the north edge). Run r78
built all four layouts from a fresh clone of commit `a538922`, with the
locked limits beside it and an empty `HOME`: `make signoff` exited 0
after 7,295 s with `SIGNOFF PASS` on all four configurations and every
project check passing on each layout, and `signoff run --release` passed
on all four (32 checks each). The derivative's ECO release run passed at
commit `ce10849`, which gave one of its release-only faults a case sized
to its own cell limit after the first run at `a538922` found the
one-lane case under it (run record r78); that commit changes no layout
and no input of the other runs. The figures of release 1.2 are those of
commit `ce10849`. The one-lane figures are unchanged from release 1.1:
its synthesized netlist, final DEF and ECO DEF are byte for byte those of
release 1.1 (runs r77 and r78). Release 1.1 is commit `16dd4cc`, from
which its layouts can still be rebuilt, and release 1.0.1 is commit
`8d8ca3c`.

The one-lane first revision passes the whole sign-off run (`SIGNOFF
PASS`, 31 checks, both modes, three corners) on layout r71, at the 45%
outline of RTL freeze, and every project check passes on it: clock
insertion delay, group and port register balance, scan shift, unknown
outputs after reset and idle power. The ECO revision, with the result bus
on the north edge at its own budgets, is applied to r71 and passes its
sign-off configuration on layout r72, and every project check passes on
it too, its equivalence with the RTL included, which a chain of three
equivalence jobs proves. Release 1.1 redesigned the clock distribution
(specification, section 9): the latest clock pin arrives at 3.003 ns,
within the plan's 3.2 ns, and idle power is 11.86% of full load. The RTL
is frozen at commit `c0c471f` (specification, section 13); after freeze
an RTL change needs a reason from a report, a review or a failing test,
and the only change since, which reads the lane count from the design
file, is named there. The tools' versions and the step that each runs
are in `tools/README.rst`.

The two-lane derivative is built from the same RTL, testbench and flow
scripts, with the lane count set by its design file
(`designs/sorsogon_acq_dual.json`) and its own outline, five macro rows
and sign-off configurations (specification, section 14). Its first
revision passes the whole sign-off run (`SIGNOFF PASS`, 31 checks) on
layout r75, and its ECO revision on layout r76, and every project check
passes on both. Nothing stands in a pending list of any configuration.

## Targets and results

The targets of the specification are listed against the measured results in
the following table, with the run that gave each figure. Runs are recorded in
`runs/` (`runs/runs.rst` lists them; `runs/r57_closure.rst`,
`runs/r71_clock_distribution.rst`, `runs/r73_fresh_clone.rst`,
`runs/r74_dual_floorplan.rst`, `runs/r75_dual_signoff.rst` and
`runs/r78_release_1_2.rst` hold excerpts
of the reports).

| Target | Limit | First revision | Run | ECO revision | Run | Two lanes | Run | Two-lane ECO | Run |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks, 32 in the release run (faults 12 of 12) | r71, r78 | `SIGNOFF PASS`, 31 checks, 32 in the release run (faults 5 of 5) | r72, r78 | `SIGNOFF PASS`, 31 checks, 32 in the release run (faults 12 of 12) | r75, r78 | `SIGNOFF PASS`, 31 checks, 32 in the release run (faults 5 of 5) | r76, r78 |
| Equivalence with the RTL | proven | chain of two jobs | r71 | chain of three jobs | r72 | chain of two jobs | r75 | chain of three jobs | r76 |
| Main clock, setup | 81.84 MHz (12.218 ns), 370 ps uncertainty | +0.934 ns at ss_100C_1v60 | r71 | +0.934 ns | r72 | +0.418 ns | r75 | +0.418 ns | r76 |
| Hold, every mode and corner | no negative slack | +0.145 ns at ff_n40C_1v95 | r71 | +0.145 ns | r72 | +0.153 ns | r75 | +0.153 ns | r76 |
| Port budgets | samples 40%, result 45%, registers 45% (ECO: samples 50%, result 55%) | met in the slack check | r71 | met in the slack check | r72 | met in the slack check | r75 | met in the slack check | r76 |
| Search of one interval | at most 8,192 cycles | 5,208 cycles | bench workload | same RTL | | 5,208 cycles | bench workload | same RTL |  |
| Cells | about 39,000 planned, 78,000 ceiling | 52,497 synthesized (`LANES = 1`) | r71 | 34 touched, at most 1,574 | r72 | 63,723 synthesized (`LANES = 2`) | r75 | 34 touched, at most 1,911 | r76 |
| Outline | 3:2 at 45%, die at most 3,543,000 um2 (two lanes: 4,419,000 um2) | die 1,540.08 x 2,299.76 um, 3,541,814 um2 | r71 | frozen | r72 | die 1,719.48 x 2,569.04 um, 4,417,413 um2 (at most 4,419,000) | r75 | frozen | r76 |
| Region density before the tree | at most 60% | 57.6% | r63 | frozen | | 59.4% | r75 | frozen |  |
| Clock insertion delay | at most 3.5 ns at ss_100C_1v60, 3.2 ns planned | 3.003 ns | r71 | 3.003 ns | r72 | 3.177 ns | r75 | 3.177 ns | r76 |
| Group means and port registers | within 300 ps | 0.147 ns and 0.124 ns | r71 | 0.147 ns and 0.124 ns | r72 | 0.123 ns and 0.121 ns | r75 | 0.123 ns and 0.121 ns | r76 |
| SRAM address and mask pin slew | 0.10 ns (flow's aim) | 0.082 ns at ss_100C_1v60 (the worst pin of the design in the electrical check) | r71 | 0.082 ns | r72 | 0.083 ns at ss_100C_1v60 (the worst pin of the design) | r75 | 0.083 ns | r76 |
| Static IR drop | at most 3% a rail | 0.04% | r71 | 0.04% | r72 | 0.04% | r75 | 0.04% | r76 |
| Idle standard-cell power | at most 15% of full load, 11% planned | 11.86% (4.730 of 39.879 mW) | r71 | 11.86% | r72 | 13.54% (5.714 of 42.212 mW) | r75 | 13.54% | r76 |
| Power at full load | no limit | 98.9 mW at tt_025C_1v80 | r71 | 98.9 mW | r72 | 112.6 mW at tt_025C_1v80 | r75 | 112.6 mW | r76 |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | r65 | same RTL and bench | | 99.1% and 98.6% | bench, two lanes | same RTL and bench |  |
| DRC, LVS, antenna | clean | clean | r71 | clean | r72 | clean | r75 | clean | r76 |

Figures that rest on the SRAM views are estimates, because those views are
typical only. The sign-off DRC does not check density. Every figure of the
four columns was made again by run r78 from a fresh clone of the release
commit, on layouts byte for byte those of r71, r72, r75 and r76, and none
moved.

The following items are still open. None of them fails a check.

- The derivative's idle standard-cell power is 13.54% of full load (r75),
  within the 15% limit but over the first revision's 11% aim, since its
  ungated tree spans a taller field (2.614 mW in idle against 1.838 mW on
  r71); the second lane adds little to full load (specification, section
  14.6).
- The lanes share the central channel beside rows 3 to 5 in the placement
  of r75, and about a fifth of their registers stand beside row 3 rather
  than in their own columns (specification, section 14.4). The region
  limit and timing are met with that placement.
- The derivative's die area joins its locked limits at their next review;
  until then the floorplan check holds it to the specification's 4,419,000
  um2.
- One mutant of the two-lane bench survives (an inverted load condition
  of lane 1's `merged_c`), which no test reaches by the reasoning in
  `doc/verification.rst`, section 6; it is not proved.
- Idle standard-cell power is 11.86% of full load (r71), within the 15%
  limit but over the 11% that release 1.1 aimed at, by 0.34 mW. Most of the
  rest is the clock power of the 646 ungated registers, whose tree spans
  the block; three changes to that tree were tried (run record r71,
  section 5).
- The `reg_clk` tree is no longer delayed to `clk`'s mean, so a capture
  cycle with one tester clock on both ports must mask the register port's
  crossings (specification, section 11). Capture is not a sign-off mode
  and is not simulated.
- A single equivalence job of a routed netlist against the RTL ends
  undecided (`make equivalence-eco-direct`, after 1,273 s on layout r66 of
  release 1.0.1, not tried on r72 or r76), so the routed netlists are proven
  through the chain, whose routed links read clock gates as enables
  (`doc/verification.rst`, section 5.3).
- The locked `cells = 78000` is read by sign-off as the plan, with a bar
  of 1.5 times it, where its comment calls it a ceiling of twice the
  planned 39,000. The design is under it either way.

## Use

The test command, which CI runs on every landing, is:

    make ci

It checks the model and its generated files, runs the unit testbenches
(`make unit`) and their planted faults, runs the formal proofs of the
two-lane mutant that no test reaches (`make formal`, about 10 s) and their
planted faults (`make formal-faults`), checks the fault input check on
its two cases, runs `signoff run --only
lock,design,bench,coverage,mutants` for both configurations, takes the flow
of each configuration through global placement with its floorplan and
scan checks and their planted faults, proves each placed netlist
equivalent to the RTL, and runs `signoff run --early` on each placed DEF.
CI took 921 s from a clean clone of commit `ce10849` with an empty
`HOME`, beside a release run, before the formal proofs were added.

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
GDS), runs the whole sign-off of each of the four with `--record`, and the
project's own checks on each layout: equivalence with the RTL, clock
insertion delay and balance, scan shift, unknown outputs after reset and
idle power, and for the ECO revisions also their constraint and cell count
checks. It took 7,295 s from a fresh clone (run r78, with release runs
beside it), most of it in the sign-off runs. `make signoff-design DESIGN=...` runs one
configuration. The planted faults of these checks are registered with the
sign-off run (`[[fault]]`), and `make check-faults` and `make
check-eco-faults` run them by hand. `make handoff` then writes the
hand-off views of every layout (GDS, LEF, Liberty and SPEF by corner,
netlist, constraints by mode) into `handoff` and `eco/handoff` under each
build folder. Each stage keeps a database, and runs again only when the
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
