# Bedrock-MLSE

Bedrock-MLSE is the sequence detector of our 400G PAM4 receiver. It is a
four-state reduced-state max-log BCJR that cancels six older post-cursor taps
along each survivor and returns two Gray bit LLRs per symbol. It is hardened in
the ASAP7 PDK as the arrayable macro `mlse_top` (810.432 x 155.520 um), made
of 16 copies of the hardened tile `mlse_tile` and a strip of top control, at
1.000 GHz at SS in releases 1.3.1, 1.3 and 1.2 and at 900 MHz in release
1.1. Release 1.3 adds a selectable scale on the LLRs, as a functional ECO on
the routed 1.2 design, and release 1.3.1 is its layout with a bench that
covers the scale in every tile. Main now holds the scale in its RTL and is
being respun for power as release 1.4, a drop-in for 1.3.1 with a target of
at most 120.0 mW a macro. The design is described in the
[specification](doc/specification.rst), its ports in the
[interface description](doc/interface.rst), arraying in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst).

![Routed macro: 16 tiles over the control strip](runs/mlse_top_routed.png)

## Results

Every figure comes from the clean `make signoff` run of release 1.3.1,
recorded in `runs/release_1_3_1.rst`, on commit 257b554, unless another run is
named. That one call built release 1.2 at both levels and then the ECO on it,
and signed off all four configurations. Its layouts, views and sign-off
figures equal those of the release 1.3 run (`runs/release_1_3.rst`, commit
e485a7e) byte for byte and figure for figure, and that record gives 1.2
beside them.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, release 1.3.1 | SIGNOFF PASS | SIGNOFF PASS mlse_tile_eco (30 checks) and mlse_top_eco (32 checks, the scaler faults included), release bars |
| Sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS mlse_tile (28 checks) and mlse_top (30 checks), release bars |
| Setup at SS, 0.63 V, 100 C, 1.000 ns (specification: at most 1.111 ns) | slack at least 0 | tile +45.5 ps; macro +81.6 ps by views, +40.2 ps flat |
| Hold at SS and FF, both modes | slack at least 0 | tile +9.7 ps at FF; macro +11.5 ps at FF by views, +9.8 ps flat |
| Chain hops, flat, hold at FF | slack at least 0 | +42.1 ps between tiles, +29.5 ps input stage to tile 0 |
| Throughput | 768 symbols per 56 cycles | 768, 13.71 GSym/s at 1.000 ns |
| Latency | constant, at most 160 cycles | 140, spread 0 in every run |
| Clock insertion | at most 595 ps | 418.7 ps SS, 317.4 ps TT, 260.5 ps FF |
| Clock skew across the macro | at most 100 ps | 22.3 ps SS, 18.7 ps TT, 21.1 ps FF |
| Neighbour skew at tile clock pins | at most 10 ps at FF | 3.9 ps FF |
| Input and output delay | 445 ps and 555 ps outside | met at every corner |
| SLVT share | at most 25% of cells | 5.4% tile, 5.3% macro |
| Static IR drop at TT | 0.5% tile, 1.5% top | tile 0.21%; macro 1.00% VDD, 0.80% VSS |
| Power at TT, sustained workload | none | tile 8.44 mW, macro 137.8 mW (10.04 pJ a symbol at 13.71 GSym/s), both without glitch power (activity from a run without cell delays); by unit, clock gating, glitches and operating points in `runs/power_1_3.rst` |
| Tile starting utilization | 60% | 59.9% at the floorplan, 66.7% routed after the ECO |
| Outline | tile at most 6,928.5 um2; macro at most 126,038.4 um2 | tile 48.600 x 142.560 um = 6,928.4 um2; macro 810.432 x 155.520 um = 126,038.4 um2 |
| Liberty views against flat timing | within 10 ps | widest gap 1.8 ps (tile), 1.9 ps (macro), SS, TT and FF, both modes |
| Tile cells | planned 60,000 at most | 19,169 synthesized, 22,307 placed (the ECO added 385) |
| Top cells | planned 20,000 at most | 1,165 synthesized, 3,444 placed |
| Macro cells | about 490,000 placed | 360,356 placed (open, see below) |
| Routing and DRC | clean | no router violation at either level; no judged DRC marker on the windows drawn |
| Tile ECO | the specification's bounds | 385 cells added (at most 430), 0 removed, 40 resized, 21 moved, 900 nets rerouted (at most 1,100) |
| Array of five from the hand-off folder | straight buses, views readable, port budgets met, chip wires routed | pass on both hand-off folders at a pitch of 164.16 um; 1.3 worst slack through the views +106.2 ps setup at SS, +29.0 ps hold at FF; column routed with no overflow, violation or open, 25% of the channel's tracks (`runs/array_column.rst`) |

## Release

Release 1.3.1 is commit 257b554, built and checked in one clean `make
signoff` on the release bars from an empty `build/`
(`runs/release_1_3_1.rst`). It is release 1.3 with a bench that catches a
fault of the LLR scaler in a single tile; its layout and hand-off views are
those of 1.3, and its hand-off `MANIFEST` names 1.3.1. Its sign-off compared
that commit's own `tb/` and `model/` (the 1.2 bench and model) with the
locked files of the time, so it rebuilds exactly from that commit. The ECO
configurations, patches and stages of 1.3 and 1.3.1 stand at that commit and
no longer on main.

