# Sorsogon-ACQ

Sorsogon-ACQ is the FFT acquisition engine of a LEO navigation receiver. It
captures 4-bit complex samples at 20.46 Msps in coherent intervals of eight
256-sample blocks, correlates each block with the code spectrum through a
256-point transform with block floating point, corrects range migration with
a keystone resampler, and accumulates code-phase by Doppler power surfaces for
one Doppler-rate hypothesis (`LANES = 1`). Peaks leave on a 32-bit valid/ready
result bus. The block is hardened flat as `sorsogon_acq` in sky130 (sky130hd
cells and the kit's SRAM macros) at 81.84 MHz.

![Routed layout, run r71](runs/r71_final.png)

The first revision passes the whole sign-off run (`SIGNOFF PASS`, 31
checks, both modes, three corners) on layout r71, at the 45% outline of RTL
freeze, and every project check passes on it: clock insertion delay, group
and port register balance, scan shift, unknown outputs after reset and idle
power. The ECO revision, with the result bus on the north edge at its own
budgets, is applied to r71 and passes its sign-off configuration on layout
r72, and every project check passes on it too, its equivalence with the RTL
included, which a chain of three equivalence jobs proves. Run r73 rebuilt
both layouts from a fresh clone at commit `7a5f95b`, with `make signoff`,
and both configurations passed their release runs (`signoff run
--release`) on that build, so this README declares release 1.1. The figures
below were made on layouts r71 and r72, and r73 repeated each exactly.
Release 1.1 redesigns the clock distribution (specification, section 9):
the latest clock pin now arrives at 3.003 ns against 3.416 ns, within the
plan's 3.2 ns, and idle power fell from 13.67% to 11.86% of full load. The
layout of release 1.0.1 (r65 and r66) can still be rebuilt from commit
`8d8ca3c`. Nothing stands in a pending list. The RTL is frozen at commit
`c0c471f` (specification, section 13); after freeze an RTL change needs a
reason from a report, a review or a failing test. The tools' versions and
the step that each runs are in `tools/README.rst`.

## Targets and results

The targets of the specification are listed against the measured results in
the following table, with the run that gave each figure. Runs are recorded in
`runs/` (`runs/runs.rst` lists them; `runs/r57_closure.rst`,
`runs/r71_clock_distribution.rst` and `runs/r73_fresh_clone.rst` hold
excerpts of the reports).

| Target | Limit | First revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks, 32 in the release run (faults 12 of 12) | r71, r73 | `SIGNOFF PASS`, 31 checks, 32 in the release run (faults 5 of 5) | r72, r73 |
| Equivalence with the RTL | proven | chain of two jobs | r71 | chain of three jobs | r72 |
| Main clock, setup | 81.84 MHz (12.218 ns), 370 ps uncertainty | +0.934 ns at ss_100C_1v60 | r71 | +0.934 ns | r72 |
| Hold, every mode and corner | no negative slack | +0.145 ns at ff_n40C_1v95 | r71 | +0.145 ns | r72 |
| Port budgets | samples 40%, result 45%, registers 45% (ECO: samples 50%, result 55%) | met in the slack check | r71 | met in the slack check | r72 |
| Search of one interval | at most 8,192 cycles | 5,208 cycles | bench workload | same RTL | |
| Cells | about 39,000 planned, 78,000 ceiling | 52,497 synthesized (`LANES = 1`) | r71 | 34 touched, at most 1,574 | r72 |
| Outline | 3:2 at 45%, die at most 3,543,000 um2 | die 1,540.08 x 2,299.76 um, 3,541,814 um2 | r71 | frozen | r72 |
| Region density before the tree | at most 60% | 57.6% | r63 | frozen | |
| Clock insertion delay | at most 3.5 ns at ss_100C_1v60, 3.2 ns planned | 3.003 ns | r71 | 3.003 ns | r72 |
| Group means and port registers | within 300 ps | 0.147 ns and 0.124 ns | r71 | 0.147 ns and 0.124 ns | r72 |
| SRAM address and mask pin slew | 0.10 ns (flow's aim) | 0.084 ns | r54 | | |
| Static IR drop | at most 3% a rail | 0.04% | r71 | 0.04% | r72 |
| Idle standard-cell power | at most 15% of full load, 11% planned | 11.86% (4.730 of 39.879 mW) | r71 | 11.86% | r72 |
| Power at full load | no limit | 98.9 mW at tt_025C_1v80 | r71 | 98.9 mW | r72 |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | r65 | same RTL and bench | |
| DRC, LVS, antenna | clean | clean | r71 | clean | r72 |

Figures that rest on the SRAM views are estimates, because those views are
typical only. The sign-off DRC does not check density. Every figure of the
table was made again by run r73 from a fresh clone, and none moved.

The following items are still open. None of them fails a check.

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
  release 1.0.1, not tried on r72), so the routed netlists are proven
  through the chain, whose routed links read clock gates as enables
  (`doc/verification.rst`, section 5.3).
- The locked `cells = 78000` is read by sign-off as the plan, with a bar
  of 1.5 times it, where its comment calls it a ceiling of twice the
  planned 39,000. The design is under it either way.

## Use

The test command, which CI runs on every landing, is:

    make ci

It checks the model and its generated files, runs the unit testbenches
(`make unit`) and their planted faults, checks the fault input check on
its two cases, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
with its floorplan and scan checks and their planted faults, proves the
placed netlist equivalent to the RTL, and runs `signoff run --early` on the
placed DEF.

`make signoff` rebuilds every result of both revisions from a clean
checkout (synthesis, floorplan, placement, clock tree, routing, the repair
on routes, GDS, then the ECO stage and its GDS), runs the whole sign-off of
each revision with `--record`, and the project's own checks on each layout:
equivalence with the RTL, clock insertion delay and balance, scan shift,
unknown outputs after reset and idle power, and for the ECO revision also
its constraint and cell count checks. It took 55 minutes from a fresh clone
(run r73), most of it in the two sign-off runs. The planted faults of these checks are registered with the
sign-off run (`[[fault]]`), and `make check-faults` and `make
check-eco-faults` run them by hand. `make handoff` then writes the hand-off
views of both revisions (GDS, LEF, Liberty and SPEF by corner, netlist,
constraints by mode) into `build/flow/handoff` and `build/flow/eco/handoff`.
Each stage keeps a database under `build/flow`, and runs again only when
the content of its inputs changes.

The ECO revision moves the result bus to the north edge at the budgets of
the specification's section 12. It is a stage on the first revision's
final database (`make eco`, into `build/flow/eco`), with its own
constraints (`constraints/eco`) and sign-off configuration
(`signoff/sorsogon_acq_eco.toml`).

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
