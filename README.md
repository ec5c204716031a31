# Partinico-PM

Partinico-PM is the digital core of a multi-channel phasemeter for the optical benches of a space gravitational-wave interferometer.
Each tracking lane follows two heterodyne beat notes with digital phase-locked loops, an FFT acquisition engine finds each tone before lock, and a shared decimator brings the residual phase and frequency of every channel down to 1 kS/s.
Time-stamped 64-bit records leave through a FIFO that an APB host reads.
The block is a hard macro on IHP SG13G2 at 150 MHz, built in two levels: the top `partinico_pm` with the acquisition engine, the decimator, the record FIFO, APB, control and all 11 SRAMs, and the hardened `tracking_lane`, placed `LANES` times.
`LANES` is 3 (six channels), the size chosen at the first synthesis.

![Routed top level of release 1.2](doc/images/partinico_pm.png)

## Status

Release 1.2 (run record "Release 1.2", runs 45 to 53 of `runs/README.rst`) closes both levels on one standard-cell Liberty, the kit's own revision 0.1.4, which synthesis, the flow's repair, sign-off, the own checks and the hand-off views all read; up to release 1.1 the flow and sign-off read the platform's copy, revision 0.1.3.
A clean checkout of commit a4d647e rebuilt both levels, the filled GDS and the views, and the committed views equal the rebuilt ones; the sign-off runs were made in that checkout at commit 6e1a7ac, which changed no input of the build.
The lane and the top each gave SIGNOFF PASS with `--record` and SIGNOFF PASS in their release runs (lane 21:40, top 21:58 UTC, 2026-12-24), so both levels of release 1.2 are signed off; what stays open is the pair of density rows below and the channel count.
The kit's density rules run apart from each level's sign-off, on the same filled GDS, in `signoff/tracking_lane_density.toml` and `signoff/partinico_pm_density.toml` (`--only drc`).
Every density rule passes at both levels but the kit's global TopMetal minimums, which hold a level to layers that it leaves to the level above: TM1.c and TM2.c at the lane, whose TopMetal1 belongs to the top, and TM2.c at the top, whose TopMetal2 is left free for the chip.
They stay in `signoff/pending` with reasons that start with `tool:`, since the sign-off command cannot leave a layer to the parent level, and `make views-check` holds the abstract and the GDS of both levels to nothing on TopMetal2 in their place; the chip must bring TopMetal2 over the block to 25% (integration notes, section 7).
The kit's extra DRC rules, which the top's sign-off leaves out as at a release of over 10,000 cells, ran once on the top's filled GDS of this release in `signoff/partinico_pm_extra.toml` and passed, with no marker, in 27 minutes; the lanes inside it are taken from the lane's record run, which runs the extra rules itself.
The outline is the specification's: 62.1% starting utilization in a 3:2 die of 2,818.08 x 1,878.66 um (5.294 mm2, within the 5.3 mm2 goal).
RTL freeze is declared at commit ba7ac16.
`LANES` is 3, so the block has six channels where the requirements name twelve: the lane came out at 33,225 cells, 2.8 times its estimate, and three lanes is the size nearest the 104,000-cell target (specification, Design, section 3 "The LANES parameter").
The 12-channel derivative `partinico_pm12` has its locked limits in `signoff/` and is not yet built.

## Targets and results

