# Bedrock-MLSE

Bedrock-MLSE is the sequence detector of our 400G PAM4 receiver. It is a
four-state reduced-state max-log BCJR that cancels six older post-cursor taps
along each survivor and returns two Gray bit LLRs per symbol. It is hardened in
the ASAP7 PDK as the arrayable macro `mlse_top` (810.432 x 155.520 um), made
of 16 copies of the hardened tile `mlse_tile` and a strip of top control, at
1.000 GHz at SS in releases 1.3.1, 1.3 and 1.2 and at 900 MHz in release
1.1. Release 1.3 adds a selectable scale on the LLRs, as a functional ECO on
the routed 1.2 design, and release 1.3.1 is its layout with a bench that
covers the scale in every tile. Release 1.4 is a power respin of both
levels with the scale folded into the RTL, a drop-in for 1.3.1 at
113.2 mW a macro against 137.8 mW. Release 1.5 is release 1.4 with spare
cells in both levels, so that a later fix can be made in the metal layers
alone, a drop-in for 1.4. Release 1.5.1 adds a clear of the overrun flag
in the configuration beat, made from the strip's spares and new metal
alone on the routed 1.5 macro. Both macro layouts draw their M8 supply
straps 1.70 um wide with 1.00 um gaps, as the kit's spacing table for wide
M8 requires, and the final stage of every level stops on any marker of the
router's check. The design is described in the
[specification](doc/specification.rst), its ports in the
[interface description](doc/interface.rst), arraying in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst).

![Routed macro: 16 tiles over the control strip](runs/mlse_top_routed.png)

## Results

Every figure of release 1.5.1 comes from the clean `make signoff` run
`release_1_5_1b` (commit 1de16c8, `runs/release_1_5_1b.rst`), which built
1.5 and then the ECO on it, unless another run is named. The
1.5 figures come from the release run of 1.5 (`runs/release_1_5.rst`,
commit 51577c2), repeated on 2026-12-25 with the same verdicts and figures;
those of 1.4 and earlier are in their own release records. The tile is the
same in both columns.

