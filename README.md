# Sorsogon-ACQ

Sorsogon-ACQ is the FFT acquisition engine of a LEO navigation receiver. It
captures 4-bit complex samples at 20.46 Msps in coherent intervals of eight
256-sample blocks, correlates each block with the code spectrum through a
256-point transform with block floating point, corrects range migration with
a keystone resampler, and accumulates code-phase by Doppler power surfaces for
one Doppler-rate hypothesis (`LANES = 1`). Peaks leave on a 32-bit valid/ready
result bus. The block is hardened flat as `sorsogon_acq` in sky130 (sky130hd
cells and the kit's SRAM macros) at 81.84 MHz.

![Routed layout, run r41](runs/r41_final.png)

The block passes the whole sign-off run (`SIGNOFF PASS`, 29 checks, both
modes, three corners) on layout r41. One target of the specification is
missed, the clock insertion delay; it stands in `signoff/pending`. The
flow's own aim of 0.10 ns on the SRAM address and mask pins is met on
layout r54 (0.084 ns at ss_100C_1v60), which has had only the electrical
and slack checks of sign-off. The RTL is frozen at commit
`c0c471f` (specification, section 13); after freeze an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The targets of the specification are listed against the measured results in
the following table, with the run that gave each figure. Runs are recorded in
`runs/` (`runs/runs.rst` lists them; `runs/r41_signoff.rst` holds excerpts of
the sign-off reports).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | r41 |
| Main clock, setup | 81.84 MHz (12.218 ns), 370 ps uncertainty | +0.577 ns at ss_100C_1v60 | r41 |
| Hold, every mode and corner | no negative slack | +0.117 ns at ff_n40C_1v95 | r41 |
| Recovery of the resets | no negative slack | +2.697 ns at ss_100C_1v60 | r41 |
| Search of one interval | at most 8,192 cycles | 5,208 cycles | bench workload |
| Cells | about 39,000 planned, 78,000 ceiling | 52,786 synthesized (`LANES = 1`) | r41 |
| Outline | 3:2 at 45% utilization | core 1,528 x 2,293 um, 43.80% at placement, 45.55% routed | r38, r41 |
| Region density before the tree | at most 60% | 58.4% | r38 |
| Clock insertion delay | at most 3.5 ns | 4.241 ns (missed) | r41 |
| Port registers around the mean arrival | within 300 ps | 0.068 ns | r41 |
| Static IR drop | at most 3% a rail | 0.042% | r41 |
| Idle standard-cell power | at most 15% of full load | 14.22% | r41 |
| Power at full load | no limit | 99.6 mW at tt_025C_1v80 | r41 |
| Line and branch coverage | at least 90% | 98.9% and 98.4% | r41 |
| DRC, LVS, antenna | clean | clean | r41 |

## Use

The test command, which CI runs on every landing, is:

    make ci

It checks the model and its generated files, runs the unit testbenches
(`make unit`) and their planted faults, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
with its floorplan and scan checks and their planted faults, proves the
placed netlist equivalent to the RTL, and runs `signoff run --early` on the
placed DEF.

`make signoff` rebuilds every result from a clean checkout (synthesis,
floorplan, placement, clock tree, routing, the antenna and npc.2 stages,
GDS), runs the whole sign-off with `--record`, and then the project's own
checks: clock insertion delay, scan shift, unknown outputs after reset and
idle power. It takes about 35 minutes, most of it in the sign-off DRC.
`make check-faults` then runs those gate-level checks on planted faults,
each of which must fail (about 5 minutes).
`make handoff` then writes the hand-off views (GDS, LEF, Liberty and SPEF by
corner, netlist, constraints by mode) into `build/flow/handoff`. Each stage
keeps a database under `build/flow`, and runs again only when the content of
its inputs changes.

The ECO revision, which moves the result bus to the north edge at the
budgets of the specification's section 12, is a stage on the first
revision's final database. `make eco` builds it into `build/flow/eco`,
`make signoff-eco` runs its own sign-off configuration
(`signoff/sorsogon_acq_eco.toml`) with its constraint, cell and
equivalence checks, `make check-eco-faults` runs those checks on planted
faults, and `make handoff-eco` writes its hand-off views into
`build/flow/eco/handoff`.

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
