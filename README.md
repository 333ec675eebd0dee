# Bedrock-MLSE

Bedrock-MLSE is the sequence detector of our 400G PAM4 receiver. It is a
four-state reduced-state max-log BCJR that cancels six older post-cursor taps
along each survivor and returns two Gray bit LLRs per symbol. It is hardened in
the ASAP7 PDK as the arrayable macro `mlse_top`, made of 16 copies of the
hardened tile `mlse_tile` and a strip of top control, at 900 MHz at SS. The
design is described in the [specification](doc/specification.rst), its ports in
the [interface description](doc/interface.rst), arraying in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst).

![Placed macro, 16 tiles over the control strip](runs/mlse_top_placed.png)

## Status

The design is not signed off. The tile and the macro are routed, and the
macro meets setup and hold at every corner and mode by sign-off's timing with
the tiles by their views, and in flat timing. Sign-off's DRC, LVS, power, IR
drop and levels checks have not run yet, nor has the tile's own sign-off. Runs
are recorded in `runs/`. The bench figures come from the sign-off command's
bench group on the working tree, in which all seven testbench runs pass.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.111 ns | slack >= 0 | macro +94.7 ps by views, +51.3 ps flat | not committed, `top_route_2` |
| Hold at SS and FF, both modes | slack >= 0 | macro +32.5 ps SS, +10.4 ps FF by views, +10.3 ps FF flat | not committed, `top_route_2` |
| Chain hops, flat | slack >= 0 | worst hold at FF +41.1 ps (input stage to tile 0), +58.6 ps between tiles | not committed, `top_route_2` |
| Throughput | 768 symbols per 56 cycles | 768 | working tree, sign-off bench group |
| Latency | constant, at most 160 cycles | 140, spread 0 | working tree, sign-off bench group |
| Clock insertion | at most 595 ps | 471.8 ps at SS | not committed, `top_route_2` |
| Clock skew | at most 100 ps | 23.6 ps at SS (32.5 ps flat) | not committed, `top_route_2` |
| Neighbour skew at tile clock pins | at most 10 ps at FF | 1.1 ps | not committed, `top_route_2` |
| Input and output delay | 445 ps and 555 ps outside | met, port registers within 15.5 ps of the mean | not committed, `top_route_2` |
| SLVT share | at most 25% of cells | tile 1.0% after placement | f027123, `tile_place_2` |
| Static IR drop | 0.5% tile, 1.5% top | not yet measured | |
| Tile cells | planned 60,000 at most | 18,623 synthesized, 19,861 placed | f027123, `tile_place_2` |
| Top cells | planned 20,000 at most | 3,405 routed, 845 of them hold delay cells | not committed, `top_route_2` |
| Macro cells | about 490,000 | 299,133 synthesized | f027123, `tile_place_2` |
| Liberty against flat timing | within 10 ps | not yet measured | |

Done: the specification, the interface, the design review, the reference
model, the RTL and its testbench, synthesis, placement, clock trees and routing
of the tile and the macro, and the macro's timing by views and flat.

Open:

- the macro is about a third short of the required size, because the tile came
  to 18,600 cells against the 30,000 planned, and 16 tiles is the most allowed;
- the tile's own sign-off, and sign-off's DRC, LVS, power, IR drop and levels
  checks at both levels;
- the agreement of the Liberty views with flat timing;
- `make signoff`, the clean rebuild of every level followed by sign-off, which
  is not written yet.

## Build and test

`make ci` is the test that CI runs. It takes the tile through global placement
and proves that netlist equal to the RTL, checks the reference model, runs the
testbench through sign-off's bench group at both levels, runs the early
sign-off on both placed levels, and runs the project's checks on the placed
layouts and on their bad inputs. Other main targets:

| Target | Does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of the tile, and of the top with the tile as a black box |
| `make tile` | tile from synthesis to routing, its views and its picture |
| `make top` | macro from floorplan to GDS with the tile's views, and its picture |
| `make timing-top-flat` | flat timing of the routed macro with every tile copy |
| `make checks` | pin match, floorplan targets, four-state reset, scan shift, utilization and SLVT share |
| `make checks-routed` | the above, plus flat timing, clock insertion and skew, and Liberty agreement |
| `make check-selftest` | each of the project's checks on a bad input, where it must fail |
| `make signoff-tile`, `make signoff-top` | the whole sign-off run on one level |
| `make model-check` | self-check of the reference model |

Build output goes under `build/`, which is never committed.

## Tools

Sign-off is the `signoff` command, configured in `signoff/`. Only a run that
ends in SIGNOFF PASS at every level signs the design off. Synthesis, the router,
the simulator and equivalence checking are the tools listed, with their
versions and the steps they run, in the [tools notes](tools/README.rst).
OpenROAD, KLayout and Verilator 5 run the rest.
