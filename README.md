# Partinico-PM

Partinico-PM is the digital core of a multi-channel phasemeter for the optical benches of a space gravitational-wave interferometer.
Each tracking lane follows two heterodyne beat notes with digital phase-locked loops, an FFT acquisition engine finds each tone before lock, and a shared decimator brings the residual phase and frequency of every channel down to 1 kS/s.
Time-stamped 64-bit records leave through a FIFO that an APB host reads.
The block is a hard macro on IHP SG13G2 at 150 MHz, built in two levels: a top with the acquisition engine, the decimator, the record FIFO, APB, control and all 11 SRAMs, and the hardened `tracking_lane`, placed `LANES` times.
It comes in two sizes from the same frozen RTL, each with a hardening of the lane of its own:

| Product | Lanes | Channels | Die | Top-level cells |
|---|---|---|---|---|
| `partinico_pm`, the 6-channel block, lane `tracking_lane` (1,335.36 x 585.90 um) | 3 | 6 | 2,818.08 x 1,878.66 um (5.294 mm2, 3:2) | 37,628 synthesized |
| `partinico_pm12`, the 12-channel derivative, lane `tracking_lane_pm12` (1,412.16 x 517.86 um) | 6 | 12 | 3,469.92 x 2,313.36 um (8.027 mm2, 3:2) | 39,890 synthesized |

![Routed 6-channel block of release 4.0](doc/images/partinico_pm.png)

The routed derivative is pictured in `doc/images/partinico_pm12.png`.

## Status

Release 4.0 (run record "Release 4.0") changes the RTL for two faults found at the ports and lays all four levels out again on release 3.0's flow.
A lane start took the words that it cleared in the loop pipeline as channel 0 data, which rewrote channel 0's frequency word without its proportional part and wrote the angle of a zero vector as its first residual; a live flag now runs through those stages beside the channel (tracking lane chapter, section 4).
A core reset during a coefficient or twiddle write could write another word, because the registers on those memories' ports were cleared between clock edges; the acquisition engine and the decimator now take a reset that is asserted on a `clk_core` edge, and their memory port registers a synchronous reset (front end, control and records chapter, section 7.1).
Commit 49958df holds both mends, and it is the only change to the RTL since the freeze at ba7ac16.
All four levels are signed off: in a clean checkout of commit 4660ba7 each gave SIGNOFF PASS with `--record` (`tracking_lane`, `partinico_pm`, `tracking_lane_pm12`, `partinico_pm12`), and the release runs gave SIGNOFF PASS at all four levels (run record "Release 4.0", section 4).
Two own checks miss: `make flat-clock` at the 6-channel top, where the clock pins of two FFT bank memories stand 0.165 and 0.113 ns after their earliest read flip-flops at the slow corner, over the 0.10 ns budget, and `make views-check` at the derivative, where the slow Liberty view's arc of `scan_in[15]` differs from flat timing by 61 ps, over the 50 ps tolerance; every other own check of both products passed, but for the derivative's stricter antenna reading, which had not finished when the release was recorded.
The views in `views/` are those that the tops' sign-off runs held the rebuilt ones to (commits 0ab045f and 4660ba7).
The derivative's lane clock step now also resizes an inverter that ends a lane's clock branch (e2e4052), because the tree built on the new netlist drives all six lane clock pins with inverters.
What stays open is listed in the run record, section 6.
The first global route of each level ends with the overflow given in the table below: none at the 6-channel lane, 1 track at the derivative's lane, 98 at the 6-channel top and 337 at the derivative's top, against 0, 2, 27 and 268 at release 3.0; detailed routing cleared all of it, but the bar of no overflow is missed at three levels.
Its causes were read from release 3.0's congestion maps, and a candidate that ended every first global route with no overflow failed the derivative's current-density check at 119.70% of the limit; its changes are not in this repository (run record "First global route without overflow").
The kit's density rules run apart from each level's sign-off, on the same filled GDS (`signoff/*_density.toml`, `--only drc`), and pass at every level but for the kit's global TopMetal minimums, which hold a level to layers that it leaves to the level above: TM1.c and TM2.c at both lanes and TM2.c at both tops.
They stay in `signoff/pending` with reasons that start with `tool:`, since the sign-off command cannot leave a layer to the parent level, and `make views-check` holds the abstract and the GDS of every level to nothing on TopMetal2 in their place; the chip must bring TopMetal2 over the block to 25% (integration notes, section 7).
The root gates of the acquisition engine and the decimator still take request terms that the pin clears between edges; `make memory-reset-check` lists them open in `signoff/pending` with the reason why such an edge meets an idle memory.
The two products' layouts hold different cells under the lane's name `tracking_lane`, so a chip that takes both must rename one at its merge (integration notes, section 10).
The 6-channel block has six channels where the requirements name twelve, because the size rule chose `LANES` = 3 at the first synthesis (specification, Design, section 3); the 12-channel derivative gives the twelve.

