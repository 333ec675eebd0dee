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

Every figure comes from the clean `make signoff` run recorded in
`runs/release_2.rst`, on commit b2644ac (record landed in ff2783a), unless
another run is named.

| Target | Limit | Measured |
|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_tile, 26 checks |
| Macro sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_top, 29 checks |
| Setup at SS, 0.63 V, 100 C, 1.111 ns | slack at least 0 | tile +64.3 ps; macro +150.0 ps by views, +60.8 ps flat |
| Hold at SS and FF, both modes | slack at least 0 | tile +10.3 ps at FF; macro +8.9 ps at FF by views, +10.3 ps flat |
| Chain hops, flat, hold at FF | slack at least 0 | +57.1 ps between tiles, +28.2 ps input stage to tile 0 |
| Throughput | 768 symbols per 56 cycles | 768 |
| Latency | constant, at most 160 cycles | 140, spread 0 in every run |
| Clock insertion | at most 595 ps | 440.3 ps SS, 334.3 ps TT, 274.8 ps FF |
| Clock skew across the macro | at most 100 ps | 32.8 ps SS, 26.6 ps TT, 22.2 ps FF |
| Neighbour skew at tile clock pins | at most 10 ps at FF | 2.5 ps FF |
| Input and output delay | 445 ps and 555 ps outside | met at every corner, port registers within 19.6 ps of the mean arrival |
| SLVT share | at most 25% of cells | 1.8% (tile and macro) |
| Static IR drop at TT | 0.5% tile, 1.5% top | tile 0.19%, macro 1.28% |
| Tile starting utilization | 60% | 59.5% at the floorplan, 65.4% routed; die 48.600 x 142.560 um |
| Liberty views against flat timing | within 10 ps | widest gap 1.6 ps (tile), 2.7 ps (macro), SS, TT and FF |
| Tile cells | planned 60,000 at most | 18,503 synthesized, 21,634 placed |
| Top cells | planned 20,000 at most | 1,165 synthesized, 3,045 placed |
| Macro cells | about 490,000 | 297,130 synthesized over both levels (open, see below) |
| Routing and DRC | clean | no router violation at either level; no judged DRC marker on the windows drawn |

The macro is about 300,000 cells against the required "about 490,000". The
tile came to about 18,500 cells against the planned 30,000, and 16 is the
most tiles allowed. No logic is added to reach a size, and the item stays
open in `signoff/pending`.

## Status

Both levels give SIGNOFF PASS from a clean checkout, and every check of the
project's own passes on that build (`runs/release_2.rst`). The second run
completed its last step, the own checks and the hand-off, in a second call in
the same build after a Makefile fix that added the macro's views to
`make signoff`; the sign-off runs were not repeated after that change.

Closed:

- the specification, the interface, the design review, the reference model,
  and the RTL, frozen at a5e5b0f, with its testbench;
- synthesis, placement, clock trees, routing, ECO and GDS of both levels, and
  the hand-off views (`make handoff`);
- the whole sign-off of both levels, flat timing of the routed macro with
  every chain hop, clock insertion and skew, SLVT share, utilization, pin
  match, scan shift through every chain, and the Liberty agreement.

Open:

- the size, about a third under the requirement for the reason above;
- DRC is judged on the windows that the sign-off command draws (282 of 1,408
  at the macro), and ASAP7 has no LVS deck, so LVS traces metal to pins only;
- the record check has only written the figures so far: a later whole run
  compares against them.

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
