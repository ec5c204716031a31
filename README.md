# Partinico-PM

Partinico-PM is the digital core of a multi-channel phasemeter for the optical benches of a space gravitational-wave interferometer.
Each tracking lane follows two heterodyne beat notes with digital phase-locked loops, an FFT acquisition engine finds each tone before lock, and a shared decimator brings the residual phase and frequency of every channel down to 1 kS/s.
Time-stamped 64-bit records leave through a FIFO that an APB host reads.
The block is a hard macro on IHP SG13G2 at 150 MHz, built in two levels: the top `partinico_pm` with the acquisition engine, the decimator, the record FIFO, APB, control and all 11 SRAMs, and the hardened `tracking_lane`, placed `LANES` times.
`LANES` is 3 (six channels), the size chosen at the first synthesis.

![Placed top level](doc/images/partinico_pm.png)

## Status

Both levels give SIGNOFF PASS from the `signoff` command on the layouts built from commit ca858f7 (run record "Sign-off of both levels at RTL freeze").
The design is **not yet signed off as a whole**, because one of the project's own checks misses: the starting utilization is 57.5% against the specification's 62%, since cores sized for 62% and 60.8% did not route clean with timing met (run record "RTL freeze and outline").
The miss stands in `signoff/pending` with its figure and cause.
RTL freeze is declared at commit ba7ac16.
`LANES` is 3, so the block has six channels where the requirements name twelve: the lane came out at 33,225 cells, 2.8 times its estimate, and three lanes is the size nearest the 104,000-cell target (specification, Design, section 3 "The LANES parameter").

## Targets and results

The figures below come from the full sign-off runs with `--record` on the layouts built from commit ca858f7 (lane run finished 01:39 UTC, top run 01:56 UTC), and from the project's own checks on the same layouts.
The slow corner is 1.08 V, 125 C, with 5% OCV and the locked uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core 150 MHz and pclk 50 MHz, setup, slow corner, func | slack >= 0 | top +0.105 ns, lane +0.345 ns | sign-off slack |
| Scan shift 25 MHz, setup, shift mode | slack >= 0 | top +0.888 ns, lane +16.8 ns | sign-off slack |
| Hold, slow and fast corners, both modes | slack >= 0 | top +0.091 ns, lane +0.031 ns (fast) | sign-off slack |
| Port budgets, uncertainty, derates, drivers, loads | as the specification | met | sign-off sdc, constrained |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Flat setup and hold across both levels | slack >= 0 | setup +0.178 ns, hold +0.028 ns | `make flat-timing` (layout of 23:45 UTC) |
| Core clock insertion, flat | <= 3.0 ns | 2.310 ns | `make flat-clock` |
| Core clock skew, flat | <= 0.6 ns | 0.347 ns | `make flat-clock` |
| Lane pin to register / lane skew | <= 1.4 / 0.25 ns | 1.283 / 0.132 ns | `make flat-clock` |
| Idle power against full-load cell power | <= 15% | 11.49% (estimate: typical corner, SRAMs left out) | `make idle-power` |
| Static IR drop, top / lane | <= 2% / 1% | 0.15% / 0.10% | sign-off ir |
| Samples per lane per cycle, sustained | >= 1.0 | 1.0 | testbench workload |
| Acquisition, capture start to seeded NCO | <= 8,000 cycles | 5,398 | testbench, largest run |
| Loop latency, sample register to frequency | <= 12 cycles | 8 | `make loop-latency` |
| No control output unknown after reset | 0 | 0 | `make four-state` |
| Scan shift through every chain | all chains | 2 lane, 10 top chains pass | `make scan-sim` |
| DRC, LVS, antennas, router violations | none | none | sign-off drc, lvs, antenna, routing |
| Coverage, lines / branches | >= 90% | top 99.0 / 98.0%, lane 100 / 100% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 93 / 85%, lane 97 / 90% | sign-off mutants |
| Size | about 104,000 cells | 134,342 logic cells over both levels at `LANES` = 3 (missed: the lane is 2.8 times its estimate) | sign-off levels |
| Starting utilization | 62% | 57.5% (missed, see `signoff/pending`) | `make utilization` |

## Building and testing

The test command is:

```
make ci
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels, synthesis, the equivalence proofs, the flow at full size through detailed routing at both levels, the early sign-off of each placed level, the floorplan check and the scan shift simulation.
`.ci/run` installs what is missing and calls it.
`make signoff` rebuilds both levels from a clean checkout to GDS, runs the full sign-off of the lane and then of the top, and runs the project's own checks (`make checks`, `make flat-timing`, `make flat-clock`, `make scan-sim`).
`make views` writes the hand-off views of the top (GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC by mode).

The project needs the installed `signoff` command, OpenROAD-flow-scripts and the IHP SG13G2 kit.
Synthesis, layout, simulation and the equivalence check run on the tools named in `tools/README.rst`, which lists their versions and which tool runs each step.
Only a SIGNOFF PASS from the `signoff` command counts as signed off.

## Contents

| Path | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, vector generators and vectors, unit benches, scan and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level (floorplan, grid, scan, clock tree, repair, routing) |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
