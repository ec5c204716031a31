# Partinico-PM

Partinico-PM is the digital core of a multi-channel phasemeter for the optical benches of a space gravitational-wave interferometer.
Each tracking lane follows two heterodyne beat notes with digital phase-locked loops, an FFT acquisition engine finds each tone before lock, and a shared decimator brings the residual phase and frequency of every channel down to 1 kS/s.
Time-stamped 64-bit records leave through a FIFO that an APB host reads.
The block is a hard macro on IHP SG13G2 at 150 MHz, built in two levels: a top with the acquisition engine, the decimator, the record FIFO, APB, control and all 11 SRAMs, and the hardened `tracking_lane`, placed `LANES` times.
It comes in two sizes from the same frozen RTL, each with a hardening of the lane of its own:

| Product | Lanes | Channels | Die | Top-level cells |
|---|---|---|---|---|
| `partinico_pm`, the 6-channel block, lane `tracking_lane` (1,332.00 x 585.90 um) | 3 | 6 | 2,818.08 x 1,878.66 um (5.294 mm2, 3:2) | 37,417 synthesized |
| `partinico_pm12`, the 12-channel derivative, lane `tracking_lane_pm12` (1,408.80 x 517.86 um) | 6 | 12 | 3,469.92 x 2,313.36 um (8.027 mm2, 3:2) | 39,550 synthesized |

![Routed 6-channel block of release 3.0](doc/images/partinico_pm.png)

The routed derivative is pictured in `doc/images/partinico_pm12.png`.

## Status

Release 3.0 (run record "Release 3.0") is signed off at all four levels: `make -k signoff` in a clean checkout of commit ac28a0c gave SIGNOFF PASS with `--record` and in the release run at `tracking_lane`, `partinico_pm`, `tracking_lane_pm12` and `partinico_pm12`, and every own check of both products passed.
Three commits were fast-forwarded into that checkout while it ran, each before any step that reads it: the two products' rebuilt views (252d466, 089ff0c) and the derivative's lane clock drivers (731f833), and the views in `views/` are those that sign-off held the rebuilt ones to.
It lays both products out again on a layout flow whose timing follows sign-off's: every stage times on layer and via parasitics fitted to sign-off's extraction at the slow and fast corners, the routed layout is extracted as sign-off extracts it and equals sign-off's figures within 1 ps at every level, every constraint file holds data nets to a transition of 1.0 ns, and the repair margins are built from measured parts (specification, chapter "Layout flow").
The derivative's lane is hardened at 75%, which widens its spine from 386 to 586 um, and both tops aim their lane path registers and SRAM clock pins in the tree and correct the SRAM clock pins again on sign-off's parasitics in an ECO stage.
What stays open is listed in the run record, section 8.
The first global route of each level ends with the overflow given in the table below: none at the 6-channel lane, 2 tracks at the derivative's lane, 27 at the 6-channel top and 268 at the derivative's top, against 6,632 at release 2.1's derivative; detailed routing cleared all of it, but the bar of no overflow is missed at three levels.
The causes were read from the congestion maps, and a release 3.1 candidate on the branch `release-3.1` ends every first global route with no overflow and passed sign-off at all four levels, but its derivative fails the current-density check at 119.70% of the limit in the lanes' Metal5 straps, so it is not released (run record "First global route without overflow").
The lower setup margins cost area rather than saving it, because repair after global routing works on an estimate that reads setup 0.2 to 0.5 ns below the routed layout (run record "Release 3.0", section 3).
The kit's density rules run apart from each level's sign-off, on the same filled GDS (`signoff/*_density.toml`, `--only drc`), and pass at every level but for the kit's global TopMetal minimums, which hold a level to layers that it leaves to the level above: TM1.c and TM2.c at both lanes and TM2.c at both tops.
They stay in `signoff/pending` with reasons that start with `tool:`, since the sign-off command cannot leave a layer to the parent level, and `make views-check` holds the abstract and the GDS of every level to nothing on TopMetal2 in their place; the chip must bring TopMetal2 over the block to 25% (integration notes, section 7).
The two products' layouts hold different cells under the lane's name `tracking_lane`, so a chip that takes both must rename one at its merge (integration notes, section 10).
The 6-channel block has six channels where the requirements name twelve, because the size rule chose `LANES` = 3 at the first synthesis (specification, Design, section 3); the 12-channel derivative gives the twelve.
RTL freeze is declared at commit ba7ac16, and no release since has changed the RTL.

## Targets and results

The figures come from the record runs and own checks of release 3.0 in the clean checkout of ac28a0c (run record "Release 3.0", section 7; runs 85 to 92 of `runs/README.rst`); release 2.1's (clean checkouts of e6505be and 9744118, commit 55b739e) are given in parentheses where they changed.
Every figure rests on the kit's standard-cell Liberty, revision 0.1.4.
The slow corner is 1.08 V, 125 C, with 5% OCV and the locked uncertainty.