Main folds the scale into `rtl/` (unit `llr_scale`), with the 1.3.1 model and
bench, which carry the scale's runs, as `model/` and `tb/`. Both design files
list the scaler and the twelve bench runs, and the two one-tile scaler faults
of 1.3.1 are faults of the macro's own configuration, with the six scaler
faults of the tile ECO in the tile's.

Release 1.3 is commit e485a7e (`runs/release_1_3.rst`). It adds
a selectable scale of 8, 7, 6 or 5 eighths on both bit LLRs, written in-band
in bits 66:64 of a configuration beat. It is a functional ECO on the routed
release 1.2 databases: the 1.2 RTL, model, testbench and scripts are
unchanged, the change is a patch in `eco/` that make applies to a copy, and a
script adds the new logic to the routed 1.2 tile. Pins, pin order, outlines
and timing budgets are those of 1.2. Code 0, the reset value, gives the 1.2
LLRs exactly, but software that writes bit 64 of a configuration beat as 1
gets scaled LLRs, so 1.3 is not a drop-in for it (integration notes, section
LLR scale). Its `make signoff` builds 1.2 and then 1.3, and the hand-off
folders of both (`build/handoff`, `build/handoff_eco`) name their runs and
verdicts in `MANIFEST`.

Release 1.2 is the 1.000 GHz speed grade without the scale. Its commit
130742a (`runs/release_1_2.rst`) builds it alone. Release 1.1 is commit 88765b3
(`runs/release_1_1.rst`), the 900 MHz grade on the compact outline, and
release 1.0 is commit cf6f447 (`runs/release_1_0b.rst`), on the outline fixed
at RTL freeze, 875.232 x 159.840 um. Checking out any of these commits and
running `make signoff` builds that release again.

## Status

Closed:

- the specification, the interface, the design review, the reference model,
  and the RTL, frozen at a5e5b0f and unchanged since, with its testbench;
- synthesis, placement, clock trees, routing, ECO and GDS of both levels, and
  the hand-off folder (`make handoff`) with its manifest;
- the whole sign-off of the tile and of the macro on the release bars, flat
  timing of the routed macro with every chain hop, clock insertion and skew,
  SLVT share, utilization, pin match, the floorplan's grid, pitch and margins,
  scan shift through every chain, the Liberty agreement in both modes, and
  the array trial;
- the compact outline of release 1.1, now the locked bound of the macro;
- the 1.000 GHz grade of release 1.2, with the top's mesh strengthened over
  the tiles so that the VDD drop fell from 1.57% to 0.98% of the 1.5% share
  (`runs/mesh_1.rst`);
- the LLR scale of release 1.3 as a functional ECO on the routed 1.2
  databases: the patch in `eco/`, the patched model and bench with the
  scale's own runs, mutants and coverage on the patched RTL, the tile ECO
  script with its frozen check and bounds, the macro ECO, the project's own
  equivalence proof of the ECO'd tile, and sign-off of both ECO levels
  (`runs/tile_eco_1.rst`, `runs/top_eco_1.rst`, `runs/release_1_3.rst`), all
  at commit 257b554;
- the routed column of the array trial: five instances from the hand-off
  folder with every chip wire routed (`runs/array_column.rst`);
- a scaler table fault that changes an output in a single tile is caught at
  the macro by the `scale_table` run, whose samples and writes are planned
  with the model ahead of the run (`tests/cases/scale_table.hex`, compared
  with its generator in CI), so the bench builds in about the time it took
  without it; the slow build of the earlier `scale_values` came from its
  report loops, which the simulator unrolled into one function that took
  315 s to compile (`runs/bench_cases.rst`, release 1.3.1);
- the two timing shifts of the ECO: the ACS half's 8.8 ps is its
  start-bypass path losing 17.1 ps on wires that the detailed router moved
  around the scaler, which the ECO placed among the forward step's cells,
  and the flat outputs' 10.9 ps is a new port reference register, not a
  change of the layout (`runs/timing_shifts_1_3.rst`);
- the power of release 1.3 by unit and class, its clock gating, a glitch
  estimate from a timed replay (2.40 mW on top of the tile's 8.90 mW in the
  replayed window), four operating points (macro about 142 mW at the chip's
  feed rate, 85 mW at half rate, 24 mW idle, zero-delay estimates) and
  candidate measures for a power-recovery spin ranked by estimated saving
  (`runs/power_1_3.rst`).

Open:

- release 1.4, the power spin: the fold has landed; the baseline layout of
  the folded RTL, the power measures and the release are still to come;
- the size: 360,356 placed cells in 1.3 (354,196 in 1.2) against the "about 490,000" of the
  requirements. Every unit and flop array is at full size, 16 is the most
  tiles allowed, and no logic is added to reach a size (`signoff/pending`);