The figures below come from the sign-off record runs of both levels in a clean checkout of commit a4d647e, run at commit 6e1a7ac (runs 47 and 49 of `runs/README.rst`, run record "Release 1.2"), and from the project's own checks run in the same checkout on the same layouts.
Every figure rests on the kit's standard-cell Liberty, revision 0.1.4.
The slow corner is 1.08 V, 125 C, with 5% OCV and the locked uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core 150 MHz and pclk 50 MHz, setup, slow corner, func | slack >= 0 | top +0.182 ns, lane +0.362 ns | sign-off slack |
| Scan shift 25 MHz, setup, shift mode | slack >= 0 | top +0.799 ns, lane +16.81 ns | sign-off slack |
| Hold, slow and fast corners, both modes | slack >= 0 | top +0.080 ns, lane +0.073 ns (fast) | sign-off slack |
| Port budgets, uncertainty, derates, drivers, loads | as the specification | met | sign-off sdc, constrained |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Flat setup across both levels on sign-off's parasitics, slow, func / shift | slack >= 0.060 ns (covers the fill's measured 40 ps) | +0.182 / +0.799 ns | `make flat-timing` |
| Flat hold across both levels on sign-off's parasitics, fast and slow, func / shift | slack >= 0.017 ns | +0.080 / +0.080 ns (fast), +0.303 ns (slow) | `make flat-timing` |
| Timing with the fill as grounded metal, sign-off's capacitance spread | slack >= 0 | lane alone +0.297 ns setup, +0.075 ns hold (fast); flat +0.142 ns setup, +0.088 ns hold (fast); fill cost 40 ps flat, 65 ps in the lane | `make fill-timing` |
| Core clock insertion, flat | <= 3.0 ns | 2.432 ns | `make flat-clock` |
| Core clock skew, flat | <= 0.6 ns | 0.478 ns | `make flat-clock` |
| Lane pin to register / lane skew | <= 1.4 / 0.25 ns | 1.172 / 0.129 ns | `make flat-clock` |
| Idle power against full-load cell power, slow corner | <= 15% | 11.40% (estimate: zero-delay activity, SRAMs left out) | `make idle-power` |
| Static IR drop, top VDD / VSS, slow corner | <= 2% | 0.173% / 0.105% | sign-off ir |
| Power on the workload, block, slow / fast corner | none (the chip sizes its grid) | 204.7 / 305.4 mW, 231.4 mA per rail at the fast corner | sign-off power; `make fast-power` |
| Supply grid current density, fast corner, both levels | kit's DC limits | worst segment 39.75% of its limit (top Metal5); temperature and via unit of the limits unconfirmed | `make current-density` |
| Samples per lane per cycle, sustained | >= 1.0 | 1.0 | testbench workload |
| Acquisition, capture start to seeded NCO | <= 8,000 cycles | 5,398 | testbench, largest run |
| Loop latency, sample register to frequency | <= 12 cycles | 8 | `make loop-latency` |
| No control output unknown after reset | 0 | 0 | `make four-state` |
| Scan shift through every chain | all chains | 2 lane, 10 top chains pass | `make scan-sim` |
| DRC, LVS, antennas, router violations | none | none | sign-off drc, lvs, antenna, routing |
| Density rules, run apart on the filled GDS | none | none but the kit's global TopMetal minimums (TM1.c and TM2.c at the lane, TM2.c at the top), listed in `signoff/pending` | `signoff/*_density.toml`, `--only drc` |
| Kit's extra DRC rules on the top's filled GDS, once a release | none | none, in 27 minutes (lanes from the lane's own run, which includes them) | `signoff/partinico_pm_extra.toml`, `--only drc` |
| Antennas across the lane edge, stricter deck | ratio <= 220 | 0 gates flagged on the filled GDS of release 1.2 | `make antenna-strict` |
| Nothing on TopMetal2 or TopVia2, abstract and GDS of both levels | 0 shapes | 0 | `make views-check` |
| Coverage, lines / branches | >= 90% | top 99.0 / 98.0%, lane 100 / 100% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 96.7 / 90%, lane 96.7 / 100% (95% by the top-level testbench alone, which is what counts at a release) | sign-off mutants |
| Size | about 104,000 cells | 134,342 logic cells over both levels at `LANES` = 3 (missed: the lane is 2.8 times its estimate) | sign-off levels |
| Starting utilization | 62% | 62.08% | `make utilization` |
| Die area | <= 5,300,000 um2 | 5,294,214 um2 | sign-off goals |
| Hand-off views against flat timing | 50 ps | 19 ps slow, 15 ps fast | `make views-check` |

## Building and testing

The test command is:

```
make ci
```

It runs the sign-off command's lock, design, bench and mutant checks at both levels, synthesis, the equivalence proofs, the flow at full size through detailed routing at both levels, the early sign-off of each placed level, the floorplan check and the scan shift simulation.
`.ci/run` installs what is missing and calls it.
`make signoff` rebuilds both levels from a clean checkout to GDS and the hand-off views, runs the full sign-off of the lane, the lane's density rules (`signoff/tracking_lane_density.toml`), the full sign-off of the top and the top's density rules (`signoff/partinico_pm_density.toml`), and then the project's own checks (`make checks`, `make flat-timing`, `make flat-clock`, `make scan-sim`, `make views-check`, `make antenna-strict`, `make current-density`, which runs the fast-corner power of `make fast-power` first, and `make fill-timing`); `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
Flat timing, flat clock and fill timing read the netlists and parasitics of the sign-off runs in `build/signoff/tracking_lane` and `build/signoff/partinico_pm`, and refuse runs that read another routed DEF than the one built.
The kit's extra DRC rules at the top run apart, once a release: `signoff run signoff/partinico_pm_extra.toml --only drc --out build/signoff/partinico_pm_extra`.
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