| Target | Limit | 6-channel block | 12-channel derivative | Source |
|---|---|---|---|---|
| clk_core 150 MHz and pclk 50 MHz, setup, slow corner, func | slack >= 0 | top +0.242 ns (+0.182), lane +0.406 ns (+0.362) | top +0.367 ns (+0.163), lane +0.266 ns (+0.502) | sign-off slack |
| Scan shift 25 MHz, setup, shift mode | slack >= 0 | top +1.081 ns (+0.799), lane +17.06 ns (+16.81) | top +0.637 ns (+0.329) | sign-off slack |
| Hold, slow and fast corners, both modes | slack >= 0 | top +0.092 ns (+0.080), lane +0.063 ns (+0.073) (fast) | top +0.064 ns (+0.087), lane +0.074 ns (+0.071) (fast) | sign-off slack |
| Port budgets, uncertainty, derates, drivers, loads | as the specification | met | met | sign-off sdc, constrained |
| Data transition, slow corner | 1.0 ns (none before 3.0) | top 0.974 ns (2.109), lane 0.626 ns (1.37) | top 0.918 ns (1.997), lane 0.648 ns (1.38) | sign-off electrical (2.1: its check given the 3.0 constraints) |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off electrical |
| Routed flow timing against sign-off | 50 ps | within 1 ps at both levels | within 1 ps at both levels | `make correlation` |
| Flat setup across both levels on sign-off's parasitics, slow, func / shift | slack >= 0.080 ns | +0.242 / +1.081 ns (+0.182 / +0.799) | +0.266 / +0.637 ns (+0.163 / +0.329) | `make flat-timing` |
| Flat hold across both levels on sign-off's parasitics, fast / slow | slack >= 0.017 ns | +0.079 / +0.311 ns (+0.080 / +0.303) | +0.064 / +0.286 ns (+0.087 / +0.211) | `make flat-timing` |
| Timing with the fill as grounded metal, both modes, slow and fast | slack >= 0 | worst +0.066 ns (lane hold, fast; +0.073); fill cost 34 ps flat in func and 40 ps in shift, 55 ps in the lane | worst +0.079 ns (lane hold, fast; +0.072); fill cost 29 ps flat in func and 50 ps in shift, 29 ps in the lane | `make fill-timing` |
| Core clock insertion, flat | <= 3.0 ns | 2.310 ns (2.432) | 2.520 ns (2.753) | `make flat-clock` |
| Core clock skew, flat | <= 0.6 ns | 0.455 ns (0.478) | 0.409 ns (0.448) | `make flat-clock` |
| Lane clock pins, spread / lane pin to register / lane skew | <= 0.35 / 1.4 / 0.25 ns | 0.025 / 1.272 / 0.109 ns (0.119 / 1.172 / 0.129) | 0.075 / 1.391 / 0.140 ns (0.025 / 1.199 / 0.126) | `make flat-clock` |
| Top registers on lane paths against the lane mean, every corner | <= 0.25 ns | 0.173 ns | 0.181 ns (0.292) | `make flat-clock` |
| Macro clock pin after its read flip-flops, every corner | <= 0.1 ns | 0.043 ns | 0.047 ns | `make flat-clock` |
| Idle power against full-load cell power, slow corner | <= 15% | 11.28% (11.40%) | 7.78% (7.85%) | `make idle-power` (zero-delay activity, SRAMs left out, sign-off's parasitics since 3.0) |
| Static IR drop, top VDD / VSS, slow corner | <= 2% | 0.176% / 0.106% (0.173% / 0.105%) | 0.198% / 0.180% (0.174% / 0.197%) | sign-off ir |
| Power on the workload, slow / fast corner | none (the chip sizes its grid) | 208.3 / 310.5 mW (204.7 / 305.4) | 390.5 / 581.2 mW (393.4 / 585.1) | sign-off power; `make fast-power` |
| Supply grid current density, fast corner, both levels | kit's DC limits for 105 C | worst 40.32% of its limit (top Metal5; 39.75%) | worst 56.23% of its limit (top Metal5; 64.68%) | `make current-density` (limits of the kit's process specification, section 2.15) |
| Samples per lane per cycle, sustained | >= 1.0 | 1.0 | 1.0 | testbench workload |
| Acquisition, capture start to seeded NCO | <= 8,000 cycles | 5,398 | 5,398 | testbench, largest run |
| Loop latency, sample register to frequency | <= 12 cycles | 8 (lane bench) | 8 on all 12 channels | `make loop-latency` |
| No control output unknown after reset | 0 | 0 | 0 | `make four-state` |
| Scan shift through every chain | all chains | 2 lane, 10 top chains | 2 chains in each lane, 16 top chains | `make scan-sim` |
| DRC, LVS, antennas, router violations | none | none | none | sign-off drc, lvs, antenna, routing |
| Density rules, run apart on the filled GDS | none | open only on the kit's global TopMetal minimums (TM1.c and TM2.c at the lane, TM2.c at the top) | the same at its lane and top | `signoff/*_density.toml`, `--only drc` |
| Kit's extra DRC rules on the top's filled GDS, once a release | none | none, 862 rules in 52 minutes | none, 862 rules in 70 minutes | `signoff/PRODUCT_extra.toml`, `--only drc` |
| Antennas across the lane edge, stricter deck | ratio <= 220 | 0 gates flagged | 0 gates flagged | `make antenna-strict` |
| Nothing on TopMetal2 or TopVia2, abstract and GDS of every level | 0 shapes | 0 | 0 | `make views-check` |
| Hand-off views against flat timing, both on sign-off's parasitics | 50 ps | 6 ps slow, 5 ps fast (22 / 18) | 17 ps slow, 4 ps fast (22 / 12) | `make views-check` |
| First global route overflow | none | lane 0, top 27 tracks | lane 2, top 268 tracks (6,632) | global router |
| Coverage, lines / branches | >= 90% | top 99.0 / 98.0%, lane 100 / 100% | top 99.3 / 98.4%, lane 100 / 100% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 96.7 / 90%, lane 96.7 / 100% | top 93.3 / 95%, lane 96.7 / 100% | sign-off mutants |
| Clock gates in the synthesized netlist, root / bank | 7 / 332 and 10 / 413 | 7 / 332 | 10 / 413 | `make check-floorplan` |
| Size | about 104,000 cells | 134,342 logic cells (missed: the lane is 2.8 times its estimate) | 233,926 cells over both levels | sign-off levels |
| Starting utilization | 62% | 62.08% | 61.97% | `make utilization` |
| Die area | <= 5,300,000 / 8,200,000 um2 | 5,294,214 um2 | 8,027,174 um2 | sign-off goals |
| Outline | 3:2 | 3:2 | 3:2 (1.49995) | specification, Floorplan |