## Targets and results

The figures come from the record runs and own checks of release 4.0 in the clean checkout of 4660ba7 (run record "Release 4.0", sections 4 and 5; runs 99 to 106 of `runs/README.rst`); release 3.0's (clean checkout of ac28a0c) are given in parentheses where they changed.
Every figure rests on the kit's standard-cell Liberty, revision 0.1.4.
The slow corner is 1.08 V, 125 C, with 5% OCV and the locked uncertainty.

| Target | Limit | 6-channel block | 12-channel derivative | Source |
|---|---|---|---|---|
| clk_core 150 MHz and pclk 50 MHz, setup, slow corner, func | slack >= 0 | top +0.123 ns (+0.242), lane +0.575 ns (+0.406) | top +0.309 ns (+0.367), lane +0.267 ns (+0.266) | sign-off slack |
| Scan shift 25 MHz, setup, shift mode | slack >= 0 | top +1.222 ns (+1.081), lane +17.27 ns (+17.06) | top +0.915 ns (+0.637) | sign-off slack |
| Hold, slow and fast corners, both modes | slack >= 0 | top +0.089 ns (+0.092), lane +0.072 ns (+0.063) (fast) | top +0.070 ns (+0.064), lane +0.082 ns (+0.074) (fast) | sign-off slack |
| Port budgets, uncertainty, derates, drivers, loads | as the specification | met | met | sign-off sdc, constrained |
| Data transition, slow corner | 1.0 ns (none before 3.0) | top 0.887 ns (0.974), lane 0.646 ns (0.626) | top 0.993 ns (0.918), lane 0.764 ns (0.648) | sign-off electrical |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off electrical |
| Routed flow timing against sign-off | 50 ps | within 1 ps at both levels | within 1 ps at both levels | `make correlation` |
| Flat setup across both levels on sign-off's parasitics, slow, func / shift | slack >= 0.080 ns | +0.123 / +1.222 ns (+0.242 / +1.081) | +0.267 / +0.915 ns (+0.266 / +0.637) | `make flat-timing` |
| Flat hold across both levels on sign-off's parasitics, fast / slow | slack >= 0.017 ns | +0.089 / +0.321 ns (+0.079 / +0.311) | +0.069 / +0.282 ns (+0.064 / +0.286) | `make flat-timing` |
| Timing with the fill as grounded metal, both modes, slow and fast | slack >= 0 | worst +0.079 ns (lane hold, fast; +0.066); fill cost 36 ps flat in func and 43 ps in shift, 50 ps in the lane | worst +0.086 ns (lane hold, fast; +0.079); fill cost 66 ps flat in func and 59 ps in shift, 40 ps in the lane | `make fill-timing` |
| Core clock insertion, flat | <= 3.0 ns | 2.410 ns (2.310) | 2.509 ns (2.520) | `make flat-clock` |
| Core clock skew, flat | <= 0.6 ns | 0.458 ns (0.455) | 0.405 ns (0.409) | `make flat-clock` |
| Lane clock pins, spread / lane pin to register / lane skew | <= 0.35 / 1.4 / 0.25 ns | 0.043 / 1.306 / 0.148 ns (0.025 / 1.272 / 0.109) | 0.146 / 1.323 / 0.126 ns (0.075 / 1.391 / 0.140) | `make flat-clock` |
| Top registers on lane paths against the lane mean, every corner | <= 0.25 ns | 0.142 ns (0.173) | 0.201 ns (0.181) | `make flat-clock` |
| Macro clock pin after its read flip-flops, every corner | <= 0.1 ns | 0.165 ns, missed at `u_fft_bank0` and `u_fft_bank1` at every corner (0.043) | -0.039 ns, every pin ahead of its readers (0.047) | `make flat-clock` |
| Idle power against full-load cell power, slow corner | <= 15% | 11.40% (11.28%) | 7.73% (7.78%) | `make idle-power` (zero-delay activity, SRAMs left out, sign-off's parasitics since 3.0) |
| Static IR drop, top VDD / VSS, slow corner | <= 2% | 0.180% / 0.108% (0.176% / 0.106%) | 0.198% / 0.186% (0.198% / 0.180%) | sign-off ir |
| Power on the workload, slow / fast corner | none (the chip sizes its grid) | 211.3 / 315.1 mW (208.3 / 310.5) | 390.5 / 581.5 mW (390.5 / 581.2) | sign-off power; `make fast-power` |
| Supply grid current density, fast corner, both levels | kit's DC limits for 105 C | worst 38.77% of its limit (top Metal5; 40.32%) | worst 58.57% of its limit (top Metal5; 56.23%) | `make current-density` (limits of the kit's process specification, section 2.15) |
| Samples per lane per cycle, sustained | >= 1.0 | 1.0 | 1.0 | testbench workload |
| Acquisition, capture start to seeded NCO | <= 8,000 cycles | 5,398 | 5,398 | testbench, largest run |
| Loop latency, sample register to frequency | <= 12 cycles | 8 (lane bench) | 8 on all 12 channels | `make loop-latency` |
| No control output unknown after reset | 0 | 0 | 0 | `make four-state` |
| Scan shift through every chain | all chains | 2 lane, 10 top chains | 2 chains in each lane, 16 top chains | `make scan-sim` |
| DRC, LVS, antennas, router violations | none | none | none | sign-off drc, lvs, antenna, routing |
| Density rules, run apart on the filled GDS | none | open only on the kit's global TopMetal minimums (TM1.c and TM2.c at the lane, TM2.c at the top) | the same at its lane and top | `signoff/*_density.toml`, `--only drc` |
| Kit's extra DRC rules on the top's filled GDS, once a release | none | not run for release 4.0 (3.0: none, 862 rules in 52 minutes) | not run for release 4.0 (3.0: none, 862 rules in 70 minutes) | `signoff/PRODUCT_extra.toml`, `--only drc` |
| Antennas across the lane edge, stricter deck | ratio <= 220 | 0 gates flagged | not finished at the release's stop (3.0: 0 gates flagged) | `make antenna-strict` |
| Nothing on TopMetal2 or TopVia2, abstract and GDS of every level | 0 shapes | 0 | 0 | `make views-check` |
| Hand-off views against flat timing, both on sign-off's parasitics | 50 ps | 30 ps slow, 8 ps fast (6 / 5) | 61 ps slow at `scan_in[15]`, missed; fast not read back (17 / 4) | `make views-check` |
| First global route overflow | none | lane 0, top 98 tracks (27) | lane 1, top 337 tracks (2 / 268) | global router |
| Coverage, lines / branches | >= 90% | top 99.0 / 98.0%, lane 100 / 100% | top 99.3 / 98.4%, lane 100 / 100% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 93.3 / 90% (96.7 / 90%), lane 100 / 100% (96.7 / 100%); lane release run 100 / 90% | top 90 / 90% (93.3 / 95%), lane 100 / 100% (96.7 / 100%) | sign-off mutants |
| Clock gates in the synthesized netlist, root / bank | 7 / 332 and 10 / 413 | 7 / 332 | 10 / 413 | `make check-floorplan` |
| Size | about 104,000 cells | 134,523 logic cells (134,342; missed: the lane is 2.8 times its estimate) | 234,204 cells over both levels (233,926) | sign-off levels |
| Starting utilization | 62% | 62.21% (62.08%) | 62.11% (61.97%) | `make utilization` |
| Die area | <= 5,300,000 / 8,200,000 um2 | 5,294,214 um2 | 8,027,174 um2 | sign-off goals |
| Outline | 3:2 | 3:2 | 3:2 (1.49995) | specification, Floorplan |

