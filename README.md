# Partinico-PM

Partinico-PM is the digital core of a multi-channel phasemeter for the optical benches of a space gravitational-wave interferometer.
Each tracking lane follows two heterodyne beat notes with digital phase-locked loops, an FFT acquisition engine finds each tone before lock, and a shared decimator brings the residual phase and frequency of every channel down to 1 kS/s.
Time-stamped 64-bit records leave through a FIFO that an APB host reads.
The block is a hard macro on IHP SG13G2 at 150 MHz, built in two levels: the top `partinico_pm` with the acquisition engine, the decimator, the record FIFO, APB, control and all 11 SRAMs, and the hardened `tracking_lane`, placed `LANES` times.
`LANES` is 3 (six channels), the size chosen at the first synthesis.

![Placed top level](doc/images/partinico_pm.png)

## Status

Release 1.0 (runs 23 and 24 of `runs/README.rst`, run record "Release 1.0") passed the release runs of the sign-off command at both levels.
Release 1.1 adds port buffers at their pins, spare cell clusters, metal and active fill with the kit's density rules, netlists that hold the antenna diodes and spares, and the fast-corner supply current (run record "Release 1.1").
It is **not signed off as a whole**: the top's release run fails on one item that stays open, the kit's global TopMetal2 minimum.
The lane's layout is that of commit 1c04324 and the top's that of commit b78f740, which repairs the top's setup with 0.5 ns in hand so that timing keeps its slack with the fill; a clean checkout of a61afcd rebuilt both DEFs, the filled GDS and the views byte for byte.
The lane gave SIGNOFF PASS with `--record` and SIGNOFF PASS in its release run; its density rules, run apart (`signoff/tracking_lane_density.toml`), leave open only TM1.c and TM2.c.
The top gave SIGNOFF OPEN with `--record`, with only TM2.c open, and its release run gave SIGNOFF FAIL on that item alone (31 checks passed).
The kit's global TopMetal minimums hold each level to layers that it leaves to the level above (TopMetal2 to the chip, the lane's TopMetal1 to the top), so they stay in `signoff/pending` with reasons that start with `tool:`, and `make views-check` holds the abstract and layout to nothing on TopMetal2 in their place.
The read-back of the hand-off views agrees with flat timing within 21 ps at both corners (tolerance 50 ps).
The outline is the specification's: 62.1% starting utilization in a 3:2 die of 2,818.08 x 1,878.66 um (5.294 mm2, within the 5.3 mm2 goal).
RTL freeze is declared at commit ba7ac16.
`LANES` is 3, so the block has six channels where the requirements name twelve: the lane came out at 33,225 cells, 2.8 times its estimate, and three lanes is the size nearest the 104,000-cell target (specification, Design, section 3 "The LANES parameter").

## Targets and results

