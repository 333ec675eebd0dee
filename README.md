# Bedrock-MLSE

Bedrock-MLSE is the sequence detector of our 400G PAM4 receiver. It is a
four-state reduced-state max-log BCJR that cancels six older post-cursor taps
along each survivor and returns two Gray bit LLRs per symbol. It is hardened in
the ASAP7 PDK as the arrayable macro `mlse_top` (810.432 x 155.520 um), made
of 16 copies of the hardened tile `mlse_tile` and a strip of top control, at
1.000 GHz at SS in release 1.2 and at 900 MHz in release 1.1. The design is described in the
[specification](doc/specification.rst), its ports in the
[interface description](doc/interface.rst), arraying in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst).

![Routed macro: 16 tiles over the control strip](runs/mlse_top_routed.png)

## Results

Every figure comes from the clean `make signoff` run of release 1.2, recorded
in `runs/release_1_2.rst`, on commit 130742a, unless another run is named. The
release 1.1 figures are given beside them in that record and in
`runs/release_1_1.rst` (88765b3).

| Target | Limit | Measured |
|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_tile, 28 checks, release bars |
| Macro sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_top, 30 checks, release bars |
| Setup at SS, 0.63 V, 100 C, 1.000 ns (specification: at most 1.111 ns) | slack at least 0 | tile +45.6 ps; macro +81.6 ps by views, +40.9 ps flat |
| Hold at SS and FF, both modes | slack at least 0 | tile +9.7 ps at FF; macro +11.5 ps at FF by views, +9.8 ps flat |
| Chain hops, flat, hold at FF | slack at least 0 | +42.1 ps between tiles, +29.6 ps input stage to tile 0 |
| Throughput | 768 symbols per 56 cycles | 768, 13.71 GSym/s at 1.000 ns |
| Latency | constant, at most 160 cycles | 140, spread 0 in every run |
| Clock insertion | at most 595 ps | 418.6 ps SS, 317.3 ps TT, 260.5 ps FF |
| Clock skew across the macro | at most 100 ps | 23.4 ps SS, 20.0 ps TT, 21.0 ps FF |
| Neighbour skew at tile clock pins | at most 10 ps at FF | 3.9 ps FF |
| Input and output delay | 445 ps and 555 ps outside | met at every corner, port registers within 6.7 ps of the mean arrival |
| SLVT share | at most 25% of cells | 4.0% tile, 3.9% macro |
| Static IR drop at TT | 0.5% tile, 1.5% top | tile 0.23%; macro 0.98% VDD, 0.79% VSS |
| Power at TT, sustained workload | none | tile 8.27 mW, macro 135.0 mW (9.84 pJ a symbol), both without glitch power (activity from a run without cell delays) |
| Tile starting utilization | 60% | 59.9% at the floorplan, 66.0% routed |
| Outline | tile at most 6,928.5 um2; macro at most 126,038.4 um2 | tile 48.600 x 142.560 um = 6,928.4 um2; macro 810.432 x 155.520 um = 126,038.4 um2 |
| Liberty views against flat timing | within 10 ps | widest gap 1.8 ps (tile), 1.9 ps (macro), SS, TT and FF, both modes |
| Tile cells | planned 60,000 at most | 18,808 synthesized, 21,922 placed |
| Top cells | planned 20,000 at most | 1,165 synthesized, 3,444 placed |
| Macro cells | about 490,000 placed | 354,196 placed (open, see below) |
| Routing and DRC | clean | no router violation at either level; no judged DRC marker on the windows drawn |
| Array of five from the hand-off folder | straight buses, views readable, port budgets met, chip wires routed | pass at a pitch of 164.16 um; worst slack through the views +105.1 ps setup at SS, +29.0 ps hold at FF; column routed with no overflow, violation or open, 25% of the channel's tracks (`runs/array_column.rst`) |

## Release

Release 1.2 is commit 130742a, the 1.000 GHz speed grade, built and checked in
one clean `make signoff` on the release bars in the project's own checkout,
with the lock and the record compared (`runs/release_1_2.rst`). It is a
drop-in for 1.1 in functional mode: the same RTL, pins, supply pins, pin
order, outlines and behaviour at the ports. At 1.000 ns one instance carries
13.71 GSym/s, enough for a quarter lane. Both levels give SIGNOFF PASS, and
every check of the project's own passes in the same call, the array trial
included. `make signoff` on main builds 1.2.

Release 1.1 is commit 88765b3 (`runs/release_1_1.rst`), the 900 MHz grade on
the compact outline, and release 1.0 is commit cf6f447
(`runs/release_1_0b.rst`), on the outline fixed at RTL freeze, 875.232 x
159.840 um. Checking out either commit and running `make signoff` builds it
again. Each hand-off folder names its commit, its run and both verdicts in
`MANIFEST`.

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
  (`runs/mesh_1.rst`).

Open:

- the size: 354,196 placed cells against the "about 490,000" of the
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
- the power figures leave out glitch power, and IR drop is static with ideal
  supplies at the bumps. The sign-off analysis reports each tile's drop at its
  centre, and the mesh over the tiles is centred on that point;
- the sign-off command's RTL comparison of the tile leaves some of its
  20,475 compare points on random cycles (40 in `release_1_2`). The
  project's own proof of the same final netlist (`make equiv-tile-final`)
  passes, at the tile's outputs rather than point by point;
- the neighbour skew between tiles 7 and 8 (5.7 ps at SS, 3.9 ps at FF) comes
  from the trunk's west half carrying more wire capacitance than its east
  half (`runs/neighbour_skew.rst`). It is within the 10 ps bound and was not
  changed.

## Build and test

`make ci` is the test that CI runs. It takes the tile through global placement
and proves that netlist equal to the RTL, and shows the same proof failing on a
copy with one gate of the forward loop changed. It checks the reference model,
runs the sign-off command's bench, coverage and mutant groups at both levels,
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
| `make model-check` | self-check of the reference model |

Build output goes under `build/`, which is never committed.

## Tools

Sign-off is the `signoff` command, configured in `signoff/`. Only a run that
ends in SIGNOFF PASS signs a level off, and the design is signed off when one
`make signoff` gives SIGNOFF PASS at every level and the project's checks
pass. Synthesis, the router, the simulator and equivalence checking are
described, with their versions and the steps each runs, in the
[tool notes](tools/README.rst).