## Building and testing

The test command is:

```
make ci
```

It runs, for each product and its own lane level, the memory reset check, the residual bound, synthesis, the equivalence proofs, the flow at full size through detailed routing and the ECO stage, with the routed check on sign-off's extraction rules, the lanes' views, the early sign-off of each placed level, the floorplan check with the clock-gate counts, the proof of the final netlists and the scan shift simulation, with the sign-off command's lock, design, bench and mutant checks of the three benches.
The 6-channel block's steps run in turn while the benches and then the derivative's steps run beside them.
Release 3.0's CI, with the routed checks and both tops' ECO stages, passed its 37 steps in 19 minutes 50 seconds on a fresh clone of commit 9e09a5f with an empty HOME; release 4.0's passed its 40 steps in 51 minutes 47 seconds on a fresh clone of 1ced10c with an empty HOME, on a machine that ran up to four sign-off runs of the release beside it, so that time is not that of an idle machine.
`.ci/run` installs what is missing and calls it.

The variable `PRODUCT` selects the product that the targets build and check: `partinico_pm`, the default, with the lane level `tracking_lane`, or `partinico_pm12`, with the lane level `tracking_lane_pm12`.
`make signoff` rebuilds both products one after the other, each with its lane, to GDS and the hand-off views, and signs off all four levels: the lane with `--record`, then the top with `--record` beside the density rules of both levels (`signoff/LEVEL_density.toml`, `--only drc`) and the lane's release run, then the top's release run beside the project's own checks (`make checks`, `make flat-timing`, `make flat-clock`, `make scan-sim`, `make views-check`, `make antenna-strict`, `make current-density`, which runs the fast-corner power of `make fast-power` first, `make fill-timing` and `make correlation`).
Release runs go to `build/signoff/release_LEVEL`, since the sign-off command records only in a run without the release bars, and `make PRODUCT=partinico_pm12 signoff` narrows the target to one product.
Flat timing, flat clock and fill timing read the netlists and parasitics of the sign-off runs in `build/signoff/LANE_LEVEL` and `build/signoff/PRODUCT`, and refuse runs that read another routed DEF than the one built.
`make correlation` tables the flow's worst slack after placement, after the tree, after global routing and after detailed routing against the level's sign-off run, and fails on a routed figure more than 50 ps from sign-off's; `make layer-rc` fits the flow's layer and via parasitics to sign-off's extraction of routed layouts.
The kit's extra DRC rules at a top run apart, once a release: `signoff run signoff/partinico_pm12_extra.toml --only drc --out build/signoff/partinico_pm12_extra`, and likewise `signoff/partinico_pm_extra.toml`.
`make views` (with `PRODUCT`) writes the hand-off views of a product (GDS, LEF, Liberty at slow, typical and fast, netlists with every cell that has a signal pin, SPEF at slow and fast, and SDC by mode and corner), each file named after its product, on sign-off's own extraction of each level, and `views/` holds the committed abstract and Liberty views of both tops that sign-off compares with them.
`make memory-reset-check` (with `PRODUCT`) elaborates the top in functional mode and fails if the core reset pin can change a register on the ports of the coefficient or twiddle memory, or the enable of the gate that clocks it, between two clock edges, except for what `signoff/pending` lists; `make residual-bound` runs the residual CORDIC bit-exactly on 4,000,000 random vectors against the bound of the tracking lane chapter, section 2.6.
Both are part of `make checks`.
The integration notes (`doc/integration.rst`) give the chip owner the pins, clocks, budgets, resets, supplies and open items of both products.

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
| `views/` | hand-off abstract and Liberty views of both tops, written by `make views` |
| `runs/` | table of runs and a record of each run that decided something |