The figures below come from the sign-off record runs of the lane of commit 1c04324 and the top of commit b78f740 (runs 38 and 43 of `runs/README.rst`, run record "Release 1.1") and the project's own checks on those layouts at commit a61afcd.
The slow corner is 1.08 V, 125 C, with 5% OCV and the locked uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core 150 MHz and pclk 50 MHz, setup, slow corner, func | slack >= 0 | top +0.224 ns, lane +0.538 ns | sign-off slack |
| Scan shift 25 MHz, setup, shift mode | slack >= 0 | top +0.786 ns, lane +16.76 ns | sign-off slack |
| Hold, slow and fast corners, both modes | slack >= 0 | top +0.067 ns, lane +0.074 ns (fast) | sign-off slack |
| Port budgets, uncertainty, derates, drivers, loads | as the specification | met | sign-off sdc, constrained |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Flat setup across both levels, slow, func / shift | slack >= 0.060 ns (covers the fill's measured 50 ps) | +0.203 / +0.825 ns | `make flat-timing` |
| Flat hold across both levels, fast and slow, func / shift | slack >= 0.017 ns (covers the fill's measured 9 ps) | +0.050 / +0.050 ns (fast), +0.233 ns (slow), on netlists with antenna diodes | `make flat-timing` |
| Timing with the fill as grounded metal, sign-off's capacitance spread | slack >= 0 | lane alone +0.024 ns setup, +0.060 ns hold; flat +0.019 ns setup, +0.044 ns hold (fast) | `make fill-timing` |
| Core clock insertion, flat | <= 3.0 ns | 2.129 ns | `make flat-clock` |
| Core clock skew, flat | <= 0.6 ns | 0.420 ns | `make flat-clock` |
| Lane pin to register / lane skew | <= 1.4 / 0.25 ns | 1.202 / 0.093 ns | `make flat-clock` |
| Idle power against full-load cell power, slow corner | <= 15% | 11.36% (estimate: zero-delay activity, SRAMs left out) | `make idle-power` |
| Static IR drop, top VDD / VSS, slow corner | <= 2% | 0.170% / 0.103% | sign-off ir |
| Power on the workload, block, slow / fast corner | none (the chip sizes its grid) | 200.9 / 297.8 mW, 225.6 mA per rail at the fast corner | sign-off power; `make fast-power` |
| Supply grid current density, fast corner, both levels | kit's DC limits | worst segment 38.7% of its limit (top Metal5); temperature and via unit of the limits unconfirmed | `make current-density` |
| Samples per lane per cycle, sustained | >= 1.0 | 1.0 | testbench workload |
| Acquisition, capture start to seeded NCO | <= 8,000 cycles | 5,398 | testbench, largest run |
| Loop latency, sample register to frequency | <= 12 cycles | 8 | `make loop-latency` |
| No control output unknown after reset | 0 | 0 | `make four-state` |
| Scan shift through every chain | all chains | 2 lane, 10 top chains pass | `make scan-sim` |
| DRC, LVS, antennas, router violations | none | none, but for the kit's global TopMetal minimums (TM1.c at the lane, TM2.c at both levels), listed in `signoff/pending` | sign-off drc, lvs, antenna, routing |
| Antennas across the lane edge, stricter deck | ratio <= 220 | 0 gates flagged on the filled GDS of release 1.1 | `make antenna-strict` |
| Coverage, lines / branches | >= 90% | top 99.0 / 98.0%, lane 100 / 100% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 96.7 / 90%, lane 96.7 / 100% (95% by the top-level testbench alone, which is what counts at a release) | sign-off mutants |
| Size | about 104,000 cells | 134,342 logic cells over both levels at `LANES` = 3 (missed: the lane is 2.8 times its estimate) | sign-off levels |
| Starting utilization | 62% | 62.08% | `make utilization` |
| Die area | <= 5,300,000 um2 | 5,294,214 um2 | sign-off goals |
| Hand-off views against flat timing | 50 ps | 21 ps slow, 17 ps fast | `make views-check` |

## Building and testing

The test command is:

```
make ci
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels, synthesis, the equivalence proofs, the flow at full size through detailed routing at both levels, the early sign-off of each placed level, the floorplan check and the scan shift simulation.
`.ci/run` installs what is missing and calls it.
`make signoff` rebuilds both levels from a clean checkout to GDS and the hand-off views, runs the full sign-off of the lane, the lane's density rules (`signoff/tracking_lane_density.toml`) and then the full sign-off of the top, and runs the project's own checks (`make checks`, `make flat-timing`, `make flat-clock`, `make scan-sim`, `make views-check`, `make antenna-strict`, `make current-density`, which runs the fast-corner power of `make fast-power` first, and `make fill-timing`); `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make views` writes the hand-off views of the top (GDS, LEF, Liberty at slow, typical and fast, netlists with every cell that has a signal pin, SPEF, and SDC by mode and corner), and `views/` holds the committed abstract and Liberty views that sign-off compares with them.
The integration notes (`doc/integration.rst`) give the chip owner the pins, clocks, budgets, resets, supplies and open items.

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
| `views/` | hand-off abstract and Liberty views of the top, written by `make views` |
| `runs/` | table of runs and a record of each run that decided something |
