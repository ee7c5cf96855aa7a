# Sorsogon-ACQ

Sorsogon-ACQ is the FFT acquisition engine of a LEO navigation receiver. It
captures 4-bit complex samples at 20.46 Msps in coherent intervals of eight
256-sample blocks, correlates each block with the code spectrum through a
256-point transform with block floating point, corrects range migration with
a keystone resampler, and accumulates code-phase by Doppler power surfaces for
one Doppler-rate hypothesis (`LANES = 1`). Peaks leave on a 32-bit valid/ready
result bus. The block is hardened flat as `sorsogon_acq` in sky130 (sky130hd
cells and the kit's SRAM macros) at 81.84 MHz.

![Placed layout](runs/r04_place.png)

The block is **not signed off**. Open items stand in `signoff/pending`.

## Targets and results

The targets of the specification are listed against the measured results in
the following table, with the run that gave each figure. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock | 81.84 MHz (12.218 ns) | placed WNS -0.408 ns | r04 |
| Search of one interval | at most 8,192 cycles | 5,208 cycles | bench workload |
| Cells | about 39,000 planned, 78,000 ceiling | 53,956 | r02 |
| Outline | 3:2 at 45% utilization | 1,528 x 2,293 um, 44.07% | r04 |
| Region density before the tree | at most 60% | 56.9% | r04 |
| Clock insertion delay | at most 3.5 ns | not measured | |
| Static IR drop | at most 3% a rail | not measured | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Setup and hold, every mode and corner | no negative slack | not measured | |

## Use

The test command, which CI runs on every landing, is:

    make ci

It checks the model and its generated files, runs `signoff run --only
lock,design,bench`, takes the flow through global placement with its
floorplan and scan checks, and runs `signoff run --early` on the placed DEF.
The layout stages are `make synth`, `make floorplan`, `make global-place` and
`make place`, each saving a database under `build/flow`.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD,
KLayout, Verilator, Python 3 and Tcl. Synthesis, the router, the simulator and
the equivalence checker are named, with their versions and the steps that
each runs, in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, floorplan
- `doc/interface.rst`: ports, registers, records and reset outcomes
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: the table of runs