| Target | Limit | 1.5.1 (`release_1_5_1b`) | 1.5 (`release_1_5`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS mlse_tile (29 checks), mlse_top (31) and mlse_top_eco (32: frozen, the change's targets and the power goal included), release bars, with the spare check on the change table and every own check | SIGNOFF PASS mlse_tile (29 checks) and mlse_top (31 checks), release bars |
| Macro power at TT, sustained workload, sign-off's check | at most 120.0 mW | 112.9 mW (8.23 pJ a symbol at 13.71 GSym/s), without glitch power | 112.9 mW |
| Tile power at TT, same basis | none | 6.88 mW | 6.88 mW |
| Setup at SS, 0.63 V, 100 C, 1.000 ns (specification: at most 1.111 ns) | slack at least 0 | tile +35.8 ps; macro +106.0 ps by views, +30.1 ps flat | the same |
| Hold at SS and FF, both modes | slack at least 0 | tile +10.1 ps at SS, +10.2 ps at FF; macro +6.3 ps (shift, FF, `scan_en` to `overrun_q`) by views, +8.0 ps flat | tile the same; macro +6.6 ps by views, +8.3 ps flat |
| Overrun clear, `input_type_q` to `overrun_q`, setup at SS | slack at least 0 | +349.9 ps (flow's extraction, `eco_trial_1_5_1`) | no clear |
| Chain hops, flat, hold at FF | slack at least 0 | +36.8 ps between tiles, +23.2 ps input stage to tile 0 | the same |
| Forward loop classes, routed tile, router's extraction, SS | slack at least 0 | tail +24.8 ps, ACS +36.5 ps (the 1.5 tile) | the same |
| Throughput | 768 symbols per 56 cycles | 768, 13.71 GSym/s at 1.000 ns | the same |
| Latency | constant, at most 160 cycles | 140, spread 0 in every run | the same |
| Clock insertion | at most 595 ps | 419.4 ps SS, 317.4 ps TT, 260.4 ps FF | the same |
| Clock skew across the macro | at most 100 ps | 29.6 ps SS, 21.8 ps TT, 22.5 ps FF | the same |
| Neighbour skew at tile clock pins | at most 10 ps at FF | 5.3 ps FF (7.6 ps SS) | the same |
| Input and output delay | 445 ps and 555 ps outside | met at every corner | the same |
| SLVT share | at most 25% of cells | 1.9% tile, 1.9% macro | the same |
| Static IR drop at TT | 0.5% tile, 1.5% top | tile 0.23%; macro 0.84% VDD, 0.67% VSS | tile 0.23%; macro 0.82% VDD, 0.65% VSS |
| Tile starting utilization | 60% (one point); 60 +/- 2% with spares | 60.8% functional, 61.7% with the spares, 67.7% routed | the same |
| Outline | tile at most 6,928.5 um2; macro at most 126,038.4 um2 | tile 48.600 x 142.560 um; macro 810.432 x 155.520 um (unchanged) | the same |
| Liberty views against flat timing | within 10 ps | widest gap 1.7 ps (tile), 2.4 ps (macro), SS, TT and FF, both modes | the same |
| Tile cells | planned 60,000 at most | 19,432 synthesized, 22,828 functional placed, and 434 spares | the same |
| Macro cells | about 490,000 placed | 368,634 functional (open, see below), and 7,168 spares, 7 of them used by the clear (368,641 cells with a function) | 368,634 and 7,168 spares |
| Spare cells | 1.5% of the tile's cell area at most; every cell outside the forward recursion within 20 um of a group | tile 31 groups, 58.2 um2 (1.47%), farthest cell 19.7 um; strip 16 groups, 30.3 um2, 7 of 224 spares used; 5.5 uW of leakage a macro at TT | the same, none used |
| Metal-only change (specification, section Overrun clear) | no cell added, removed, resized or moved; at most 16 nets rerouted; base layers and M5 to M9 held | 0, 0, 0, 0; 16 nets; frozen check passed; masks M1, V1, M2, V2, M3, V3, M4 change | none |
| Routing and DRC | clean | router's check of the final wires: 0 markers at the tile, the macro and the ECO'd macro; no judged DRC marker on the windows drawn | 0 markers at the tile and 56 at the macro, one along each 0.90 um gap between M8 straps; sign-off's DRC passed them |
| Array of five from the hand-off folder | straight buses, views readable, port budgets met, chip wires routed | pass at a pitch of 164.16 um, +122.8 ps setup at SS and +33.1 ps hold at FF through the views; column routed with no overflow, violation or open | the same |

Release 1.5.1 holds every figure of 1.5 apart from the router's markers
and the IR drop, which the M8 straps move: 1.70 um straps with 1.00 um
gaps leave no marker, and have a little more resistance than the 1.80 um
straps of the 1.5 column, so each rail's drop reads 0.02 points higher.
The macro's worst hold through the
views is still the scan enable's path onto `overrun_q`, whose D side the
change rewires: it reads +6.3 ps against +6.6 ps (+8.0 ps flat against
+8.3 ps), a shift that the flow's extraction gives as 0.3 ps from the new
wires' coupling, with the path's cells and wires unchanged
(`runs/release_1_5_1.rst`).

Spares add no function and are not there for size: the cell counts of the
size estimate count functional cells alone, and the spares stand beside them.
Against 1.4 (`runs/release_1_5.rst`), the tile's SLVT share fell because the timing repair after the clock tree and
at global routing now changes only the cells of failing paths
(`runs/slvt_1_5.rst`), and the tile's tree takes the tree builder's own slew
aim again, after a like-for-like comparison on the 1.5 placement
(`runs/tree_1_5.rst`). The repair change spends setup slack that the paths
did not need, which is why the tile's setup and the forward loop's classes
read lower than in 1.4.

Power by unit, class, clock gate, operating point and glitch, for the
baseline (the folded 1.3.1 RTL laid out afresh), 1.4 and 1.3, and each
measure's gain, are in `runs/power_1_4.rst`; the operating points and the
glitch estimate of 1.5 are in `runs/release_1_5.rst`.

## Release

Release 1.5.1 is built by commit 1de16c8 and checked in one clean `make
signoff` on the release bars from an empty `build/`
(`runs/release_1_5_1b.rst`), which builds 1.5 at both levels and then the
ECO on the routed 1.5 macro. Its layout differs from the 1.5.1 GDS of
commit 65a09fc (`runs/release_1_5_1.rst`) only in the macro's M8 straps and
the via arrays onto them, which now keep the kit's spacing rule; the
integration notes give the masks that this changes. It adds a clear of `err_overrun`: a
configuration beat with bit 67 high clears the flag from the input
register, so a beat on the pins in cycle C lowers it from C + 2, and a drop
in the same cycle keeps it high (interface description, section Rate rule
and overrun). It is the first metal-only change on the spares: the 1.5 base
layers, cells and places are kept, seven strip spares and new wires on M2
to M4 make the clear, and every other net keeps its 1.5 wiring. The tile is
not changed. 1.5.1 is not a drop-in for software that sets bit 67, which
1.5 ignored (integration notes, section Overrun clear).

| Item | 1.5 | 1.5.1 |
|---|---|---|
| RTL, model, bench | 1.4 RTL; the locked bench and model | the same, with the patches in `eco/` applied to a copy (`make eco-sources`) |
| Configuration beat | bits 127:67 ignored | bit 67 clears `err_overrun`; bits 127:68 ignored |
| Base layers, cells, places, fill, pins, outline, clock tree | 1.5 | the same (frozen check against the routed 1.5 macro) |
| Metal | 1.5 | M1 to M4 and V1 to V3 change (7 masks); M5 to M9 and V4 to V8 the same |
| Spares used | none | strip: `spare_g01_nor2`, `spare_g01_inv`, `spare_g01_nand2`, `spare_g03_buf`, `spare_g05_buf`, `spare_g07_buf`, `spare_g08_oa21` (table `eco/overrun_clear.tsv`) |
| Nets rerouted | none | 16: the table's 11 and the 5 tie nets that its spares leave |
| Sign-off configurations | `mlse_tile`, `mlse_top` | the same, and `mlse_top_eco` |
| Hand-off `MANIFEST` | release 1.5 | release 1.5.1, the ECO, the spares used and the masks that change |

Release 1.5 is commit 51577c2, built and checked in one clean `make signoff`
on the release bars from an empty `build/` (`runs/release_1_5.rst`). It is
release 1.4 with spare cells in the base layers of both levels, a drop-in
for 1.4: the same RTL, bench and model, pins, pin order, outlines, 1.000 ns
grade, latency and LLRs. Each of the tile's 31 groups and the strip's 16
holds one inverter, buffer, NAND2, NOR2, AO21, OA21, AO22, XOR2, XNOR2,
majority, scan flop, clock gate and a tie cell of each kind, at x1 or x2
drive, every input tied low and every output open. A later functional or
timing fix can then be made by rewiring spares in metal alone
(specification, section Spare cells). The project's spare check
(`make check-spares`) holds every spare to the spare stage's record, its
ties, the forward recursion's footprint, the 20 um reach and the area cap,
in CI on the placed levels and in `make signoff` on the routed ones. The
integration notes list the spares, and the hand-off `MANIFEST` names 1.5.

Release 1.4 is commit 1cdbc60, built and checked in one clean `make signoff`
on the release bars from an empty `build/` (`runs/release_1_4.rst`). It is a
respin of both levels for power, with the same pins, pin order, outlines,
1.000 ns grade, latency and LLRs cycle by cycle as 1.3.1, so the 1.3.1 bench
and model apply unchanged. The RTL isolates the stores' write buses, so that
idle entries no longer follow them, and puts the tap sets, the scale code
copies and the insertion queue behind 22 new clock gates. The tile's clock
tree places each gate at the centroid of its registers and aims its leaves at
a slower slew, so it has fewer buffers. A power recovery stage after routing
was built and tried, and it is not in the flow, because it saved 0.003 mW a
tile (specification, section Power recovery after routing). The integration
notes give what changes for the chip (views, insertion, scan chains, power),
and nothing changes at the pins. The hand-off `MANIFEST` names 1.4.

Release 1.3.1 is commit 257b554, built and checked in one clean `make
signoff` on the release bars from an empty `build/`
(`runs/release_1_3_1.rst`). It is release 1.3 with a bench that catches a
fault of the LLR scaler in a single tile; its layout and hand-off views are
those of 1.3, and its hand-off `MANIFEST` names 1.3.1. Its sign-off compared
that commit's own `tb/` and `model/` (the 1.2 bench and model) with the
locked files of the time, so it rebuilds exactly from that commit. The ECO
configurations, patches and stages of 1.3 and 1.3.1 stand at that commit and
no longer on main.

Release 1.4 folds the scale into `rtl/` (unit `llr_scale`), with the 1.3.1 model and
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
  and the RTL with its testbench (frozen at a5e5b0f, then changed by the
  fold and the power measures of release 1.4, each with its reason);
- synthesis, placement, clock trees, routing, timing ECO and GDS of both levels, and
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
  (`runs/power_1_3.rst`);
- release 1.4, the power spin: the fold of the scale into `rtl/`, the
  baseline layout of the folded RTL (tile 8.387 mW, macro 136.94 mW), store
  write-bus isolation and 22 clock gates in the RTL with their enables
  derived in the specification, the tile's clock tree of less capacitance,
  the project's own assertions on every isolated bus and new gate, each
  seen to fail on a changed copy (`runs/power_assertions.rst`), the proof of
  the 1.4 tile against the folded RTL in three steps, and the power record
  of the baseline and 1.4 (`runs/power_1_4.rst`); 113.2 mW a macro
  against the 120.0 mW target;
- release 1.5, the spare cells: the spare stage of the tile with the
  forward recursion's footprint and its keep-out, the strip's groups, the
  skips of every script that selects cells by master or kind, the project's
  spare check with its bad inputs (`runs/spare_check_1.rst`,
  `runs/spares_layout.rst`), the utilization check on the spare stage's
  database, the SLVT trace with its fix (`runs/slvt_1_5.rst`), and the
  like-for-like comparison of the tile's two trees (`runs/tree_1_5.rst`);
- the trace of two 1.5 macro figures that fell within their bounds: the
  worst hold through the views (+11.9 ps in 1.4, +6.6 ps in shift mode at
  FF) is the scan enable's path from its pin to `overrun_q`, whose hold
  repair ended with smaller cells than in 1.4, with no spare on it or next
  to it; the neighbour skew at FF (2.7 ps in 1.4, 5.3 ps) comes from strip
  repair wires that now run beside the trunk's west half. Neither was
  changed (`runs/hold_skew_1_5.rst`);
- release 1.5.1, the overrun clear: the function in the specification and
  the interface, the patches of RTL, model and bench in `eco/` with the
  clear's cases in the bench's `overrun` and `random` runs, ten faults of
  the clear each caught, the trial on the routed 1.5 macro
  (`eco_trial_1_5_1`), the change table, the ECO stage that routes only the
  touched nets with every other net held, the frozen check of base layers,
  clock tree and M5 to M9, the spare check on the change table with its bad
  inputs, the project's proof of the ECO'd netlist against the patched RTL
  with its bad inputs, the mask comparison, and the 1.5.1 hand-off with its
  array trial and routed column (`runs/release_1_5_1.rst`);
- the macro's M8 straps: 1.70 um wide with 1.00 um gaps, as the kit's
  spacing table for wide M8 asks, in place of 0.90 um gaps that the
  router's check marked 56 times; the final stages of the tile, the macro
  and the ECO'd macro stop on any marker, on a missing report or on a line
  that is no marker, and both macro stages were seen to stop on the 1.5.1
  layout of commit f27eb84 (`runs/release_1_5_1b.rst`).

Open:

- the size: 368,634 functional cells placed in 1.5 (372,006 in 1.4, 360,356 in 1.3)
  against the "about 490,000" of the requirements. Every unit and flop array
  is at full size, 16 is the most tiles allowed, and no logic is added to
  reach a size (`signoff/pending`). The 7,168 spare cells of 1.5 are given
  beside that count and not in it, because spares add no function and are
  not there for size;
- sign-off's antenna check is not applicable at either level, because the
  kit's technology rules hold no antenna figures (sign-off's note: "the kit
  has no antenna rules"). Nothing in the flow or in sign-off checks the
  charge that long wires collect on gate inputs during manufacturing, inside
  either level or on the chip's wires into the macro's input pins, and no
  antenna diode is inserted. The abstracts carry no antenna areas. A chip on
  a process with antenna rules must check and repair them with those rules;
- the first metal-only change (1.5.1) closed combinationally and used no
  spare flop or clock gate, so the spare plan's rule for a used flop (its
  group's spare clock gate on a free-clock root leaf, a join at a chain's
  end) is still untried. The farthest groups stand about 27 um from a root
  leaf in the tile and up to 182 um in the strip, so such a change routes a
  longer clock tap there (`runs/release_1_5.rst`);
- in the patched bench the `random` run never drops a segment, so its
  cycle-by-cycle check of the flag sees only clears of a low flag; the
  clears of a high flag, and every timing case, are in the `overrun` run.
  The fault in which the clear takes reset's place is caught there by only
  two rounds, those in which a clear, a drop and reset meet. CI runs the
  ten faults of the clear in place of sign-off's mutant draw on the patched
  RTL, to stay near 20 minutes; the draw runs in `make signoff`, where it
  drew no mutant inside the clear's logic and left the same four survivors
  as on 1.5 (`runs/release_1_5_1.rst`);
- the masks that change are counted by drawn shapes, so a V1 enclosure that
  lies inside a pin already drawn counts M1 as changed; the mask comparison
  also gives the layers whose merged shapes change, which the MANIFEST does
  not yet name; the clear's own
  timing in the trial rests on the flow's extraction, while sign-off times
  the whole ECO'd macro with its own;
- the macro cannot be stacked at abutment, because its south pins face the
  instance below. The 8.64 um channel under each instance is now routed
  (closed): a column of five routes from the hand-off folder with no
  overflow, violation or open, and 4.32 um is the narrowest channel that
  routes (`runs/array_column.rst`). What remains is the chip's side, outside
  the trial: its clock tree and timing to the `clk` pins, scan compression,
  the timing of its wires and its power grid;
- DRC is judged on the windows that the sign-off command draws (263 of 1,312
  at the macro), and ASAP7 has no LVS deck, so LVS traces metal to pins only;
- besides its markers, the router's check gives a count, for information,
  of line ends and via cuts that a stricter reading of its end-of-line rules
  would question (105 line ends and 92 cuts at the macro, 2,351 line ends at
  the tile, the same before and after the M8 change); they are not markers,
  sign-off's DRC passes the layout, and they were not traced;
- IR drop is static with ideal supplies at the bumps. The sign-off analysis reports each tile's drop at its
  centre, and the mesh over the tiles is centred on that point;
- the sign-off command's RTL comparison of the tile leaves some of its
  20,475 compare points on random cycles (40 in `release_1_2`). The
  project's own proof of the same final netlist (`make equiv-tile-final`)
  passes, at the tile's outputs rather than point by point (`release_1_4`);
- the project's proof of the 1.4 tile RTL against the folded 1.3.1 RTL is
  undecided as one job; it is proved as a chain of three steps, each a
  decided proof (`runs/power_assertions.rst`);
- power-only faults (an isolated bus held open, a queue gate held open, a
  tap or code gate without its reset term) change no output, so the locked
  bench cannot see them; only the project's own assertions do, and tile
  mutant 99 and macro mutant 96 of the sign-off draw are such survivors
  (`runs/power_assertions.rst`);
- the macro's mutant draw on 1.3 leaves one survivor in the scaler (tile 3),
  a table bit that is 0 at every code and so changes no output; the sign-off
  command did not prove it, the macro being too large for its proof
  (`runs/mutants.rst`);
- the power figures of sign-off leave out glitch power, which the timed
  replay puts at 32% on top of the 1.5 tile's zero-delay figure (2.37 mW on
  7.31 mW, an estimate at TT), and the macro's figure is sixteen times
  tile 0, the least loaded tile, over a run that includes filling and
  draining, so the steady full rate reads higher, 120.0 mW on the project's
  estimate (`runs/release_1_5.rst`, `runs/power_1_4.rst`); the power
  recovery of repair buffers after routing saved too little and is not in
  the flow;
- the port budgets of the macro count from one reference register, which
  the constraints pick as the one nearest the mean clock arrival, so a port
  figure can move by about 10 ps between two layouts with no change on its
  path (`runs/timing_shifts_1_3.rst`);
- the bench draws different taps and samples from the same seed in the
  simulator and in the Verilator build that sign-off runs, because the two
  evaluate several random draws in one expression in opposite orders; every
  run passes in both, but a seed does not name one stimulus
  (`runs/power_1_3.rst`);
- the neighbour skew between tiles 7 and 8 (7.6 ps at SS, 5.3 ps at FF in
  1.5) comes from the trunk's west half carrying more wire capacitance than
  its east half, from the strip's signal wires beside it
  (`runs/neighbour_skew.rst`, `runs/hold_skew_1_5.rst`). It is within the
  10 ps bound and was not changed; keeping strip wires off the trunk's
  tracks is not tried.

## Build and test

`make ci` is the test that CI runs. It takes the tile through global placement
and proves that netlist equal to the RTL, and shows the same proof failing on a
copy with one gate of the forward loop changed. It checks the reference model,
runs the power measures' assertions in every tile over the bench's twelve
runs, runs the sign-off command's bench, coverage and mutant groups at both
levels, the patched bench of release 1.5.1 with its coverage and the ten
faults of the clear, compares the `scale_table` stream with its generator's output,
runs the early sign-off on both placed levels, and runs the project's checks on
the placed layouts and on their bad inputs.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off on the tile and then on the macro, runs the project's checks on
the routed levels, builds the hand-off folder and runs the array trial, the
routed tile's proof, the proof against the folded 1.3.1 RTL and the power
assertions' changed copies. It then builds release 1.5.1 on the routed 1.5
macro (`make eco-levels`): the ECO, its sign-off run, the own checks on the
ECO'd macro, its proof, the 1.5.1 hand-off, the array trial and the picture.
It fails at its end if a level did not give SIGNOFF PASS, and its failures are
the next work. A release adds `SIGNOFF_ARGS=--release` and names its run with
`RUN`. Other main targets:

| Target | Does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of the tile, and of the top with the tile as a black box |
| `make tile` | tile from synthesis to routing, GDS, its views and its picture |
| `make top` | macro from floorplan to GDS with the tile's views, and its picture |
| `make groute-top` | the macro's routing stage stopped after global routing, to judge a floorplan |
| `make path-classes-tile` | worst setup slack at SS and hold at FF of the routed tile by path class |
| `make clock-power-tile STAGE=NAME` | the tile's clock tree power at TT by kind of gate, with its buffers, leaf loads and wire per sink |
| `make check-power-assertions`, `make check-power-selftest` | the bench's runs with assertions on the store-bus isolation and the new clock gates in every tile, and the changed copies on which they must fail |
| `make equiv-rtl-fold`, `make equiv-rtl-fold-bad` | the tile of `rtl/` proved against the folded 1.3.1 RTL in three steps, and a copy with a gate that misses reset, which must fail |
| `make equiv-tile-final` | equivalence of the routed tile's final netlist with the RTL, outside CI |
| `make views-top` | the macro's abstract and its Liberty view at each corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels in one folder, with a manifest and checksums |
| `make array-trial` | the hand-off folder checked, and five instances placed, timed and routed from it alone |
| `make array-trial-bad` | the same scripts on a bad folder, at abutment and in a channel far too narrow, where they must fail |
| `make timing-top-flat` | flat timing of the routed macro with every tile copy |
| `make trunk-trace-top`, `make trunk-neighbours-top` | arrival at every trunk buffer and tile clock pin with the trunk nets' wire capacitance, and the trunk's routes with the signal wires beside and under them |
| `make checks` | pin match, floorplan targets, four-state reset, scan shift, utilization, SLVT share and the spare check |
| `make check-spares` | every spare of both levels against the spare stage's record, its ties, the recursion's footprint, the 20 um reach, the area cap and, when routed, its distance to the free clock |
| `make picture-tile-spares` | the placed tile with its spare groups and the forward recursion's footprint |
| `make tree-compare-tile` | the tile's other clock tree on the same placement, both trees measured and tabled with the one that the rule keeps |
| `make slvt-trace-tile` | the tile's SLVT cells at each stage by kind and unit, their slack, and their leakage against LVT twins |
| `make checks-routed` | the above, plus flat timing, clock insertion and skew, and Liberty agreement |
| `make check-selftest` | each of the project's checks on a bad input, where it must fail |
| `make signoff-tile`, `make signoff-top` | the whole sign-off run on one level |
| `make scale-table` | the planned stream of the bench's `scale_table` run, written again from the model |
| `make power-tile POWER_FROM=FOLDER`, `make power-glitch` | the routed tile's power by unit and class with its clock gating, and the timed replay for glitches |
| `make power-points POINTS_FROM=FOLDER` | tile and macro power at the operating points, from activity of the bench's workload at each rate |
| `make power-stage STAGE_FROM=FOLDER STAGE=NAME`, `make power-stages`, `make power-stages-against` | the tile's power by unit and class at one layout stage on the bench's whole workload, a layout's stages side by side, and one layout against another stage by stage |
| `make model-check` | self-check of the reference model |
| `make eco-sources`, `make synth-top-eco` | the 1.5 RTL, model and bench copied and patched from `eco/`, and the patched top synthesized for the equivalence check |
| `make top-eco` | the overrun clear on the routed 1.5 macro from `eco/overrun_clear.tsv`: touched nets routed with every other net held, the spliced DEF, database, GDS, views, the masks that change and flat timing |
| `make timing-top-eco`, `make picture-top-eco` | the clear's path and the flag's scan enable before and after, and the pictures of the change |
| `make signoff-top-eco`, `make checks-eco` | sign-off of the ECO'd macro, and the routed checks on it with the spare check on the change table |
| `make equiv-top-eco-final`, `make equiv-top-eco-bad` | the ECO'd macro's netlist proved against the patched RTL, and the 1.5 netlist, a wrong polarity and a proof cut short, which must fail |
| `make handoff-eco`, `make array-trial-eco`, `make handoff-eco-bad` | the 1.5.1 hand-off folder, its array trial and routed column, and a copy without the ECO's verdict, which must fail |
| `make eco-levels` | all of release 1.5.1 after the 1.5 levels |

Build output goes under `build/`, which is never committed.

## Tools

Sign-off is the `signoff` command, configured in `signoff/`. Only a run that
ends in SIGNOFF PASS signs a level off, and the design is signed off when one
`make signoff` gives SIGNOFF PASS at every level and the project's checks
pass. Synthesis, the router, the simulator and equivalence checking are
described, with their versions and the steps each runs, in the
[tool notes](tools/README.rst).
