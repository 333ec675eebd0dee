# Bedrock-MLSE

Bedrock-MLSE is the sequence detector of our 400G PAM4 receiver. It is a
four-state reduced-state max-log BCJR that cancels six older post-cursor taps
along each survivor and returns two Gray bit LLRs per symbol. It is hardened in
the ASAP7 PDK as the arrayable macro `mlse_top` (875.232 x 159.840 um), made of
16 copies of the hardened tile `mlse_tile` and a strip of top control, at
900 MHz at SS. The design is described in the
[specification](doc/specification.rst), its ports in the
[interface description](doc/interface.rst), arraying in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst).

![Routed macro: 16 tiles over the control strip](runs/mlse_top_routed.png)

## Results

Each figure names the run record in `runs/` that holds it and the commit that
landed that record.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_tile, 27 checks | `tile_route_2` | 6f98232 |
| Macro sign-off | SIGNOFF PASS | SIGNOFF FAIL mlse_top, 29 passed, failed: record (no recorded row yet) | `top_signoff_1` | not yet committed |
| Setup at SS, 0.63 V, 100 C, 1.111 ns | slack at least 0 | tile +64.3 ps; macro +94.7 ps by views, +51.3 ps flat | `tile_route_2`, `top_route_2` | 6f98232, 88cf8fa |
| Hold at SS and FF, both modes | slack at least 0 | tile +10.3 ps at FF; macro +10.4 ps at FF by views, +10.3 ps flat | `tile_route_2`, `top_route_2` | 6f98232, 88cf8fa |
| Chain hops, flat, hold at FF | slack at least 0 | +41.1 ps input stage to tile 0, +58.6 ps between tiles | `top_route_2` | 88cf8fa |
| Throughput | 768 symbols per 56 cycles | 768 | `tile_route_2`, `top_signoff_1` | 6f98232, not yet committed |
| Latency | constant, at most 160 cycles | 140, spread 0 | `tile_route_2`, `top_signoff_1` | 6f98232, not yet committed |
| Clock insertion | at most 595 ps | 471.8 ps SS, 354.2 ps TT, 287.3 ps FF | `top_route_2` | 88cf8fa |
| Clock skew | at most 100 ps | 23.6 ps SS, 17.2 ps TT, 13.0 ps FF | `top_route_2` | 88cf8fa |
| Neighbour skew at tile clock pins | at most 10 ps at FF | 1.1 ps FF, 1.6 ps SS | `top_route_2` | 88cf8fa |
| Port registers against the mean arrival | within 30 ps | 15.5 ps | `top_route_2` | 88cf8fa |
| SLVT share | at most 25% of cells | tile 1.8% | `tile_route_2` | 6f98232 |
| Static IR drop at TT | 0.5% tile, 1.5% top | tile 0.19%; top 1.28% (VSS), 1.15% (VDD) | `tile_route_2`, `top_signoff_1` | 6f98232, not yet committed |
| Tile starting utilization | 60% | die 48.600 x 142.560 um, core 6,520.2 um2, 65% after routing | `tile_route_2` | 6f98232 |
| Tile cells | planned 60,000 at most | 18,503 synthesized, 21,634 routed | `tile_route_2` | 6f98232 |
| Top cells | planned 20,000 at most | 1,165 synthesized, 3,405 routed (845 hold delay cells) | `top_signoff_1`, `top_route_2` | not yet committed, 88cf8fa |
| Macro cells | about 490,000 | 297,213 synthesized (16 tiles and the top) | `tile_route_2`, `top_signoff_1` | 6f98232, not yet committed |
| Liberty against flat timing | within 10 ps | on the routed macro, SS, TT and FF: tile views within 1.7 ps, macro views within 2.2 ps | no run record | d9a3c58 |
| Routing and DRC | clean | 0 router violations and 0 judged DRC markers at both levels, on the windows drawn | `tile_route_2`, `top_signoff_1` | 6f98232, not yet committed |

The macro is about 300,000 cells against the required "about 490,000". The
tile came to about 18,500 cells against the planned 30,000, and 16 is the
most tiles allowed. No logic is added to reach a size.

## Status

The design is not signed off. The tile is signed off on its own: its whole
sign-off run gave SIGNOFF PASS mlse_tile with 27 checks passed, recorded in
`runs/signoff.csv` (`tile_route_2`). The macro's whole sign-off run passed
every check that judges the design and failed only its record check, because
`runs/signoff.csv` has no row for `mlse_top` yet (`top_signoff_1`).

Closed:

- the specification, the interface, the design review, the reference model,
  and the RTL, frozen at a5e5b0f, with its testbench;
- synthesis, placement, clock trees, routing, ECO and GDS of both levels;
- the tile's whole sign-off, and every design check of the macro's (timing
  in both modes at every corner, clocks, power, IR drop, DRC on the drawn
  windows, LVS, bench, coverage and mutants);
- flat timing of the routed macro, every chain hop included.

Open:

- the macro's sign-off: a run with `--record`, its rows committed, then the
  whole run again;
- a run record for the Liberty agreement on the routed macro, which has only
  its commit so far;
- a clean `make signoff` from an empty `build/`, which has not been run yet;
- the size, which stays about a third under the requirement for the reason
  above.

## Build and test

`make ci` is the test that CI runs. It takes the tile through global placement
and proves that netlist equal to the RTL, checks the reference model, runs the
sign-off command's bench, coverage and mutant groups at both levels, runs the
early sign-off on both placed levels, and runs the project's checks on the
placed layouts and on their bad inputs.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off on the tile and then on the macro, and runs the project's
checks on the routed levels. Its failures are the next work. Other main
targets:

| Target | Does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of the tile, and of the top with the tile as a black box |
| `make tile` | tile from synthesis to routing, GDS, its views and its picture |
| `make top` | macro from floorplan to GDS with the tile's views, and its picture |
| `make views-top` | the macro's abstract and its Liberty view at each corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels in one folder, with a manifest |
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