- the macro cannot be stacked at abutment, because its south pins face the
  instance below. The 8.64 um channel under each instance is now routed
  (closed): a column of five routes from the hand-off folder with no
  overflow, violation or open, and 4.32 um is the narrowest channel that
  routes (`runs/array_column.rst`). What remains is the chip's side, outside
  the trial: its clock tree and timing to the `clk` pins, scan compression,
  the timing of its wires and its power grid;
- DRC is judged on the windows that the sign-off command draws (263 of 1,312
  at the macro), and ASAP7 has no LVS deck, so LVS traces metal to pins only;
- IR drop is static with ideal supplies at the bumps. The sign-off analysis reports each tile's drop at its
  centre, and the mesh over the tiles is centred on that point;
- the sign-off command's RTL comparison of the tile leaves some of its
  20,475 compare points on random cycles (40 in `release_1_2`). The
  project's own proof of the same final netlist (`make equiv-tile-final`)
  passes, at the tile's outputs rather than point by point, and so does its
  proof of the ECO'd tile against the patched RTL (`make equiv-tile-eco` at
  commit 257b554, `release_1_3_1`);
- the macro's mutant draw on 1.3 leaves one survivor in the scaler (tile 3),
  a table bit that is 0 at every code and so changes no output; the sign-off
  command did not prove it, the macro being too large for its proof
  (`runs/mutants.rst`);
- the power figures of sign-off leave out glitch power, which the timed
  replay puts at 27% on top of the tile's zero-delay figure (an estimate at
  TT), and
  the macro's figure is sixteen times tile 0, the least loaded tile, over a
  run that includes filling and draining, so the steady full rate reads
  about 5% higher (`runs/power_1_3.rst`); no power-recovery measure has been
  built;
- the port budgets of the macro count from one reference register, which
  the constraints pick as the one nearest the mean clock arrival, so a port
  figure can move by about 10 ps between two layouts with no change on its
  path (`runs/timing_shifts_1_3.rst`);
- the bench draws different taps and samples from the same seed in the
  simulator and in the Verilator build that sign-off runs, because the two
  evaluate several random draws in one expression in opposite orders; every
  run passes in both, but a seed does not name one stimulus
  (`runs/power_1_3.rst`);
- the neighbour skew between tiles 7 and 8 (5.7 ps at SS, 3.9 ps at FF) comes
  from the trunk's west half carrying more wire capacitance than its east
  half (`runs/neighbour_skew.rst`). It is within the 10 ps bound and was not
  changed.

## Build and test

`make ci` is the test that CI runs. It takes the tile through global placement
and proves that netlist equal to the RTL, and shows the same proof failing on a
copy with one gate of the forward loop changed. It checks the reference model,
runs the sign-off command's bench, coverage and mutant groups at both levels,
compares the
`scale_table` stream with its generator's output,
runs the early sign-off on both placed levels, and runs the project's checks on
the placed layouts and on their bad inputs.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off on the tile and then on the macro, runs the project's checks on
the routed levels, builds the hand-off folder and runs the array trial. It
fails at its end if a level did not give SIGNOFF PASS, and its failures are
the next work. A release adds `SIGNOFF_ARGS=--release` and names its run with
`RUN`. Other main targets:

| Target | Does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of the tile, and of the top with the tile as a black box |
| `make tile` | tile from synthesis to routing, GDS, its views and its picture |
| `make top` | macro from floorplan to GDS with the tile's views, and its picture |
| `make groute-top` | the macro's routing stage stopped after global routing, to judge a floorplan |
| `make path-classes-tile` | worst setup slack and failing endpoints of the routed tile by path class |
| `make equiv-tile-final` | equivalence of the routed tile's final netlist with the RTL, outside CI |
| `make views-top` | the macro's abstract and its Liberty view at each corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels in one folder, with a manifest and checksums |
| `make array-trial` | the hand-off folder checked, and five instances placed, timed and routed from it alone |
| `make array-trial-bad` | the same scripts on a bad folder, at abutment and in a channel far too narrow, where they must fail |
| `make timing-top-flat` | flat timing of the routed macro with every tile copy |
| `make checks` | pin match, floorplan targets, four-state reset, scan shift, utilization and SLVT share |
| `make checks-routed` | the above, plus flat timing, clock insertion and skew, and Liberty agreement |
| `make check-selftest` | each of the project's checks on a bad input, where it must fail |
| `make signoff-tile`, `make signoff-top` | the whole sign-off run on one level |
| `make scale-table` | the planned stream of the bench's `scale_table` run, written again from the model |
| `make power-tile POWER_FROM=FOLDER`, `make power-glitch` | the routed tile's power by unit and class with its clock gating, and the timed replay for glitches |
| `make power-points` | tile and macro power at the operating points, from activity of the bench's workload at each rate |
| `make model-check` | self-check of the reference model |

Build output goes under `build/`, which is never committed.

## Tools

Sign-off is the `signoff` command, configured in `signoff/`. Only a run that
ends in SIGNOFF PASS signs a level off, and the design is signed off when one
`make signoff` gives SIGNOFF PASS at every level and the project's checks
pass. Synthesis, the router, the simulator and equivalence checking are
described, with their versions and the steps each runs, in the
[tool notes](tools/README.rst).