## Building and testing

The test command is:

```
make ci
```

It runs, for each product and its own lane level, synthesis, the equivalence proofs, the flow at full size through detailed routing and the ECO stage, with the routed check on sign-off's extraction rules, the lanes' views, the early sign-off of each placed level, the floorplan check with the clock-gate counts, the proof of the final netlists and the scan shift simulation, with the sign-off command's lock, design, bench and mutant checks of the three benches.
The 6-channel block's steps run in turn while the benches and then the derivative's steps run beside them.
Release 2.1's CI took 18 minutes 52 seconds; release 3.0's, with the routed checks and both tops' ECO stages, passed its 37 steps in 19 minutes 50 seconds on a fresh clone of commit 9e09a5f with an empty HOME (22 minutes 21 seconds on 0245b6f).
`.ci/run` installs what is missing and calls it.

The variable `PRODUCT` selects the product that the targets build and check: `partinico_pm`, the default, with the lane level `tracking_lane`, or `partinico_pm12`, with the lane level `tracking_lane_pm12`.
`make signoff` rebuilds both products one after the other, each with its lane, to GDS and the hand-off views, and signs off all four levels: the lane with `--record`, then the top with `--record` beside the density rules of both levels (`signoff/LEVEL_density.toml`, `--only drc`) and the lane's release run, then the top's release run beside the project's own checks (`make checks`, `make flat-timing`, `make flat-clock`, `make scan-sim`, `make views-check`, `make antenna-strict`, `make current-density`, which runs the fast-corner power of `make fast-power` first, `make fill-timing` and `make correlation`).
Release runs go to `build/signoff/release_LEVEL`, since the sign-off command records only in a run without the release bars, and `make PRODUCT=partinico_pm12 signoff` narrows the target to one product.
Flat timing, flat clock and fill timing read the netlists and parasitics of the sign-off runs in `build/signoff/LANE_LEVEL` and `build/signoff/PRODUCT`, and refuse runs that read another routed DEF than the one built.
`make correlation` tables the flow's worst slack after placement, after the tree, after global routing and after detailed routing against the level's sign-off run, and fails on a routed figure more than 50 ps from sign-off's; `make layer-rc` fits the flow's layer and via parasitics to sign-off's extraction of routed layouts.
The kit's extra DRC rules at a top run apart, once a release: `signoff run signoff/partinico_pm12_extra.toml --only drc --out build/signoff/partinico_pm12_extra`, and likewise `signoff/partinico_pm_extra.toml`.
`make views` (with `PRODUCT`) writes the hand-off views of a product (GDS, LEF, Liberty at slow, typical and fast, netlists with every cell that has a signal pin, SPEF at slow and fast, and SDC by mode and corner), each file named after its product, on sign-off's own extraction of each level, and `views/` holds the committed abstract and Liberty views of both tops that sign-off compares with them.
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
